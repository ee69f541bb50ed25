# ============================================================================
# handoff.mk : rte_top views for chip integration
# ============================================================================

HANDOFF_DIR        := $(BUILD)/handoff
HANDOFF_WORK       := $(HANDOFF_DIR)/work
HANDOFF_VIEW_SDC   := $(HANDOFF_WORK)/view.sdc
HANDOFF_CORNERS    := slow typical fast
HANDOFF_MODE_SDCS  := constraints/rte_top.func.sdc constraints/rte_top.shift.sdc

# Project files that the mode SDCs source travel with them; the sign-off
# command's own SDC helper is installed with that command and stays out
HANDOFF_SOURCED    := $(filter-out /opt/%,$(sort $(shell awk '$$1 == "source" {print $$2}' $(HANDOFF_MODE_SDCS))))

HANDOFF_TOP        := $(HANDOFF_DIR)/$(TOP_top)
HANDOFF_VIEWS      := $(HANDOFF_TOP).lef \
                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)_$(corner).lib) \
                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)_$(corner).spef)

# ============================================================================
# Views of the top
# ============================================================================
$(HANDOFF_VIEW_SDC): $(SDC_top)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

HANDOFF_VIEW_INPUTS := $(TOP_DIR)/final.odb $(HANDOFF_VIEW_SDC) $(HANDOFF_SOURCED) \
                       $(TOP_COMMON) $(TOP_FLOW)/handoff.tcl

# $(call handoff_view,CORNER): one corner's model and SPEF in a session of its own
define handoff_view
	@mkdir -p $(HANDOFF_WORK)/logs
	$(TOP_ENV) SDC_TOP=$(HANDOFF_VIEW_SDC) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$(1) \
	    $(PNR_RUN) $(TOP_FLOW)/handoff.tcl > $(HANDOFF_WORK)/logs/handoff_$(1).log 2>&1 \
	    || { tail -30 $(HANDOFF_WORK)/logs/handoff_$(1).log; exit 1; }
endef

# The slow session also writes the abstract
$(HANDOFF_TOP).lef $(HANDOFF_TOP)_slow.lib $(HANDOFF_TOP)_slow.spef &: \
        $(HANDOFF_VIEW_INPUTS) $(CHANNEL_VIEWS)
	$(call handoff_view,slow)

$(HANDOFF_TOP)_%.lib $(HANDOFF_TOP)_%.spef: \
        $(HANDOFF_VIEW_INPUTS) $(CHANNEL_VIEW_DIR)/$(TOP_channel)_%.lib
	$(call handoff_view,$*)

# ============================================================================
# Copies
# ============================================================================
# $(call handoff_copy,FILE,NAME): FILE collected as NAME
define handoff_copy
$(HANDOFF_DIR)/$(2): $(1)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_COPIES += $(HANDOFF_DIR)/$(2)
endef

HANDOFF_COPIES     :=
$(eval $(call handoff_copy,$(TOP_FINAL_GDS),$(TOP_top).gds))
$(eval $(call handoff_copy,$(TOP_DIR)/final.v,$(TOP_top).v))
$(eval $(call handoff_copy,$(CHANNEL_FINAL_GDS),$(TOP_channel).gds))
$(eval $(call handoff_copy,$(CHANNEL_DIR)/final.v,$(TOP_channel).v))
$(eval $(call handoff_copy,$(OWNCHECK_DIR)/channel/final.spef,$(TOP_channel).spef))
$(foreach view,$(CHANNEL_VIEWS) $(CHANNEL_CORNER_VIEWS),\
    $(eval $(call handoff_copy,$(view),$(notdir $(view)))))
$(foreach file,$(HANDOFF_MODE_SDCS) $(HANDOFF_SOURCED),\
    $(eval $(call handoff_copy,$(file),$(notdir $(file)))))

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_COPIES)
	@ls -l $^
