# ============================================================================
# route_changed.tcl : routes the ECO's changed nets, every other net held
# ============================================================================

# A session of its own from the connected DEF. Every net that the change does
# not name becomes special, with its wires as special shapes, so that the
# router neither moves nor reroutes it. A tapped net keeps its old wires as
# special shapes of its own and, of its pins, only one that it already had
# and the new ones, so that the router adds just the branch.
source [file join [file dirname [info script]] .. flow top settings.tcl]
set_thread_count $thread_count

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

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

# Offset of each via's origin from the corner of its shapes
set via_corner [dict create]
foreach via [$tech getVias] {
    set x 1e12
    set y 1e12
    foreach box [$via getBoxes] {
        set x [expr {min($x, [$box xMin])}]
        set y [expr {min($y, [$box yMin])}]
    }
    dict set via_corner [$via getName] [list $x $y]
}

# Moves a net's wires to special shapes of the same net, less those that
# touch the box given, which are dropped in this session only
proc hold_wires {net {clear {}}} {
    global via_corner
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shape [odb::dbShape]
    set walk [odb::dbWireShapeItr]
    $walk begin $wire
    set count 0
    while {[$walk next $shape]} {
        if {[llength $clear] == 4} {
            lassign $clear x0 y0 x1 y1
            if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
                continue
            }
        }
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                error "ECO: net [$net getName] has a via that is not the technology's"
            }
            lassign [dict get $via_corner [$via getName]] dx dy
            odb::dbSBox_create $special $via [expr {[$shape xMin] - $dx}] [expr {[$shape yMin] - $dy}] NONE
        } elseif {[$shape getDX] % 2 == 1 && [$shape getDY] % 2 == 1} {
            # A patch that is odd both ways has no centre line, which a special
            # wire needs: it is held as an obstruction instead
            odb::dbObstruction_create [ord::get_db_block] [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

# The tapped nets get their branches first, with every other net held and
# before any new wire is in the way of their pins; then the nets routed anew
# follow, with the tapped nets held too.
set pass $::env(ECO_PASS)
set held 0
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
    }
}
puts "ECO routing, $pass nets: $held nets held as special wiring"

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set changed {}
dict for {name net_kind} $kind {
    if {$net_kind eq $pass} {
        lappend changed $name
    }
}
set_net_routing -layers Metal2-Metal5 $changed
global_route
detailed_route \
    -output_drc $build_dir/reports/route_${pass}_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -or_seed $detail_route_seed \
    -bridge_antennas \
    -no_timing
write_def $::env(ECO_DEF_OUT)
