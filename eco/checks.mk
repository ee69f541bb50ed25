# ============================================================================
# checks.mk : own checks of the top on the ECO layout
# ============================================================================

# The release 1.1 rules run unchanged. These run the same scripts on the
# changed top, with its files given as variables, and keep every output in
# ECO_CHECK_DIR. The partition is unchanged, so it is read from its own build
# as release 1.1 reads it.
ECO_CHECK_DIR      := $(ECO_DIR)/owncheck
ECO_NETLIST_FINAL  := $(ECO_DIR)/final.v
ECO_FAULT_CORE     ?= $(ECO_DIR)/bench/sram_core_fault.sv

# ============================================================================
# Extraction
# ============================================================================
# The flat checks read their own extraction of each DEF, as for release 1.1,
# and not the SPEF that the ECO flow writes
$(ECO_CHECK_DIR)/top/final.spef $(ECO_CHECK_DIR)/top/final.v: private OWNCHECK_DIR := $(ECO_CHECK_DIR)
$(ECO_CHECK_DIR)/top/final.spef $(ECO_CHECK_DIR)/top/final.v &: \
        $(ECO_FINAL_DEF) checks/extract.tcl checks/common.tcl
	$(call own_check,extract_top,LEVEL=top LAYOUT=$(ECO_FINAL_DEF) OUT_DIR=$(@D) \
	    $(OPENROAD_RUN) checks/extract.tcl)

$(ECO_CHECK_DIR)/channel/final.spef $(ECO_CHECK_DIR)/channel/final.v: private OWNCHECK_DIR := $(ECO_CHECK_DIR)
$(ECO_CHECK_DIR)/channel/final.spef $(ECO_CHECK_DIR)/channel/final.v &: \
        $(CHANNEL_FINAL_DEF) checks/extract.tcl checks/common.tcl
	$(call own_check,extract_channel,LEVEL=channel LAYOUT=$(CHANNEL_FINAL_DEF) OUT_DIR=$(@D) \
	    $(OPENROAD_RUN) checks/extract.tcl)

ECO_EXTRACTION     := $(ECO_CHECK_DIR)/top/final.spef $(ECO_CHECK_DIR)/channel/final.spef

# ============================================================================
# Floorplan, clock and timing
# ============================================================================
.PHONY: check-floorplan-eco check-clock-flat-eco check-timing-flat-eco check-own-eco

ECO_OWN_TARGETS    := check-floorplan-eco check-clock-flat-eco \
                      $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
                          check-timing-flat-eco-$(mode)-$(corner)))
$(ECO_OWN_TARGETS): private OWNCHECK_DIR := $(ECO_CHECK_DIR)

# The floorplan check reads a placed DEF, and fails two items on any routed
# one (the routed release 1.1 top alike). The change keeps release 1.1's
# placement, which its [frozen] placement and base-layer items prove, so the
# floorplan check of release 1.1 stands for it and this target stays out of
# the aggregate.
check-floorplan-eco: $(ECO_FINAL_DEF) $(CHANNEL_VIEWS)
	$(call own_check,floorplan_top,TOP_DEF=$(ECO_FINAL_DEF) $(OPENROAD_RUN) checks/floorplan_top.tcl)

check-clock-flat-eco: $(ECO_EXTRACTION) $(ECO_FINAL_DEF)
	$(call own_check,clock_trunk_top,LEVEL=top LAYOUT=$(ECO_FINAL_DEF) $(OPENROAD_RUN) checks/clock_trunk.tcl)
	$(call own_check,clock_flat,EXTRACT_DIR=$(ECO_CHECK_DIR) $(STA_RUN) checks/clock_flat.tcl)

# $(call eco_timing_rule,MODE,CORNER)
define eco_timing_rule
.PHONY: check-timing-flat-eco-$(1)-$(2)
check-timing-flat-eco-$(1)-$(2): $(ECO_EXTRACTION)
	$$(call own_check,timing_flat_$(1)_$(2),MODE=$(1) CORNER=$(2) EXTRACT_DIR=$(ECO_CHECK_DIR) \
	    REPORT_DIR=$(ECO_CHECK_DIR)/timing $$(STA_RUN) checks/timing_flat.tcl)
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
    $(eval $(call eco_timing_rule,$(mode),$(corner)))))

check-timing-flat-eco: $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
    check-timing-flat-eco-$(mode)-$(corner)))

check-own-eco: check-clock-flat-eco check-timing-flat-eco check-power-eco

# ============================================================================
# Power grid
# ============================================================================
# Power runs of both levels on the layouts as they stand: the partition by
# its own configuration, the top by the ECO's. The partition's grid is fed
# from the top's placed DEF, whose top metals the ECO keeps.
ECO_POWER_DIR      := $(ECO_CHECK_DIR)/power
ECO_GRID_DIR       := $(ECO_CHECK_DIR)/grid
ECO_IR_EM_DIR      := $(ECO_CHECK_DIR)/reports
eco_power_runs      = $(foreach corner,$(POWER_CORNERS),$(ECO_POWER_DIR)/$(1)_$(2)$(POWER_SUFFIX_$(corner)))

ECO_POWER_CONFIG_channel := signoff/rte_channel.toml
ECO_POWER_CONFIG_top     := signoff/rte_top_eco.toml
ECO_POWER_INPUTS_channel  = $(CHANNEL_FINAL_DEF)
ECO_POWER_INPUTS_top      = $(ECO_FINAL_DEF) $(ECO_FAULT_CORE) $(ECO_SRC)/applied

$(ECO_POWER_DIR)/%.bench: FORCE
	@mkdir -p $(@D)
	@if [ ! -f $@ ] || [ "$$(cat $@)" != '$(POWER_TEST_$*)' ]; then echo '$(POWER_TEST_$*)' > $@; fi

# $(call eco_power_run_rule,LEVEL,WORKLOAD,CORNER)
define eco_power_run_rule
$(ECO_POWER_DIR)/$(1)_$(2)$(POWER_SUFFIX_$(3))/report.json: $$(ECO_POWER_INPUTS_$(1)) $(ECO_POWER_CONFIG_$(1)) \
        $(ECO_POWER_DIR)/$(1)_$(2).bench
	$$(SIGNOFF) run $(ECO_POWER_CONFIG_$(1)) --only power -j $$(SIGNOFF_JOBS) \
	    -D workload=test=$$(POWER_TEST_$(1)_$(2)) -D power_corner=$(POWER_CORNER_$(3)) --out $$(@D)
endef
$(foreach level,channel top,$(foreach workload,$(POWER_WORKLOADS),$(foreach corner,$(POWER_CORNERS),\
    $(eval $(call eco_power_run_rule,$(level),$(workload),$(corner))))))

# $(call eco_grid_rule,WORKLOAD)
define eco_grid_rule
$(ECO_GRID_DIR)/channel_$(1)/summary.tsv $(ECO_GRID_DIR)/top_$(1)/summary.tsv: private OWNCHECK_DIR := $(ECO_CHECK_DIR)

$(ECO_GRID_DIR)/channel_$(1)/summary.tsv: $(foreach run,$(call eco_power_runs,channel,$(1)),$(run)/report.json) \
        $(CHANNEL_FINAL_DEF) $(TOP_PLACED_DEF) $(GRID_SCRIPTS)
	$$(call grid_solve,power_grid_channel_$(1),LEVEL=channel WORKLOAD=$(1) OUT_DIR=$$(@D) \
	    POWER_RUNS="$(call eco_power_runs,channel,$(1))" BENCH_RUN=test=$$(POWER_TEST_channel_$(1)) \
	    LAYOUT=$(CHANNEL_FINAL_DEF) TOP_DEF=$(TOP_PLACED_DEF) $$(OPENROAD_RUN) checks/power_grid.tcl)

$(ECO_GRID_DIR)/top_$(1)/summary.tsv: $(foreach run,$(call eco_power_runs,top,$(1)) $(call eco_power_runs,channel,$(1)),$(run)/report.json) \
        $(ECO_FINAL_DEF) $(CHANNEL_FINAL_DEF) $(GRID_SCRIPTS)
	$$(call grid_solve,power_grid_top_$(1),LEVEL=top WORKLOAD=$(1) OUT_DIR=$$(@D) \
	    POWER_RUNS="$(call eco_power_runs,top,$(1))" BENCH_RUN=test=$$(POWER_TEST_top_$(1)) \
	    PARTITION_RUNS="$(call eco_power_runs,channel,$(1))" PARTITION_BENCH_RUN=test=$$(POWER_TEST_channel_$(1)) \
	    LAYOUT=$(ECO_FINAL_DEF) CHANNEL_DEF=$(CHANNEL_FINAL_DEF) $$(OPENROAD_RUN) checks/power_grid.tcl)

.PHONY: check-power-eco-$(1)
check-power-eco-$(1): private OWNCHECK_DIR := $(ECO_CHECK_DIR)
check-power-eco-$(1): $(ECO_GRID_DIR)/top_$(1)/summary.tsv
	$$(call grid_verdict,power_grid_top_$(1),$$<)
endef
$(foreach workload,$(POWER_WORKLOADS),$(eval $(call eco_grid_rule,$(workload))))

.PHONY: check-power-eco ir-em-reports-eco
check-power-eco: $(foreach workload,$(POWER_WORKLOADS),check-power-eco-$(workload))

ECO_GRID_SUMMARIES := $(foreach level,channel top,$(foreach workload,$(POWER_WORKLOADS),\
                          $(ECO_GRID_DIR)/$(level)_$(workload)/summary.tsv))
ECO_IR_EM_REPORTS  := $(foreach name,channel top block,$(ECO_IR_EM_DIR)/ir_em_$(name).txt)

$(ECO_IR_EM_REPORTS) &: $(ECO_GRID_SUMMARIES) checks/ir_em_report.py
	python3 checks/ir_em_report.py --out $(ECO_IR_EM_DIR) $(ECO_GRID_SUMMARIES) || [ $$? -eq 1 ]

ir-em-reports-eco: $(ECO_IR_EM_REPORTS)
	@grep -H '^Verdict' $^
	@! grep -q '^Verdict *FAIL' $^

# ============================================================================
# Scan shift and reset
# ============================================================================
# The chains of the routed netlists, against the lengths that the release
# 1.1 stitch step printed, since the ECO adds no flop to a chain
ECO_SCAN_DIR       := $(ECO_CHECK_DIR)/scan
ECO_RESET_DIR      := $(ECO_CHECK_DIR)/reset

.PHONY: check-scan-eco check-reset-eco check-reset-eco-rtl

$(ECO_SCAN_DIR)/stitch_chains.txt: $(SCAN_STITCH_LOG_top)
	@mkdir -p $(@D)
	grep -E '^chain [0-9]+ ' $< > $@ || { echo "FAIL: no chain lengths in $<"; rm -f $@; exit 1; }

check-scan-eco: $(ECO_NETLIST_FINAL) $(SCAN_NETLIST_channel) $(ECO_SCAN_DIR)/stitch_chains.txt
	$(call scan_trace,$(ECO_SCAN_DIR),rte_top,$(ECO_NETLIST_FINAL) $(SCAN_NETLIST_channel),$(ECO_SCAN_DIR)/stitch_chains.txt)
	@$(call scan_shift,$(ECO_SCAN_DIR),top,$(ECO_NETLIST_FINAL) $(SCAN_NETLIST_channel),$(SRAM_64) $(SRAM_32),40,$(ECO_SCAN_DIR)/lengths.txt); \
	$(call verdict,$(ECO_SCAN_DIR)/shift.log,scan shift of the rte_top ECO netlist)
	@tail -1 $(ECO_SCAN_DIR)/shift.log

# Routed netlists of both levels from X
check-reset-eco: $(ECO_NETLIST_FINAL) $(CHANNEL_DIR)/final.v
	@mkdir -p $(ECO_RESET_DIR)/netlist
	@printf '%s\n' $(CHANNEL_DIR)/final.v $(ECO_NETLIST_FINAL) > $(ECO_RESET_DIR)/netlist/netlist.f
	$(call reset_check,$(ECO_RESET_DIR)/netlist,reset_top_tb,$(ECO_RESET_DIR)/netlist/netlist.f,$(SRAM_64) $(SRAM_32),reset of the rte_top ECO netlist)

# The patched RTL, as check-reset-top runs release 1.1's
check-reset-eco-rtl: $(FILES_eco)
	$(call reset_check,$(ECO_RESET_DIR)/rtl,reset_top_tb,$(FILES_eco),$(SRAM_64) $(SRAM_32),reset of the rte_top ECO RTL)

# ============================================================================
# Flat MBIST and first-fail capture
# ============================================================================
# The bench built with ECO_CAPTURE also expects REVISION 0x0102 and checks
# ECO_SPARE after the run: 0 on the intact SRAMs, and the capture of the
# first planted fault with the stuck cells. Each run names the capture line
# it must print, so a bench without the capture check cannot pass.
ECO_MBIST_DIR      := $(ECO_CHECK_DIR)/mbist
ECO_MBIST_STUCK    := $(ECO_MBIST_DIR)/stuck
ECO_MBIST_CASE     := $(ECO_MBIST_DIR)/release_1_1
ECO_MBIST_NETLISTS := $(CHANNEL_DIR)/final.v $(ECO_NETLIST_FINAL)
ECO_MBIST_DEFINES  := ECO_CAPTURE

.PHONY: check-mbist-flat-eco check-mbist-flat-eco-selftest check-mbist-flat-eco-fail-case

check-mbist-flat-eco check-mbist-flat-eco-selftest: private MBIST_NETLISTS := $(ECO_MBIST_NETLISTS)
check-mbist-flat-eco-fail-case: private MBIST_NETLISTS := $(CHANNEL_DIR)/final.v $(TOP_DIR)/final.v

# $(call eco_stuck_run,DIR): shell lines that run the bench with the stuck
# cells and set status as mbist_run does
eco_stuck_run = mkdir -p $(1) && python3 -B $(MBIST_TESTS)/stuck_model.py $(MBIST_SRAM_CORE) \
        -o $(1)/sram_core_stuck.v > $(1)/model.log 2>&1 || { cat $(1)/model.log; exit 1; }; \
    $(call mbist_run,$(1),$(1)/sram_core_stuck.v,STUCK_CELLS $(ECO_MBIST_DEFINES))

check-mbist-flat-eco: $(ECO_MBIST_NETLISTS) $(MBIST_BENCH)
	@$(call mbist_run,$(ECO_MBIST_DIR),$(MBIST_SRAM_CORE),$(ECO_MBIST_DEFINES)); \
	$(call verdict,$(ECO_MBIST_DIR)/mbist.log,MBIST of the flat ECO netlist)
	@grep -q '^ECO CAPTURE PASS: nothing captured' $(ECO_MBIST_DIR)/mbist.log \
	    || { tail -20 $(ECO_MBIST_DIR)/mbist.log; echo "FAIL: no ECO_SPARE check in the run"; exit 1; }
	@grep -E '^(ECO_SPARE|ECO CAPTURE|busy window|MBIST FLAT|run time)' $(ECO_MBIST_DIR)/mbist.log

# Passes only when the run fails on exactly the two stuck SRAMs, and ECO_SPARE
# holds the capture of the first one
check-mbist-flat-eco-selftest: $(ECO_MBIST_NETLISTS) $(MBIST_BENCH) $(MBIST_TESTS)/stuck_model.py
	@$(call eco_stuck_run,$(ECO_MBIST_STUCK)); \
	log=$(ECO_MBIST_STUCK)/mbist.log; \
	if [ $$status -eq 0 ] || ! grep -q '^MBIST FLAT FAIL' $$log; then \
	    tail -30 $$log; echo "FAIL: the MBIST run missed the stuck cells"; exit 1; \
	fi; \
	expected=0; \
	for line in $(MBIST_STUCK_FAILS); do \
	    expected=$$((expected + 1)); \
	    grep -qFx "$$line" $$log || { tail -30 $$log; echo "FAIL: not reported: $$line"; exit 1; }; \
	done; \
	named=$$(grep -c '^SRAM FAIL: ' $$log); \
	if [ $$named -ne $$expected ]; then \
	    grep '^SRAM FAIL: ' $$log; echo "FAIL: $$named SRAMs reported, expected $$expected"; exit 1; \
	fi; \
	if grep -E '^ERROR' $$log | grep -vq 'SRAMs failed the march'; then \
	    grep -A1 '^ERROR' $$log; echo "FAIL: errors other than the stuck cells"; exit 1; \
	fi; \
	grep -q '^ECO CAPTURE PASS: SRAM ' $$log || { tail -20 $$log; echo "FAIL: no capture of the first fault"; exit 1; }
	@grep -E '^(SRAM FAIL|ECO_SPARE|ECO CAPTURE|busy window|MBIST FLAT|run time)' $(ECO_MBIST_STUCK)/mbist.log
	@echo "MBIST self-test of the ECO: both stuck cells caught, the first captured in ECO_SPARE"

# The same bench on the release 1.1 netlist, whose ECO_SPARE reads 0, must
# fail on the capture and on REVISION
check-mbist-flat-eco-fail-case: $(CHANNEL_DIR)/final.v $(TOP_DIR)/final.v $(MBIST_BENCH) $(MBIST_TESTS)/stuck_model.py
	@$(call eco_stuck_run,$(ECO_MBIST_CASE)); \
	log=$(ECO_MBIST_CASE)/mbist.log; \
	if [ $$status -eq 0 ] || grep -q '^ECO CAPTURE PASS' $$log; then \
	    tail -30 $$log; echo "FAIL: the ECO bench passed the capture on the release 1.1 netlist"; exit 1; \
	fi; \
	for message in 'ECO_SPARE reads 0x00000000, expected 0x' 'REVISION reads 0x00000101, expected 0x00000102'; do \
	    grep -qF "$$message" $$log || { tail -30 $$log; echo "FAIL: not reported: $$message"; exit 1; }; \
	done
	@grep -hE '(REVISION|ECO_SPARE) reads' $(ECO_MBIST_CASE)/mbist.log | sed 's/^ERROR: [^ ]* //'
	@echo "the ECO bench fails on the release 1.1 netlist, whose ECO_SPARE reads 0"

# ============================================================================
# Antenna
# ============================================================================
.PHONY: check-antenna-eco
check-antenna-eco: private ANTENNA_DIR := $(ECO_CHECK_DIR)/antenna
check-antenna-eco: private OWNCHECK_DIR := $(ECO_CHECK_DIR)/antenna
check-antenna-eco: $(ANTENNA_DECK) | $(ECO_FINAL_GDS)
	$(call own_check,antenna_top,$(call antenna_run,top,$(ECO_FINAL_GDS),$(TOP_top)))

# ============================================================================
# All own checks of the ECO
# ============================================================================
.PHONY: signoff-scripts-eco
signoff-scripts-eco: check-own-eco ir-em-reports-eco check-scan-eco check-reset-eco check-reset-eco-rtl \
                     check-mbist-flat-eco check-mbist-flat-eco-selftest check-mbist-flat-eco-fail-case \
                     check-antenna-eco check-spares-eco check-spares-eco-fail-cases \
                     check-eco-wires check-eco-wires-fail-case check-eco-map check-eco-gds-layers \
                     check-gds-layers-fail-case
