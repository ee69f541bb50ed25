# ============================================================================
# spares.tcl : spare cells spread over the standard-cell area
# ============================================================================

set level [expr {[info exists ::env(SPARE_LEVEL)] ? $::env(SPARE_LEVEL) : "channel"}]
set flow_dir [file join [file dirname [info script]] $level]
source $flow_dir/settings.tcl
if {$level eq "top"} {
    source $flow_dir/views.tcl
    set_thread_count $thread_count
}
load_stage place {slow}
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

if {[llength [spare_instances $block]] > 0} {
    error "the placed design already holds spares"
}

# ============================================================================
# Standard-cell area
# ============================================================================
# Candidate points on a grid over the rows, outside every placement blockage.
# The top's west margin rows are kept for the sample inputs and take none.
set rows {}
foreach row [$block getRows] {
    if {![string match MARGIN_ROW_* [$row getName]]} {
        lappend rows $row
    }
}
set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages [$blockage getBBox]
}

set step [expr {round($spare_grid_step * $dbu)}]
set first_y 1e30
foreach row $rows {
    set first_y [expr {min($first_y, [[$row getBBox] yMin])}]
}

# One row in each grid step carries points
set points {}
foreach row $rows {
    set box [$row getBBox]
    set y [$box yMin]
    if {(($y - $first_y) % $step) >= [$box dy]} {
        continue
    }
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax] - $step / 2} {incr x $step} {
        set blocked 0
        foreach keep_out $blockages {
            if {$x >= [$keep_out xMin] && $x <= [$keep_out xMax] &&
                $y >= [$keep_out yMin] && $y <= [$keep_out yMax]} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            lappend points [list $x $y]
        }
    }
}
if {[llength $points] < $spare_set_count + $spare_group_count} {
    error "only [llength $points] candidate points for spares"
}

# ============================================================================
# Even spread
# ============================================================================
# Farthest-point sampling in Manhattan distance: the flop groups start from
# the point nearest the centroid, each combinational set takes the point
# farthest from every place chosen so far. The reach is the largest distance
# from any candidate point to its nearest set.
set sum_x 0.0
set sum_y 0.0
foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set centre [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set nearest [lindex $points 0]
foreach point $points {
    if {[manhattan $point $centre] < [manhattan $nearest $centre]} {
        set nearest $point
    }
}
set group_places [list $nearest]

set distance {}
foreach point $points {
    lappend distance 1e30
}
set set_places {}
set chosen $nearest
for {set index 0} {$index < $spare_set_count} {incr index} {
    set far_index 0
    set far -1
    set updated {}
    foreach point $points gap $distance {
        set gap [expr {min($gap, [manhattan $point $chosen])}]
        lappend updated $gap
    }
    set distance $updated
    if {$index == 0 && $spare_group_count > 0} {
        # The first set goes beside the flop group
        set chosen $nearest
    } else {
        set far_index 0
        set position 0
        foreach gap $distance {
            if {$gap > $far} {
                set far $gap
                set far_index $position
            }
            incr position
        }
        set chosen [lindex $points $far_index]
    }
    lappend set_places $chosen
}

set reach 0
foreach point $points {
    set gap 1e30
    foreach place $set_places {
        set gap [expr {min($gap, [manhattan $point $place])}]
    }
    set reach [expr {max($reach, $gap)}]
}
set reach_um [expr {double($reach) / $dbu}]

# ============================================================================
# Cells
# ============================================================================
set row_pitch [expr {round($row_height * $dbu)}]
set row_orient [dict create]
foreach row $rows {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

# Cells of a group side by side from a place, a row up at the span's end
proc place_cells {cells place} {
    global row_orient row_pitch spare_row_span dbu
    lassign $place x0 y
    set span [expr {round($spare_row_span * $dbu)}]
    set x $x0
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $x0 + $span && $x > $x0} {
            set x $x0
            incr y $row_pitch
            if {![dict exists $row_orient $y]} {
                set y [expr {$y - 2 * $row_pitch}]
            }
        }
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x $width
    }
}

proc new_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    return [odb::dbInst_create [ord::get_db_block] $master $name]
}

# Input pins in groups of at most the tie fanout, each group on a tie of its own
proc tie_pins {prefix pins master_name output_pin} {
    global spare_tie_fanout
    set ties {}
    for {set start 0} {$start < [llength $pins]} {incr start $spare_tie_fanout} {
        set index [llength $ties]
        set tie [new_cell ${prefix}_$index $master_name]
        set net [new_net ${prefix}_${index}_net]
        [$tie findITerm $output_pin] connect $net
        foreach iterm [lrange $pins $start [expr {$start + $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend ties $tie
    }
    return $ties
}

proc signal_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Combinational sets
# ----------------------------------------------------------------------------
set all_spares {}
set index 0
foreach place $set_places {
    set prefix [format "%sset%02d" $spare_prefix $index]
    set cells {}
    foreach {master_name count} $spare_set_cells {
        for {set copy 0} {$copy < $count} {incr copy} {
            set kind [regsub {^sg13g2_} $master_name {}]
            lappend cells [new_cell ${prefix}_${kind}_$copy $master_name]
        }
    }
    set pins {}
    foreach inst $cells {
        lappend pins {*}[signal_inputs $inst]
    }
    set ties [tie_pins ${prefix}_tielo $pins $spare_tie_low L_LO]
    place_cells [concat $ties $cells] $place
    lappend all_spares {*}$ties {*}$cells
    incr index
}

# ----------------------------------------------------------------------------
# Flop groups
# ----------------------------------------------------------------------------
# The gate's enable is tied off and its test enable joins scan_en, so the
# group idles in func and is clocked in shift, as every other gate's flops
# are. The tree builder reconnects the clock pins, so flops and gate stay
# free of dont_touch until the tree is built.
set clock_net [[$block findBTerm $clock_port] getNet]
set scan_enable_net NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $spare_gate_master && ![string match ${spare_prefix}* [$inst getName]]} {
        set scan_enable_net [[$inst findITerm SCE] getNet]
        break
    }
}
if {$scan_enable_net eq "NULL"} {
    error "no clock gate to take the scan enable net from"
}

set index 0
foreach place $group_places {
    set prefix [format "%sgroup%d" $spare_prefix $index]
    set gate [new_cell ${prefix}_gate $spare_gate_master]
    set gated_net [new_net ${prefix}_gclk]
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm SCE] connect $scan_enable_net
    [$gate findITerm GCLK] connect $gated_net

    set flops {}
    set low_pins [list [$gate findITerm GATE]]
    set high_pins {}
    for {set flop 0} {$flop < $spare_group_flops} {incr flop} {
        set inst [new_cell ${prefix}_flop$flop $spare_flop_master]
        [$inst findITerm CLK] connect $gated_net
        lappend low_pins [$inst findITerm D] [$inst findITerm SCD] [$inst findITerm SCE]
        lappend high_pins [$inst findITerm RESET_B]
        lappend flops $inst
    }
    set ties [concat [tie_pins ${prefix}_tielo $low_pins $spare_tie_low L_LO] \
                     [tie_pins ${prefix}_tiehi $high_pins $spare_tie_high L_HI]]
    place_cells [concat $ties [list $gate] $flops] $place
    lappend all_spares {*}$ties $gate {*}$flops
    incr index
}

# ============================================================================
# Revision-bit cells
# ============================================================================
# Each revision or spare-word flop goes beside the register bus's read flop
# of its bit, a row above or below it, and its tie pair side by side against
# it, so that a metal-only change of the bit moves one short connection.
proc read_flop_of {flop} {
    global revision_read_flop
    set plain [string map {\\ ""} [$flop getName]]
    if {![regexp {\[(\d+)\]} $plain -> bit]} {
        error "no bit index in [$flop getName]"
    }
    set wanted "$revision_read_flop\[$bit\]"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $wanted [string map {\\ ""} [$inst getName]]] == 0} {
            return $inst
        }
    }
    error "no read flop $wanted for [$flop getName]"
}

set revision_cells {}
set revision_flops {}
if {[info exists revision_tie_pattern]} {
    foreach high [$block getInsts] {
        set name [$high getName]
        if {![string match $revision_tie_pattern $name] || ![string match *u_tie_high $name]} {
            continue
        }
        set low [$block findInst [regsub {u_tie_high$} $name u_tie_low]]
        if {$low eq "NULL"} {
            error "revision bit $name has no tie-low beside it"
        }
        set flop NULL
        foreach iterm [concat [$high getITerms] [$low getITerms]] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    set flop [$load getInst]
                }
            }
        }
        if {$flop eq "NULL"} {
            error "revision bit $name loads no flop"
        }
        lassign [[read_flop_of $flop] getLocation] x y
        set y [expr {[string match *eco_spare* $name] ? $y - $row_pitch : $y + $row_pitch}]
        if {![dict exists $row_orient $y]} {
            set y [expr {2 * [lindex [[read_flop_of $flop] getLocation] 1] - $y}]
        }
        place_cells [list $high $low $flop] [list $x $y]
        lappend revision_cells $high $low
        lappend revision_flops [list $flop [read_flop_of $flop]]
    }
    puts "revision-bit ties placed beside their flops: [llength $revision_cells]"
}

# ============================================================================
# Legal placement
# ============================================================================
global_connect
detailed_placement
check_placement

foreach inst $revision_cells {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}

set moved 0.0
foreach inst $all_spares {
    $inst setPlacementStatus FIRM
    set master_name [[$inst getMaster] getName]
    if {![spare_is_free $master_name]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [spare_is_tie $master_name]} {
                $net setDoNotTouch 1
            }
        }
    }
}

if {$level eq "top"} {
    set margin_x1 0
    foreach row [$block getRows] {
        if {[string match MARGIN_ROW_* [$row getName]]} {
            set margin_x1 [expr {max($margin_x1, [[$row getBBox] xMax])}]
        }
    }
    set strays {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [[$inst getBBox] xMin] < $margin_x1} {
            lappend strays [$inst getName]
        }
    }
    if {[llength $strays] > 0} {
        error "[llength $strays] cells in the west margin after the spares: [lrange $strays 0 9]"
    }
}

# ============================================================================
# Reports
# ============================================================================
set counts [dict create]
set area 0.0
foreach inst $all_spares {
    set master [$inst getMaster]
    dict incr counts [$master getName]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set report [open $report_dir/spares.rpt w]
foreach line [list \
    [format "Spare sets           %6d, flop groups %d of %d flops" \
         $spare_set_count $spare_group_count $spare_group_flops] \
    [format "Spare cells          %6d" [llength $all_spares]] \
    [format "Spare area           %9.1f um2" $area] \
    [format "Candidate points     %6d on a %.0f um grid" [llength $points] $spare_grid_step] \
    [format "Reach                %9.1f um (Manhattan, farthest point to its nearest set)" $reach_um]] {
    puts $line
    puts $report $line
}
set revision_reach 0.0
foreach pair $revision_flops {
    lassign $pair flop read_flop
    set revision_reach [expr {max($revision_reach, [manhattan [$flop getLocation] [$read_flop getLocation]] / double($dbu))}]
}
if {[llength $revision_flops] > 0} {
    set line [format "Revision-bit flops   %6d, at most %.1f um from the read flop of their bit" \
                  [llength $revision_flops] $revision_reach]
    puts $line
    puts $report $line
}
dict for {master_name count} $counts {
    puts $report [format "  %-20s %4d" $master_name $count]
}
foreach place $set_places {
    puts $report [format "  set at (%.1f, %.1f)" {*}[lmap value $place {expr {double($value) / $dbu}}]]
}
close $report

report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Outputs
# ============================================================================
write_spare_list $block $build_dir/spares.txt
verify_spares $block $build_dir/spares.txt spares
write_db $build_dir/spares.odb
write_def $build_dir/placed.def
if {$level eq "channel"} {
    write_verilog $build_dir/placed.v
}
