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

TOP_COMMON         := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/views.tcl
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

$(TOP_DIR)/stitch.odb: $(TOP_DIR)/pdn.odb $(TOP_COMMON) $(TOP_FLOW)/stitch.tcl
	$(call top_stage,stitch)

$(TOP_DIR)/place.odb $(TOP_PLACED_DEF) &: $(TOP_DIR)/stitch.odb $(TOP_COMMON) $(TOP_FLOW)/place.tcl
	$(call top_stage,place)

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

.PHONY: top-stub top-floorplan top-pdn top-place top-picture
top-stub: $(TOP_STUB_VIEWS)
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-place: $(TOP_PLACED_DEF)
top-picture: $(TOP_DIR)/placed.png
