# ============================================================================
# mutants.mk : equivalence proofs of mutants that no bench run catches
# ============================================================================

MUTANT_CASES   := tests/cases/mutants
MUTANT_DIR     := $(BUILD)/mutants
MUTANT_THREADS := 3
MUTANT_WALL    := 1800

# The checker runs a second process beside its threads, so every call is
# pinned to as many cores as it has threads
MUTANT_CPUS    ?= 0-2
MUTANT_PIN      = taskset -c $(MUTANT_CPUS)
MUTANT_LIBS     = $(CELL_LIB_SLOW) $(call sram_lib,$(SRAM_64) $(SRAM_32),slow_1p08V_125C)

# Job lists in the form the checker reads
mutant_quoted   = $(subst $(space),$(comma) ,$(foreach word,$(1),'$(word)'))
mutant_zeros    = $(subst $(space),$(comma) ,$(foreach word,$(1),$(word):@0))

# ----------------------------------------------------------------------------
# One proof
# ----------------------------------------------------------------------------
# $(call mutant_proof,NAME,TOP,SOURCES,CLOCKS,RESETS,HELD_LOW,BOXES,HARNESS,EXPECT):
# applies tests/cases/mutants/NAME.patch to a copy of rtl/, synthesizes TOP
# from that copy, proves the netlist equal to the mutated RTL as the netlist
# check of the flow does, and then equal to the original RTL of TOP from a
# reset of RESETS, with HELD_LOW held at 0 and BOXES left as black boxes.
# HARNESS, if given, is a file of tests/cases/mutants that joins modules as
# the design does and is read unchanged on both sides. The proof fails on any
# answer but a proved equivalence, or, with EXPECT at 1, on any answer but a
# difference.
define mutant_proof
.PHONY: proof-mutant-$(1)
proof-mutant-$(1): $(MUTANT_DIR)/$(1)/pass

$(MUTANT_DIR)/$(1)/pass: $(MUTANT_CASES)/$(1).patch $(3) $(addprefix $(MUTANT_CASES)/,$(8)) \
                         tools/mutants.mk tools/mutants/synth.tcl tools/mutants/proof.yaml.in
	@rm -rf $$(@D) && mkdir -p $$(@D)/in $$(@D)/mutant
	cp -r rtl $$(@D)/mutant/
	patch --batch --forward --silent -p1 -d $$(@D)/mutant < $(MUTANT_CASES)/$(1).patch
	printf '%s\n' $(3) $(addprefix $(MUTANT_CASES)/,$(8)) > $$(@D)/golden.f
	{ printf '$$(@D)/mutant/%s\n' $(3); printf '%s\n' $(addprefix $(MUTANT_CASES)/,$(8)); } > $$(@D)/mutant.f
	$(MUTANT_PIN) $(SYNTH_REF) --top $(2) $$(addprefix --lib ,$$(MUTANT_LIBS)) $(addprefix --blackbox ,$(7)) \
	    --threads $(MUTANT_THREADS) -o $$(@D)/in/golden.v -f $$(@D)/golden.f \
	    > $$(@D)/golden.log 2>&1 || { tail -20 $$(@D)/golden.log; exit 1; }
	$(MUTANT_PIN) $(SYNTH) tools/mutants/synth.tcl top=$(2) files=$$(@D)/mutant.f out=$$(@D)/in \
	    threads=$(MUTANT_THREADS) $$(addprefix lib=,$$(MUTANT_LIBS)) $(addprefix box=,$(7)) \
	    > $$(@D)/mutant.log 2>&1 || { tail -20 $$(@D)/mutant.log; exit 1; }
	mkdir -p $$(@D)/netlist/in
	$(MUTANT_PIN) $(SYNTH_REF) --top $(2) $$(addprefix --lib ,$$(MUTANT_LIBS)) $(addprefix --blackbox ,$(7)) \
	    --threads $(MUTANT_THREADS) -o $$(@D)/netlist/in/ref.v -f $$(@D)/mutant.f \
	    > $$(@D)/netlist/ref.log 2>&1 || { tail -20 $$(@D)/netlist/ref.log; exit 1; }
	cp $$(@D)/in/net.v $$(@D)/netlist/in/net.v
	cp -r $$(@D)/in/stages $$(@D)/netlist/in/stages
	sed -e 's|@TOP@|$(2)|' \
	    -e "s|@LIBS@|$$(call mutant_quoted,$$(MUTANT_LIBS))|" \
	    -e "s|@CLOCKS@|$(call mutant_quoted,$(4))|" \
	    -e "s|@CONSTANTS@|$(call mutant_zeros,$(6))|" \
	    -e 's|@0| 0|g' \
	    -e 's|@CONTROL_RULE@|$(if $(word 2,$(4)),off,on)|' \
	    -e 's|@THREADS@|$(MUTANT_THREADS)|' -e 's|@WALL@|$(MUTANT_WALL)|' \
	    tools/equiv.yaml.in > $$(@D)/netlist/in/job.yaml
	cd "$$$$(realpath $$(@D)/netlist)" && $(MUTANT_PIN) $(EQUIV) --config in/job.yaml > equiv.log 2>&1 \
	    || { tail -5 equiv.log; exit 1; }
	sed -e 's|@TOP@|$(2)|' \
	    -e "s|@LIBS@|$$(call mutant_quoted,$$(MUTANT_LIBS))|" \
	    -e "s|@CLOCKS@|$(call mutant_quoted,$(4))|" \
	    -e "s|@RESETS@|$(call mutant_zeros,$(5))|" \
	    -e "s|@CONSTANTS@|$(call mutant_zeros,$(6))|" \
	    -e 's|@0| 0|g' \
	    -e 's|@CONTROL_RULE@|$(if $(word 2,$(4)),off,on)|' \
	    -e 's|@THREADS@|$(MUTANT_THREADS)|' -e 's|@WALL@|$(MUTANT_WALL)|' \
	    tools/mutants/proof.yaml.in > $$(@D)/in/job.yaml
	cd "$$$$(realpath $$(@D))" && { $(MUTANT_PIN) $(EQUIV) --config in/job.yaml > proof.log 2>&1 \
	    && status=0 || status=$$$$?; grep -h Verdict proof.log | tail -1 | cut -c1-160 || true; \
	    test $$$$status -eq $(or $(9),0); }
	@touch $$@
endef

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
LOOP_SOURCES   := rtl/common/rte_reset_sync.sv rtl/channel/rte_ch_aid_mult.sv rtl/channel/rte_ch_loop.sv
TAG_SOURCES    := rtl/common/rte_sync2.sv rtl/common/rte_revision_bit.sv rtl/common/rte_sram_256x32.sv \
                  rtl/top/rte_reg_port.sv rtl/top/rte_reg_bus.sv rtl/top/rte_mbist.sv rtl/top/rte_epoch_tags.sv

# The divider's step count without its reset
$(eval $(call mutant_proof,steps_left_no_reset,rte_divider,rtl/top/rte_divider.sv,clk,rst_n,,,))

# The aiding product's step count read with bit 2 inverted
$(eval $(call mutant_proof,aid_step_inverted,rte_ch_aid_mult,rtl/channel/rte_ch_aid_mult.sv,clk,rst_n,,,))

# The aiding product's done flag without its reset, behind the channel's
# reset synchronizer in the functional mode
$(eval $(call mutant_proof,aid_done_no_reset,rte_ch_loop_harness,$(LOOP_SOURCES),clk,rst_n,test_mode,,loop_harness.sv))

# The tag read answer at the MBIST start taken out, behind the register port,
# register bus and MBIST controller that keep a tag read from waiting there.
# The checker finds no relation within its budget, so this proof stays out of
# proof-mutants.
$(eval $(call mutant_proof,rd_wait1_stuck_0,rte_tag_read_harness,$(TAG_SOURCES),clk_smp clk_reg,rst_smp_n rst_reg_n,,,tag_read_harness.sv))

# A divider that stops one step early: the same job must end in a difference
$(eval $(call mutant_proof,steps_left_load_47,rte_divider,rtl/top/rte_divider.sv,clk,rst_n,,,,1))

.PHONY: proof-mutants check-mutant-proof-fail-case
proof-mutants: proof-mutant-steps_left_no_reset proof-mutant-aid_step_inverted proof-mutant-aid_done_no_reset
check-mutant-proof-fail-case: proof-mutant-steps_left_load_47
