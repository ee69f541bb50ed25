# ============================================================================
# global_route.tcl : partition diodes, global route, antennas and repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views.tcl]
set_thread_count $thread_count

load_stage cts $repair_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $diode_master]

# ============================================================================
# Diodes at the partition edges
# ============================================================================
# The antenna check sees a partition through its abstract, not its wires, so
# a net that crosses a partition edge is guarded on the top's side: one diode
# beside each partition input and one beside each top gate that a partition
# drives. Each diode is legalized into the nearest row: the top column for
# the east pins, the west margin for the sample pins. The H-tree nets are
# left alone; the partition guards its clock pin.
set diode_count 0
proc add_diode {net x y} {
    set inst [odb::dbInst_create $::block $::diode "partition_diode_$::diode_count"]
    [$inst findITerm $::diode_pin] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr ::diode_count
}

set guarded_inputs 0
set guarded_gates  0
set guarded_west   0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
        continue
    }
    set east [[$inst getBBox] xMax]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            if {[$box xMax] < $east} {
                # A west sample pin: the diode goes into the margin
                add_diode $net [expr {[$box xMin] - [$diode getWidth]}] [$box yMin]
                incr guarded_west
                continue
            }
            add_diode $net [$box xMax] [$box yMin]
            incr guarded_inputs
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set gate [$load getInst]
                if {![$load isInputSignal] || [[$gate getMaster] isBlock]} {
                    continue
                }
                set box [$gate getBBox]
                add_diode $net [$box xMin] [$box yMin]
                incr guarded_gates
            }
        }
    }
}
puts "Partition diodes: $guarded_inputs at inputs, $guarded_gates at gates driven, $guarded_west at west sample pins"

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
repair_limits $cap_margin $slew_margin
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
report_tree grt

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
