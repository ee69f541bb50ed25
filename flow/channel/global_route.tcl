# ============================================================================
# global_route.tcl : pin diodes, global route, antennas and repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
load_stage cts $repair_corners

set block [ord::get_db_block]
set_dont_use $repair_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ============================================================================
# Diodes at the input pins
# ============================================================================
# The abstract that the top reads carries no antenna area, so the top's wires
# to these pins are guarded here. Each diode goes into the core next to its
# pin and is legalized with the rest.
set diode [[ord::get_db] findMaster $diode_master]
set core [$block getCoreArea]
set diode_count 0

foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode getHeight])}]

    set inst [odb::dbInst_create $block $diode "pin_diode_$diode_count"]
    [$inst findITerm $diode_pin] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr diode_count
}
puts "Diodes at input pins: $diode_count"

global_connect
detailed_placement
check_placement -verbose

# ============================================================================
# Global route
# ============================================================================
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Without -allow_congestion an overflow stops the stage here
global_route -verbose \
    -congestion_report_file $report_dir/grt_congestion.rpt

estimate_parasitics -global_routing
report_corner_slack grt_first

# ============================================================================
# Repair on global routes
# ============================================================================
global_route -start_incremental
repair_limits 0 0
repair_setup $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent
detailed_placement
global_route -end_incremental

# ============================================================================
# Antennas
# ============================================================================
global_route -start_incremental
set antenna_diodes [repair_antennas $diode_master -ratio_margin $antenna_margin]
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose

set antenna_left [check_antennas -report_file $report_dir/grt_antenna.rpt]
puts "Antenna repair: [llength $antenna_diodes] diodes, $antenna_left nets still over"

estimate_parasitics -global_routing
report_corner_slack grt

verify_spares [ord::get_db_block] $build_dir/spares.txt grt
write_db $build_dir/grt.odb

# ============================================================================
# Gate to detailed routing
# ============================================================================
set failures 0
foreach corner $loaded_corners {
    set setup [worst_slack -max -scene $corner]
    set hold [worst_slack -min -scene $corner]
    if {$setup < $route_setup_floor || $hold < $route_hold_floor} {
        puts [format "Error: %s corner setup %.3f ns, hold %.3f ns, floors %.2f and %.2f ns" \
                  $corner $setup $hold $route_setup_floor $route_hold_floor]
        incr failures
    }
}
if {$failures > 0} {
    exit 1
}
