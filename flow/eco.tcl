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
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    global_connect
    puts [format "ECO round %d: %d cells added, resized or moved, %d nets to route again" \
              $round $changed [dict size $touched]]

    detailed_route \
        -output_drc $report_dir/eco_${round}_drc.rpt \
        -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer \
        -or_seed $detail_route_seed

    # Rerouted nets can break antenna rules again
    if {[check_antennas] > 0} {
        global_route -start_incremental
        repair_antennas $diode_master -ratio_margin $antenna_margin
        detailed_placement
        global_route -end_incremental
        global_connect
        detailed_route \
            -output_drc $report_dir/eco_${round}_antenna_drc.rpt \
            -bottom_routing_layer $min_routing_layer \
            -top_routing_layer $max_routing_layer \
            -or_seed $detail_route_seed
    }

    # The database goes out before extraction, which drops the router's
    # patches
    incr routed
    write_db $build_dir/eco.odb
    read_extracted_parasitics eco_$round
    report_eco_state eco_$round
}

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
