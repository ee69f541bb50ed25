# ============================================================================
# checks.mk : own layout, clock, timing and power checks of both levels
# ============================================================================

OWNCHECK_DIR   := $(BUILD)/owncheck
OPENROAD_RUN   := openroad -no_init -no_splash -exit -threads $(THREADS)
STA_RUN        := sta -no_init -no_splash -exit -threads $(THREADS)

CHECK_MODES    := func shift
CHECK_CORNERS  := slow fast

# $(call own_check,NAME,COMMAND): runs one check with its log and prints its
# verdicts. A run that ends without a verdict of its own gets a FAIL line.
define own_check
	@mkdir -p $(OWNCHECK_DIR)/logs
	@status=0; $(2) > $(OWNCHECK_DIR)/logs/$(1).log 2>&1 || status=$$?; \
	 grep -E '^(PASS|FAIL)  ' $(OWNCHECK_DIR)/logs/$(1).log || true; \
	 if [ $$status -ne 0 ] && ! grep -q '^FAIL  ' $(OWNCHECK_DIR)/logs/$(1).log; then \
	     echo "FAIL  $(1): stopped with status $$status before its verdict, see $(OWNCHECK_DIR)/logs/$(1).log"; \
	 elif [ $$status -eq 0 ] && ! grep -q '^PASS  .*: all ' $(OWNCHECK_DIR)/logs/$(1).log; then \
	     echo "FAIL  $(1): ended without a verdict, see $(OWNCHECK_DIR)/logs/$(1).log"; status=1; \
	 fi; \
	 exit $$status
endef

# ============================================================================
# Extraction
# ============================================================================
$(OWNCHECK_DIR)/channel/final.spef $(OWNCHECK_DIR)/channel/final.v &: \
        $(CHANNEL_FINAL_DEF) checks/extract.tcl checks/common.tcl
	$(call own_check,extract_channel,LEVEL=channel LAYOUT=$(CHANNEL_FINAL_DEF) $(OPENROAD_RUN) checks/extract.tcl)

$(OWNCHECK_DIR)/top/final.spef $(OWNCHECK_DIR)/top/final.v &: \
        $(TOP_FINAL_DEF) checks/extract.tcl checks/common.tcl
	$(call own_check,extract_top,LEVEL=top LAYOUT=$(TOP_FINAL_DEF) $(OPENROAD_RUN) checks/extract.tcl)

# ============================================================================
# Checks
# ============================================================================
.PHONY: check-floorplan-top check-clock-channel check-clock-flat check-timing-flat
.PHONY: check-power-channel check-power-top check-ir check-em check-own check-fail-cases

check-floorplan-top: $(TOP_PLACED_DEF) $(CHANNEL_VIEWS)
	$(call own_check,floorplan_top,TOP_DEF=$(TOP_PLACED_DEF) $(OPENROAD_RUN) checks/floorplan_top.tcl)

check-clock-channel: $(OWNCHECK_DIR)/channel/final.spef $(CHANNEL_FINAL_DEF)
	$(call own_check,clock_trunk_channel,LEVEL=channel LAYOUT=$(CHANNEL_FINAL_DEF) $(OPENROAD_RUN) checks/clock_trunk.tcl)
	$(call own_check,clock_channel,$(STA_RUN) checks/clock_channel.tcl)

check-clock-flat: $(OWNCHECK_DIR)/channel/final.spef $(OWNCHECK_DIR)/top/final.spef $(TOP_FINAL_DEF)
	$(call own_check,clock_trunk_top,LEVEL=top LAYOUT=$(TOP_FINAL_DEF) $(OPENROAD_RUN) checks/clock_trunk.tcl)
	$(call own_check,clock_flat,$(STA_RUN) checks/clock_flat.tcl)

# $(call timing_flat_rule,MODE,CORNER)
define timing_flat_rule
.PHONY: check-timing-flat-$(1)-$(2)
check-timing-flat-$(1)-$(2): $(OWNCHECK_DIR)/channel/final.spef $(OWNCHECK_DIR)/top/final.spef
	$$(call own_check,timing_flat_$(1)_$(2),MODE=$(1) CORNER=$(2) $$(STA_RUN) checks/timing_flat.tcl)
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
    $(eval $(call timing_flat_rule,$(mode),$(corner)))))

check-timing-flat: $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
    check-timing-flat-$(mode)-$(corner)))

check-power-channel: $(OWNCHECK_DIR)/channel/final.spef $(CHANNEL_FINAL_DEF) $(TOP_PLACED_DEF)
	$(call own_check,power_grid_channel,LEVEL=channel LAYOUT=$(CHANNEL_FINAL_DEF) TOP_DEF=$(TOP_PLACED_DEF) \
	    $(OPENROAD_RUN) checks/power_grid.tcl)

check-power-top: check-power-channel $(TOP_FINAL_DEF)
	$(call own_check,power_grid_top,LEVEL=top LAYOUT=$(TOP_FINAL_DEF) $(OPENROAD_RUN) checks/power_grid.tcl)

# Drop and current density come from the same solution of each grid
check-ir check-em: check-power-top

check-own: check-floorplan-top check-clock-channel check-power-channel \
           check-clock-flat check-timing-flat check-power-top

# Each check on a deliberately broken copy of its input, which it must fail
check-fail-cases: $(TOP_PLACED_DEF) $(OWNCHECK_DIR)/channel/final.spef $(CHANNEL_FINAL_DEF)
	OWNCHECK_DIR=$(OWNCHECK_DIR) TOP_DEF=$(TOP_PLACED_DEF) CHANNEL_DEF=$(CHANNEL_FINAL_DEF) \
	    OPENROAD_RUN="$(OPENROAD_RUN)" STA_RUN="$(STA_RUN)" bash checks/fail_cases.sh
