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

# ============================================================================
# Power grid
# ============================================================================
# Each level is solved on its own power runs of the two peak workloads, the
# same bench run measured on the layout. The top counts each partition copy
# at the partition's run of the same workload.
POWER_DIR        := $(OWNCHECK_DIR)/power
POWER_WORKLOADS  := tracking mbist
POWER_TEST_channel_tracking := track_noisy
POWER_TEST_channel_mbist    := mbist
POWER_TEST_top_tracking     := workload
POWER_TEST_top_mbist        := mbist

# The top's run reads each partition's power from the partition's whole
# sign-off run, so that run must exist first.
CHANNEL_SIGNOFF_REPORT := $(BUILD)/signoff/rte_channel/report.json

$(POWER_DIR)/channel_%/report.json: $(CHANNEL_FINAL_DEF) signoff/rte_channel.toml
	$(SIGNOFF) run signoff/rte_channel.toml --only power -j $(SIGNOFF_JOBS) \
	    -D workload=test=$(POWER_TEST_channel_$*) --out $(@D)

$(POWER_DIR)/top_%/report.json: $(TOP_FINAL_DEF) signoff/rte_top.toml $(CHANNEL_SIGNOFF_REPORT)
	$(SIGNOFF) run signoff/rte_top.toml --only power -j $(SIGNOFF_JOBS) \
	    -D workload=test=$(POWER_TEST_top_$*) --out $(@D)

# $(call power_grid_rule,WORKLOAD)
define power_grid_rule
.PHONY: check-power-channel-$(1) check-power-top-$(1)
check-power-channel-$(1): $(POWER_DIR)/channel_$(1)/report.json $(CHANNEL_FINAL_DEF) $(TOP_PLACED_DEF)
	$$(call own_check,power_grid_channel_$(1),LEVEL=channel WORKLOAD=$(1) \
	    POWER_RUN=$(POWER_DIR)/channel_$(1) BENCH_RUN=test=$(POWER_TEST_channel_$(1)) \
	    LAYOUT=$(CHANNEL_FINAL_DEF) TOP_DEF=$(TOP_PLACED_DEF) $$(OPENROAD_RUN) checks/power_grid.tcl)

check-power-top-$(1): $(POWER_DIR)/top_$(1)/report.json $(POWER_DIR)/channel_$(1)/report.json \
        $(TOP_FINAL_DEF) $(CHANNEL_FINAL_DEF)
	$$(call own_check,power_grid_top_$(1),LEVEL=top WORKLOAD=$(1) \
	    POWER_RUN=$(POWER_DIR)/top_$(1) BENCH_RUN=test=$(POWER_TEST_top_$(1)) \
	    PARTITION_RUN=$(POWER_DIR)/channel_$(1) PARTITION_BENCH_RUN=test=$(POWER_TEST_channel_$(1)) \
	    LAYOUT=$(TOP_FINAL_DEF) CHANNEL_DEF=$(CHANNEL_FINAL_DEF) $$(OPENROAD_RUN) checks/power_grid.tcl)
endef
$(foreach workload,$(POWER_WORKLOADS),$(eval $(call power_grid_rule,$(workload))))

check-power-channel: $(foreach workload,$(POWER_WORKLOADS),check-power-channel-$(workload))
check-power-top: $(foreach workload,$(POWER_WORKLOADS),check-power-top-$(workload))

# Drop and current density come from the same solution of each grid
check-ir check-em: check-power-channel check-power-top

check-own: check-floorplan-top check-clock-channel check-power-channel \
           check-clock-flat check-timing-flat check-power-top

# Each check on a deliberately broken copy of its input, which it must fail
check-fail-cases: $(TOP_PLACED_DEF) $(OWNCHECK_DIR)/channel/final.spef $(CHANNEL_FINAL_DEF) \
                  $(POWER_DIR)/channel_tracking/report.json
	OWNCHECK_DIR=$(OWNCHECK_DIR) TOP_DEF=$(TOP_PLACED_DEF) CHANNEL_DEF=$(CHANNEL_FINAL_DEF) \
	    OPENROAD_RUN="$(OPENROAD_RUN)" STA_RUN="$(STA_RUN)" bash checks/fail_cases.sh
