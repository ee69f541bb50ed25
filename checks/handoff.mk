# ============================================================================
# handoff.mk : checks of the hand-off views
# ============================================================================

HANDOFF_CHECK_DIR  := $(HANDOFF_WORK)/check
HANDOFF_BLOCKS     := 4

# $(call handoff_check,NAME,COMMAND): runs one check with its log and prints
# its verdicts. A run that ends without a verdict of its own gets a FAIL line.
define handoff_check
	@mkdir -p $(HANDOFF_CHECK_DIR)/logs
	@status=0; $(2) > $(HANDOFF_CHECK_DIR)/logs/$(1).log 2>&1 || status=$$?; \
	 grep -E '^(PASS|FAIL|NOTE)  ' $(HANDOFF_CHECK_DIR)/logs/$(1).log || true; \
	 if [ $$status -ne 0 ] && ! grep -q '^FAIL  ' $(HANDOFF_CHECK_DIR)/logs/$(1).log; then \
	     echo "FAIL  $(1): stopped with status $$status before its verdict, see $(HANDOFF_CHECK_DIR)/logs/$(1).log"; \
	 elif [ $$status -eq 0 ] && ! grep -q '^PASS  .*: all ' $(HANDOFF_CHECK_DIR)/logs/$(1).log; then \
	     echo "FAIL  $(1): ended without a verdict, see $(HANDOFF_CHECK_DIR)/logs/$(1).log"; status=1; \
	 fi; \
	 exit $$status
endef

handoff_level_views = $(filter $(HANDOFF_DIR)/$(1).% $(HANDOFF_DIR)/$(1)_%,$(HANDOFF_VIEWS))

# ============================================================================
# Layout: LEF against GDS, netlist and SDC
# ============================================================================
.PHONY: check-handoff-layout check-handoff-layout-$(TOP_channel) check-handoff-layout-$(TOP_top)

check-handoff-layout-$(TOP_channel): $(call handoff_level_views,$(TOP_channel)) checks/handoff_layout.py
	$(call handoff_check,layout_$(TOP_channel),python3 checks/handoff_layout.py --level $(TOP_channel) \
	    --gds $(HANDOFF_DIR)/$(TOP_channel).gds --lef $(HANDOFF_DIR)/$(TOP_channel).lef \
	    --netlist $(HANDOFF_DIR)/$(TOP_channel).v --sdc $(HANDOFF_DIR)/$(TOP_channel).func.sdc)

check-handoff-layout-$(TOP_top): $(call handoff_level_views,$(TOP_top)) $(HANDOFF_DIR)/$(TOP_channel).gds \
        checks/handoff_layout.py
	$(call handoff_check,layout_$(TOP_top),python3 checks/handoff_layout.py --level $(TOP_top) \
	    --gds $(HANDOFF_DIR)/$(TOP_top).gds --lef $(HANDOFF_DIR)/$(TOP_top).lef \
	    --netlist $(HANDOFF_DIR)/$(TOP_top).v --sdc $(HANDOFF_DIR)/$(TOP_top).func.sdc \
	    --block $(TOP_channel) --block-gds $(HANDOFF_DIR)/$(TOP_channel).gds --block-count $(HANDOFF_BLOCKS))

check-handoff-layout: check-handoff-layout-$(TOP_channel) check-handoff-layout-$(TOP_top)

# ============================================================================
# Netlist, SDC, SPEF and Liberty
# ============================================================================
.PHONY: check-handoff-views
check-handoff-views: $(foreach level,$(HANDOFF_LEVELS),check-handoff-views-$(level))

.PHONY: $(foreach level,$(HANDOFF_LEVELS),check-handoff-views-$(level))
check-handoff-views-$(TOP_channel): $(call handoff_level_views,$(TOP_channel)) \
        checks/handoff_views.tcl checks/common.tcl
	$(call handoff_check,views_$(TOP_channel),LEVEL=$(TOP_channel) HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(STA_RUN) checks/handoff_views.tcl)

check-handoff-views-$(TOP_top): $(call handoff_level_views,$(TOP_top)) \
        $(call handoff_lib,$(TOP_channel),func,slow) checks/handoff_views.tcl checks/common.tcl
	$(call handoff_check,views_$(TOP_top),LEVEL=$(TOP_top) HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(STA_RUN) checks/handoff_views.tcl)

# ============================================================================
# Timing models against flat timing
# ============================================================================
# Each model is timed on the same boundary paths as the level's netlist with
# its SPEF, the top's with the partitions' netlist and SPEF in every copy
# $(call handoff_arcs_rule,LEVEL,MODE,CORNER)
define handoff_arcs_rule
.PHONY: check-handoff-arcs-$(1)-$(2)-$(3)
check-handoff-arcs-$(1)-$(2)-$(3): $(call handoff_lib,$(1),$(2),$(3)) $(HANDOFF_DIR)/$(1).$(2).sdc \
        $(HANDOFF_DIR)/$(1).v $(call handoff_spef,$(1),$(3)) \
        $(if $(filter $(TOP_top),$(1)),$(HANDOFF_DIR)/$(TOP_channel).v $(call handoff_spef,$(TOP_channel),$(3))) \
        checks/handoff_arcs.tcl checks/common.tcl
	$$(call handoff_check,arcs_$(1)_$(2)_$(3)_flat,LEVEL=$(1) MODE=$(2) CORNER=$(3) SIDE=flat \
	    HANDOFF_DIR=$(HANDOFF_DIR) $$(STA_RUN) checks/handoff_arcs.tcl)
	$$(call handoff_check,arcs_$(1)_$(2)_$(3)_model,LEVEL=$(1) MODE=$(2) CORNER=$(3) SIDE=model \
	    HANDOFF_DIR=$(HANDOFF_DIR) $$(STA_RUN) checks/handoff_arcs.tcl)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_arcs_rule,$(level),$(mode),$(corner))))))

.PHONY: check-handoff-arcs
check-handoff-arcs: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
    $(foreach corner,$(HANDOFF_CORNERS),check-handoff-arcs-$(level)-$(mode)-$(corner))))

# ============================================================================
# All checks, and each on a broken view
# ============================================================================
.PHONY: check-handoff check-handoff-fail-cases
check-handoff: check-handoff-layout check-handoff-views check-handoff-arcs

check-handoff-fail-cases: $(HANDOFF_VIEWS) checks/handoff_fail_cases.sh
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_BLOCKS=$(HANDOFF_BLOCKS) STA_RUN="$(STA_RUN)" \
	    bash checks/handoff_fail_cases.sh
