# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================================
# Netlist queries
# ============================================================================
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc signal_input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return $iterm
        }
    }
    return NULL
}

# The clock domain of a flop is the input port its clock comes from, through
# clock gates, buffers and inverters, with the number of inversions on the way
proc clock_domain {inst} {
    global clock_gate_master
    set net [[$inst findITerm CLK] getNet]
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return unclocked
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "[$bterm getName]:[expr {$inversions % 2}]"
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return unclocked
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {$master eq $clock_gate_master} {
            set net [[$cell findITerm CLK] getNet]
            continue
        }
        if {[string match *inv* $master]} {
            incr inversions
        }
        set input [signal_input_of $cell]
        if {$input eq "NULL"} {
            return unclocked
        }
        set net [$input getNet]
    }
    return unclocked
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Removes a net left with no load, and the tie cell or buffer that drove it
proc drop_if_dead {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach cell $drivers {
        set master [[$cell getMaster] getName]
        if {[string match *tie* $master]} {
            odb::dbInst_destroy $cell
        } elseif {[string match *_buf_* $master]} {
            set input [[$cell findITerm A] getNet]
            odb::dbInst_destroy $cell
            if {$input ne "NULL"} {
                drop_if_dead $input
            }
        }
    }
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ============================================================================
# Scan flops by clock domain
# ============================================================================
# Spare flops never join a chain
set domains [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm SCD] eq "NULL" ||
        [string match ${spare_prefix}* [$inst getName]]} {
        continue
    }
    lassign [centre $inst] x y
    dict lappend domains [clock_domain $inst] [list $inst $x $y]
}

if {[dict exists $domains unclocked]} {
    puts "Error: [llength [dict get $domains unclocked]] scan flops have no clock from a port"
    exit 1
}

# Chains go to each domain by its share of the flops, at least one a domain
set flop_total 0
dict for {domain flops} $domains {
    incr flop_total [llength $flops]
}
set chain_share [dict create]
set given 0
dict for {domain flops} $domains {
    set share [expr {max(1, int(floor($scan_chain_count * [llength $flops] / double($flop_total))))}]
    dict set chain_share $domain $share
    incr given $share
}
while {$given < $scan_chain_count} {
    set best ""
    set best_load 0
    dict for {domain flops} $domains {
        set load [expr {[llength $flops] / double([dict get $chain_share $domain])}]
        if {$load > $best_load} {
            set best $domain
            set best_load $load
        }
    }
    dict incr chain_share $best
    incr given
}
if {$given > $scan_chain_count} {
    puts "Error: [dict size $domains] clock domains for $scan_chain_count chains"
    exit 1
}

# ============================================================================
# Order by location
# ============================================================================
# Each domain is cut into horizontal bands of equal flop count, one a chain.
# A chain runs west through one half of its band and back east through the
# other, so it starts and ends near its scan pins on the east edge.
proc band_order {flops entry_y} {
    set sorted [lsort -real -index 2 $flops]
    set half [expr {[llength $sorted] / 2}]
    set lower [lrange $sorted 0 [expr {$half - 1}]]
    set upper [lrange $sorted $half end]
    set lower_y [lindex $lower end 2]
    if {$lower_y ne "" && abs($entry_y - $lower_y) < abs($entry_y - [lindex $upper 0 2])} {
        set out $lower
        set back $upper
    } else {
        set out $upper
        set back $lower
    }
    return [concat [lsort -real -decreasing -index 1 $out] [lsort -real -increasing -index 1 $back]]
}

set chains {}
dict for {domain flops} $domains {
    set count [dict get $chain_share $domain]
    set sorted [lsort -real -index 2 $flops]
    set size [expr {int(ceil([llength $sorted] / double($count)))}]
    for {set band 0} {$band < $count} {incr band} {
        lappend chains [list $domain [lrange $sorted [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]]
    }
}

# Chains in order of height take the scan ports in order of height
set ports {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set pin [[$block findBTerm "$scan_in_port\[$index\]"] getBBox]
    lappend ports [list $index [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]]
}
set ports [lsort -real -index 1 $ports]

set chain_y {}
foreach chain $chains {
    set flops [lindex $chain 1]
    set sum 0.0
    foreach flop $flops {
        set sum [expr {$sum + [lindex $flop 2]}]
    }
    lappend chain_y [expr {$sum / [llength $flops]}]
}
set chain_rank [lsort -real -indices $chain_y]

# ============================================================================
# Stitch
# ============================================================================
set enable_net [port_net $scan_enable_port]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set summary {}

foreach rank $chain_rank port $ports {
    lassign $port index entry_y
    lassign [lindex $chains $rank] domain flops
    set order [lmap flop [band_order $flops $entry_y] {lindex $flop 0}]

    if {[llength $order] > $scan_chain_max} {
        puts "Error: chain $index holds [llength $order] flops, over $scan_chain_max"
        exit 1
    }

    # A chain must not end on a synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    for {set spot $last} {$spot >= 0} {incr spot -1} {
        if {![string match $sync_first_stage [[lindex $order $spot] getName]]} {
            break
        }
    }
    if {$spot != $last} {
        set moved [lindex $order $spot]
        set order [lreplace $order $spot $spot]
        lappend order $moved
    }

    set previous [port_net "$scan_in_port\[$index\]"]
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            $scan_data disconnect
        }
        $scan_data connect $previous
        if {[[$inst findITerm SCE] getNet] ne $enable_net} {
            [$inst findITerm SCE] connect $enable_net
        }
        set previous [output_net $inst Q]
    }

    # The scan output gets a buffer of its own, so its port shares no net
    set out_port [$block findBTerm "$scan_out_port\[$index\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        drop_if_dead $old_net
    }
    set out_net [odb::dbNet_create $block "${scan_out_port}_chain$index"]
    $out_port connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "${scan_out_port}_buffer$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net

    lappend summary [list $index $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}

set chain_file [open $report_dir/scan_chains.txt w]
puts "Scan chains"
foreach line [lsort -integer -index 0 $summary] {
    lassign $line index domain length first last
    set text [format "  chain %d  %-8s %4d flops  %s ... %s" $index $domain $length $first $last]
    puts $text
    puts $chain_file $text
}
close $chain_file
