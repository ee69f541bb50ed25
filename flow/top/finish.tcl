# ============================================================================
# finish.tcl : fill, final checks and the routed top out
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views.tcl]
set_thread_count $thread_count

load_stage eco $repair_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================
filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Final checks
# ============================================================================
set markers [count_router_markers $report_dir/final_drc.rpt]
set antenna_nets [check_antennas -report_file $report_dir/final_antenna.rpt]

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
puts "Final checks: $markers router markers, $antenna_nets antenna nets, $unplaced unplaced instances"

# ============================================================================
# Outputs
# ============================================================================
# The database and DEF go out before extraction, which drops the router's
# patches
verify_spares [ord::get_db_block] $build_dir/spares.txt final
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# ============================================================================
# Timing on extracted wires
# ============================================================================
read_extracted_parasitics finish
report_corner_slack final

foreach corner $loaded_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 3 \
        > $report_dir/final_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3 \
        > $report_dir/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/final_electrical.rpt
report_tree final

if {$markers > 0 || $antenna_nets > 0 || $unplaced > 0} {
    exit 1
}
