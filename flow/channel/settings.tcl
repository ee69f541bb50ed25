# ============================================================================
# settings.tcl : channel partition layout settings by stage
# ============================================================================

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ============================================================================
# Inputs and outputs
# ============================================================================
set design          rte_channel
set kit_dir         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir        $kit_dir/sg13g2_stdcell
set sram_dir        $kit_dir/sg13g2_sram
set sram_master     RM_IHPSG13_1P_256x64_c2_bm_bist

set tech_lef        $cell_dir/lef/sg13g2_tech.lef
set cell_lef        $cell_dir/lef/sg13g2_stdcell.lef
set sram_lef        $sram_dir/lef/$sram_master.lef
set cell_lib_slow   $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib_slow   $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib

# The kit gives no wire values for placement estimates, so the open flow
# platform's values for this kit, fitted to extraction, are used
set rc_script       [setting_from_env CHANNEL_RC_SCRIPT \
                        $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]

set netlist         [setting_from_env CHANNEL_NETLIST build/channel/synth/rte_channel.v]
set sdc_file        [setting_from_env CHANNEL_SDC constraints/rte_channel.func.sdc]
set build_dir       [setting_from_env CHANNEL_BUILD build/channel]
set report_dir      $build_dir/reports
set view_dir        $build_dir/views

# ============================================================================
# Timing at placement
# ============================================================================
# Uncertainty and derates come from the SDC
set clock_port          clk
set placement_wns_limit -0.38

# ============================================================================
# Floorplan
# ============================================================================
# Frozen 2:1 outline on the row and site grid. The routed netlist, with
# its estimates scaled by corner, holds 332,721 um2 of cells and 186,361 um2
# of SRAM, 52.2% of this core (cells and both SRAMs over the core).
set outline             {1421.28 710.64}
set target_utilization  0.52
set utilization_window  {0.515 0.525}
set outline_ratio       2.0

set site_name           CoreSite
set site_width          0.48
set row_height          3.78
set core_margin_x       3.84
set core_margin_y       3.78

# Plain flops and the scan flops that replace them
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Track grid of the kit: x pitch on vertical layers, y pitch on horizontal ones
set track_layers        {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x       0.48
set track_pitch_y       0.42

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The even-tap SRAM lies along the north edge and the odd-tap one along the
# south edge, both flush with the east edge of the core, pins facing the band.
set sram_north_pattern  {*u_sram_even*}
set sram_south_pattern  {*u_sram_odd*}
set sram_north_orient   R0
set sram_south_orient   MX

# Keep-out around each SRAM (rows are cut this far out). The first rows in
# front of the pin edge hold the read registers, and a band of reduced
# density beyond them leaves room for the escape routes.
set sram_halo           8.0
set read_register_rows  3
set pin_band_depth      30.0
set pin_band_density    50.0

# ============================================================================
# Pins
# ============================================================================
set pin_layer           Metal3
set west_pins           {smp_i* smp_q*}
set east_pin_groups     {clk rst_n test_mode scan_en scan_in* scan_out*
                         rb_* ep_* ms_* mb_*}
set pin_min_distance    2
set pin_corner_keepout  10.0

# ============================================================================
# Power grid
# ============================================================================
set power_net           VDD
set ground_net          VSS
set rail_layer          Metal1
set rail_width          0.44

# TopMetal1 stripes run north to south and are the partition's supply pins
set stripe_layer        TopMetal1
set stripe_width        2.2
set stripe_pitch        100.8
set stripe_offset       20.0

# Metal5 straps across each SRAM to its Metal4 supply pins
set sram_strap_layer    Metal5
set sram_strap_width    2.0
set sram_strap_pitch    12.0
set sram_strap_offset   4.0

# ============================================================================
# Routing layers
# ============================================================================
set min_routing_layer   Metal2
set max_routing_layer   Metal5

# ============================================================================
# Scan
# ============================================================================
set scan_chain_count    8
set scan_chain_max      700
set scan_enable_port    scan_en
set reset_port          rst_n
set scan_in_port        scan_in
set scan_out_port       scan_out
set sync_first_stage    {*stage1*}
set clock_gate_master   sg13g2_slgcp_1

# ============================================================================
# Placement
# ============================================================================
set place_density       0.60
set place_seed          1

# ============================================================================
# Spare cells
# ============================================================================
# Twelve combinational sets and one group of four flops behind a spare gate,
# 1,852 um2 in all, within the 2,000 um2 that keeps the routed partition at
# or below 52.4% (design specification, section 11.1).
set spare_prefix        spare_
set spare_set_count     12
set spare_set_cells     {sg13g2_nand2_1 2  sg13g2_nor2_1 2  sg13g2_inv_2 2  sg13g2_a22oi_1 1
                         sg13g2_o21ai_1 1  sg13g2_mux2_1 1  sg13g2_xor2_1 1  sg13g2_buf_2 1}
set spare_group_count   1
set spare_group_flops   4
set spare_flop_master   sg13g2_sdfrbp_1
set spare_gate_master   sg13g2_slgcp_1
set spare_tie_low       sg13g2_tielo
set spare_tie_high      sg13g2_tiehi
set spare_tie_fanout    8
set spare_area_budget   2000.0
set spare_grid_step     10.0
set spare_row_span      40.0
source [file join [file dirname [info script]] .. spare_list.tcl]

# Ports whose case analysis is lifted for limit repair: none in the
# partition, whose scan control nets meet their limits at sign-off as they
# are, and where lifting it added 0.26 points of utilization
set case_analysis_ports {}
set port_buffer_pattern  ""
source [file join [file dirname [info script]] .. repair.tcl]

# ============================================================================
# Corners
# ============================================================================
# Cell and SRAM Liberty of each corner. The SRAM has no -40 C view, so its
# -55 C view stands in at the fast corner.
set corner_libs [dict create \
    slow    [list $cell_lib_slow $sram_lib_slow] \
    typical [list $cell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib] \
    fast    [list $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]]
set repair_corners      {slow fast}

# Extraction rules of the kit, the set that sign-off extracts with
set rcx_rules           $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

source [file join [file dirname [info script]] .. parasitics.tcl]

# ============================================================================
# Repair
# ============================================================================
# Synthesis bars delay cells, but hold repair needs them, so they are free
# from the clock tree on
set repair_dont_use {
    sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
    sg13g2_fill* sg13g2_decap* sg13g2_antennanp
}
set port_buffer         sg13g2_buf_2
set fanout_limit        8
set setup_margin        0.05

# The SRAM inputs need about 0.1 ns of hold in hand, and a single margin is
# kept for every end because the repair takes no margin by pin
set hold_margin         0.10
set max_buffer_percent  15

# ============================================================================
# Clock tree
# ============================================================================
# Liberty's fanout limit of 8 binds the tree, so clusters hold 8 sinks at most
set cts_cluster_size    8
set cts_cluster_span    60.0
set cts_buffer_distance 160.0
set cts_max_skew        0.10
set cts_buffers         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer     sg13g2_buf_16

# The clk pin's net and the first two levels of the tree below it are routed
# at double width and spacing
set clock_ndr           clock_double
set clock_ndr_levels    2

# Budgets at the slow corner, without derates
set insertion_limit     2.2
set spread_limit        0.15

# Saved stages that hold the tree
set tree_stages         {cts grt route eco final}

# ============================================================================
# Routing
# ============================================================================
# Capacity kept back from global routing. Metal2 carries most pin access, so
# less of it is handed out.
set route_adjustments {
    Metal2 0.65
    Metal3 0.50
    Metal4 0.15
    Metal5 0.15
}
# Detailed routing starts only from a global route that meets these slacks
set route_setup_floor   -0.05
set route_hold_floor    -0.02

# Diodes guard the input pins, whose outside nets are unknown here
set diode_master        sg13g2_antennanp
set diode_pin           A
set antenna_margin      10

set detail_route_seed   0

# ============================================================================
# ECO on the routed database
# ============================================================================
# The rounds time the same scaled extraction as sign-off, so their margins
# cover only what fill and the router's later passes change
set eco_rounds          3
set eco_setup_margin    [setting_from_env ECO_SETUP_MARGIN 0.02]
set eco_hold_margin     [setting_from_env ECO_HOLD_MARGIN 0.03]
set eco_cap_margin      5
set eco_slew_margin     5

# ============================================================================
# Fill
# ============================================================================
# Decap cells break M1.b beside routed Metal1, so the gaps take fill only
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ============================================================================
# Views
# ============================================================================
# Stage whose database gives the abstract and the timing views. The first
# corner's session also writes the abstract. The view SDC is the func SDC
# without its set_driving_cell lines, which a view would count into every arc.
set view_source         final
set view_corners        {slow typical fast}
set view_sdc            [setting_from_env CHANNEL_VIEW_SDC $view_dir/view.sdc]

# ============================================================================
# Stage loading and reports
# ============================================================================
# Reads the Liberty of each named corner, then a saved stage and its SDC.
# The corners are named before any library is read, as the timer requires.
# Behind the tree the SDC takes its port budgets from the tree's mean
# arrival, and the clocks are propagated.
proc load_stage {from corners {sdc ""}} {
    global corner_libs build_dir sdc_file rc_script report_dir loaded_corners
    global tree_stages
    if {$sdc eq ""} {
        set sdc $sdc_file
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $build_dir/$from.odb
    set ::clock_tree_built [expr {$from in $tree_stages}]
    read_sdc $sdc
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $rc_script
    file mkdir $report_dir
    set loaded_corners $corners
    scale_corner_estimates $rc_script $corners
}

# Runs the router's own check and returns the count of markers it reports
proc count_router_markers {report} {
    detailed_route -check_only -output_drc $report
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}

# Follows scan_en and the reset from their ports through buffers, inverters
# and the reset bypass mux, prints each tree's size and largest fanout, and
# returns the count of trees over the fanout limit
proc check_control_trees {} {
    global scan_enable_port reset_port fanout_limit
    set faults 0
    foreach port [list $scan_enable_port $reset_port] {
        set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
        set seen {}
        set cells 0
        set widest 0
        while {[llength $nets] > 0} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                incr loads
                set inst [$iterm getInst]
                if {![regexp {^sg13g2_(buf|inv|mux2)_} [[$inst getMaster] getName]]} {
                    continue
                }
                incr cells
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        puts [format "Tree of %-8s %5d cells %5d nets, largest fanout %d" \
                  $port $cells [dict size $seen] $widest]
        if {$widest > $fanout_limit} {
            puts "Error: $port has a net with $widest loads, over $fanout_limit"
            incr faults
        }
    }
    return $faults
}
