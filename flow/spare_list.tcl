# ============================================================================
# spare_list.tcl : spare cell list, written once and compared
# ============================================================================

proc spare_is_tie {master_name} {
    return [string match sg13g2_tie* $master_name]
}

proc spare_is_free {master_name} {
    global spare_flop_master spare_gate_master
    return [expr {$master_name eq $spare_flop_master || $master_name eq $spare_gate_master}]
}

# Spares, and with kept_too the revision-bit ties that the list also holds
proc spare_instances {block {kept_too 0}} {
    global spare_prefix revision_tie_pattern
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match ${spare_prefix}* $name] ||
            ($kept_too && [info exists revision_tie_pattern] && [string match $revision_tie_pattern $name])} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Pins of a spare on tie nets: a tie's output, or an input that a tie drives
proc spare_tie_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [spare_is_tie [[[$other getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} {
            lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
        }
    }
    return [lsort $pins]
}

proc spare_record {inst dbu} {
    lassign [$inst getLocation] x y
    return [list [$inst getName] [[$inst getMaster] getName] \
                 [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
                 [$inst getOrient] [join [spare_tie_pins $inst] ,]]
}

proc write_spare_list {block file_name} {
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set file [open $file_name w]
    puts $file "# name master x_um y_um orient tie_pins"
    foreach inst [spare_instances $block 1] {
        puts $file [spare_record $inst $dbu]
    }
    close $file
}

# Every listed spare must keep its master, place, orientation and tie nets;
# with check_protect the combinational spares and ties must be dont_touch.
# Returns the faults found.
proc compare_spare_list {block file_name {check_protect 1}} {
    set dbu [[$block getTech] getDbUnitsPerMicron]
    if {![file exists $file_name]} {
        return [list "spare list $file_name missing"]
    }
    set file [open $file_name]
    set listed [dict create]
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        if {[llength $line] < 5 || [llength $line] > 6} {
            close $file
            return [list "unreadable spare list line: $line"]
        }
        dict set listed [lindex $line 0] $line
    }
    close $file
    if {[dict size $listed] == 0} {
        return [list "spare list $file_name is empty"]
    }

    set faults {}
    dict for {name line} $listed {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name removed"
            continue
        }
        set now [spare_record $inst $dbu]
        lassign $line - master x y orient pins
        if {[lindex $now 1] ne $master} {
            lappend faults "$name resized from $master to [lindex $now 1]"
        }
        if {[lindex $now 2] != $x || [lindex $now 3] != $y || [lindex $now 4] ne $orient} {
            lappend faults "$name moved from ($x, $y) $orient to ([lindex $now 2], [lindex $now 3]) [lindex $now 4]"
        }
        if {[lindex $now 5] ne $pins} {
            lappend faults "$name re-tied: listed {$pins}, found {[lindex $now 5]}"
        }
        if {$check_protect && ![spare_is_free $master] && ![$inst isDoNotTouch]} {
            lappend faults "$name is not dont_touch"
        }
    }
    foreach inst [spare_instances $block 1] {
        if {![dict exists $listed [$inst getName]]} {
            lappend faults "[$inst getName] is not on the spare list"
        }
    }
    return $faults
}

# Stage guard: stops the stage on any fault
proc verify_spares {block file_name stage} {
    set faults [compare_spare_list $block $file_name]
    foreach fault [lrange $faults 0 19] {
        puts "spare fault after $stage: $fault"
    }
    if {[llength $faults] > 0} {
        error "[llength $faults] spare faults after $stage"
    }
    puts "spares after $stage: [llength [spare_instances $block 1]] as listed"
}

# Spares alone by master and by the region that region_of names for a point in um
proc spare_census {block region_of} {
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set masters [dict create]
    set regions [dict create]
    set area 0.0
    foreach inst [spare_instances $block] {
        set master [$inst getMaster]
        dict incr masters [$master getName]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
        set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
        dict incr regions [{*}$region_of $x $y]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    return [dict create masters $masters regions $regions area $area]
}

# Spare count of each master that the settings ask for
proc spare_expected {} {
    global spare_set_count spare_set_cells spare_group_count spare_group_flops
    global spare_flop_master spare_gate_master
    set expected [dict create]
    foreach {master_name count} $spare_set_cells {
        dict incr expected $master_name [expr {$count * $spare_set_count}]
    }
    dict incr expected $spare_flop_master [expr {$spare_group_flops * $spare_group_count}]
    dict incr expected $spare_gate_master $spare_group_count
    return $expected
}
