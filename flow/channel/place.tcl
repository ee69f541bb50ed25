# ============================================================================
# place.tcl : channel placement, scan stitching and placed timing
# ============================================================================

set load_from pdn
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================================
# SRAM read registers
# ============================================================================
# The read data leaves 1.63 ns after the SRAM's clock to output, so each
# register that takes it is placed in the first rows outside the halo, under
# its own output pin, and locked there before the cells around it are placed.
set core [$block getCoreArea]
set row_pitch [expr {round($row_height * $dbu)}]
set site_pitch [expr {round($site_width * $dbu)}]
set halo [expr {round($sram_halo * $dbu)}]
set read_rows $read_register_rows

proc row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[lindex [$row getOrigin] 1] == $y} {
            return [$row getOrient]
        }
    }
    return ""
}

foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $sram_master} {
        continue
    }
    set name [$sram getName]
    set box [$sram getBBox]

    # Rows nearest the pin edge first
    set rows {}
    for {set index 0} {$index < $read_rows} {incr index} {
        if {[$sram getOrient] eq "R0"} {
            set top [expr {[$core yMin] + ([$box yMin] - $halo - [$core yMin]) / $row_pitch * $row_pitch}]
            lappend rows [expr {$top - ($index + 1) * $row_pitch}]
        } else {
            set bottom [expr {[$core yMin] + int(ceil(double([$box yMax] + $halo - [$core yMin]) / $row_pitch)) * $row_pitch}]
            lappend rows [expr {$bottom + $index * $row_pitch}]
        }
    }

    set entries {}
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
            continue
        }
        set ends [get_fanout -from [get_pins $name/[[$iterm getMTerm] getName]] -endpoints_only -flat]
        set cells [lsort -unique [lmap pin $ends {get_full_name [get_cells -of_objects $pin]}]]
        if {[llength $cells] != 1} {
            puts "Warning: $name/[[$iterm getMTerm] getName] reaches [llength $cells] registers"
            continue
        }
        set pin_box [$iterm getBBox]
        lappend entries [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [lindex $cells 0]]
    }

    # Left to right, each register takes the nearest row with room under its pin
    set row_end [lrepeat $read_rows [$core xMin]]
    foreach entry [lsort -integer -index 0 $entries] {
        lassign $entry pin_x cell_name
        set inst [$block findInst $cell_name]
        set width [[$inst getMaster] getWidth]
        set x [expr {$pin_x - $width / 2}]
        set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_pitch * $site_pitch}]
        set chosen -1
        for {set index 0} {$index < $read_rows} {incr index} {
            if {$x >= [lindex $row_end $index]} {
                set chosen $index
                break
            }
        }
        if {$chosen < 0} {
            set chosen [lsearch -exact $row_end [tcl::mathfunc::min {*}$row_end]]
            set x [lindex $row_end $chosen]
        }
        set y [lindex $rows $chosen]
        $inst setOrient [row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        lset row_end $chosen [expr {$x + $width}]
    }
    puts "SRAM read registers of $name: [llength $entries] placed under their pins"
}

# ============================================================================
# First placement and scan chains
# ============================================================================
# The chains are ordered on a quick placement by wire length alone, and the
# timed placement then starts from it with the chains in place.
global_placement -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]

# ============================================================================
# Timed placement
# ============================================================================
global_placement -timing_driven -routability_driven -skip_initial_place \
    -density $place_density

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement

report_design_area
report_design_area > $report_dir/place_area.rpt
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/place_electrical.rpt

set worst [worst_slack -max]
puts [format "Placed setup: worst slack %.3f ns, limit %.3f ns" $worst $placement_wns_limit]

# ============================================================================
# Outputs
# ============================================================================
write_db $build_dir/place.odb

# Global routing only reads the congestion; its guides are not kept
global_route -verbose -congestion_iterations 30 \
    -congestion_report_file $report_dir/place_congestion.rpt
