# ============================================================================
# settings.tcl : rte_top layout settings by stage
# ============================================================================

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set root_dir      [file normalize [file join [file dirname [info script]] ../..]]
set build_dir     [setting_from_env TOP_LAYOUT_DIR $root_dir/build/top]
set stub_dir      [setting_from_env TOP_STUB_DIR   $root_dir/build/top_layout]
set kit_dir       $::env(PDK_ROOT)/ihp-sg13g2

# ============================================================================
# Design and views
# ============================================================================
set design          rte_top
set partition       rte_channel
set tag_sram        RM_IHPSG13_1P_256x32_c2_bm_bist

set tech_lef        [setting_from_env TECH_LEF $kit_dir/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
set cell_lef        [setting_from_env CELL_LEF $kit_dir/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
set cell_lib_slow   [setting_from_env CELL_LIB_SLOW \
                        $kit_dir/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set sram_lef        $kit_dir/libs.ref/sg13g2_sram/lef/$tag_sram.lef
set sram_lib_slow   $kit_dir/libs.ref/sg13g2_sram/lib/${tag_sram}_slow_1p08V_125C.lib
set rcx_rules       $kit_dir/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The partition's own abstract and slow view replace the provisional ones
# as soon as they exist.
set channel_views   [setting_from_env CHANNEL_VIEWS $root_dir/build/channel/views]
set partition_lef   [setting_from_env PARTITION_LEF ""]
set partition_lib   [setting_from_env PARTITION_LIB ""]
if {$partition_lef eq ""} {
    set partition_lef $channel_views/$partition.lef
    if {![file exists $partition_lef]} {
        set partition_lef $stub_dir/$partition.lef
    }
}
if {$partition_lib eq ""} {
    set found [glob -nocomplain $channel_views/${partition}*slow*.lib]
    if {[llength $found] > 0} {
        set partition_lib [lindex [lsort $found] 0]
    } else {
        set partition_lib $stub_dir/${partition}_slow.lib
    }
}

set netlist         [setting_from_env TOP_NETLIST $root_dir/build/top/synth/rte_top.v]
set sdc_file        [setting_from_env SDC_TOP $root_dir/constraints/rte_top.func.sdc]

set thread_count    [setting_from_env THREADS 3]

# ============================================================================
# Floorplan
# ============================================================================
# Partition outline planned until the abstract gives the real one
set partition_width_plan   1450.08
set partition_height_plan   725.76

set partition_channel      20.0
set column_width          520.0
set margin_west            20.16
set margin_north           40.0
set margin_south           40.0

# Rows and tracks
set site_name              CoreSite
set site_width             0.48
set row_height             3.78
set track_x_pitch          0.48
set track_y_pitch          0.42

# Keep-outs around blocks, in microns
set partition_halo_east    12.0
set sram_halo              10.0
set sram_pair_gap           0.0

# Tag SRAM pair: base as a share of the die height, clearance to the core edge
set sram_pair_base_share    0.54
set sram_east_clearance    30.0

# Pin layers
set pin_layer_horizontal   Metal3
set pin_layer_vertical     Metal2
set pin_spacing_tracks     4

# ============================================================================
# Power grid
# ============================================================================
set strap_tm2_width        12.0
set strap_tm2_pitch        40.0

set stripe_tm1_width        8.0
set stripe_tm1_pitch       30.0
set stripe_tm1_offset       6.0

set rail_width              0.44

set sram_strap_m5_width     2.0
set sram_strap_m5_pitch    14.0

set tap_stripes             3
set tap_depth              12.0
set tap_order_north        {VDD VSS VDD VSS VDD}
set tap_order_south        {VSS VDD VSS VDD VSS}

# ============================================================================
# Scan
# ============================================================================
set scan_swap {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable_port       scan_en
set scan_chain_limit       700
set scan_chains_smp        {32 33 34 35 36 37 38}
set scan_chains_reg        {39}
set sync_first_stage       {*stage1*}

# ============================================================================
# Placement and timing
# ============================================================================
set place_density          0.45
set place_seed             1
set min_routing_layer      Metal2
set max_routing_layer      TopMetal1
set dont_use_cells         {sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
                            sg13g2_dlh* sg13g2_dll* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}
set place_wns_target      -0.38
