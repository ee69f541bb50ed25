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
source [file join [file dirname [info script]] .. parasitics.tcl]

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
set partition_width_plan   1416.48
set partition_height_plan   710.64

set partition_channel      20.0

# The top column is as wide as the tag SRAM pair and the nets around it
# need: the partitions' east halo, a passage west of the pair, the SRAM
# itself, a passage east of it and the core inset. About 340 nets cross the
# pair's north edge, from the register port and the SRAMs' own registers
# south of it. With passages of 30 and 10 um global routing overflowed, with
# 45 and 20 it was crowded at the south partition's pins, and 60 and 30 route
# clean. The cells alone would fill a third of the column.
set sram_west_passage      [setting_from_env TOP_SRAM_WEST_PASSAGE 60.0]
set sram_east_clearance    [setting_from_env TOP_SRAM_EAST_CLEARANCE 30.0]
# The west margin holds the sample inputs' port buffers and diodes in rows
# of its own, with one VDD and one VSS TopMetal1 stripe over them
set margin_west            30.24
set margin_row_gap          0.96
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

# Tag SRAM pair: base as a share of the die height, clearance to the core edge.
# The pair spans 417 of the column's 505 um, so wherever it stands the nets
# between the logic north and south of it share about 80 um of tracks. At
# mid-height 742 nets had to cross there; at the south end only the rows
# below it do.
set sram_pair_base_share    0.02

# Pin layers
set pin_layer_horizontal   Metal3
set pin_layer_vertical     Metal2
set pin_spacing_tracks     4

# ============================================================================
# Power grid
# ============================================================================
set strap_tm2_width        12.0
set strap_tm2_pitch        40.0

# Current reaches mid-height only along the column's TopMetal1 stripes, which
# set most of the drop: at 8 um the slow corner's peak left 2% of the top's
# share in hand, so they are 10 um wide
set stripe_tm1_width       10.0
set stripe_tm1_pitch       30.0
# The first VDD stripe and the VSS stripe after it lie in the west margin
set stripe_tm1_offset       1.0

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

# ============================================================================
# Spare cells
# ============================================================================
# Twenty-eight combinational sets and one group of eight flops behind a
# single spare gate, about 2% of the top's cells (design specification,
# section 11.1).
set spare_prefix           spare_
set spare_set_count        28
set spare_set_cells        {sg13g2_nand2_1 2  sg13g2_nor2_1 2  sg13g2_inv_2 2  sg13g2_a22oi_1 1
                            sg13g2_o21ai_1 1  sg13g2_mux2_1 1  sg13g2_xor2_1 1  sg13g2_buf_2 1}
set spare_group_count      1
set spare_group_flops      8
set spare_flop_master      sg13g2_sdfrbp_1
set spare_gate_master      sg13g2_slgcp_1
set spare_tie_low          sg13g2_tielo
set spare_tie_high         sg13g2_tiehi
set spare_tie_fanout       8
set spare_grid_step        10.0
set spare_row_span         40.0
set revision_tie_pattern   *u_revision_bit.u_tie_*
set revision_read_flop     u_reg_bus.acc_rdata
source [file join [file dirname [info script]] .. spare_list.tcl]

# Ports that the func SDC holds by case analysis. Setup repair leaves the
# port buffers in place, since it took the buffer of rmt_valid once the
# 0.6 ns slope limit made repair busier.
set case_analysis_ports  {test_mode scan_en}
set port_buffer_pattern  port_buffer_*
source [file join [file dirname [info script]] .. repair.tcl]

# ============================================================================
# Corners
# ============================================================================
# The tag SRAM has no -40 C view, so its -55 C view stands in at the fast
# corner. Each partition view was written in a session of its own corner.
set cell_lib_dir    $kit_dir/libs.ref/sg13g2_stdcell/lib
set sram_lib_dir    $kit_dir/libs.ref/sg13g2_sram/lib
set partition_dir   [file dirname $partition_lib]

set corner_libs [dict create \
    slow [list $cell_lib_slow $sram_lib_slow $partition_lib] \
    fast [list $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $sram_lib_dir/${tag_sram}_fast_1p32V_m55C.lib \
               $partition_dir/${partition}_fast.lib]]
set repair_corners         {slow fast}

# ============================================================================
# Repair after the tree
# ============================================================================
# The ECO stage repairs on the extraction that sign-off reads, so repair
# before routing keeps only the partition's setup margin and no load or
# slew margin. Built so in run T12, routing left -0.096 ns and two slew
# misses, which one ECO round closed.
set setup_margin           [setting_from_env TOP_SETUP_MARGIN 0.05]
set hold_margin            0.10
set cap_margin             [setting_from_env TOP_CAP_MARGIN 0]
set slew_margin            [setting_from_env TOP_SLEW_MARGIN 0]
set max_buffer_percent     15
set port_buffer            sg13g2_buf_2

# ============================================================================
# Clock tree
# ============================================================================
set clock_port             clk_smp
set register_clock_port    clk_reg

# H-tree of clk_smp: trunk west from the port, spine north and south along
# the column's west edge, one tap at the height of each partition clock pin
set trunk_column_offset    8.0
set trunk_buffer           sg13g2_buf_16
set tap_buffer             sg13g2_buf_8
set chain_buffer           sg13g2_buf_2
set quarter_root_buffer    sg13g2_buf_8

# Internal insertion of a partition at the slow corner, nominal: its own
# tree reaches its registers 1.740 to 1.810 ns after its clock pin with the
# spares in place (1.534 to 1.607 ns in run P8 without them), so the top's
# quarters aim at the middle.
set partition_insertion    1.78
set partition_insertion_span {1.74 1.81}
set chain_step_guess       0.12
set chain_rounds           10

set cts_cluster_size       8
set cts_cluster_span       60.0
set cts_max_skew           0.10
set cts_buffers            {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer        sg13g2_buf_16

set clock_ndr              clock_double

# Budgets at the slow corner
set port_to_partition_limit 1.5
set port_to_sink_limit      5.1
set spread_limit            0.2
set skew_limit              0.6

set tree_stages            {cts grt route eco final}

# ============================================================================
# Global route and antennas
# ============================================================================
# Capacity kept back for pin access. The column's rows are about a quarter
# full, and the stream and register nets pass the tag SRAMs in gaps of 20
# and 48 um, so less is kept back than in a partition.
set route_adjustments {
    Metal2    0.20
    Metal3    0.25
    Metal4    0.10
    Metal5    0.15
    TopMetal1 0.15
}
set route_setup_floor     -0.05
set route_hold_floor      -0.02

set diode_master           sg13g2_antennanp
set diode_pin              A
set antenna_margin         10

# ============================================================================
# Detailed route and fill
# ============================================================================
set detail_route_seed      0

# ============================================================================
# ECO on the routed database
# ============================================================================
# The rounds scale their own extraction by corner as sign-off does, but that
# extraction reads long nets about 3.5% lighter than sign-off's. With every
# slope under the SDC's 0.6 ns, stages agree within 20 ps, so 0.05 ns of
# setup covers two or three such stages. Slopes in the 0.4 to 0.6 ns band
# read up to 7.3% higher at sign-off, hence the 8% slew margin; loads up to
# 7.6% heavier, but every net stays below 54% of its limit.
set eco_rounds          3
set eco_setup_margin    [setting_from_env ECO_SETUP_MARGIN 0.05]
set eco_hold_margin     [setting_from_env ECO_HOLD_MARGIN 0.03]
set eco_cap_margin      5
set eco_slew_margin     8

# Decap cells break M1.b beside routed Metal1, so the gaps take fill only
set fill_cells             {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ============================================================================
# Stage loading and reports
# ============================================================================
# Reads every corner's Liberty, a saved stage and the SDC. Behind the tree the
# SDC takes its port budgets from the tree's mean arrival.
proc load_stage {from corners} {
    global corner_libs build_dir loaded_corners tree_stages report_dir
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $build_dir/$from.odb
    set ::clock_tree_built [expr {$from in $tree_stages}]
    read_constraints
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    set report_dir $build_dir/reports
    file mkdir $report_dir
    set loaded_corners $corners
}

# Setup and hold WNS and TNS at each loaded corner, printed and kept
proc report_corner_slack {stage} {
    global loaded_corners report_dir
    set lines [list [format "%-10s %-6s %10s %10s %10s %10s" \
                         stage corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]]
    foreach corner $loaded_corners {
        lappend lines [format "%-10s %-6s %10.3f %10.3f %10.3f %10.3f" $stage $corner \
                           [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
                           [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    set file [open $report_dir/${stage}_slack.txt w]
    foreach line $lines {
        puts $line
        puts $file $line
    }
    close $file
}

# Runs the router's own check and returns the count of markers
proc count_router_markers {report} {
    detailed_route -check_only -output_drc $report
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}

# Insertion to the partition pins and to the top's own sinks at the slow
# corner, with every clock gate open as in shift, since the spare gate's
# flops see no clock in func. The SDC derates every delay by 5%, so the derated arrivals are the
# nominal ones scaled. A partition's registers count as its pin's arrival
# plus its own span of insertion, without common-path credit.
proc report_tree {stage} {
    global clock_port register_clock_port report_dir partition_insertion_span
    global port_to_partition_limit port_to_sink_limit spread_limit skew_limit
    global scan_enable_port
    set_case_analysis 1 [get_ports $scan_enable_port]
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate -early 1.0 $kind
        set_timing_derate -late  1.0 $kind
    }
    set lines {}
    set partition_arrivals {}
    foreach inst [get_cells -filter "ref_name == $::partition"] {
        set arrival [get_property [get_pins [get_full_name $inst]/clk] arrival_max_rise]
        lappend partition_arrivals $arrival
        lappend lines [format "%-28s %6.3f ns" "[get_full_name $inst]/clk" $arrival]
    }
    foreach clock [list $clock_port $register_clock_port] {
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] ref_name] eq $::partition} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && $arrival ne "INF"} {
                lappend arrivals [list $arrival [get_full_name $pin]]
            }
        }
        set arrivals [lsort -real -index 0 $arrivals]
        set earliest [lindex $arrivals 0]
        set latest [lindex $arrivals end]
        lappend lines [format "%-8s sinks %5d, earliest %6.3f ns  %s" $clock [llength $arrivals] {*}$earliest]
        lappend lines [format "%-8s             latest   %6.3f ns  %s" $clock {*}$latest]
        if {$clock eq $clock_port} {
            set top_first [lindex $earliest 0]
            set top_last  [lindex $latest 0]
        }
    }
    lassign $partition_insertion_span inside_min inside_max
    set flat_first [expr {min($top_first, [tcl::mathfunc::min {*}$partition_arrivals] + $inside_min)}]
    set flat_last  [expr {max($top_last,  [tcl::mathfunc::max {*}$partition_arrivals] + $inside_max)}]
    set pin_last   [tcl::mathfunc::max {*}$partition_arrivals]
    set late_last  [expr {1.05 * $flat_last}]
    set skew       [expr {1.05 * $flat_last - 0.95 * $flat_first}]
    set spread     [expr {$flat_last - $flat_first}]
    foreach {name value limit} [list \
            "port to partition pin, nominal" $pin_last  $port_to_partition_limit \
            "port to any sink, late-derated" $late_last $port_to_sink_limit \
            "nominal spread, flat"           $spread    $spread_limit \
            "skew, flat, no CPPR"            $skew      $skew_limit] {
        lappend lines [format "%-34s %6.3f ns  limit %.2f  %s" $name $value $limit \
                           [expr {$value <= $limit ? "met" : "over"}]]
    }
    set file [open $report_dir/${stage}_tree.txt w]
    foreach line $lines {
        puts $line
        puts $file $line
    }
    close $file
    read_constraints
    set_propagated_clock [all_clocks]
}
