# ============================================================================
# probe_spares.tcl : spare pins that the router can reach with every net held
# ============================================================================

# A session of its own from the routed release 1.1 DEF. Every net is held as
# special wiring, as in the ECO's routing sessions, but the spares' tie nets,
# whose wires the change removes, and each combinational
# spare gets a net of its own that joins all of its signal pins. Routing
# those nets makes the router look for an access point on every spare pin;
# a pin with none is reported (DRT-0074), and the cell is then left out of
# the spare map (eco/spare_blocked.txt).
source [file join [file dirname [info script]] hold_wires.tcl]

# The spares' tie nets lose their pins here, as in the change, so their
# wires go; every other net is held
set spare_nets [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_set* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                dict set spare_nets [[$iterm getNet] getName] 1
            }
        }
    }
}
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[dict exists $spare_nets [$net getName]]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    hold_wires $net
    $net setSpecial
    incr held
}

set probed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_set* $name] || [string match *_tie* $name]
        || [[$inst getMaster] isSequential]} {
        continue
    }
    $inst setDoNotTouch 0
    set net [odb::dbNet_create $block probe_$name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    lappend probed probe_$name
}
puts "ECO probe: $held nets held, [llength $probed] spares probed"

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_net_routing -layers Metal2-Metal5 $probed
global_route
# The router stops (DRT-0073) once it has listed every pin without access
catch {
    detailed_route \
        -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer \
        -or_seed $detail_route_seed \
        -no_timing
} message
puts "ECO probe: router ended: [lindex [split $message \n] 0]"
