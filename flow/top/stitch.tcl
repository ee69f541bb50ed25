# ============================================================================
# stitch.tcl : first global placement and scan chains by location
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views.tcl]
set_thread_count $thread_count

read_timing_views
read_db $build_dir/pdn.odb
read_constraints

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -density $place_density -random_seed $place_seed -skip_io

# ============================================================================
# Scan flops and their clock domains
# ============================================================================
set scan_masters [dict values $scan_swap]

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    return {}
}

# Clock port behind a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            break
        }
        lassign [driver_of $net] kind object
        if {$kind eq "port"} {
            if {$inversions % 2} {
                error "[$inst getName] is clocked on the falling edge of [$object getName]"
            }
            return [$object getName]
        }
        if {$kind ne "cell"} {
            break
        }
        set cell [$object getInst]
        set master [[$cell getMaster] getName]
        if {[string match *lgcp* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[string match *_inv_* $master] || [string match *_buf_* $master]} {
            if {[string match *_inv_* $master]} {
                incr inversions
            }
            set net [[$cell findITerm A] getNet]
        } else {
            error "[$inst getName]: clock passes $master [$cell getName]"
        }
    }
    error "[$inst getName]: no clock port found"
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spare flops never join a chain
set flops_by_port [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && ![string match ${spare_prefix}* [$inst getName]]} {
        dict lappend flops_by_port [clock_port $inst] $inst
    }
}
dict for {port flops} $flops_by_port {
    puts [format "%-10s %6d scan flops" $port [llength $flops]]
}

# ============================================================================
# Units
# ============================================================================
# A synchronizer's first stage goes straight into its own second stage, so
# no chain ends on it and its output meets no other flop.
proc flop_reading {net} {
    set readers {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] in $::scan_masters} {
            lappend readers [$iterm getInst]
        }
    }
    return $readers
}

proc make_units {flops} {
    set second_stages {}
    set pairs {}
    foreach inst $flops {
        if {![string match $::sync_first_stage [$inst getName]]} {
            continue
        }
        set readers [flop_reading [[$inst findITerm Q] getNet]]
        if {[llength $readers] != 1} {
            error "synchronizer stage [$inst getName] feeds [llength $readers] flops"
        }
        lappend pairs [list $inst [lindex $readers 0]]
        lappend second_stages [lindex $readers 0]
    }
    set units $pairs
    foreach inst $flops {
        if {[string match $::sync_first_stage [$inst getName]] || $inst in $second_stages} {
            continue
        }
        lappend units [list $inst]
    }
    return $units
}

proc unit_location {unit} {
    return [location [lindex $unit end]]
}

# ============================================================================
# Order by location
# ============================================================================
# Units are cut into one band of equal count per chain along y, and each band
# is walked in a serpentine of rows.
proc serpentine {units row_pitch} {
    set keyed {}
    foreach unit $units {
        lassign [unit_location $unit] x y
        lappend keyed [list [expr {int($y / $row_pitch)}] $x $unit]
    }
    set ordered {}
    set rows [dict create]
    foreach item $keyed {
        dict lappend rows [lindex $item 0] [lrange $item 1 2]
    }
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set items [lsort -real -index 0 [dict get $rows $row]]
        if {!$forward} {
            set items [lreverse $items]
        }
        foreach item $items {
            lappend ordered [lindex $item 1]
        }
        set forward [expr {!$forward}]
    }
    return $ordered
}

proc flop_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength $unit]
    }
    return $count
}

proc bterm_y {name} {
    set box [[$::block findBTerm $name] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of_output {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Removes the constant that drove a scan output and the buffers behind it
proc remove_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq {}} {
            return
        }
        set master [[$driver getMaster] getName]
        if {![string match *_buf_* $master] && ![string match *tielo* $master] && ![string match *tiehi* $master]} {
            return
        }
        set input_net "NULL"
        if {[$driver findITerm A] ne "NULL"} {
            set input_net [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input_net
    }
}

proc stitch_chain {units bit} {
    set in_bterm [$::block findBTerm "scan_in\[$bit\]"]
    set previous [$in_bterm getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $::block "scan_in_$bit"]
        $in_bterm connect $previous
    }
    foreach unit $units {
        foreach inst $unit {
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set previous [net_of_output $inst Q]
        }
    }
    set out_bterm [$::block findBTerm "scan_out\[$bit\]"]
    set old_net [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $previous
    if {$old_net ne "NULL"} {
        remove_dead_driver $old_net
    }
}

proc build_chains {port bits} {
    set units [make_units [dict get $::flops_by_port $port]]
    set chain_count [llength $bits]
    set total [flop_count $units]
    if {$total > $chain_count * $::scan_chain_limit} {
        error "$port has $total flops, over $chain_count chains of $::scan_chain_limit"
    }

    # Bands from south to north, given to the chains by the height of their inputs
    set units [lsort -command {apply {{a b} {
        expr {[lindex [unit_location $a] 1] - [lindex [unit_location $b] 1]}
    }}} $units]
    set bits [lsort -command {apply {{a b} {
        expr {[bterm_y "scan_in\[$a\]"] - [bterm_y "scan_in\[$b\]"]}
    }}} $bits]

    set per_chain [expr {int(ceil($total / double($chain_count)))}]
    set row_pitch [expr {round(40.0 * $::dbu)}]
    set index 0
    foreach bit $bits {
        set band {}
        while {$index < [llength $units] && [flop_count $band] < $per_chain} {
            lappend band [lindex $units $index]
            incr index
        }
        set ordered [serpentine $band $row_pitch]

        # Start at the end nearer the chain's input
        if {[llength $ordered] > 1} {
            set in_y [bterm_y "scan_in\[$bit\]"]
            set first_y [lindex [unit_location [lindex $ordered 0]] 1]
            set last_y  [lindex [unit_location [lindex $ordered end]] 1]
            if {abs($last_y - $in_y) < abs($first_y - $in_y)} {
                set ordered [lreverse $ordered]
            }
        }
        stitch_chain $ordered $bit
        puts [format "chain %2d  %-8s %4d flops  %4d units" $bit $port [flop_count $ordered] [llength $ordered]]
    }
    if {$index != [llength $units]} {
        error "$port: [expr {[llength $units] - $index}] units left out of the chains"
    }
}

build_chains clk_smp $scan_chains_smp
build_chains clk_reg $scan_chains_reg

set unknown [dict remove $flops_by_port clk_smp clk_reg]
if {[dict size $unknown] > 0} {
    error "scan flops on other clocks: [dict keys $unknown]"
}

write_db $build_dir/stitch.odb
puts "wrote $build_dir/stitch.odb"
