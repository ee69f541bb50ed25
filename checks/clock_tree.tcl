# ============================================================================
# clock_tree.tcl : clock network walk, arrivals and skew for the timer
# ============================================================================

# Register and SRAM clock pins, by full name. Integrated clock gates are not
# registers here, so the walk passes through them.
proc clock_sink_names {} {
    set names [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set names [get_full_name $pin] 1
    }
    return $names
}

# Instances that hold a sink. The walk never passes through them, since an
# SRAM's second clock pin (its BIST clock) is not a register clock.
proc sink_instances {sinks} {
    set insts [dict create]
    foreach name [dict keys $sinks] {
        dict set insts [get_full_name [get_cells -of_objects [get_pins $name]]] 1
    }
    return $insts
}

# Walks the clock network forward from the net on a port. Returns a dict
# with the root driver pin, the children of each driver pin (further driver
# pins and sinks), the sinks reached, and the load pins behind each
# hierarchical pin whose name is given in entries.
proc clock_network {net_name sinks entries} {
    set net [get_nets -quiet $net_name]
    if {$net eq ""} {
        error "no net $net_name"
    }
    set children [dict create]
    set reached [dict create]
    set behind [dict create]
    set seen [dict create]
    set holders [sink_instances $sinks]
    set root ""
    set queue [list [list $net ""]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net parent
        set queue [lrange $queue 1 end]
        set loads {}
        set driver ""
        set hierarchical {}
        set iterator [$net connected_pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {[$pin is_hierarchical]} {
                lappend hierarchical [get_full_name $pin]
            } elseif {[$pin is_driver]} {
                set driver $pin
            } elseif {[$pin is_load]} {
                lappend loads $pin
            }
        }
        $iterator finish
        if {$driver eq ""} {
            continue
        }
        set driver_name [get_full_name $driver]
        if {[dict exists $seen $driver_name]} {
            continue
        }
        dict set seen $driver_name 1
        dict set children $driver_name {}
        if {$parent eq ""} {
            set root $driver_name
        } else {
            dict lappend children $parent $driver_name
        }

        foreach name $hierarchical {
            if {$name in $entries} {
                dict set behind $name [lmap pin $loads {
                    set load_name [get_full_name $pin]
                    if {![string match "[file dirname $name]/*" $load_name]} { continue }
                    set load_name
                }]
            }
        }

        foreach pin $loads {
            set name [get_full_name $pin]
            if {[dict exists $sinks $name]} {
                dict lappend children $driver_name $name
                dict set reached $name 1
                continue
            }
            set inst [$pin instance]
            if {[dict exists $holders [get_full_name $inst]]} {
                continue
            }
            foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                set output_net [$output net]
                if {$output_net ne "NULL" && $output_net ne ""} {
                    lappend queue [list $output_net $driver_name]
                }
            }
        }
    }
    return [dict create root $root children $children sinks $reached behind $behind]
}

# Late and early rise arrival of each named pin, as reported by the timer
proc rise_arrivals {names} {
    set arrivals [dict create]
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            # A clock port is the source: its edge is the zero of every arrival
            dict set arrivals $name {0.0 0.0}
            continue
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] ||
            abs($late) > 1e6 || abs($early) > 1e6} {
            dict set arrivals $name {}
        } else {
            dict set arrivals $name [list $late $early]
        }
    }
    return $arrivals
}

# Worst pairwise skew under the tree of one driver pin: the latest late
# arrival at one sink minus the earliest early arrival at another, less the
# pessimism of the path they share up to their last common driver pin.
# Returns {skew latest earliest} for the subtree.
proc tree_skew {node children arrivals} {
    set groups {}
    foreach child [dict get $children $node] {
        if {[dict exists $children $child]} {
            lappend groups [tree_skew $child $children $arrivals]
        } else {
            lassign [dict get $arrivals $child] late early
            lappend groups [list -Inf $late $early]
        }
    }
    if {[llength $groups] == 0} {
        return [list -Inf -Inf Inf]
    }
    lassign [dict get $arrivals $node] node_late node_early
    set common [expr {$node_late - $node_early}]

    set skew -Inf
    set latest -Inf
    set earliest Inf
    foreach group $groups {
        set skew [expr {max($skew, [lindex $group 0])}]
        set latest [expr {max($latest, [lindex $group 1])}]
        set earliest [expr {min($earliest, [lindex $group 2])}]
    }
    set index_a 0
    foreach group_a $groups {
        set index_b 0
        foreach group_b $groups {
            if {$index_a != $index_b} {
                set pair [expr {[lindex $group_a 1] - [lindex $group_b 2] - $common}]
                set skew [expr {max($skew, $pair)}]
            }
            incr index_b
        }
        incr index_a
    }
    return [list $skew $latest $earliest]
}
