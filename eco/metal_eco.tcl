# ============================================================================
# metal_eco.tcl : release 1.2 capture logic on the release 1.1 spares
# ============================================================================

source [file join [file dirname [info script]] .. flow top settings.tcl]
source [file join [file dirname [info script]] .. flow top views.tcl]
source $::env(ECO_MAP)
set_thread_count $thread_count

# The start is a routed database with its clock tree
lappend tree_stages start
load_stage start $repair_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# ============================================================================
# Start state
# ============================================================================
# Every instance is locked for the whole change and gets its status back at
# the end, so that the placement written out is the start's.
set status [dict create]
foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

# ============================================================================
# Connections
# ============================================================================
# Nets whose pins change, by kind: a tapped net keeps its wires and gains a
# branch, every other changed net is routed anew.
set tapped [dict create]
set rerouted [dict create]
set new_pins [dict create]

proc eco_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Moves one pin to a net, and notes both nets
proc move_pin {inst_name pin_name net_name} {
    global block tapped rerouted new_pins
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "ECO: no pin $pin_name on $inst_name"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq [$block findNet $net_name]} {
            return
        }
        $old setDoNotTouch 0
        $iterm disconnect
        dict set rerouted [$old getName] $old
    }
    set new [eco_net $net_name]
    set net_name [$new getName]
    $new setDoNotTouch 0
    $iterm connect $new
    if {[$new getWire] ne "NULL" && ![dict exists $rerouted $net_name]} {
        dict set tapped $net_name $new
        dict lappend new_pins $net_name "$inst_name $pin_name"
    } else {
        dict set rerouted $net_name $new
    }
}

# Spare cells, in the order of the map
foreach row $eco_spare_map {
    lassign $row gate function inst_name master pairs
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "ECO: spare $inst_name is not a $master"
    }
    $inst setDoNotTouch 0
    foreach {pin net_name} $pairs {
        move_pin $inst_name $pin $net_name
    }
    $inst setDoNotTouch 1
}

# Capture flops take their hold terms in place of their ties
foreach row $eco_flop_inputs {
    lassign $row bit inst_name net_name
    move_pin $inst_name D $net_name
}

# Sinks that a spare buffer now drives, so that a tapped net keeps its fanout
foreach row $eco_moved_sinks {
    lassign $row inst_name pin net_name
    move_pin $inst_name $pin $net_name
}

# REVISION 0x0102: bit 0 to its tie-low cell, bit 1 to its tie-high cell
foreach {bit tie pin} {0 u_tie_low L_LO 1 u_tie_high L_HI} {
    set tie_net ""
    set flop_name ""
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp "^u_reg_bus\\.g_revision\\\\?\\\[$bit\\\\?\\\]\\.u_revision_bit\\.$tie\$" $name]} {
            set tie_net [[[$inst findITerm $pin] getNet] getName]
        }
        if {[regexp "^u_reg_bus\\.revision_q\\\\?\\\[$bit\\\\?\\\]\\\$" $name]} {
            set flop_name $name
        }
    }
    if {$tie_net eq "" || $flop_name eq ""} {
        error "ECO: no tie $tie or flop of REVISION bit $bit"
    }
    move_pin $flop_name D $tie_net
}

# A net that only moved pins between its old ones is still tapped, unless a
# pin left it: then its wires to that pin go, and the net is routed anew.
dict for {name net} $rerouted {
    if {[dict exists $tapped $name]} {
        dict unset tapped $name
    }
}

# ============================================================================
# Connected design
# ============================================================================
# The changed nets are routed in a session of their own, in which every
# other net is held as special wiring, and their wires are then joined to
# this design's (route_changed.tcl, splice_routes.py).
foreach inst [$block getInsts] {
    $inst setPlacementStatus [dict get $status [$inst getName]]
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set file [open $build_dir/changed_nets.txt w]
puts $file "# kind net new-pins"
foreach name [lsort [dict keys $tapped]] {
    puts $file "tapped $name [join [dict get $new_pins $name]]"
}
foreach name [lsort [dict keys $rerouted]] {
    puts $file "rerouted $name"
}
close $file
puts [format "ECO: %d nets tapped, %d to route anew" [dict size $tapped] [dict size $rerouted]]
write_def $build_dir/connected.def
