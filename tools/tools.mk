# ============================================================================
# tools.mk : tool commands and the rules that call them
# ============================================================================

THREADS        := 3

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_REF      := gatesyn ref

PNR            := laypnr
PNR_FLAGS      := -exit -no_init -no_splash -threads $(THREADS)
PNR_RUN         = $(PNR) $(PNR_FLAGS)

SIM            := poppy sim
SIM_FLAGS      := --threads $(THREADS)
SIM_RUN         = $(SIM) $(SIM_FLAGS)

EQUIV          := eqcheck

# ----------------------------------------------------------------------------
# Synthesis of one level
# ----------------------------------------------------------------------------
# $(call synth_rule,LEVEL): build/LEVEL/synth/TOP.v from the level's file list
# and func SDC. The level's variables are TOP_LEVEL, FILES_LEVEL, SDC_LEVEL,
# MACROS_LEVEL (kit SRAMs), BOXES_LEVEL (black boxes), RESETS_LEVEL and
# PARAMS_LEVEL (NAME=VALUE overrides).
define synth_rule
$(BUILD)/$(1)/synth/$$(TOP_$(1)).v: $(BUILD)/stamp/synth-$(1).sha $$(FILES_$(1))
	@mkdir -p $$(@D)
	$(SYNTH) $(SYNTH_SCRIPT) \
	    top=$$(TOP_$(1)) files=$$(FILES_$(1)) sdc=$$(SDC_$(1)) out=$$(@D) \
	    threads=$(THREADS) helpers=$(SIGNOFF_HELPERS) \
	    $$(addprefix macro=,$$(MACROS_$(1))) $$(addprefix box=,$$(BOXES_$(1))) \
	    $$(addprefix param=,$$(PARAMS_$(1))) $$(addprefix reset=,$$(RESETS_$(1))) \
	    > $$(@D)/synth.log 2>&1 || { tail -30 $$(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $$(@D)/synth.log || true
endef

# ----------------------------------------------------------------------------
# Equivalence of a netlist against the RTL
# ----------------------------------------------------------------------------
# $(call equiv_rule,NAME,LEVEL,NETLIST): proves NETLIST equal to the level's RTL
# and leaves build/LEVEL/equiv-NAME/pass. The checker refuses paths through a
# link and inputs in its own folder, so the job runs in the resolved build
# folder with its inputs copied one folder below. Scan outputs, where the
# layout has stitched chains, are taken off both sides.
define equiv_rule
$(BUILD)/$(2)/equiv-$(1)/pass: $(3) $(BUILD)/$(2)/synth/$$(TOP_$(2)).v $$(FILES_$(2)) tools/equiv.yaml.in
	@rm -rf $$(@D) && mkdir -p $$(@D)/in
	$(SYNTH_REF) --top $$(TOP_$(2)) --lib $(CELL_LIB_SLOW) \
	    $$(addprefix --lib ,$$(LIBS_SLOW_$(2))) \
	    $$(addprefix --blackbox ,$$(BOXES_$(2))) \
	    $$(addprefix -G ,$$(PARAMS_$(2))) \
	    $$(addprefix --remove-port ,$$(EQUIV_REMOVE_$(1))) \
	    --threads $(THREADS) --findings $$(@D)/in/findings.txt \
	    -o $$(@D)/in/ref.v -f $$(FILES_$(2)) > $$(@D)/ref.log 2>&1 \
	    || { tail -30 $$(@D)/ref.log; exit 1; }
	cp $(3) $$(@D)/in/net.v
	for port in $$(EQUIV_REMOVE_$(1)); do \
	    perl -0777 -pi -e "s/^(\s*)output(\s[^;]*\b$$$$port\s*;)/\$$$$1wire\$$$$2/m; \
	        s/([(,]\s*)$$$$port\s*,/\$$$$1/; s/,\s*$$$$port\s*\)/)/" $$(@D)/in/net.v; \
	done
	cp -r $(BUILD)/$(2)/synth/stages $$(@D)/in/stages
	sed -e 's|@TOP@|$$(TOP_$(2))|' \
	    -e "s|@LIBS@|$$(subst $$(space),$$(comma) ,$$(foreach lib,$(CELL_LIB_SLOW) $$(LIBS_SLOW_$(2)),'$$(lib)'))|" \
	    -e "s|@CLOCKS@|$$(subst $$(space),$$(comma) ,$$(foreach clock,$$(CLOCKS_$(2)),'$$(clock)'))|" \
	    -e 's|@CONTROL_RULE@|$$(if $$(word 2,$$(CLOCKS_$(2))),off,on)|' \
	    -e 's|@CONSTANTS@|$(EQUIV_CONSTANTS)|' \
	    -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' \
	    tools/equiv.yaml.in > $$(@D)/in/job.yaml
	cd "$$$$(realpath $$(@D))" && $(EQUIV) --config in/job.yaml > equiv.log 2>&1 \
	    || { tail -40 equiv.log; exit 1; }
	@tail -3 $$(@D)/equiv.log
	@touch $$@
endef

# Functional mode only: scan and test controls held low
EQUIV_CONSTANTS := scan_en: 0, test_mode: 0
EQUIV_WALL     := 1800
comma          := ,
empty          :=
space          := $(empty) $(empty)

# ----------------------------------------------------------------------------
# Channel size at other tap counts
# ----------------------------------------------------------------------------
# TAPS is overridden in synthesis only, to size the channel against its plan.
$(BUILD)/channel/taps-%/counts.rpt: $(BUILD)/stamp/synth-channel.sha $(FILES_channel)
	@mkdir -p $(@D)
	$(SYNTH) $(SYNTH_SCRIPT) \
	    top=$(TOP_channel) files=$(FILES_channel) sdc=$(SDC_channel) out=$(@D) \
	    threads=$(THREADS) helpers=$(SIGNOFF_HELPERS) \
	    $(addprefix macro=,$(MACROS_channel)) $(addprefix reset=,$(RESETS_channel)) \
	    param=TAPS=$* > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
