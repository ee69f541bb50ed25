# ============================================================================
# channel.mk : layout stages of the channel partition
# ============================================================================

CHANNEL_DIR            := $(BUILD)/channel
CHANNEL_FLOW           := flow/channel
CHANNEL_PLACED_DEF     := $(CHANNEL_DIR)/placed.def
CHANNEL_PLACED_NETLIST := $(CHANNEL_DIR)/placed.v
CHANNEL_VIEWS          := $(CHANNEL_DIR)/views/rte_channel.lef \
                          $(CHANNEL_DIR)/views/rte_channel_slow.lib

CHANNEL_COMMON         := $(CHANNEL_FLOW)/settings.tcl $(CHANNEL_FLOW)/load.tcl
CHANNEL_ENV            := CHANNEL_NETLIST=$(CHANNEL_NETLIST) \
                          CHANNEL_SDC=$(SDC_channel) \
                          CHANNEL_BUILD=$(CHANNEL_DIR)

# $(call channel_stage,SCRIPT): runs one stage script with its log
define channel_stage
	@mkdir -p $(CHANNEL_DIR)/logs
	$(CHANNEL_ENV) $(PNR_RUN) $(CHANNEL_FLOW)/$(1).tcl > $(CHANNEL_DIR)/logs/$(1).log 2>&1 \
	    || { tail -30 $(CHANNEL_DIR)/logs/$(1).log; exit 1; }
endef

# ============================================================================
# Stages
# ============================================================================
$(CHANNEL_DIR)/floorplan.odb: $(CHANNEL_NETLIST) $(SDC_channel) $(CHANNEL_COMMON) \
                              $(CHANNEL_FLOW)/floorplan.tcl
	$(call channel_stage,floorplan)

$(CHANNEL_DIR)/scan_swap.odb: $(CHANNEL_DIR)/floorplan.odb $(CHANNEL_COMMON) \
                              $(CHANNEL_FLOW)/scan_swap.tcl
	$(call channel_stage,scan_swap)

$(CHANNEL_DIR)/pdn.odb: $(CHANNEL_DIR)/scan_swap.odb $(CHANNEL_COMMON) \
                        $(CHANNEL_FLOW)/pdn.tcl
	$(call channel_stage,pdn)

$(CHANNEL_DIR)/place.odb $(CHANNEL_PLACED_DEF) $(CHANNEL_PLACED_NETLIST) &: \
        $(CHANNEL_DIR)/pdn.odb $(CHANNEL_COMMON) \
        $(CHANNEL_FLOW)/place.tcl $(CHANNEL_FLOW)/scan_stitch.tcl
	$(call channel_stage,place)

$(CHANNEL_VIEWS) &: $(CHANNEL_DIR)/place.odb $(CHANNEL_COMMON) $(CHANNEL_FLOW)/views.tcl
	$(call channel_stage,views)

# ============================================================================
# Picture and floorplan check
# ============================================================================
# The picture is cut to 16 colours, which keeps it small enough to commit
$(CHANNEL_DIR)/placed.png: $(CHANNEL_PLACED_DEF) $(CHANNEL_FLOW)/picture.tcl
	CHANNEL_BUILD=$(CHANNEL_DIR) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit -threads $(THREADS) $(CHANNEL_FLOW)/picture.tcl \
	    > $(CHANNEL_DIR)/logs/picture.log 2>&1 || { tail -20 $(CHANNEL_DIR)/logs/picture.log; exit 1; }
	magick $(CHANNEL_DIR)/placed_full.png -colors 16 $@

.PHONY: channel-floorplan channel-place channel-views channel-picture check-floorplan-channel
channel-floorplan: $(CHANNEL_DIR)/pdn.odb
channel-place: $(CHANNEL_PLACED_DEF)
channel-views: $(CHANNEL_VIEWS)
channel-picture: $(CHANNEL_DIR)/placed.png

check-floorplan-channel: $(CHANNEL_PLACED_DEF) flow/check_floorplan.tcl $(CHANNEL_COMMON)
	$(CHANNEL_ENV) $(PNR_RUN) flow/check_floorplan.tcl
