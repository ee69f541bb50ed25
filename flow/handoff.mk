# ============================================================================
# handoff.mk : views of both levels for chip integration
# ============================================================================

HANDOFF_DIR        := $(BUILD)/handoff
HANDOFF_WORK       := $(HANDOFF_DIR)/work
HANDOFF_MODES      := func shift
HANDOFF_CORNERS    := slow typical fast

# Final layouts of both levels: the folders that hold final.odb and final.v
HANDOFF_CHANNEL_LAYOUT := $(CHANNEL_DIR)
HANDOFF_TOP_LAYOUT     := $(TOP_DIR)
HANDOFF_CHANNEL_GDS    := $(CHANNEL_FINAL_GDS)
HANDOFF_TOP_GDS        := $(TOP_FINAL_GDS)

handoff_lib         = $(HANDOFF_DIR)/$(1)_$(2)_$(3).lib
handoff_spef        = $(HANDOFF_DIR)/$(1)_$(2).spef

HANDOFF_LEVELS     := $(TOP_channel) $(TOP_top)
HANDOFF_VIEWS      := $(foreach level,$(HANDOFF_LEVELS),\
                          $(HANDOFF_DIR)/$(level).gds $(HANDOFF_DIR)/$(level).lef \
                          $(HANDOFF_DIR)/$(level).v \
                          $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level).$(mode).sdc \
                              $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_lib,$(level),$(mode),$(corner)))) \
                          $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(level),$(corner))))

# $(call handoff_session,NAME,COMMAND): one tool session with its own log
define handoff_session
	@mkdir -p $(HANDOFF_WORK)/logs
	$(2) > $(HANDOFF_WORK)/logs/$(1).log 2>&1 || { tail -30 $(HANDOFF_WORK)/logs/$(1).log; exit 1; }
endef

# ============================================================================
# Constraints for the views
# ============================================================================
# A view counts no port driver into its arcs, so its SDC is the mode SDC
# without the set_driving_cell lines
HANDOFF_VIEW_SDCS  := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
                          $(HANDOFF_WORK)/$(level).$(mode).view.sdc))
.SECONDARY: $(HANDOFF_VIEW_SDCS)

$(HANDOFF_WORK)/%.view.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# ============================================================================
# Partition
# ============================================================================
HANDOFF_CHANNEL_INPUTS := $(HANDOFF_CHANNEL_LAYOUT)/final.odb $(CHANNEL_COMMON) \
                          $(CHANNEL_FLOW)/views.tcl
HANDOFF_CHANNEL_ENV    := CHANNEL_BUILD=$(HANDOFF_CHANNEL_LAYOUT) CHANNEL_VIEW_DIR=$(HANDOFF_DIR) \
                          CHANNEL_VIEW_WORK=$(HANDOFF_WORK)

# $(call handoff_channel_rule,MODE,CORNER): the model of one mode and corner,
# with the corner's SPEF in the func mode and the abstract at func slow
define handoff_channel_rule
$(call handoff_lib,$(TOP_channel),$(1),$(2)) \
$(if $(filter func,$(1)),$(call handoff_spef,$(TOP_channel),$(2))) \
$(if $(filter func-slow,$(1)-$(2)),$(HANDOFF_DIR)/$(TOP_channel).lef) &: \
        $(HANDOFF_CHANNEL_INPUTS) $(HANDOFF_WORK)/$(TOP_channel).$(1).view.sdc
	$$(call handoff_session,$(TOP_channel)_$(1)_$(2),$(HANDOFF_CHANNEL_ENV) \
	    CHANNEL_VIEW_SDC=$(HANDOFF_WORK)/$(TOP_channel).$(1).view.sdc CHANNEL_VIEW_CORNER=$(2) \
	    CHANNEL_VIEW_LIBRARY=$(TOP_channel)_$(1)_$(2) \
	    CHANNEL_VIEW_ABSTRACT=$(if $(filter func-slow,$(1)-$(2)),1,0) \
	    CHANNEL_VIEW_SPEF=$(if $(filter func,$(1)),$(call handoff_spef,$(TOP_channel),$(2))) \
	    $(PNR_RUN) $(CHANNEL_FLOW)/views.tcl)
endef

$(HANDOFF_DIR)/$(TOP_channel).%.sdc: constraints/$(TOP_channel).%.sdc $(HANDOFF_CHANNEL_INPUTS)
	$(call handoff_session,$(TOP_channel)_$*_sdc,$(HANDOFF_CHANNEL_ENV) \
	    CHANNEL_SDC=$< CHANNEL_SDC_OUT=$@ $(PNR_RUN) $(CHANNEL_FLOW)/views.tcl)

# ============================================================================
# Top
# ============================================================================
# The partitions are timed by their hand-off models of the same mode. The
# shift sessions read the SPEF that the func session of their corner wrote.
HANDOFF_TOP_INPUTS     := $(HANDOFF_TOP_LAYOUT)/final.odb $(TOP_COMMON) $(TOP_FLOW)/handoff.tcl
HANDOFF_TOP_ENV        := TOP_LAYOUT_DIR=$(HANDOFF_TOP_LAYOUT) HANDOFF_DIR=$(HANDOFF_DIR) \
                          HANDOFF_WORK=$(HANDOFF_WORK) THREADS=$(THREADS)

# $(call handoff_top_rule,MODE,CORNER)
define handoff_top_rule
$(call handoff_lib,$(TOP_top),$(1),$(2)) \
$(if $(filter func,$(1)),$(call handoff_spef,$(TOP_top),$(2))) \
$(if $(filter func-slow,$(1)-$(2)),$(HANDOFF_DIR)/$(TOP_top).lef) &: \
        $(HANDOFF_TOP_INPUTS) $(HANDOFF_WORK)/$(TOP_top).$(1).view.sdc \
        $(call handoff_lib,$(TOP_channel),$(1),$(2)) \
        $(if $(filter shift,$(1)),$(call handoff_spef,$(TOP_top),$(2)))
	$$(call handoff_session,$(TOP_top)_$(1)_$(2),$(HANDOFF_TOP_ENV) \
	    SDC_TOP=$(HANDOFF_WORK)/$(TOP_top).$(1).view.sdc HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	    HANDOFF_ABSTRACT=$(if $(filter func-slow,$(1)-$(2)),1,0) \
	    $(if $(filter func,$(1)),HANDOFF_SPEF_OUT,HANDOFF_SPEF_IN)=$(call handoff_spef,$(TOP_top),$(2)) \
	    $(PNR_RUN) $(TOP_FLOW)/handoff.tcl)
endef

$(HANDOFF_DIR)/$(TOP_top).%.sdc: constraints/$(TOP_top).%.sdc $(HANDOFF_TOP_INPUTS) \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP_channel)_%_$(corner).lib)
	$(call handoff_session,$(TOP_top)_$*_sdc,$(HANDOFF_TOP_ENV) \
	    SDC_TOP=$< HANDOFF_MODE=$* HANDOFF_SDC_OUT=$@ $(PNR_RUN) $(TOP_FLOW)/handoff.tcl)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_channel_rule,$(mode),$(corner)))\
    $(eval $(call handoff_top_rule,$(mode),$(corner)))))

# ============================================================================
# Layouts and netlists
# ============================================================================
# The top's GDS holds the partitions' own layout
$(HANDOFF_DIR)/$(TOP_channel).gds: $(HANDOFF_CHANNEL_GDS)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/$(TOP_top).gds: $(HANDOFF_TOP_GDS)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/$(TOP_channel).v: $(HANDOFF_CHANNEL_LAYOUT)/final.v
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/$(TOP_top).v: $(HANDOFF_TOP_LAYOUT)/final.v
	@mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Hand-off
# ============================================================================
# Files of an earlier hand-off that are no view of this one are removed
.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@find $(HANDOFF_DIR) -maxdepth 1 -type f $(foreach view,$(HANDOFF_VIEWS),! -name $(notdir $(view))) \
	    -print -delete
	@(cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS))) > $(HANDOFF_WORK)/views.sha256
	@echo "make handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"
