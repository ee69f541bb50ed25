# ============================================================================
# spares.mk : spare list checks on the routed layouts
# ============================================================================

SPARE_FAULTS   := moved resized removed retied

.PHONY: check-spares-channel check-spares-top check-spares-fail-cases check-spares-floorplan-fail-cases
check-spares-channel: $(CHANNEL_FINAL_DEF) $(CHANNEL_DIR)/spares.txt flow/check_spares.tcl
	SPARE_LEVEL=channel $(CHANNEL_ENV) $(PNR_RUN) flow/check_spares.tcl

check-spares-top: $(TOP_FINAL_DEF) $(TOP_DIR)/spares.txt $(CHANNEL_VIEWS) flow/check_spares.tcl
	SPARE_LEVEL=top $(TOP_ENV) $(PNR_RUN) flow/check_spares.tcl

# Each planted fault must fail the check
check-spares-fail-cases: $(CHANNEL_FINAL_DEF) $(CHANNEL_DIR)/spares.txt flow/check_spares.tcl \
                         tests/cases/spare_faults.tcl
	@mkdir -p $(BUILD)/spare_faults
	SPARE_LEVEL=channel SPARE_DEF=$(CHANNEL_FINAL_DEF) FAULT_DIR=$(BUILD)/spare_faults \
	    $(CHANNEL_ENV) $(PNR_RUN) tests/cases/spare_faults.tcl > $(BUILD)/spare_faults/plant.log 2>&1 \
	    || { tail -20 $(BUILD)/spare_faults/plant.log; exit 1; }
	@for fault in $(SPARE_FAULTS); do \
	    if SPARE_LEVEL=channel SPARE_DEF=$(BUILD)/spare_faults/$$fault.def $(CHANNEL_ENV) \
	           $(PNR_RUN) flow/check_spares.tcl > $(BUILD)/spare_faults/$$fault.log 2>&1; then \
	        echo "FAIL: the spare check passed a layout with a spare $$fault"; exit 1; \
	    fi; \
	    echo "spare check fails as it should on a spare $$fault: $$(grep -m1 '^FAIL' $(BUILD)/spare_faults/$$fault.log)"; \
	done

# The floorplan checks must fail on spares over the partition's budget and
# on a spare in the top's west margin
check-spares-floorplan-fail-cases: check-spares-fail-cases $(TOP_FINAL_DEF) $(CHANNEL_VIEWS) \
                                   flow/check_floorplan.tcl checks/floorplan_top.tcl
	@mkdir -p $(BUILD)/spare_faults/top
	SPARE_LEVEL=top SPARE_DEF=$(TOP_FINAL_DEF) FAULT_DIR=$(BUILD)/spare_faults/top \
	    $(TOP_ENV) $(PNR_RUN) tests/cases/spare_faults.tcl > $(BUILD)/spare_faults/top/plant.log 2>&1 \
	    || { tail -20 $(BUILD)/spare_faults/top/plant.log; exit 1; }
	@if $(CHANNEL_ENV) CHANNEL_DEF=$(BUILD)/spare_faults/crowded.def CHECK_STAGE=final \
	        $(PNR_RUN) flow/check_floorplan.tcl > $(BUILD)/spare_faults/crowded.log 2>&1 \
	    || ! grep -q '^FAIL  spares: .* um2 in' $(BUILD)/spare_faults/crowded.log; then \
	    echo "FAIL: the floorplan check passed spares over the area budget"; exit 1; \
	fi
	@echo "floorplan check fails as it should: $$(grep -m1 '^FAIL  spares: .* um2 in' $(BUILD)/spare_faults/crowded.log)"
	@if TOP_DEF=$(BUILD)/spare_faults/top/margin.def $(OPENROAD_RUN) checks/floorplan_top.tcl \
	        > $(BUILD)/spare_faults/top/margin.log 2>&1 \
	    || ! grep -q "^FAIL  spares: 1 cells in the region 'margin'" $(BUILD)/spare_faults/top/margin.log; then \
	    echo "FAIL: the top floorplan check passed a spare in the west margin"; exit 1; \
	fi
	@echo "top floorplan check fails as it should: $$(grep -m1 "^FAIL  spares: 1 cells in the region 'margin'" $(BUILD)/spare_faults/top/margin.log)"

# ============================================================================
# Pictures
# ============================================================================
# Spares are marked in red and revision-bit ties in blue, each at least five
# pixels across, over the routed layout
SPARE_MARK_AWK := '{ cx = ($$2 + $$4) / 2; cy = ($$3 + $$5) / 2; \
                     half_x = ($$4 - $$2) / 2 < 2.5 ? 2.5 : ($$4 - $$2) / 2; \
                     half_y = ($$5 - $$3) / 2 < 2.5 ? 2.5 : ($$5 - $$3) / 2; \
                     printf "fill %s rectangle %.1f,%.1f %.1f,%.1f\n", \
                         ($$1 == "spare" ? "red" : "blue"), cx - half_x, cy - half_y, cx + half_x, cy + half_y }'

# $(call spare_picture,LEVEL,DEF,DIR,ENV)
define spare_picture
	$(4) SPARE_LEVEL=$(1) PICTURE_DEF=$(2) PICTURE_PNG=$(3)/spares_full.png \
	    PICTURE_MARKS=$(3)/spares_marks.txt QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit -threads $(THREADS) flow/spare_picture.tcl \
	    > $(3)/logs/spare_picture.log 2>&1 || { tail -20 $(3)/logs/spare_picture.log; exit 1; }
	awk $(SPARE_MARK_AWK) $(3)/spares_marks.txt > $(3)/spares_marks.mvg
	magick $(3)/spares_full.png -draw "$$(cat $(3)/spares_marks.mvg)" -colors 16 $(3)/spares.png
endef

.PHONY: spare-pictures
spare-pictures: $(CHANNEL_DIR)/spares.png $(TOP_DIR)/spares.png

$(CHANNEL_DIR)/spares.png: $(CHANNEL_FINAL_DEF) flow/spare_picture.tcl
	$(call spare_picture,channel,$(CHANNEL_FINAL_DEF),$(CHANNEL_DIR),$(CHANNEL_ENV))

$(TOP_DIR)/spares.png: $(TOP_FINAL_DEF) $(CHANNEL_VIEWS) flow/spare_picture.tcl
	$(call spare_picture,top,$(TOP_FINAL_DEF),$(TOP_DIR),$(TOP_ENV))
