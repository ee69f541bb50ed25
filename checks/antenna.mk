# ============================================================================
# antenna.mk : strict antenna check of each level's GDS
# ============================================================================

ANTENNA_DIR          := $(OWNCHECK_DIR)/antenna
ANTENNA_KIT_DECKS    := $(KIT)/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK         := $(ANTENNA_DIR)/strict.drc
ANTENNA_THREADS      := $(THREADS)

# Seconds, about four times what the top takes
ANTENNA_TIMEOUT      := 5400

ANTENNA_GDS_channel  := $(CHANNEL_FINAL_GDS)
ANTENNA_GDS_top      := $(TOP_FINAL_GDS)

ANTENNA_CASE_GDS     := $(ANTENNA_DIR)/case/antenna_case.gds
ANTENNA_CASE_FAIL    := bare late_driver
ANTENNA_CASE_PASS    := guarded

# ============================================================================
# Strict deck
# ============================================================================
# The kit's deck takes every source or drain on a net as a protection diode,
# and judges it on the whole net, so a driver that only a higher metal joins
# protects the long wires below it. The copy counts a diode only on the
# layers at which it is already joined, and never applies the limits for a
# protected gate. The edits are counted, so a new release of the deck that
# they no longer match stops here rather than running the lenient rules.
$(ANTENNA_DECK): $(ANTENNA_KIT_DECKS)/antenna.drc checks/antenna.mk
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
	    -e 's/{ var =>/{ "d" => diode, var =>/' \
	    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $< > $@.new
	@edits=$$(grep -c -F -e "put('has_diode', 0)" -e '{ "d" => diode, var =>' \
	        -e 'area(d) > 0.16 ? 0 : area(#{var})' -e "script_dir = '$(ANTENNA_KIT_DECKS)'" $@.new); \
	 if [ "$$edits" -ne 4 ]; then \
	     echo "FAIL  antenna deck: $$edits of the 4 edits took hold in a copy of $<"; rm -f $@.new; exit 1; \
	 fi
	@mv $@.new $@

# ============================================================================
# Runs
# ============================================================================
# $(call antenna_run,NAME,GDS,CELL): runs the strict deck on CELL of GDS in
# ANTENNA_DIR/NAME and reads its report. The report is removed first, so
# that a stale one is never read. The deck takes a relative report path from
# the GDS's folder, so both paths are given in full.
antenna_run = ( out=$(abspath $(ANTENNA_DIR))/$(1); rm -rf $$out; mkdir -p $$out; \
    sha=$$(sha256sum $(2) 2>/dev/null | cut -d' ' -f1); start=$$(date +%s); run_status=0; \
    timeout -k 60 $(ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(2)) \
        -rd topcell=$(3) -rd report=$$out/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) \
        > $$out/klayout.log 2>&1 || run_status=$$?; \
    python3 checks/antenna_report.py --name antenna_$(1) --report $$out/antenna.lyrdb \
        --deck $(ANTENNA_DECK) --topcell $(3) --gds $(2) --gds-sha "$$sha" \
        --klayout-status $$run_status --klayout-log $$out/klayout.log \
        --timeout $(ANTENNA_TIMEOUT) --seconds $$(( $$(date +%s) - start )) )

# ============================================================================
# Checks
# ============================================================================
.PHONY: check-antenna-channel check-antenna-top check-antenna-fail-case

# Each level's GDS is an order-only prerequisite, so that a check builds a
# missing layout but is never rerun for a newer one. Logs stay beside the
# reports.
check-antenna-channel check-antenna-top: private OWNCHECK_DIR := $(ANTENNA_DIR)

check-antenna-channel: $(ANTENNA_DECK) | $(ANTENNA_GDS_channel)
	$(call own_check,antenna_channel,$(call antenna_run,channel,$(ANTENNA_GDS_channel),$(TOP_channel)))

check-antenna-top: $(ANTENNA_DECK) | $(ANTENNA_GDS_top)
	$(call own_check,antenna_top,$(call antenna_run,top,$(ANTENNA_GDS_top),$(TOP_top)))

$(ANTENNA_CASE_GDS): tests/cases/gen_antenna_case.py
	@mkdir -p $(@D)
	@test -n "$(PYTHON_EXE)" || { echo "FAIL  antenna case: PYTHON_EXE is not set"; exit 1; }
	$(PYTHON_EXE) tests/cases/gen_antenna_case.py -o $@

# Both bad cells must fail on their markers, with no other cause, and the
# cell whose wire has a diode must pass
check-antenna-fail-case: $(ANTENNA_DECK) $(ANTENNA_CASE_GDS)
	@missed=0; \
	 for cell in $(ANTENNA_CASE_FAIL); do \
	     log=$(ANTENNA_DIR)/case_$$cell.log; status=0; \
	     $(call antenna_run,case_$$cell,$(ANTENNA_CASE_GDS),$$cell) > $$log 2>&1 || status=$$?; \
	     line=$$(grep -m 1 -E "^FAIL  antenna_case_$$cell: Ant\.b_Metal2 .* over 220 " $$log || true); \
	     if [ $$status -eq 1 ] && [ -n "$$line" ]; then \
	         echo "PASS  $$cell failed as it should: $$line"; \
	     else \
	         echo "FAIL  $$cell: status $$status, no Ant.b_Metal2 marker over 220, see $$log"; missed=1; \
	     fi; \
	 done; \
	 for cell in $(ANTENNA_CASE_PASS); do \
	     log=$(ANTENNA_DIR)/case_$$cell.log; status=0; \
	     $(call antenna_run,case_$$cell,$(ANTENNA_CASE_GDS),$$cell) > $$log 2>&1 || status=$$?; \
	     line=$$(grep -m 1 -E "^PASS  antenna_case_$$cell: all " $$log || true); \
	     if [ $$status -eq 0 ] && [ -n "$$line" ]; then \
	         echo "PASS  $$cell passed as it should: $$line"; \
	     else \
	         echo "FAIL  $$cell: status $$status, flagged although its wire has a diode, see $$log"; missed=1; \
	     fi; \
	 done; \
	 exit $$missed
