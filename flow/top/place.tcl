# ============================================================================
# place.tcl : timing-driven placement and timing of rte_top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views.tcl]
set_thread_count $thread_count

read_timing_views
read_db $build_dir/stitch.odb
read_constraints

set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ============================================================================
# Global placement
# ============================================================================
# Synthesis buffers were chosen before the cells had places; the timed
# placement drops and rebuilds them.
global_placement -timing_driven -skip_initial_place -density $place_density \
    -random_seed $place_seed

estimate_parasitics -placement
repair_design
write_db $build_dir/global_place.odb

# ============================================================================
# Legal placement
# ============================================================================
# The west margin's rows are kept for the sample inputs' port buffers and
# diodes, which join after placement. A repair buffer that global placement
# leaves over a partition would be legalized into the nearer margin, so the
# margin is blocked while the cells are legalized.
set margin_x1 0
set margin_y0 1e12
set margin_y1 0
set column_x0 1e12
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[string match MARGIN_ROW_* [$row getName]]} {
        set margin_x0 [$box xMin]
        set margin_x1 [expr {max($margin_x1, [$box xMax])}]
        set margin_y0 [expr {min($margin_y0, [$box yMin])}]
        set margin_y1 [expr {max($margin_y1, [$box yMax])}]
    } else {
        set column_x0 [expr {min($column_x0, [$box xMin])}]
    }
}
if {$margin_x1 == 0 || $margin_x1 >= $column_x0} {
    error "no margin rows west of the top column"
}
set margin_blockage [odb::dbBlockage_create $block $margin_x0 $margin_y0 $margin_x1 $margin_y1]

detailed_placement
improve_placement
check_placement
odb::dbBlockage_destroy $margin_blockage

estimate_parasitics -placement

# No logic cell may have drifted into the margin
set strays {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getBBox] xMin] < $margin_x1} {
        lappend strays [$inst getName]
    }
}
if {[llength $strays] > 0} {
    error "[llength $strays] cells placed in the west margin: [lrange $strays 0 9]"
}
puts "west margin empty after placement"

# ============================================================================
# Reports
# ============================================================================
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -format full_clock_expanded \
    > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    > $report_dir/hold_paths.rpt
report_failing_paths -format tsv -file $report_dir/failing_paths.tsv
report_clock_min_period

set worst_setup [sta::worst_slack -max]
puts [format "worst setup slack %.3f ns against a placement target of %.2f ns: %s" \
    $worst_setup $place_wns_target [expr {$worst_setup >= $place_wns_target ? "met" : "missed"}]]

write_db  $build_dir/place.odb
puts "wrote $build_dir/place.odb"
