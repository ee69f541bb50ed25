# ============================================================================
# hold_wires.tcl : a routing session of the ECO on a DEF, with its nets held
# ============================================================================

# Sourced by the sessions that route the ECO's changed nets or probe the
# spares' pins. It reads the DEF that ECO_DEF_IN names; every net that a
# session does not route then keeps its wires as special shapes, which the
# router neither moves nor reroutes.
source [file join [file dirname [info script]] .. flow top settings.tcl]
set_thread_count $thread_count

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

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

# Moves a net's wires to special shapes of the same net. A hole given as
# {layer x0 y0 x1 y1} is left open in this session only: a wire of that layer
# that crosses it keeps its parts on either side, and a via that touches it
# is left out.
proc hold_wires {net {hole {}}} {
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
        set boxes [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        if {[llength $hole] == 5} {
            lassign $hole hole_layer x0 y0 x1 y1
            set touches [expr {[$shape xMax] >= $x0 && [$shape xMin] <= $x1
                               && [$shape yMax] >= $y0 && [$shape yMin] <= $y1}]
            if {$touches && [$shape isVia]} {
                continue
            }
            if {$touches && [[$shape getTechLayer] getName] eq $hole_layer} {
                set boxes {}
                if {[$shape getDX] >= [$shape getDY]} {
                    if {[$shape xMin] < $x0} {
                        lappend boxes [list [$shape xMin] [$shape yMin] $x0 [$shape yMax]]
                    }
                    if {[$shape xMax] > $x1} {
                        lappend boxes [list $x1 [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                } else {
                    if {[$shape yMin] < $y0} {
                        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] $y0]
                    }
                    if {[$shape yMax] > $y1} {
                        lappend boxes [list [$shape xMin] $y1 [$shape xMax] [$shape yMax]]
                    }
                }
            }
        }
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                error "ECO: net [$net getName] has a via that is not the technology's"
            }
            lassign [dict get $via_corner [$via getName]] dx dy
            odb::dbSBox_create $special $via [expr {[$shape xMin] - $dx}] [expr {[$shape yMin] - $dy}] NONE
            incr count
            continue
        }
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {($bx1 - $bx0) % 2 == 1 && ($by1 - $by0) % 2 == 1} {
                # A patch that is odd both ways has no centre line, which a
                # special wire needs: it is held as an obstruction instead
                odb::dbObstruction_create [ord::get_db_block] [$shape getTechLayer] $bx0 $by0 $bx1 $by1
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] $bx0 $by0 $bx1 $by1 NONE
            }
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}
