# ============================================================================
# finish_eco.tcl : the changed top, its checks and its timing
# ============================================================================

source [file join [file dirname [info script]] .. flow top settings.tcl]
source [file join [file dirname [info script]] .. flow top views.tcl]
set_thread_count $thread_count

define_corners {*}$repair_corners
foreach corner $repair_corners {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $build_dir/spliced.def
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set loaded_corners $repair_corners
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# ============================================================================
# Checks
# ============================================================================
set_routing_layers -signal $min_routing_layer-$max_routing_layer
# Antennas are mended by layer changes alone: metal bridges on the changed
# nets' wires, no cell added (the wire check then shows that every tapped
# net keeps its old wires)
set jumpered [check_antennas]
if {$jumpered > 0} {
    repair_antennas -jumper_only
}
detailed_route -check_only -output_drc $report_dir/metal_eco_drc.rpt
set markers [count_router_markers $report_dir/metal_eco_check.rpt]
set antenna_nets [check_antennas -report_file $report_dir/metal_eco_antenna.rpt]
puts "ECO checks: $jumpered antenna nets mended by bridges, $markers router markers, $antenna_nets antenna nets"

write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# ============================================================================
# Timing on extracted wires
# ============================================================================
read_extracted_parasitics metal_eco
report_corner_slack metal_eco
foreach corner $loaded_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 3 \
        > $report_dir/metal_eco_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3 \
        > $report_dir/metal_eco_hold_$corner.rpt
    report_checks -path_delay max -scenes $corner -through [get_nets eco_*] \
        -group_path_count 20 -digits 3 > $report_dir/metal_eco_new_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -through [get_nets eco_*] \
        -group_path_count 20 -digits 3 > $report_dir/metal_eco_new_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/metal_eco_electrical.rpt

# Worst transition of each changed net, which the map's routing trials read
set listing [open $build_dir/changed_nets.txt]
set slews [open $report_dir/metal_eco_net_slews.txt w]
puts $slews [format "%-32s %6s %5s" net slew pins]
while {[gets $listing line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    set net [get_nets [lindex $line 1]]
    set pins [get_pins -of_objects $net]
    set worst 0.0
    foreach pin $pins {
        foreach property {actual_rise_transition_max actual_fall_transition_max} {
            set worst [expr {max($worst, [get_property $pin $property])}]
        }
    }
    puts $slews [format "%-32s %6.3f %5d" [get_full_name $net] $worst [llength $pins]]
}
close $listing
close $slews
if {$markers > 0 || $antenna_nets > 0} {
    exit 1
}
