# ============================================================================
# checks.mk : scan shift and reset simulations of both levels
# ============================================================================

include tools/simchecks.mk

SIMCHECK_DIR         := $(BUILD)/simchecks
SCAN_TESTS           := tests/scan
RESET_TESTS          := tests/reset

SIM_CELLS            := $(CELL_DIR)/verilog/sg13g2_udp.v $(CELL_DIR)/verilog/sg13g2_stdcell.v
sim_srams             = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                        $(foreach macro,$(1),$(SRAM_DIR)/verilog/$(macro).v)

# The routed netlist once the flow has written it, else the placed one
SCAN_NETLIST_channel ?= $(if $(wildcard $(CHANNEL_DIR)/final.v),$(CHANNEL_DIR)/final.v,$(CHANNEL_PLACED_NETLIST))
SCAN_REPORT_channel  := $(CHANNEL_DIR)/reports/scan_chains.txt
SCAN_NETLIST_top     := $(SIMCHECK_DIR)/top/placed.v
SCAN_STITCH_LOG_top  := $(TOP_DIR)/logs/stitch.log

# Chain and position broken by the self-test. The chain must shift clean on
# the intact netlist, as chain 6 does.
BROKEN_CHAIN         := 6
BROKEN_POSITION      := 100

# Reset removed by the self-test
RESET_MUTANT_FILE    := rtl/channel/rte_ch_measure.sv
RESET_MUTANT_LINE    := ms_valid <= 1'b0;
RESET_MUTANT_OUTPUT  := ms_valid

# ============================================================================
# Steps
# ============================================================================
# $(call sim_list,LIST,FILES,SOURCE_LIST): a file list of absolute paths, with
# the files named in SOURCE_LIST between the models and the bench
sim_list = mkdir -p $(dir $(1)) && { printf '%s\n' $(abspath $(filter-out %_tb.sv,$(2))); \
    $(if $(3),awk '/^\// { print; next } NF { print "$(CURDIR)/" $$0 }' $(3);) \
    printf '%s\n' $(abspath $(filter %_tb.sv,$(2))); } > $(1)

# $(call scan_trace,DIR,TOP,NETLISTS,REPORTS): chain lengths and order
define scan_trace
	@mkdir -p $(1)
	python3 $(SCAN_TESTS)/scan_chains.py $(3) --top $(2) $(addprefix --report ,$(4)) \
	    --lengths $(1)/lengths.txt --order $(1)/order.txt > $(1)/trace.log 2>&1 \
	    || { tail -5 $(1)/trace.log; exit 1; }
	@tail -1 $(1)/trace.log
endef

# $(call scan_shift,DIR,DUT,NETLISTS,MACROS,CHAINS,LENGTHS): shell lines that
# run the shift bench on a netlist and set status, 0 on a clean exit with
# the bench's pass line
scan_shift = $(call sim_list,$(1)/shift.f,$(SIM_CELLS) $(call sim_srams,$(4)) $(3) \
        $(SCAN_TESTS)/$(2)_dut.sv $(SCAN_TESTS)/scan_shift_tb.sv); \
    status=0; $(call sim_check,$(1)/shift.f,scan_shift_tb,CHAINS=$(5),+lengths=$(abspath $(6)),$(1)/shift.log) \
        || status=$$?; \
    grep -q '^SCAN SHIFT PASS' $(1)/shift.log || [ $$status -ne 0 ] || status=1

# $(call reset_run,DIR,BENCH,SOURCE_LIST,MACROS,MODE): shell lines that run
# the reset bench from X in MODE (func or test) into DIR/reset_MODE.log and
# set status likewise
reset_run = $(call sim_list,$(1)/reset.f,$(SIM_CELLS) $(call sim_srams,$(4)) $(RESET_TESTS)/$(2).sv,$(3)); \
    status=0; $(call sim_check,$(1)/reset.f,$(2),TEST_MODE=$(if $(filter test,$(5)),1,0),,$(1)/reset_$(5).log) \
        || status=$$?; \
    grep -q '^RESET CHECK PASS' $(1)/reset_$(5).log || [ $$status -ne 0 ] || status=1

# $(call reset_check,DIR,BENCH,SOURCE_LIST,MACROS,WHAT): recipe lines that
# run the reset bench from X in both modes
define reset_check
	@$(call reset_run,$(1),$(2),$(3),$(4),func); \
	$(call verdict,$(1)/reset_func.log,$(5) from X in the functional mode)
	@$(call reset_run,$(1),$(2),$(3),$(4),test); \
	$(call verdict,$(1)/reset_test.log,$(5) from X in test mode)
	@tail -q -n 3 $(1)/reset_func.log $(1)/reset_test.log
endef

# $(call verdict,LOG,WHAT): fails the recipe unless status is 0
verdict = if [ $$status -ne 0 ]; then tail -60 $(1); echo "FAIL: $(2), see $(1)"; exit 1; fi

# ============================================================================
# Scan shift
# ============================================================================
.PHONY: check-scan-channel check-scan-channel-trace check-scan-top

check-scan-channel-trace: $(SCAN_NETLIST_channel) $(SCAN_REPORT_channel)
	$(call scan_trace,$(SIMCHECK_DIR)/channel/scan,rte_channel,$(SCAN_NETLIST_channel),$(SCAN_REPORT_channel))

check-scan-channel: check-scan-channel-trace
	@$(call scan_shift,$(SIMCHECK_DIR)/channel/scan,channel,$(SCAN_NETLIST_channel),$(MACROS_channel),8,$(SIMCHECK_DIR)/channel/scan/lengths.txt); \
	$(call verdict,$(SIMCHECK_DIR)/channel/scan/shift.log,scan shift of rte_channel)
	@tail -1 $(SIMCHECK_DIR)/channel/scan/shift.log

$(SCAN_NETLIST_top): $(TOP_DIR)/place.odb tools/simchecks.mk
	@mkdir -p $(@D)
	$(call netlist_from_db,$<,$@,$(@D)/netlist.log)

# The top's own chains are compared with the lengths its stitch step printed
$(SIMCHECK_DIR)/top/stitch_chains.txt: $(SCAN_STITCH_LOG_top)
	@mkdir -p $(@D)
	grep -E '^chain [0-9]+ ' $< > $@ || { echo "FAIL: no chain lengths in $<"; rm -f $@; exit 1; }

check-scan-top: $(SCAN_NETLIST_top) $(SCAN_NETLIST_channel) $(SIMCHECK_DIR)/top/stitch_chains.txt
	$(call scan_trace,$(SIMCHECK_DIR)/top/scan,rte_top,$(SCAN_NETLIST_top) $(SCAN_NETLIST_channel),$(SIMCHECK_DIR)/top/stitch_chains.txt)
	@$(call scan_shift,$(SIMCHECK_DIR)/top/scan,top,$(SCAN_NETLIST_top) $(SCAN_NETLIST_channel),$(SRAM_64) $(SRAM_32),40,$(SIMCHECK_DIR)/top/scan/lengths.txt); \
	$(call verdict,$(SIMCHECK_DIR)/top/scan/shift.log,scan shift of rte_top)
	@tail -1 $(SIMCHECK_DIR)/top/scan/shift.log

# ============================================================================
# Reset from X and release
# ============================================================================
# Each bench starts from X once with test_mode low and once with it high,
# then releases the reset in both modes.
.PHONY: check-reset-channel check-reset-top check-reset-channel-netlist

check-reset-channel: $(FILES_channel)
	$(call reset_check,$(SIMCHECK_DIR)/channel/reset,reset_channel_tb,$(FILES_channel),$(MACROS_channel),reset of rte_channel)

# The top's RTL holds the partition's, and so both SRAMs
check-reset-top: $(FILES_top)
	$(call reset_check,$(SIMCHECK_DIR)/top/reset,reset_top_tb,$(FILES_top),$(SRAM_64) $(SRAM_32),reset of rte_top)

check-reset-channel-netlist: $(SCAN_NETLIST_channel)
	@mkdir -p $(SIMCHECK_DIR)/channel/reset_netlist
	@echo $(SCAN_NETLIST_channel) > $(SIMCHECK_DIR)/channel/reset_netlist/netlist.f
	$(call reset_check,$(SIMCHECK_DIR)/channel/reset_netlist,reset_channel_tb,$(SIMCHECK_DIR)/channel/reset_netlist/netlist.f,$(MACROS_channel),reset of the rte_channel netlist)

# ============================================================================
# Self-tests on bad inputs
# ============================================================================
# Each passes only when its check fails on the bad input, for the bad input's
# own reason.
.PHONY: check-scan-selftest check-reset-selftest check-reset-bypass-selftest

SCAN_BROKEN_DIR      := $(SIMCHECK_DIR)/channel/scan_broken
RESET_MUTANT_DIR     := $(SIMCHECK_DIR)/channel/reset_mutant
RESET_MUTANT_COPY    := $(RESET_MUTANT_DIR)/$(notdir $(RESET_MUTANT_FILE))

# The bench runs on the broken copy with the intact netlist's lengths
check-scan-selftest: check-scan-channel-trace
	@mkdir -p $(SCAN_BROKEN_DIR)
	python3 -B $(SCAN_TESTS)/break_chain.py $(SCAN_NETLIST_channel) --top rte_channel \
	    --chain $(BROKEN_CHAIN) --position $(BROKEN_POSITION) -o $(SCAN_BROKEN_DIR)/broken.v
	if python3 $(SCAN_TESTS)/scan_chains.py $(SCAN_BROKEN_DIR)/broken.v --top rte_channel \
	        --report $(SCAN_REPORT_channel) > $(SCAN_BROKEN_DIR)/trace.log 2>&1 \
	    || ! grep -q '^FAIL: rte_channel: chain $(BROKEN_CHAIN) ' $(SCAN_BROKEN_DIR)/trace.log; then \
	    cat $(SCAN_BROKEN_DIR)/trace.log; echo "FAIL: the trace missed the broken chain"; exit 1; \
	fi
	@cat $(SCAN_BROKEN_DIR)/trace.log
	@length=$$(awk '$$1 == $(BROKEN_CHAIN) { print $$2 }' $(SIMCHECK_DIR)/channel/scan/lengths.txt); \
	$(call scan_shift,$(SCAN_BROKEN_DIR),channel,$(SCAN_BROKEN_DIR)/broken.v,$(MACROS_channel),8,$(SIMCHECK_DIR)/channel/scan/lengths.txt); \
	if [ $$status -eq 0 ] || ! grep -Eq "chain +$(BROKEN_CHAIN): expected $$length flops, the stream leaves after $$((length - 1))$$" \
	        $(SCAN_BROKEN_DIR)/shift.log; then \
	    tail -30 $(SCAN_BROKEN_DIR)/shift.log; echo "FAIL: the shift missed the broken chain"; exit 1; \
	fi
	@grep -E "chain +$(BROKEN_CHAIN): " $(SCAN_BROKEN_DIR)/shift.log
	@echo "scan self-test: trace and shift both caught chain $(BROKEN_CHAIN) one flop short"

check-reset-selftest: $(FILES_channel)
	@mkdir -p $(RESET_MUTANT_DIR)
	grep -vF "$(RESET_MUTANT_LINE)" $(RESET_MUTANT_FILE) > $(RESET_MUTANT_COPY) || true
	@removed=$$(( $$(wc -l < $(RESET_MUTANT_FILE)) - $$(wc -l < $(RESET_MUTANT_COPY)) )); \
	if [ $$removed -ne 1 ]; then echo "FAIL: $$removed lines taken from $(RESET_MUTANT_FILE), not one"; exit 1; fi
	sed 's|^$(RESET_MUTANT_FILE)$$|$(RESET_MUTANT_COPY)|' $(FILES_channel) > $(RESET_MUTANT_DIR)/rtl.f
	@grep -qx '$(RESET_MUTANT_COPY)' $(RESET_MUTANT_DIR)/rtl.f \
	    || { echo "FAIL: the mutant is not in the file list"; exit 1; }
	@$(call reset_run,$(RESET_MUTANT_DIR),reset_channel_tb,$(RESET_MUTANT_DIR)/rtl.f,$(MACROS_channel),func); \
	if [ $$status -eq 0 ] || ! grep -q "$(RESET_MUTANT_OUTPUT) is unknown" $(RESET_MUTANT_DIR)/reset_func.log; then \
	    tail -20 $(RESET_MUTANT_DIR)/reset_func.log; echo "FAIL: the reset check missed the removed reset"; exit 1; \
	fi
	@grep -m 2 "$(RESET_MUTANT_OUTPUT) is unknown" $(RESET_MUTANT_DIR)/reset_func.log
	@tail -1 $(RESET_MUTANT_DIR)/reset_func.log
	@echo "reset self-test: $(RESET_MUTANT_OUTPUT) without its reset was caught"

# Test-mode bypass broken in a copy of the synchronizer, for both levels
BYPASS_MUTANT_FILE   := rtl/common/rte_reset_sync.sv
BYPASS_MUTANT_LINE   := assign rst_n_out = test_mode ? rst_n_in : stage2;
BYPASS_BROKEN_LINE   := assign rst_n_out = stage2;
BYPASS_MUTANT_DIR    := $(SIMCHECK_DIR)/bypass_mutant
BYPASS_MUTANT_COPY   := $(BYPASS_MUTANT_DIR)/$(notdir $(BYPASS_MUTANT_FILE))
BYPASS_FAILS_channel := 'test_mode 1 reset cycle 0: rb_ack is unknown' \
                        'test_mode 1: first request served at edge 3, expected 1'
BYPASS_FAILS_top     := 'test_mode 1 reset cycle 0: rmt_ready is unknown' \
                        'test_mode 1 reset cycle 0: reg_ack is unknown' \
                        'test_mode 1: rmt_ready rose at edge 3 after release, expected 1' \
                        'with test_mode 1, not fewer than the'

# $(call bypass_mutant_run,LEVEL,MACROS): runs the level's bench on the
# mutant and fails unless every expected message, and no other error, is seen
define bypass_mutant_run
	@mkdir -p $(BYPASS_MUTANT_DIR)/$(1)
	sed 's|^$(BYPASS_MUTANT_FILE)$$|$(BYPASS_MUTANT_COPY)|' $(FILES_$(1)) > $(BYPASS_MUTANT_DIR)/$(1)/files.f
	@grep -qx '$(BYPASS_MUTANT_COPY)' $(BYPASS_MUTANT_DIR)/$(1)/files.f \
	    || { echo "FAIL: the mutant is not in the file list of $(1)"; exit 1; }
	@$(call reset_run,$(BYPASS_MUTANT_DIR)/$(1),reset_$(1)_tb,$(BYPASS_MUTANT_DIR)/$(1)/files.f,$(2),test); \
	log=$(BYPASS_MUTANT_DIR)/$(1)/reset_test.log; \
	if [ $$status -eq 0 ]; then tail -20 $$log; echo "FAIL: the $(1) reset check passed with the bypass broken"; exit 1; fi; \
	for message in $(BYPASS_FAILS_$(1)); do \
	    grep -qF "$$message" $$log || { tail -20 $$log; echo "FAIL: $(1): not reported: $$message"; exit 1; }; \
	done; \
	if grep '^ERROR' $$log | grep -vq 'test_mode 1'; then \
	    grep '^ERROR' $$log; echo "FAIL: $(1): errors outside test mode"; exit 1; \
	fi
	@grep '^ERROR' $(BYPASS_MUTANT_DIR)/$(1)/reset_test.log | sed 's/^ERROR: [^ ]* //'
	@tail -1 $(BYPASS_MUTANT_DIR)/$(1)/reset_test.log
endef

check-reset-bypass-selftest: $(FILES_channel) $(FILES_top)
	@mkdir -p $(BYPASS_MUTANT_DIR)
	sed 's/^\(\s*\)$(BYPASS_MUTANT_LINE)$$/\1$(BYPASS_BROKEN_LINE)/' $(BYPASS_MUTANT_FILE) > $(BYPASS_MUTANT_COPY)
	@changed=$$(diff $(BYPASS_MUTANT_FILE) $(BYPASS_MUTANT_COPY) | grep -c '^>' || true); \
	if [ $$changed -ne 1 ]; then echo "FAIL: $$changed lines changed in $(BYPASS_MUTANT_FILE), not one"; exit 1; fi
	$(call bypass_mutant_run,channel,$(MACROS_channel))
	$(call bypass_mutant_run,top,$(SRAM_64) $(SRAM_32))
	@echo "bypass self-test: both levels caught the synchronizer that ignores test_mode"
