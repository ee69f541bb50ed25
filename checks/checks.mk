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
	$(call own_check,extract_channel,LEVEL=channel LAYOUT=$(CHANNEL_FINAL_DEF) OUT_DIR=$(@D) \
	    $(OPENROAD_RUN) checks/extract.tcl)

$(OWNCHECK_DIR)/top/final.spef $(OWNCHECK_DIR)/top/final.v &: \
        $(TOP_FINAL_DEF) checks/extract.tcl checks/common.tcl
	$(call own_check,extract_top,LEVEL=top LAYOUT=$(TOP_FINAL_DEF) OUT_DIR=$(@D) \
	    $(OPENROAD_RUN) checks/extract.tcl)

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
	$(call own_check,clock_flat,EXTRACT_DIR=$(OWNCHECK_DIR) $(STA_RUN) checks/clock_flat.tcl)

# $(call timing_flat_rule,MODE,CORNER)
define timing_flat_rule
.PHONY: check-timing-flat-$(1)-$(2)
check-timing-flat-$(1)-$(2): $(OWNCHECK_DIR)/channel/final.spef $(OWNCHECK_DIR)/top/final.spef
	$$(call own_check,timing_flat_$(1)_$(2),MODE=$(1) CORNER=$(2) EXTRACT_DIR=$(OWNCHECK_DIR) \
	    REPORT_DIR=$(OWNCHECK_DIR)/timing $$(STA_RUN) checks/timing_flat.tcl)
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
    $(eval $(call timing_flat_rule,$(mode),$(corner)))))

check-timing-flat: $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
    check-timing-flat-$(mode)-$(corner)))

# ============================================================================
# Power grid
# ============================================================================
# Each level is solved on its own power runs of the two peak workloads, the
# same bench run measured on the layout at the typical and the slow corner.
# The top counts each partition copy at the partition's run of the same
# workload and corner. Setting OWNCHECK_DIR moves runs, grids and reports.
POWER_DIR        := $(OWNCHECK_DIR)/power
GRID_DIR         := $(OWNCHECK_DIR)/grid
IR_EM_DIR        := $(OWNCHECK_DIR)/reports
POWER_WORKLOADS  := tracking mbist
POWER_TEST_channel_tracking := track_peak
POWER_TEST_channel_mbist    := mbist
POWER_TEST_top_tracking     := workload_peak
POWER_TEST_top_mbist        := mbist

# Corner of each run by folder suffix; typical runs keep the plain name
POWER_CORNERS         := typ slow
POWER_CORNER_typ      := typ_1p20V_25C
POWER_CORNER_slow     := slow_1p08V_125C
POWER_SUFFIX_typ      :=
POWER_SUFFIX_slow     := _slow
power_runs             = $(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/$(1)_$(2)$(POWER_SUFFIX_$(corner)))

# The top's run counts each partition at the partition's whole sign-off run
# or, as its notes then say, at the partition's Liberty power. The grid
# check puts in the partition's own runs either way.
POWER_LAYOUT_channel    = $(CHANNEL_FINAL_DEF)
POWER_LAYOUT_top        = $(TOP_FINAL_DEF)

# Bench run of a level and workload, rewritten only when its name changes
$(POWER_DIR)/%.bench: FORCE
	@mkdir -p $(@D)
	@if [ ! -f $@ ] || [ "$$(cat $@)" != '$(POWER_TEST_$*)' ]; then echo '$(POWER_TEST_$*)' > $@; fi

# $(call power_run_rule,LEVEL,WORKLOAD,CORNER): one power run, made again
# when the layout, the configuration or the bench run's name changes
define power_run_rule
$(POWER_DIR)/$(1)_$(2)$(POWER_SUFFIX_$(3))/report.json: $$(POWER_LAYOUT_$(1)) signoff/rte_$(1).toml \
        $(POWER_DIR)/$(1)_$(2).bench
	$$(SIGNOFF) run signoff/rte_$(1).toml --only power -j $$(SIGNOFF_JOBS) \
	    -D workload=test=$$(POWER_TEST_$(1)_$(2)) -D power_corner=$(POWER_CORNER_$(3)) --out $$(@D)
endef
$(foreach level,channel top,$(foreach workload,$(POWER_WORKLOADS),$(foreach corner,$(POWER_CORNERS),\
    $(eval $(call power_run_rule,$(level),$(workload),$(corner))))))

# $(call grid_solve,NAME,COMMAND): solves one grid with its log. A verdict
# of either kind leaves the summary for the reports, and the check targets
# judge it; a run that stops before its verdict fails here.
define grid_solve
	@mkdir -p $(OWNCHECK_DIR)/logs
	@status=0; $(2) > $(OWNCHECK_DIR)/logs/$(1).log 2>&1 || status=$$?; \
	 if [ $$status -gt 1 ] || ! grep -q '^verdict' $@ 2>/dev/null; then \
	     grep -E '^FAIL  ' $(OWNCHECK_DIR)/logs/$(1).log || true; \
	     echo "FAIL  $(1): stopped with status $$status before its verdict, see $(OWNCHECK_DIR)/logs/$(1).log"; \
	     rm -f $@; exit 1; \
	 fi
endef

# $(call grid_verdict,NAME,SUMMARY)
define grid_verdict
	@grep -E '^(PASS|FAIL)  ' $(OWNCHECK_DIR)/logs/$(1).log
	@grep -qP '^verdict\tPASS\t' $(2)
endef

GRID_SCRIPTS := checks/power_grid.tcl checks/common.tcl

# $(call power_grid_rule,WORKLOAD)
define power_grid_rule
$(GRID_DIR)/channel_$(1)/summary.tsv: $(foreach run,$(call power_runs,channel,$(1)),$(run)/report.json) \
        $(CHANNEL_FINAL_DEF) $(TOP_PLACED_DEF) $(GRID_SCRIPTS)
	$$(call grid_solve,power_grid_channel_$(1),LEVEL=channel WORKLOAD=$(1) OUT_DIR=$$(@D) \
	    POWER_RUNS="$(call power_runs,channel,$(1))" BENCH_RUN=test=$$(POWER_TEST_channel_$(1)) \
	    LAYOUT=$(CHANNEL_FINAL_DEF) TOP_DEF=$(TOP_PLACED_DEF) $$(OPENROAD_RUN) checks/power_grid.tcl)

$(GRID_DIR)/top_$(1)/summary.tsv: $(foreach run,$(call power_runs,top,$(1)) $(call power_runs,channel,$(1)),$(run)/report.json) \
        $(TOP_FINAL_DEF) $(CHANNEL_FINAL_DEF) $(GRID_SCRIPTS)
	$$(call grid_solve,power_grid_top_$(1),LEVEL=top WORKLOAD=$(1) OUT_DIR=$$(@D) \
	    POWER_RUNS="$(call power_runs,top,$(1))" BENCH_RUN=test=$$(POWER_TEST_top_$(1)) \
	    PARTITION_RUNS="$(call power_runs,channel,$(1))" PARTITION_BENCH_RUN=test=$$(POWER_TEST_channel_$(1)) \
	    LAYOUT=$(TOP_FINAL_DEF) CHANNEL_DEF=$(CHANNEL_FINAL_DEF) $$(OPENROAD_RUN) checks/power_grid.tcl)

.PHONY: check-power-channel-$(1) check-power-top-$(1)
check-power-channel-$(1): $(GRID_DIR)/channel_$(1)/summary.tsv
	$$(call grid_verdict,power_grid_channel_$(1),$$<)
check-power-top-$(1): $(GRID_DIR)/top_$(1)/summary.tsv
	$$(call grid_verdict,power_grid_top_$(1),$$<)
endef
$(foreach workload,$(POWER_WORKLOADS),$(eval $(call power_grid_rule,$(workload))))

check-power-channel: $(foreach workload,$(POWER_WORKLOADS),check-power-channel-$(workload))
check-power-top: $(foreach workload,$(POWER_WORKLOADS),check-power-top-$(workload))

# Drop and current density come from the same solution of each grid
check-ir check-em: check-power-channel check-power-top

# Reports of each level and of the block, made from the four summaries
GRID_SUMMARIES := $(foreach level,channel top,$(foreach workload,$(POWER_WORKLOADS),\
                      $(GRID_DIR)/$(level)_$(workload)/summary.tsv))
IR_EM_REPORTS  := $(foreach name,channel top block,$(IR_EM_DIR)/ir_em_$(name).txt)

# The reports are kept when a level fails (status 1), and the target judges
$(IR_EM_REPORTS) &: $(GRID_SUMMARIES) checks/ir_em_report.py
	python3 checks/ir_em_report.py --out $(IR_EM_DIR) $(GRID_SUMMARIES) || [ $$? -eq 1 ]

.PHONY: ir-em-reports
ir-em-reports: $(IR_EM_REPORTS)
	@grep -H '^Verdict' $^
	@! grep -q '^Verdict *FAIL' $^

# The power fail cases start from the partition's tracking runs
check-fail-cases: $(addsuffix /report.json,$(call power_runs,channel,tracking))

check-own: check-floorplan-top check-clock-channel check-power-channel \
           check-clock-flat check-timing-flat check-power-top

# Each check on a deliberately broken copy of its input, which it must fail
check-fail-cases: $(TOP_PLACED_DEF) $(OWNCHECK_DIR)/channel/final.spef $(CHANNEL_FINAL_DEF) \
                  $(POWER_DIR)/channel_tracking/report.json
	OWNCHECK_DIR=$(OWNCHECK_DIR) TOP_DEF=$(TOP_PLACED_DEF) CHANNEL_DEF=$(CHANNEL_FINAL_DEF) \
	    OPENROAD_RUN="$(OPENROAD_RUN)" STA_RUN="$(STA_RUN)" bash checks/fail_cases.sh
