# ============================================================================
# channel.mk : layout stages of the channel partition
# ============================================================================

CHANNEL_DIR            := $(BUILD)/channel
CHANNEL_FLOW           := flow/channel
CHANNEL_PLACED_DEF     := $(CHANNEL_DIR)/placed.def
CHANNEL_PLACED_NETLIST := $(CHANNEL_DIR)/placed.v
CHANNEL_FINAL_DEF      := $(CHANNEL_DIR)/final.def
CHANNEL_FINAL_GDS      := $(CHANNEL_DIR)/final.gds
CHANNEL_VIEW_DIR       := $(CHANNEL_DIR)/views
CHANNEL_VIEW_SDC       := $(CHANNEL_VIEW_DIR)/view.sdc

# The top reads the abstract and the slow view; the other corners' views
# are kept apart so that its list holds one Liberty file
CHANNEL_VIEWS          := $(CHANNEL_VIEW_DIR)/rte_channel.lef \
                          $(CHANNEL_VIEW_DIR)/rte_channel_slow.lib
CHANNEL_CORNER_VIEWS   := $(CHANNEL_VIEW_DIR)/rte_channel_typical.lib \
                          $(CHANNEL_VIEW_DIR)/rte_channel_fast.lib
CHANNEL_FINAL          := $(CHANNEL_FINAL_DEF) $(CHANNEL_FINAL_GDS) \
                          $(CHANNEL_VIEWS) $(CHANNEL_CORNER_VIEWS)

CHANNEL_COMMON         := $(CHANNEL_FLOW)/settings.tcl $(CHANNEL_FLOW)/load.tcl flow/parasitics.tcl flow/repair.tcl \
                          flow/spare_list.tcl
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

$(CHANNEL_DIR)/place.odb $(CHANNEL_DIR)/reports/scan_chains.txt &: \
        $(CHANNEL_DIR)/pdn.odb $(CHANNEL_COMMON) \
        $(CHANNEL_FLOW)/place.tcl $(CHANNEL_FLOW)/scan_stitch.tcl
	$(call channel_stage,place)

# Spare cells over the placed design, with the list that later stages keep
$(CHANNEL_DIR)/spares.odb $(CHANNEL_DIR)/spares.txt $(CHANNEL_PLACED_DEF) $(CHANNEL_PLACED_NETLIST) &: \
        $(CHANNEL_DIR)/place.odb $(CHANNEL_COMMON) flow/spares.tcl
	@mkdir -p $(CHANNEL_DIR)/logs
	SPARE_LEVEL=channel $(CHANNEL_ENV) $(PNR_RUN) flow/spares.tcl > $(CHANNEL_DIR)/logs/spares.log 2>&1 \
	    || { tail -30 $(CHANNEL_DIR)/logs/spares.log; exit 1; }

$(CHANNEL_DIR)/cts.odb: $(CHANNEL_DIR)/spares.odb $(CHANNEL_COMMON) $(CHANNEL_FLOW)/cts.tcl
	$(call channel_stage,cts)

$(CHANNEL_DIR)/grt.odb: $(CHANNEL_DIR)/cts.odb $(CHANNEL_COMMON) $(CHANNEL_FLOW)/global_route.tcl
	$(call channel_stage,global_route)

$(CHANNEL_DIR)/route.odb: $(CHANNEL_DIR)/grt.odb $(CHANNEL_COMMON) $(CHANNEL_FLOW)/route.tcl
	$(call channel_stage,route)

# Repair on the routed database, with extraction scaled as sign-off reads it
$(CHANNEL_DIR)/eco.odb: $(CHANNEL_DIR)/route.odb $(CHANNEL_COMMON) flow/eco.tcl
	@mkdir -p $(CHANNEL_DIR)/logs
	ECO_LEVEL=channel $(CHANNEL_ENV) $(PNR_RUN) flow/eco.tcl > $(CHANNEL_DIR)/logs/eco.log 2>&1 \
	    || { tail -30 $(CHANNEL_DIR)/logs/eco.log; exit 1; }

$(CHANNEL_DIR)/final.odb $(CHANNEL_FINAL_DEF) $(CHANNEL_DIR)/final.v &: \
        $(CHANNEL_DIR)/eco.odb $(CHANNEL_COMMON) $(CHANNEL_FLOW)/finish.tcl
	$(call channel_stage,finish)

# ============================================================================
# GDS
# ============================================================================
# Cells take their drawn layout from the kit's GDS
CHANNEL_LEFS           := $(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(SRAM_64).lef
CHANNEL_GDS_CELLS      := $(CELL_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM_64).gds
KLAYOUT_TECH           := $(KIT)/libs.tech/klayout/tech

$(CHANNEL_FINAL_GDS): $(CHANNEL_FINAL_DEF) $(CHANNEL_FLOW)/gds.py
	klayout -b -r $(CHANNEL_FLOW)/gds.py \
	    -rd def_file=$(CHANNEL_FINAL_DEF) -rd out_file=$@ -rd top_cell=$(TOP_channel) \
	    -rd lyt_file=$(KLAYOUT_TECH)/sg13g2.lyt -rd map_file=$(KLAYOUT_TECH)/sg13g2.map \
	    -rd "lef_files=$(CHANNEL_LEFS)" -rd "gds_files=$(CHANNEL_GDS_CELLS)" \
	    > $(CHANNEL_DIR)/logs/gds.log 2>&1 || { tail -20 $(CHANNEL_DIR)/logs/gds.log; exit 1; }

# ============================================================================
# Views
# ============================================================================
$(CHANNEL_VIEW_SDC): $(SDC_channel)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

CHANNEL_VIEW_INPUTS    := $(CHANNEL_DIR)/final.odb $(CHANNEL_VIEW_SDC) $(CHANNEL_COMMON) \
                          $(CHANNEL_FLOW)/views.tcl

# $(call channel_view,CORNER): one corner's view in a session of its own
define channel_view
	@mkdir -p $(CHANNEL_DIR)/logs
	CHANNEL_VIEW_CORNER=$(1) CHANNEL_VIEW_SDC=$(CHANNEL_VIEW_SDC) $(CHANNEL_ENV) \
	    $(PNR_RUN) $(CHANNEL_FLOW)/views.tcl > $(CHANNEL_DIR)/logs/views_$(1).log 2>&1 \
	    || { tail -30 $(CHANNEL_DIR)/logs/views_$(1).log; exit 1; }
endef

$(CHANNEL_VIEWS) &: $(CHANNEL_VIEW_INPUTS)
	$(call channel_view,slow)

$(CHANNEL_VIEW_DIR)/rte_channel_%.lib: $(CHANNEL_VIEW_INPUTS)
	$(call channel_view,$*)

# ============================================================================
# Picture and floorplan check
# ============================================================================
# The picture is cut to 16 colours, which keeps it small enough to commit
$(CHANNEL_DIR)/placed.png: $(CHANNEL_PLACED_DEF) $(CHANNEL_FLOW)/picture.tcl
	CHANNEL_BUILD=$(CHANNEL_DIR) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit -threads $(THREADS) $(CHANNEL_FLOW)/picture.tcl \
	    > $(CHANNEL_DIR)/logs/picture.log 2>&1 || { tail -20 $(CHANNEL_DIR)/logs/picture.log; exit 1; }
	magick $(CHANNEL_DIR)/placed_full.png -colors 16 $@

# picture.tcl draws the placed.def of its build folder, so the routed DEF is
# linked under that name in a folder of its own
$(CHANNEL_DIR)/routed.png: $(CHANNEL_FINAL_DEF) $(CHANNEL_FLOW)/picture.tcl
	@mkdir -p $(CHANNEL_DIR)/routed_picture
	ln -sf ../final.def $(CHANNEL_DIR)/routed_picture/placed.def
	CHANNEL_BUILD=$(CHANNEL_DIR)/routed_picture CHANNEL_PICTURE=$(CHANNEL_DIR)/routed_full.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS) \
	    $(CHANNEL_FLOW)/picture.tcl > $(CHANNEL_DIR)/logs/routed_picture.log 2>&1 \
	    || { tail -20 $(CHANNEL_DIR)/logs/routed_picture.log; exit 1; }
	magick $(CHANNEL_DIR)/routed_full.png -colors 16 $@

.PHONY: channel-floorplan channel-place channel-spares channel-cts channel-grt channel-route channel-eco channel-final
.PHONY: channel-gds channel-views channel-picture channel-routed-picture check-floorplan-channel
.PHONY: check-floorplan-channel-final
channel-floorplan: $(CHANNEL_DIR)/pdn.odb
channel-place: $(CHANNEL_DIR)/place.odb
channel-spares: $(CHANNEL_PLACED_DEF)
channel-cts: $(CHANNEL_DIR)/cts.odb
channel-grt: $(CHANNEL_DIR)/grt.odb
channel-route: $(CHANNEL_DIR)/route.odb
channel-eco: $(CHANNEL_DIR)/eco.odb
channel-final: $(CHANNEL_FINAL)
channel-gds: $(CHANNEL_FINAL_GDS)
channel-views: $(CHANNEL_VIEWS) $(CHANNEL_CORNER_VIEWS)
channel-picture: $(CHANNEL_DIR)/placed.png
channel-routed-picture: $(CHANNEL_DIR)/routed.png

check-floorplan-channel: $(CHANNEL_PLACED_DEF) flow/check_floorplan.tcl $(CHANNEL_COMMON)
	$(CHANNEL_ENV) $(PNR_RUN) flow/check_floorplan.tcl

# The routed partition against the same targets and the utilization window
check-floorplan-channel-final: $(CHANNEL_FINAL_DEF) flow/check_floorplan.tcl $(CHANNEL_COMMON)
	$(CHANNEL_ENV) CHANNEL_DEF=$(CHANNEL_FINAL_DEF) CHECK_STAGE=final \
	    $(PNR_RUN) flow/check_floorplan.tcl
