# ============================================================================
# mbist.mk : MBIST simulation of the flat routed netlist
# ============================================================================

MBIST_DIR            ?= $(BUILD)/simchecks/mbist
MBIST_TESTS          := tests/mbist
MBIST_BENCH          := $(MBIST_TESTS)/mbist_flat_tb.sv

# The top's routed netlist with the partition's linked into its four
# instances, and the kit's SRAM models
MBIST_NETLISTS       := $(CHANNEL_DIR)/final.v $(TOP_DIR)/final.v
MBIST_SRAM_CORE      := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
MBIST_SRAM_MACROS    := $(foreach macro,$(SRAM_64) $(SRAM_32),$(SRAM_DIR)/verilog/$(macro).v)

# Cells stuck by the self-test, as the bench names them on failing
MBIST_STUCK_DIR      := $(MBIST_DIR)/stuck
MBIST_STUCK_CORE     := $(MBIST_STUCK_DIR)/sram_core_stuck.v
MBIST_STUCK_FAILS    := 'SRAM FAIL: MBIST_FAIL bit 5, channel 2 history SRAM 1 (u_ch2 u_history.u_sram_odd)' \
                        'SRAM FAIL: MBIST_FAIL bit 9, remote tag SRAM (u_epoch_tags.u_remote_sram)'

# $(call mbist_run,DIR,SRAM_CORE,DEFINES): shell lines that run the bench
# and set status, 0 on a clean exit with the bench's pass line. The run
# time goes to the end of the log.
mbist_run = $(call sim_list,$(1)/flat.f,$(SIM_CELLS) $(2) $(MBIST_SRAM_MACROS) $(MBIST_NETLISTS) $(MBIST_BENCH)); \
    started=$$(date +%s); status=0; \
    $(call flat_sim,$(1)/flat.f,mbist_flat_tb,$(3),$(1)/mbist.log) || status=$$?; \
    echo "run time $$(( $$(date +%s) - started )) s" >> $(1)/mbist.log; \
    grep -q '^MBIST FLAT PASS' $(1)/mbist.log || [ $$status -ne 0 ] || status=1

# ============================================================================
# Flat MBIST
# ============================================================================
.PHONY: check-mbist-flat check-mbist-flat-selftest

check-mbist-flat: $(MBIST_NETLISTS) $(MBIST_BENCH)
	@$(call mbist_run,$(MBIST_DIR),$(MBIST_SRAM_CORE)); \
	$(call verdict,$(MBIST_DIR)/mbist.log,MBIST of the flat netlist)
	@grep -E '^(busy window|MBIST FLAT|run time)' $(MBIST_DIR)/mbist.log

# Passes only when the run fails on the two stuck cells and names exactly
# their two SRAMs
check-mbist-flat-selftest: $(MBIST_NETLISTS) $(MBIST_BENCH) $(MBIST_TESTS)/stuck_model.py
	@mkdir -p $(MBIST_STUCK_DIR)
	python3 -B $(MBIST_TESTS)/stuck_model.py $(MBIST_SRAM_CORE) -o $(MBIST_STUCK_CORE)
	@$(call mbist_run,$(MBIST_STUCK_DIR),$(MBIST_STUCK_CORE),STUCK_CELLS); \
	if grep -qF '$(MBIST_SRAM_CORE)' $(MBIST_STUCK_DIR)/flat.f; then \
	    echo "FAIL: the kit's SRAM core model is still in the file list"; exit 1; \
	fi; \
	if [ $$status -eq 0 ] || ! grep -q '^MBIST FLAT FAIL' $(MBIST_STUCK_DIR)/mbist.log; then \
	    tail -30 $(MBIST_STUCK_DIR)/mbist.log; echo "FAIL: the MBIST run missed the stuck cells"; exit 1; \
	fi; \
	expected=0; \
	for line in $(MBIST_STUCK_FAILS); do \
	    expected=$$((expected + 1)); \
	    grep -qFx "$$line" $(MBIST_STUCK_DIR)/mbist.log \
	        || { tail -30 $(MBIST_STUCK_DIR)/mbist.log; echo "FAIL: not reported: $$line"; exit 1; }; \
	done; \
	named=$$(grep -c '^SRAM FAIL: ' $(MBIST_STUCK_DIR)/mbist.log); \
	if [ $$named -ne $$expected ]; then \
	    grep '^SRAM FAIL: ' $(MBIST_STUCK_DIR)/mbist.log; \
	    echo "FAIL: $$named SRAMs reported, expected $$expected"; exit 1; \
	fi; \
	if grep -E '^ERROR' $(MBIST_STUCK_DIR)/mbist.log | grep -vq 'SRAMs failed the march'; then \
	    grep -A1 '^ERROR' $(MBIST_STUCK_DIR)/mbist.log; echo "FAIL: errors other than the stuck cells"; exit 1; \
	fi
	@grep -E '^(SRAM FAIL|busy window|MBIST FLAT|run time)' $(MBIST_STUCK_DIR)/mbist.log
	@echo "MBIST self-test: both stuck cells caught and their SRAMs named"
