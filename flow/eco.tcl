# ============================================================================
# eco.tcl : timing and limit repair on the routed database
# ============================================================================

set level [expr {[info exists ::env(ECO_LEVEL)] ? $::env(ECO_LEVEL) : "channel"}]
set flow_dir [file join [file dirname [info script]] $level]
source $flow_dir/settings.tcl
if {$level eq "top"} {
    source $flow_dir/views.tcl
    set_thread_count $thread_count
}
load_stage route $repair_corners
if {$level eq "channel"} {
    set_dont_use $repair_dont_use
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# ============================================================================
# Reports
# ============================================================================
proc electrical_counts {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                [sta::max_fanout_violation_count]]
}

proc report_eco_state {stage} {
    global report_dir
    report_corner_slack $stage
    lassign [electrical_counts] slew cap fanout
    set line [format "%-10s slew %d, capacitance %d, fanout %d violations" $stage $slew $cap $fanout]
    puts $line
    set file [open $report_dir/${stage}_slack.txt a]
    puts $file $line
    close $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $report_dir/${stage}_electrical.rpt
}

# Ends an incremental global route with the given nets' wires removed, and
# routes what has no wire, with the router's markers by stage
proc route_eco {stage nets} {
    global report_dir min_routing_layer max_routing_layer detail_route_seed
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    global_connect
    detailed_route \
        -output_drc $report_dir/eco_${stage}_drc.rpt \
        -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer \
        -or_seed $detail_route_seed
}

# Setup, hold and limits that the round must reach, with the margins kept
proc eco_needed {} {
    global loaded_corners eco_setup_margin eco_hold_margin
    foreach corner $loaded_corners {
        if {[worst_slack -max -scene $corner] < $eco_setup_margin ||
            [worst_slack -min -scene $corner] < $eco_hold_margin} {
            return 1
        }
    }
    return [expr {[tcl::mathop::+ {*}[electrical_counts]] > 0}]
}

# ============================================================================
# Rounds
# ============================================================================
# Each round repairs on extracted wires, scaled by corner as sign-off reads
# them, then routes the nets whose pins were added, resized or moved.
read_extracted_parasitics eco_before
report_eco_state eco_before

set round 0
set routed 0
# The first round always runs, since sign-off may read a load or slew just
# over its limit that the flow reads just under; it routes only what the
# repair with margins changed
while {($round == 0 || [eco_needed]) && $round < $eco_rounds} {
    incr round

    # Unchanged cells stay where they are while the new ones are legalized
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    global_route -start_incremental
    repair_limits $eco_cap_margin $eco_slew_margin
    repair_setup $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $max_buffer_percent

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
            [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched [dict create]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq
            [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    if {$changed == 0} {
        global_route -end_incremental
        puts "ECO round $round: repair changed nothing"
        break
    }
    puts [format "ECO round %d: %d cells added, resized or moved, %d nets to route again" \
              $round $changed [dict size $touched]]
    route_eco $round $touched

    # Rerouted nets can break antenna rules again
    if {[check_antennas] > 0} {
        global_route -start_incremental
        repair_antennas $diode_master -ratio_margin $antenna_margin
        detailed_placement
        route_eco ${round}_antenna {}
    }

    # The database goes out before extraction, which drops the router's
    # patches
    incr routed
    write_db $build_dir/eco.odb
    read_extracted_parasitics eco_$round
    report_eco_state eco_$round
}

# ============================================================================
# Diodes at SRAM inputs
# ============================================================================
# Sign-off counts a Metal2 piece at an SRAM input that the router's check
# leaves out: in run T30 it read 227.72 on Metal3 at a tag SRAM address pin
# that the check read at 196.14, against a limit of 200. An SRAM input whose
# ratio on any layer comes within a fifth of its limit therefore gets a
# diode beside the pin.
proc pin_ratios {report} {
    set ratios [dict create]
    set pin ""
    set cumulative 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {[regexp {^Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^Cumulative area ratio:\s+(\S+)} $line -> value]} {
            set cumulative $value
        } elseif {[regexp {^Required ratio:\s+(\S+) \(Cumulative area\)} $line -> limit] && $limit > 0} {
            set ratio [expr {$cumulative / $limit}]
            if {![dict exists $ratios $pin] || $ratio > [dict get $ratios $pin]} {
                dict set ratios $pin $ratio
            }
        }
    }
    close $file
    return $ratios
}

set sram_name     [expr {$level eq "top" ? $tag_sram : $sram_master}]
set guard_ratio   0.8
set diode         [[ord::get_db] findMaster $diode_master]
set check_report  $report_dir/eco_sram_antenna.rpt
set guarded       [dict create]
set before        [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

global_route -start_incremental
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $sram_name} {
        continue
    }
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        check_antennas -net [$net getName] -verbose -report_file $check_report
        set pin "[$sram getName]/[[$iterm getMTerm] getName]"
        set ratios [pin_ratios $check_report]
        if {![dict exists $ratios $pin]} {
            error "the antenna report of [$net getName] gives no ratio at $pin"
        }
        if {[dict get $ratios $pin] < $guard_ratio} {
            continue
        }
        set inst [odb::dbInst_create $block $diode "sram_diode_[dict size $guarded]"]
        [$inst findITerm $diode_pin] connect $net
        set box [$iterm getBBox]
        set edge [$sram getBBox]
        if {[$box yMin] - [$edge yMin] < [$edge yMax] - [$box yMax]} {
            set y [expr {[$edge yMin] - [$diode getHeight]}]
        } else {
            set y [$edge yMax]
        }
        $inst setLocation [$box xMin] $y
        $inst setPlacementStatus PLACED
        dict set guarded [$net getName] $net
        puts [format "SRAM diode at %s, ratio %.3f of its limit" $pin [dict get $ratios $pin]]
    }
}
file delete $check_report

if {[dict size $guarded] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    route_eco diodes $guarded
    incr routed
    write_db $build_dir/eco.odb
    read_extracted_parasitics eco_diodes
    report_eco_state eco_diodes
} else {
    global_route -end_incremental
}
puts "ECO: [dict size $guarded] SRAM inputs guarded by a diode"

# ============================================================================
# Result
# ============================================================================
# Without a round the routed database passes on unchanged
if {$routed == 0} {
    file copy -force $build_dir/route.odb $build_dir/eco.odb
}
set markers [count_router_markers $report_dir/eco_check.rpt]
set antenna_nets [check_antennas -report_file $report_dir/eco_antenna.rpt]
puts "ECO: $routed rounds routed, $markers router markers, $antenna_nets antenna nets"
report_eco_state eco
verify_spares $block $build_dir/spares.txt eco

if {$markers > 0 || $antenna_nets > 0} {
    exit 1
}
