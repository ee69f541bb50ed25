# ============================================================================
# top.mk : layout stages of rte_top
# ============================================================================

TOP_DIR            := $(BUILD)/top
TOP_FLOW           := flow/top
TOP_STUB_DIR       := $(BUILD)/top_layout
TOP_PLACED_DEF     := $(TOP_DIR)/placed.def

# The partition's own views once its flow is in the tree, else the
# provisional ones written from the interface specification
TOP_STUB_VIEWS     := $(TOP_STUB_DIR)/rte_channel.lef $(TOP_STUB_DIR)/rte_channel_slow.lib
TOP_PARTITION_VIEWS ?= $(if $(CHANNEL_VIEWS),$(CHANNEL_VIEWS),$(TOP_STUB_VIEWS))

TOP_COMMON         := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/views.tcl flow/parasitics.tcl flow/repair.tcl \
                      flow/spare_list.tcl
TOP_ENV            := TOP_NETLIST=$(TOP_NETLIST) \
                      SDC_TOP=$(SDC_top) \
                      TOP_LAYOUT_DIR=$(TOP_DIR) \
                      TOP_STUB_DIR=$(TOP_STUB_DIR) \
                      PARTITION_LEF=$(filter %.lef,$(TOP_PARTITION_VIEWS)) \
                      PARTITION_LIB=$(filter %.lib,$(TOP_PARTITION_VIEWS)) \
                      TECH_LEF=$(TECH_LEF) \
                      CELL_LEF=$(CELL_LEF) \
                      CELL_LIB_SLOW=$(CELL_LIB_SLOW) \
                      THREADS=$(THREADS)

# $(call top_stage,SCRIPT): runs one stage script with its log
define top_stage
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) $(PNR_RUN) $(TOP_FLOW)/$(1).tcl > $(TOP_DIR)/logs/$(1).log 2>&1 \
	    || { tail -30 $(TOP_DIR)/logs/$(1).log; exit 1; }
endef

# ============================================================================
# Provisional partition views
# ============================================================================
$(TOP_STUB_VIEWS) &: $(TOP_FLOW)/partition_stub.tcl $(TOP_FLOW)/settings.tcl
	TOP_STUB_DIR=$(TOP_STUB_DIR) tclsh $(TOP_FLOW)/partition_stub.tcl

# ============================================================================
# Stages
# ============================================================================
$(TOP_DIR)/floorplan.odb: $(TOP_NETLIST) $(SDC_top) $(TOP_PARTITION_VIEWS) $(TOP_COMMON) \
                          $(TOP_FLOW)/floorplan.tcl
	$(call top_stage,floorplan)

$(TOP_DIR)/scan.odb: $(TOP_DIR)/floorplan.odb $(TOP_COMMON) $(TOP_FLOW)/scan_insert.tcl
	$(call top_stage,scan_insert)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/scan.odb $(TOP_COMMON) $(TOP_FLOW)/pdn.tcl
	$(call top_stage,pdn)

$(TOP_DIR)/stitch.odb $(TOP_DIR)/logs/stitch.log &: $(TOP_DIR)/pdn.odb $(TOP_COMMON) $(TOP_FLOW)/stitch.tcl
	$(call top_stage,stitch)

$(TOP_DIR)/place.odb: $(TOP_DIR)/stitch.odb $(TOP_COMMON) $(TOP_FLOW)/place.tcl
	$(call top_stage,place)

# Spare cells over the column, with the list that later stages keep
$(TOP_DIR)/spares.odb $(TOP_DIR)/spares.txt $(TOP_PLACED_DEF) &: \
        $(TOP_DIR)/place.odb $(TOP_COMMON) flow/spares.tcl
	@mkdir -p $(TOP_DIR)/logs
	SPARE_LEVEL=top $(TOP_ENV) $(PNR_RUN) flow/spares.tcl > $(TOP_DIR)/logs/spares.log 2>&1 \
	    || { tail -30 $(TOP_DIR)/logs/spares.log; exit 1; }

# ============================================================================
# Picture
# ============================================================================
# Cut to 16 colours to stay small enough to commit
$(TOP_DIR)/placed.png: $(TOP_PLACED_DEF) $(TOP_FLOW)/picture.tcl
	$(TOP_ENV) PICTURE_DEF=$(TOP_PLACED_DEF) PICTURE_PNG=$(TOP_DIR)/placed_full.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS) \
	    $(TOP_FLOW)/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/picture.log; exit 1; }
	magick $(TOP_DIR)/placed_full.png -colors 16 $@

# ============================================================================
# Clock tree, routing and finish
# ============================================================================
# From the tree on the top is timed at the slow and fast corners, so the
# partition's fast view joins its inputs.
TOP_FINAL_DEF      := $(TOP_DIR)/final.def
TOP_FINAL_GDS      := $(TOP_DIR)/final.gds
TOP_FINAL          := $(TOP_FINAL_DEF) $(TOP_FINAL_GDS)
TOP_CORNER_VIEWS   := $(filter %_fast.lib,$(CHANNEL_CORNER_VIEWS))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/spares.odb $(TOP_CORNER_VIEWS) $(TOP_COMMON) $(TOP_FLOW)/cts.tcl
	$(call top_stage,cts)

$(TOP_DIR)/grt.odb: $(TOP_DIR)/cts.odb $(TOP_COMMON) $(TOP_FLOW)/global_route.tcl
	$(call top_stage,global_route)

$(TOP_DIR)/route.odb: $(TOP_DIR)/grt.odb $(TOP_COMMON) $(TOP_FLOW)/route.tcl
	$(call top_stage,route)

# Repair on the routed database, with extraction scaled as sign-off reads it
$(TOP_DIR)/eco.odb: $(TOP_DIR)/route.odb $(TOP_COMMON) flow/eco.tcl
	@mkdir -p $(TOP_DIR)/logs
	ECO_LEVEL=top $(TOP_ENV) $(PNR_RUN) flow/eco.tcl > $(TOP_DIR)/logs/eco.log 2>&1 \
	    || { tail -30 $(TOP_DIR)/logs/eco.log; exit 1; }

$(TOP_DIR)/final.odb $(TOP_FINAL_DEF) $(TOP_DIR)/final.v &: \
        $(TOP_DIR)/eco.odb $(TOP_COMMON) $(TOP_FLOW)/finish.tcl
	$(call top_stage,finish)

# ============================================================================
# GDS
# ============================================================================
# Cells and the tag SRAM take their drawn layout from the kit's GDS, the
# partitions theirs from the partition's own final GDS
TOP_LEFS           := $(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(SRAM_32).lef \
                      $(filter %.lef,$(TOP_PARTITION_VIEWS))
TOP_GDS_CELLS      := $(CELL_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM_32).gds

$(TOP_FINAL_GDS): $(TOP_FINAL_DEF) $(CHANNEL_FINAL_GDS) $(TOP_FLOW)/gds.py
	klayout -b -r $(TOP_FLOW)/gds.py \
	    -rd def_file=$(TOP_FINAL_DEF) -rd out_file=$@ -rd top_cell=$(TOP_top) \
	    -rd lyt_file=$(KLAYOUT_TECH)/sg13g2.lyt -rd map_file=$(KLAYOUT_TECH)/sg13g2.map \
	    -rd "lef_files=$(TOP_LEFS)" -rd "gds_files=$(TOP_GDS_CELLS)" \
	    -rd "block_files=$(CHANNEL_FINAL_GDS)" \
	    > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }

# The routed picture shows the clock wiring over the cells and blocks
$(TOP_DIR)/routed.png: $(TOP_FINAL_DEF) $(TOP_FLOW)/routed_picture.tcl
	$(TOP_ENV) PICTURE_DEF=$(TOP_FINAL_DEF) PICTURE_PNG=$(TOP_DIR)/routed_full.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS) \
	    $(TOP_FLOW)/routed_picture.tcl > $(TOP_DIR)/logs/routed_picture.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/routed_picture.log; exit 1; }
	magick $(TOP_DIR)/routed_full.png -colors 16 $@

.PHONY: top-stub top-floorplan top-pdn top-place top-spares top-picture
.PHONY: top-cts top-grt top-route top-eco top-final top-gds top-routed-picture
top-stub: $(TOP_STUB_VIEWS)
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/place.odb
top-spares: $(TOP_PLACED_DEF)
top-picture: $(TOP_DIR)/placed.png
top-cts: $(TOP_DIR)/cts.odb
top-grt: $(TOP_DIR)/grt.odb
top-route: $(TOP_DIR)/route.odb
top-eco: $(TOP_DIR)/eco.odb
top-final: $(TOP_FINAL)
top-gds: $(TOP_FINAL_GDS)
top-routed-picture: $(TOP_DIR)/routed.png
include flow/spares.mk
