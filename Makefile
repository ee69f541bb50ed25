# ============================================================================
# Makefile : synthesis, layout, checks and sign-off of both levels
# ============================================================================

SHELL          := bash
.SHELLFLAGS    := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL  := ci

BUILD          := build
SIGNOFF        := signoff
SIGNOFF_HELPERS := /opt/signoff

# ============================================================================
# Kit views
# ============================================================================
KIT            := $(PDK_ROOT)/ihp-sg13g2
CELL_DIR       := $(KIT)/libs.ref/sg13g2_stdcell
SRAM_DIR       := $(KIT)/libs.ref/sg13g2_sram

TECH_LEF       := $(CELL_DIR)/lef/sg13g2_tech.lef
CELL_LEF       := $(CELL_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW  := $(CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

SRAM_64        := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_32        := RM_IHPSG13_1P_256x32_c2_bm_bist
sram_lib        = $(foreach macro,$(1),$(SRAM_DIR)/lib/$(macro)_$(2).lib)

# ============================================================================
# Levels
# ============================================================================
# Sources of a level, in order and once each, from one or more file lists
rtl_files       = $(shell sed -e 's|//.*||' -e 's|#.*||' $(1) 2>/dev/null | tr -s ' \t' '\n' \
                    | grep -v -e '^[-+]' -e '^$$' | awk '!seen[$$0]++')

# Partition
TOP_channel    := rte_channel
LISTS_channel  := rtl/channel/files.f
FILES_channel  := $(BUILD)/channel/rtl.f
SDC_channel    := constraints/rte_channel.func.sdc
MACROS_channel := $(SRAM_64)
BOXES_channel  :=
CLOCKS_channel := clk
RESETS_channel := rst_n
PARAMS_channel :=
LIBS_SLOW_channel = $(call sram_lib,$(MACROS_channel),slow_1p08V_125C)

# Top
# The top reads the partition's sources too, so that its black box is declared
TOP_top        := rte_top
LISTS_top      := rtl/channel/files.f rtl/top/files.f
FILES_top      := $(BUILD)/top/rtl.f
SDC_top        := constraints/rte_top.func.sdc
MACROS_top     := $(SRAM_32)
BOXES_top      := rte_channel
CLOCKS_top     := clk_smp clk_reg
RESETS_top     := rst_smp_n rst_reg_n
PARAMS_top     :=
LIBS_SLOW_top   = $(call sram_lib,$(MACROS_top),slow_1p08V_125C)

CHANNEL_NETLIST := $(BUILD)/channel/synth/rte_channel.v
TOP_NETLIST    := $(BUILD)/top/synth/rte_top.v

# ============================================================================
# Content stamps
# ============================================================================
# A stamp is rewritten only when the hash of its files and words changes, so
# a stage reruns on a change of content and never on a change of date alone.
STAMP_synth-channel = $(call rtl_files,$(LISTS_channel)) $(SDC_channel) $(SYNTH_SCRIPT) tools/tools.mk
WORDS_synth-channel = $(call rtl_files,$(LISTS_channel)) $(PARAMS_channel) $(THREADS)
STAMP_synth-top     = $(call rtl_files,$(LISTS_top)) $(SDC_top) $(SYNTH_SCRIPT) tools/tools.mk
WORDS_synth-top     = $(call rtl_files,$(LISTS_top)) $(PARAMS_top) $(THREADS)

$(BUILD)/stamp/%.sha: FORCE
	@mkdir -p $(@D)
	@hash=$$({ sha256sum $(STAMP_$*); echo '$(WORDS_$*)'; } | sha256sum); \
	 if [ ! -f $@ ] || [ "$$(cat $@)" != "$$hash" ]; then echo "$$hash" > $@; fi

# Merged file list of a level, rewritten only when its content changes
$(BUILD)/%/rtl.f: FORCE
	@mkdir -p $(@D)
	@list='$(call rtl_files,$(LISTS_$*))'; echo "$$list" | tr ' ' '\n' > $@.new; \
	 if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ============================================================================
# Tools and layout
# ============================================================================
include tools/tools.mk
include tools/mutants.mk
include flow/channel.mk
include flow/top.mk
include tests/checks.mk
include tests/mbist.mk
include tests/invariants.mk
include checks/checks.mk
include checks/antenna.mk
include checks/gds_layers.mk
include flow/handoff.mk
include checks/handoff.mk

# ============================================================================
# Synthesis
# ============================================================================
$(eval $(call synth_rule,channel))
$(eval $(call synth_rule,top))

.PHONY: synth synth-channel synth-top synth-taps
synth: synth-channel synth-top
synth-channel: $(CHANNEL_NETLIST)
synth-top: $(TOP_NETLIST)

# Logic cells of the channel at each allowed tap count
TAPS_STUDY     := 16 24 32
synth-taps: $(foreach taps,$(TAPS_STUDY),$(BUILD)/channel/taps-$(taps)/counts.rpt)
	@for taps in $(TAPS_STUDY); do \
	    printf 'TAPS %-3s %s\n' $$taps "$$(grep 'less buffers' $(BUILD)/channel/taps-$$taps/counts.rpt)"; \
	done

# ============================================================================
# Equivalence
# ============================================================================
$(eval $(call equiv_rule,synth,channel,$(CHANNEL_NETLIST)))
$(eval $(call equiv_rule,synth,top,$(TOP_NETLIST)))
$(eval $(call equiv_rule,place,channel,$(CHANNEL_PLACED_NETLIST)))

# Stitched chains differ from the RTL, whose scan outputs are tied low
EQUIV_REMOVE_place := scan_out

.PHONY: equiv-channel equiv-top equiv-place
equiv-channel: $(BUILD)/channel/equiv-synth/pass
equiv-top: $(BUILD)/top/equiv-synth/pass
equiv-place: $(BUILD)/channel/equiv-place/pass

# ============================================================================
# Design description check
# ============================================================================
# The file lists of designs/*.json must name exactly the files of the RTL file
# lists, in the same order, because sign-off reads only the JSON.
.PHONY: check-designs
check-designs:
	@$(foreach level,channel top,$(call check_design,$(level)))

# $(call check_design,LEVEL)
define check_design
want='$(call rtl_files,$(LISTS_$(1)))'; \
have=$$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/rte_$(1).json); \
if [ "$$want" != "$$have" ]; then \
    echo "FAIL: designs/rte_$(1).json does not list the sources of $(LISTS_$(1))"; \
    diff <(echo "$$want" | tr ' ' '\n') <(echo "$$have" | tr ' ' '\n') || true; exit 1; \
fi; \
echo "designs/rte_$(1).json lists the sources of $(LISTS_$(1))";
endef

# ============================================================================
# Sign-off
# ============================================================================
SIGNOFF_JOBS   := 3
SIGNOFF_FLAGS  ?=

# Groups run in CI at each level, as two runs that go side by side. The
# mutants take longest, so they run on their own, with more workers at the
# top. Each run empties its own --out folder, so no two may share one.
GROUPS_checks  := lock,design,bench,coverage
GROUPS_mutants := mutants
MUTANT_JOBS_channel := $(SIGNOFF_JOBS)
MUTANT_JOBS_top     := 9

.PHONY: signoff-groups-channel signoff-groups-top
signoff-groups-channel signoff-groups-top: signoff-groups-%: signoff-checks-% signoff-mutants-%

.PHONY: signoff-checks-channel signoff-checks-top
signoff-checks-channel signoff-checks-top: signoff-checks-%:
	$(SIGNOFF) run signoff/rte_$*.toml -j $(SIGNOFF_JOBS) --only $(GROUPS_checks) \
	    --out $(BUILD)/signoff/rte_$*.checks

.PHONY: signoff-mutants-channel signoff-mutants-top
signoff-mutants-channel signoff-mutants-top: signoff-mutants-%:
	$(SIGNOFF) run signoff/rte_$*.toml -j $(MUTANT_JOBS_$*) --only $(GROUPS_mutants) \
	    --out $(BUILD)/signoff/rte_$*.mutants

# Constraints and taps before routing: the partition on its placed DEF, the
# top on its synthesized netlist
.PHONY: early-channel early-top
early-channel: $(CHANNEL_PLACED_DEF)
	$(SIGNOFF) run signoff/rte_channel.toml -j $(SIGNOFF_JOBS) --early $< \
	    --out $(BUILD)/signoff/rte_channel.early
early-top: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/rte_top.toml -j $(SIGNOFF_JOBS) --early $< \
	    --out $(BUILD)/signoff/rte_top.early

# Whole sign-off of every level from a clean checkout. The layout makefiles
# add their final databases and views to CHANNEL_FINAL and TOP_FINAL.
# SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv, and a
# release run, SIGNOFF_FLAGS=--release, compares with them, so the two
# are separate runs.
CHANNEL_FINAL  ?=
TOP_FINAL      ?=

.PHONY: signoff signoff-channel signoff-top signoff-scripts
signoff: signoff-channel signoff-top signoff-scripts

# The project's own checks of what the sign-off command does not measure
signoff-scripts: check-own check-scan-channel check-scan-top \
                 check-reset-channel check-reset-top check-reset-channel-netlist \
                 check-reset-bypass-selftest check-mbist-flat check-mbist-flat-selftest \
                 check-floorplan-channel-final ir-em-reports check-fail-cases \
                 check-antenna-channel check-antenna-top check-antenna-fail-case \
                 check-spares-channel check-spares-top check-spares-fail-cases \
                 check-spares-floorplan-fail-cases proof-mutant-tag-read-invariant \
                 check-tag-read-invariant-fail-cases
signoff-channel: $(CHANNEL_NETLIST) $(CHANNEL_PLACED_DEF) $(CHANNEL_FINAL)
	$(SIGNOFF) run signoff/rte_channel.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
signoff-top: signoff-channel $(TOP_NETLIST) $(TOP_FINAL)
	$(SIGNOFF) run signoff/rte_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# ============================================================================
# Continuous integration
# ============================================================================
# The steps run side by side in a second make, longest first: the mutants of
# the top and of the partition, the other sign-off groups, then synthesis,
# placement and the early runs. Three jobs at a time
# hold at most 15 workers and threads, nine of them the top's mutants. Every
# step runs even after one fails, and the failed ones are listed at the end.
CI_JOBS        := 3
CI_LOG         := $(BUILD)/ci.log
CI_STEPS       := signoff-mutants-top signoff-mutants-channel \
                  signoff-checks-top signoff-checks-channel \
                  check-designs \
                  synth-channel equiv-channel synth-top equiv-top \
                  channel-spares equiv-place check-floorplan-channel \
                  early-channel early-top

.PHONY: ci ci-steps
ci:
	@mkdir -p $(BUILD)
	@if $(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target ci-steps 2>&1 \
	        | tee $(CI_LOG); then \
	    echo "make ci: every step passed"; \
	 else \
	    echo "make ci: failed steps"; \
	    sed -n -E 's/^make.*\*\*\* \[[^]]*:[0-9]+: ([^]]+)\].*/    \1/p' $(CI_LOG); \
	    exit 1; \
	 fi

ci-steps: $(CI_STEPS)

.PHONY: clean
clean:
	rm -rf $(BUILD)/channel $(BUILD)/top $(BUILD)/stamp $(BUILD)/signoff
