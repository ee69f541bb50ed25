# ============================================================================
# route_changed.tcl : routes the ECO's changed nets, every other net held
# ============================================================================

# A session of its own from the connected DEF. Every net that the change does
# not name becomes special, with its wires as special shapes, so that the
# router neither moves nor reroutes it.
source [file join [file dirname [info script]] hold_wires.tcl]

# Changed nets and the new pins of the tapped ones
set kind [dict create]
set new_pins [dict create]
set file [open $build_dir/changed_nets.txt]
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    set words [split $line " "]
    dict set kind [lindex $words 1] [lindex $words 0]
    dict set new_pins [lindex $words 1] [lrange $words 2 end]
}
close $file


# The change routes below the held layers, TopMetal1 and up
set eco_top_layer Metal5

# Spacing rule of the nets routed anew, as create_ndr takes it; empty for none
set eco_ndr_spacing [expr {[info exists ::env(ECO_NDR_SPACING)] ? $::env(ECO_NDR_SPACING) : {Metal3:Metal5 *2}}]

# Shapes of a net's wires, {layer_index kind x0 y0 x1 y1 bottom top}, and
# those that reach its driver through metal of their own layer and below
proc driver_shapes {net} {
    set names {}
    foreach layer [[ord::get_db_tech] getLayers] {
        lappend names [$layer getName]
    }
    set shapes {}
    set shape [odb::dbShape]
    set walk [odb::dbWireShapeItr]
    $walk begin [$net getWire]
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set bottom [lsearch $names [[$via getBottomLayer] getName]]
            set top [lsearch $names [[$via getTopLayer] getName]]
            lappend shapes [list $top via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $bottom $top]
        } else {
            set index [lsearch $names [[$shape getTechLayer] getName]]
            lappend shapes [list $index wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $index $index]
        }
    }
    # The driver's pin, as a shape of the lowest layer
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [$iterm getBBox]
            lappend shapes [list 0 pin [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0 [lsearch $names Metal1]]
        }
    }
    set count [llength $shapes]
    set reached [lrepeat $count 0]
    # A shape reaches the driver at its own layer if metal of that layer and
    # below joins it to the driver's pin: grow from the pin, through shapes
    # no higher than the shape's own layer, for each layer in turn
    for {set level 0} {$level < [llength $names]} {incr level} {
        set inside {}
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $shapes $i 0] <= $level} {
                lappend inside $i
            }
        }
        set seen [dict create]
        set queue {}
        foreach i $inside {
            if {[lindex $shapes $i 1] eq "pin"} {
                dict set seen $i 1
                lappend queue $i
            }
        }
        while {[llength $queue]} {
            set i [lindex $queue 0]
            set queue [lrange $queue 1 end]
            lassign [lindex $shapes $i] li ki ax0 ay0 ax1 ay1 ab at
            foreach j $inside {
                if {[dict exists $seen $j]} {
                    continue
                }
                lassign [lindex $shapes $j] lj kj bx0 by0 bx1 by1 bb bt
                if {$bx0 > $ax1 || $bx1 < $ax0 || $by0 > $ay1 || $by1 < $ay0} {
                    continue
                }
                # Shapes that touch join if they share a layer
                if {$bb <= $at && $ab <= $bt} {
                    dict set seen $j 1
                    lappend queue $j
                }
            }
        }
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $shapes $i 0] == $level && [dict exists $seen $i]} {
                lset reached $i 1
            }
        }
    }
    set result {}
    for {set i 0} {$i < $count} {incr i} {
        lappend result [concat [lindex $shapes $i] [lindex $reached $i]]
    }
    return $result
}

# Place on a net's wires near a point, on a routing layer of the change:
# {layer x0 y0 x1 y1} of a square of the wire's width on its centre line, at
# least three widths from either end of the wire (one on the top layer,
# whose wires are often short jogs between two tracks of the layer below),
# so that the router mostly joins it by a via from another layer. A wire of the
# top routing layer, or one that reaches the driver through its own layer
# and below, is taken before any other: at every layer below the junction
# the branch's gates then see only the branch's own metal, and at the
# junction's layer and above the net reaches its driver, so the old gates'
# antenna ratios stay as they were. A wire that does neither counts 500 um
# more, and 100 um for each layer below the top one, since the branch would
# give its gates old metal of that layer that need not reach the driver.
proc tap_box {net x y} {
    global min_routing_layer eco_top_layer
    set names {}
    foreach layer [[ord::get_db_tech] getLayers] {
        lappend names [$layer getName]
    }
    set low [lsearch $names $min_routing_layer]
    set high [lsearch $names $eco_top_layer]
    set best {}
    set best_distance 1e18
    foreach item [driver_shapes $net] {
        lassign $item index kind x0 y0 x1 y1 bottom top reaches
        if {$kind ne "wire" || $index < $low || $index > $high || [[lindex [[ord::get_db_tech] getLayers] $index] getType] ne "ROUTING"} {
            continue
        }
        set dx [expr {$x1 - $x0}]
        set dy [expr {$y1 - $y0}]
        set width [expr {min($dx, $dy)}]
        set half [expr {$width / 2}]
        set top [expr {$index == $high}]
        if {max($dx, $dy) < ($top ? 2 : 8) * $width} {
            continue
        }
        set margin [expr {($top ? 1 : 3) * $width}]
        if {$dx >= $dy} {
            set px [expr {min(max($x, $x0 + $margin), $x1 - $margin)}]
            set py [expr {($y0 + $y1) / 2}]
        } else {
            set px [expr {($x0 + $x1) / 2}]
            set py [expr {min(max($y, $y0 + $margin), $y1 - $margin)}]
        }
        set below 0
        foreach name [lrange $names [expr {$index + 1}] $high] {
            if {[[[ord::get_db_tech] findLayer $name] getType] eq "ROUTING"} {
                incr below
            }
        }
        set safe [expr {$reaches || $below == 0}]
        set distance [expr {abs($px - $x) + abs($py - $y) + ($safe ? 0 : 500000 + 100000 * $below)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list [lindex $names $index] [expr {$px - $half}] [expr {$py - $half}] \
                          [expr {$px + $half}] [expr {$py + $half}]]
        }
    }
    return $best
}

# The tapped nets get their branches first, with every other net held and
# before any new wire is in the way of their pins; then the nets routed anew
# follow, with the tapped nets held too. A tapped net is routed from its new
# pins to a pin placed on its own wires where they pass nearest those pins:
# its old wires are held as its special shapes, with a hole under that pin,
# and its old pins leave it for this session, so that the router draws the
# branch alone and the net keeps every old wire.
set pass $::env(ECO_PASS)
set held 0
set taps 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    set routed_here [expr {[dict exists $kind $name] && [dict get $kind $name] eq $pass}]
    if {!$routed_here} {
        hold_wires $net
        $net setSpecial
        incr held
    } elseif {$pass eq "tapped"} {
        set new_iterms {}
        set sx 0
        set sy 0
        foreach {inst_name pin_name} [dict get $new_pins $name] {
            set iterm [[$block findInst $inst_name] findITerm $pin_name]
            lappend new_iterms $iterm
            set box [$iterm getBBox]
            set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
            set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
        }
        set count [llength $new_iterms]
        set hole [tap_box $net [expr {$sx / $count}] [expr {$sy / $count}]]
        if {$hole eq ""} {
            error "ECO: tapped net $name has no wire on the routing layers"
        }
        hold_wires $net $hole
        foreach iterm [$net getITerms] {
            if {[lsearch $new_iterms $iterm] < 0} {
                $iterm disconnect
            }
        }
        set bterm [odb::dbBTerm_create $net eco_tap_$taps]
        $bterm setSigType SIGNAL
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        lassign $hole layer x0 y0 x1 y1
        odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
        $bpin setPlacementStatus FIRM
        incr taps
    }
}
puts "ECO routing, $pass nets: $held nets held as special wiring, $taps tapped from a pin on their wires"

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set changed {}
dict for {name net_kind} $kind {
    if {$net_kind eq $pass} {
        lappend changed $name
    }
}
set_net_routing -layers $min_routing_layer-$eco_top_layer $changed
# Nets routed anew keep twice the layer's spacing on Metal3 to Metal5, which
# takes coupling capacitance off the long legs between spare sets (trial E18
# in the run record of release 1.2: 45 pins over the transition limit in the
# flow against 53 without, and 0 router markers). Metal2 keeps its own
# spacing for the ways into the pins, and the tapped nets' branches none,
# since their joins to the held wires read as overlaps with the rule. The
# final DEF carries no rule: the spliced wires are of the layers' own width.
if {$pass eq "rerouted" && $eco_ndr_spacing ne ""} {
    create_ndr -name eco_spaced -spacing $eco_ndr_spacing
    foreach name $changed {
        assign_ndr -ndr eco_spaced -net $name
    }
}
global_route
detailed_route \
    -output_drc $build_dir/reports/route_${pass}_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -or_seed $detail_route_seed \
    -bridge_antennas \
    -no_timing
write_def $::env(ECO_DEF_OUT)
