# ============================================================================
# power_grid.tcl : static IR drop and supply current density of a level
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set level    [input LEVEL channel]
set workload [input WORKLOAD tracking]
set check    power_grid_${level}_$workload
set out      [input OUT_DIR $root_dir/build/owncheck/grid/${level}_$workload]
file mkdir $out
file delete -force $out/summary.tsv

if {$level eq "channel"} {
    set layout     [input LAYOUT $root_dir/build/channel/final.def]
    set top_layout [input TOP_DEF $root_dir/build/top/placed.def]
    set lefs       [list $tech_lef $cell_lef {*}$sram_lefs]
    set ir_limit   $limit(ir_partition_pct)
    require_file $check $top_layout "top layout for the partition's feeds"
} elseif {$level eq "top"} {
    set layout     [input LAYOUT $root_dir/build/top/final.def]
    set lefs       [list $tech_lef $cell_lef {*}$sram_lefs \
                        [input PARTITION_LEF $root_dir/build/channel/views/$partition_design.lef]]
    set ir_limit   $limit(ir_top_pct)
} else {
    cannot_run power_grid "unknown level $level"
}
load_layout $check $layout $lefs
puts "Layout $layout"

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# Summary rows for the IR and EM reports, one tab-separated row per figure
set summary {}
proc record {args} {
    lappend ::summary [join $args \t]
}
record layout $layout [lindex [exec sha256sum $layout] 0]

# ============================================================================
# Corners
# ============================================================================
# Supply and temperature are read from the Liberty corner name, such as
# slow_1p08V_125C. The grid is solved at the slow corner's supply and
# temperature, with each instance's current the larger of its corners.
proc corner_volts {check corner} {
    if {![regexp {_(\d+)p(\d+)V_} $corner -> whole fraction]} {
        cannot_run $check "no supply in the corner name $corner"
    }
    return "$whole.$fraction"
}

proc corner_celsius {check corner} {
    if {![regexp {_(m?)(\d+)C$} $corner -> sign value]} {
        cannot_run $check "no temperature in the corner name $corner"
    }
    return [expr {$sign eq "m" ? -$value : $value}]
}

set solve_corner  [input SOLVE_CORNER slow_1p08V_125C]
set supply_volts  [corner_volts $check $solve_corner]
set solve_celsius [corner_celsius $check $solve_corner]

# ============================================================================
# Measured power
# ============================================================================
# A power run counts only if its bench run is the expected one and it
# annotated the activity of the pins and ran the signed-off period. Returns
# the run's total in mW, its corner, the hashes of the files it read and its
# notes.
package require json

proc power_run {check run bench_run} {
    set path $run/report.json
    require_file $check $path "power run report"
    set file [open $path r]
    set text [read $file]
    close $file
    if {[catch {json::json2dict $text} report]} {
        cannot_run $check "unreadable $path"
    }
    if {![dict exists $report checks power items] ||
        ![dict exists $report figures power_mw] ||
        ![string is double -strict [dict get $report figures power_mw]]} {
        cannot_run $check "no power check or power_mw in $path"
    }
    set found ""
    set corner ""
    set annotated 0
    foreach item [dict get $report checks power items] {
        set name   [dict get $item name]
        set status [dict get $item status]
        if {$name eq "annotated" && $status eq "pass"} {
            set annotated 1
        } elseif {[string match period/* $name] && $status ne "pass"} {
            cannot_run $check "$path: $name [dict get $item text]"
        } elseif {$name eq "total"} {
            regexp {on the run (\S+), mode \S+, corner (\S+)$} [dict get $item text] -> found corner
        }
    }
    if {!$annotated} {
        cannot_run $check "$path does not pass its annotated item"
    }
    if {$found ne $bench_run} {
        cannot_run $check "$path measured the bench run '$found', not '$bench_run'"
    }
    if {$corner eq ""} {
        cannot_run $check "$path states no corner for its total"
    }
    set hashes {}
    if {[dict exists $report inputs]} {
        set hashes [dict values [dict get $report inputs]]
    }
    set notes {}
    if {[dict exists $report checks power notes]} {
        set notes [dict get $report checks power notes]
    }
    return [dict create mw [dict get $report figures power_mw] corner $corner \
                hashes $hashes notes $notes dir $run]
}

# Runs of one level and bench run, one a corner, each on the layout as it
# stands. Returns a dictionary by corner.
proc power_runs {check dirs bench_run layout} {
    if {$bench_run eq ""} {
        cannot_run $check "no bench run named for [join $dirs {, }]"
    }
    require_file $check $layout layout
    set layout_hash [lindex [exec sha256sum $layout] 0]
    set runs [dict create]
    foreach dir $dirs {
        set run [power_run $check $dir $bench_run]
        set corner [dict get $run corner]
        if {[dict exists $runs $corner]} {
            cannot_run $check "[dict get $runs $corner dir] and $dir both measured $corner"
        }
        if {$layout_hash ni [dict get $run hashes]} {
            cannot_run $check "$dir/report.json did not read $layout as it stands"
        }
        dict set run volts [corner_volts $check $corner]
        dict set runs $corner $run
    }
    if {![dict exists $runs $::solve_corner]} {
        cannot_run $check "no run at $::solve_corner among [join $dirs {, }]"
    }
    return $runs
}

set bench_run [input BENCH_RUN ""]
set power_dirs [input POWER_RUNS [list $root_dir/build/owncheck/power/${level}_$workload \
                                       $root_dir/build/owncheck/power/${level}_${workload}_slow]]
set runs [power_runs $check $power_dirs $bench_run $layout]
set corners [lsort [dict keys $runs]]

# Each partition copy counts at the partition's own run of the same workload
# and corner, on the partition layout as it stands. The top's run adds each
# copy to its total at the partition's whole sign-off run where its notes say
# so, and its table then holds nothing for the copies. Where no such note
# stands, the copies count at their rows of the table.
if {$level eq "top"} {
    set partition_dirs [input PARTITION_RUNS [list $root_dir/build/owncheck/power/channel_$workload \
                                                   $root_dir/build/owncheck/power/channel_${workload}_slow]]
    set partition_runs [power_runs $check $partition_dirs [input PARTITION_BENCH_RUN ""] \
                            [input CHANNEL_DEF $root_dir/build/channel/final.def]]
    foreach corner $corners {
        if {![dict exists $partition_runs $corner]} {
            cannot_run $check "no partition run at $corner among [join $partition_dirs {, }]"
        }
        foreach note [dict get $runs $corner notes] {
            if {[regexp "^each $partition_design counts with the (\\d+)\\.?(\\d*) mW of its own run" \
                     $note -> whole fraction]} {
                dict set runs $corner whole_mw "$whole.$fraction"
                dict set runs $corner whole_unit [expr {0.5 * 10.0 ** -[string length $fraction]}]
            }
        }
    }
}

# Instance names in a table are unescaped. Liberty's negative internal power
# leaves a few rows slightly below zero, which count as they stand.
proc instance_table {check run} {
    global partition_design
    set table [dict get $run dir]/power/instances.tsv
    require_file $check $table "instance power table"
    set file [open $table r]
    gets $file header
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        close $file
        cannot_run $check "unexpected header in $table: $header"
    }
    set rows [dict create]
    set table_mw 0.0
    set partition_rows 0
    set partition_mw 0.0
    set negative_rows 0
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        lassign $fields name cell
        set watts [lindex $fields 5]
        if {[llength $fields] != 6 || ![string is double -strict $watts]} {
            close $file
            cannot_run $check "unparsed line in $table: $line"
        }
        if {[dict exists $rows $name]} {
            close $file
            cannot_run $check "$name appears twice in $table"
        }
        dict set rows $name [list $cell $watts]
        if {$cell eq $partition_design} {
            incr partition_rows
            set partition_mw [expr {$partition_mw + 1000 * $watts}]
            continue
        }
        set table_mw [expr {$table_mw + 1000 * $watts}]
        if {$watts < 0} {
            incr negative_rows
        }
    }
    close $file

    set run_mw [dict get $run mw]
    set tolerance [expr {0.001 * $run_mw}]
    if {[dict exists $run whole_mw]} {
        set counted_mw [expr {$partition_rows * [dict get $run whole_mw]}]
        set tolerance [expr {$tolerance + $partition_rows * [dict get $run whole_unit]}]
    } else {
        set counted_mw $partition_mw
    }
    set expected_mw [expr {$table_mw + $counted_mw}]
    if {$table_mw <= 0 || abs($expected_mw - $run_mw) > $tolerance} {
        cannot_run $check [format "%s adds up to %.3f mW, its report to %.3f mW" $table $expected_mw $run_mw]
    }
    puts "Rows below zero in $table: $negative_rows"
    return [list $rows $table_mw $partition_rows $counted_mw]
}

# Every instance of the layout must have exactly one row in each table, of
# the same cell. Its current is the larger of its corners' power over that
# corner's supply.
set layout_insts {}
foreach inst [$block getInsts] {
    lappend layout_insts [regsub -all {\\(.)} [$inst getName] {\1}] $inst
}
set amps [dict create]
set governing [dict create]
foreach corner $corners {
    set run [dict get $runs $corner]
    set volts [dict get $run volts]
    lassign [instance_table $check $run] rows table_mw partition_rows counted_mw
    set partition_mw 0.0
    if {$level eq "top"} {
        set partition_mw [dict get $partition_runs $corner mw]
    }
    set missing {}
    foreach {name inst} $layout_insts {
        if {![dict exists $rows $name]} {
            lappend missing $name
            continue
        }
        lassign [dict get $rows $name] cell watts
        dict unset rows $name
        if {$cell ne [[$inst getMaster] getName]} {
            cannot_run $check "$name is a [[$inst getMaster] getName] in the layout, a $cell in [dict get $run dir]"
        }
        if {$level eq "top" && $cell eq $partition_design} {
            set watts [expr {$partition_mw / 1000.0}]
        }
        set current [expr {$watts / $volts}]
        if {![dict exists $amps $name] || $current > [dict get $amps $name]} {
            dict set amps $name $current
            dict set governing $name $corner
        } elseif {$current == [dict get $amps $name]} {
            dict set governing $name equal
        }
    }
    if {[llength $missing] > 0} {
        cannot_run $check "[llength $missing] instances of the layout have no row in [dict get $run dir]/power/instances.tsv, as [lrange $missing 0 2]"
    }
    if {[dict size $rows] > 0} {
        cannot_run $check "[dict size $rows] rows of [dict get $run dir]/power/instances.tsv name no instance of the layout, as [lrange [dict keys $rows] 0 2]"
    }
    set used_mw [expr {$table_mw + $partition_rows * $partition_mw}]
    dict set runs $corner used_mw $used_mw
    puts [format "%s: %.2f mW on %s (%s), %.2f mW used at %.2f V" $corner [dict get $run mw] \
              $bench_run [dict get $run dir] $used_mw $volts]
    record run $corner $volts [format %.3f [dict get $run mw]] [format %.3f $used_mw] [dict get $run dir]
    if {$level eq "top"} {
        set counted_mw [expr {$partition_rows > 0 ? $counted_mw / $partition_rows : 0.0}]
        puts [format "  each %s at %.3f mW from %s, the top's run counted %.3f mW" $partition_design \
                  $partition_mw [dict get $partition_runs $corner dir] $counted_mw]
        record partition_run $corner $volts [format %.3f $partition_mw] [dict get $partition_runs $corner dir] \
            [format %.3f $counted_mw]
    }
}

set scene [sta::cmd_scene]
set total_amps 0.0
foreach {name inst} $layout_insts {
    set current [dict get $amps $name]
    set total_amps [expr {$total_amps + $current}]
    psm::set_inst_power $inst $scene [expr {$current * $supply_volts * $limit(power_factor)}]
}
set counts [dict create]
foreach corner [concat $corners equal] {
    dict set counts $corner 0
}
dict for {name corner} $governing {
    dict incr counts $corner
}
set label [format "%s %.2f mA" $workload [expr {1000 * $total_amps}]]
puts [format "Current %.3f mA, the larger corner of each instance, solved at %.2f V and %.2f x" \
          [expr {1000 * $total_amps}] $supply_volts $limit(power_factor)]
dict for {corner count} $counts {
    if {$corner eq "equal"} {
        puts "  $count instances draw the same current at every corner"
    } else {
        puts "  $count instances draw the most at $corner"
    }
}
record current [format %.4f [expr {1000 * $total_amps}]]
dict for {corner count} $counts {
    record governing $corner $count
}
record solve $solve_corner $supply_volts $solve_celsius $limit(power_factor)
record bench $bench_run

# ============================================================================
# Feed points
# ============================================================================
# A partition is fed where the top's TopMetal2 straps cross its TopMetal1
# stripes, through TopVia2 arrays. Their places are read from the top DEF for
# each copy of the partition, as offsets from the copy's origin. The top is
# fed at its taps.
proc via_sizes {def_file upper} {
    set sizes [dict create]
    set file [open $def_file r]
    while {[gets $file line] >= 0} {
        if {[regexp {^END VIAS} $line]} {
            break
        }
        if {![regexp {^\s*- (\S+) } $line -> name] ||
            ![regexp "LAYERS +\\S+ +\\S+ +$upper " $line]} {
            continue
        }
        # A single cut has no ROWCOL
        if {![regexp {CUTSIZE +(\d+) +(\d+)} $line -> cut_x cut_y] ||
            ![regexp {CUTSPACING +(\d+) +(\d+)} $line -> space_x space_y] ||
            ![regexp {ENCLOSURE +(\d+) +(\d+)} $line -> enclose_x enclose_y]} {
            error "unparsed via $name in $def_file"
        }
        if {![regexp {ROWCOL +(\d+) +(\d+)} $line -> rows cols]} {
            set rows 1
            set cols 1
        }
        dict set sizes $name [list \
            [expr {$cols * $cut_x + ($cols - 1) * $space_x + 2 * $enclose_x}] \
            [expr {$rows * $cut_y + ($rows - 1) * $space_y + 2 * $enclose_y}]]
    }
    close $file
    return $sizes
}

proc partition_feeds {def_file insts width height} {
    set sizes [via_sizes $def_file TopMetal2]
    set origins [dict create]
    set feeds [dict create]
    set net ""
    set file [open $def_file r]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*- (u_ch\d) \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name x y orient]} {
            if {$name in $insts} {
                if {$orient ne "N"} {
                    error "$name is placed $orient, only N is handled"
                }
                dict set origins $name [list $x $y]
            }
        } elseif {[regexp {^\s*- (VDD|VSS) } $line -> found]} {
            set net $found
        } elseif {$net ne "" && [regexp {\( (-?\d+) (-?\d+) \) (\S+)\s*;?\s*$} $line -> x y via]} {
            if {![dict exists $sizes $via]} {
                continue
            }
            lassign [dict get $sizes $via] via_width via_height
            dict for {name origin} $origins {
                lassign $origin origin_x origin_y
                set local_x [expr {$x - $origin_x}]
                set local_y [expr {$y - $origin_y}]
                if {$local_x > 0 && $local_x < $width && $local_y > 0 && $local_y < $height} {
                    dict lappend feeds "$name $net" [list $local_x $local_y [expr {min($via_width, $via_height)}]]
                }
            }
        } elseif {[regexp {^END SPECIALNETS} $line]} {
            break
        }
    }
    close $file
    return $feeds
}

set die [$block getDieArea]
if {$level eq "channel"} {
    set copies [input POWER_COPIES $partition_insts]
    if {[catch {partition_feeds $top_layout $copies [$die dx] [$die dy]} feeds]} {
        cannot_run $check $feeds
    }
    set cases {}
    foreach name $copies {
        foreach net {VDD VSS} {
            if {![dict exists $feeds "$name $net"]} {
                cannot_run $check "no TopVia2 feed on $name $net in $top_layout"
            }
            lappend cases [list $name $net [dict get $feeds "$name $net"]]
        }
    }
} else {
    set cases {}
    foreach net {VDD VSS} {
        set points {}
        foreach bpin [[$block findBTerm $net] getBPins] {
            foreach box [$bpin getBoxes] {
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                     [expr {([$box yMin] + [$box yMax]) / 2}] \
                                     [expr {min([$box getDX], [$box getDY])}]]
            }
        }
        lappend cases [list top $net $points]
    }
}

# ============================================================================
# Current limits of the technology LEF
# ============================================================================
# Routing layers in mA per um of width, cut layers in mA per cut
set current_limit [dict create]
set file [open $tech_lef r]
set layer_name ""
while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER (\S+)\s*$} $line -> found]} {
        set layer_name $found
    } elseif {$layer_name ne "" && [regexp {^\s*DCCURRENTDENSITY AVERAGE ([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set current_limit $layer_name $value
    } elseif {[regexp {^\s*END (\S+)} $line -> found] && $found eq $layer_name} {
        set layer_name ""
    }
}
close $file

# ============================================================================
# Resistance at the solve temperature
# ============================================================================
# Sheet resistance coefficients TC1 in ppm/K, referred to 300 K, are those of
# the SG13G2 Process Specification, section 2.13. The technology LEF's sheet
# and via resistances are taken as 300 K values. The kit gives no
# coefficient for vias, so every via takes the largest metal coefficient.
set metal_tc1 [dict create Metal1 3400 Metal2 3500 Metal3 3500 Metal4 3500 Metal5 3500 \
                           TopMetal1 3700 TopMetal2 3800]
set via_tc1   [tcl::mathfunc::max {*}[dict values $metal_tc1]]
set kelvin    [expr {$solve_celsius + 273.15 - 300.0}]

foreach layer [$tech getLayers] {
    set name [$layer getName]
    set type [$layer getType]
    if {$type eq "ROUTING"} {
        if {![dict exists $metal_tc1 $name]} {
            cannot_run $check "no temperature coefficient for $name"
        }
        set tc1 [dict get $metal_tc1 $name]
        set basis "process specification"
    } elseif {$type eq "CUT" && [$layer getLowerLayer] ne "NULL" &&
              [[$layer getLowerLayer] getType] eq "ROUTING"} {
        set tc1 $via_tc1
        set basis "assumed"
    } else {
        continue
    }
    set ohms [$layer getResistance]
    set factor [expr {1.0 + 1e-6 * $tc1 * $kelvin}]
    $layer setResistance [expr {$ohms * $factor}]
    puts [format "%-10s %8.4f ohm at 300 K, TC1 %d ppm/K (%s), %8.4f ohm at %d C" \
              $name $ohms $tc1 $basis [$layer getResistance] $solve_celsius]
    record resistance $name $ohms $tc1 $basis [format %.4f $factor] [format %.5f [$layer getResistance]]
}

# ============================================================================
# Supply shapes for widths and cut counts
# ============================================================================
# Wires are kept by layer in tiles, so that each resistor of the solver finds
# the shape it lies on. Supply pins of the block and of its macros count as
# wires of the grid.
set tile [expr {20 * $dbu}]

proc add_shape {store layer x0 y0 x1 y1 value {margin 0}} {
    upvar $store shapes
    global tile
    for {set i [expr {int(floor(($x0 - $margin) / $tile))}]} {$i <= int(floor(($x1 + $margin) / $tile))} {incr i} {
        for {set j [expr {int(floor(($y0 - $margin) / $tile))}]} {$j <= int(floor(($y1 + $margin) / $tile))} {incr j} {
            dict lappend shapes "$layer $i $j" [list $x0 $y0 $x1 $y1 $value]
        }
    }
}

proc shapes_at {store layer x y} {
    upvar $store shapes
    global tile
    set key "$layer [expr {int(floor($x / $tile))}] [expr {int(floor($y / $tile))}]"
    if {[dict exists $shapes $key]} {
        return [dict get $shapes $key]
    }
    return {}
}

proc via_cuts {sbox} {
    set via [$sbox getBlockVia]
    if {$via ne "NULL" && [$via hasParams]} {
        set params [$via getViaParams]
        return [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
    }
    set cuts 0
    set boxes [expr {$via ne "NULL" ? [$via getBoxes] : [[$sbox getTechVia] getBoxes]}]
    foreach box $boxes {
        if {[[$box getTechLayer] getType] eq "CUT"} {
            incr cuts
        }
    }
    return $cuts
}

# Master pin shape placed by the instance's outline and orientation
proc placed_rect {inst box orient geometry} {
    set x0 [$geometry xMin]
    set x1 [$geometry xMax]
    set y0 [$geometry yMin]
    set y1 [$geometry yMax]
    switch $orient {
        R0 { return [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
                          [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]] }
        MX { return [list [expr {[$box xMin] + $x0}] [expr {[$box yMax] - $y1}] \
                          [expr {[$box xMin] + $x1}] [expr {[$box yMax] - $y0}]] }
        MY { return [list [expr {[$box xMax] - $x1}] [expr {[$box yMin] + $y0}] \
                          [expr {[$box xMax] - $x0}] [expr {[$box yMin] + $y1}]] }
        R180 { return [list [expr {[$box xMax] - $x1}] [expr {[$box yMax] - $y1}] \
                            [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]] }
        default { error "[$inst getName] in $orient is not handled" }
    }
}

proc supply_shapes {net_name} {
    global block dbu
    set wires [dict create]
    set vias [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                set pair "[[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
                add_shape vias $pair [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] \
                    [via_cuts $sbox] [expr {3 * $dbu}]
            } else {
                add_shape wires [[$sbox getTechLayer] getName] \
                    [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] 0
            }
        }
    }
    set bterm [$block findBTerm $net_name]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                add_shape wires [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set orient [$inst getOrient]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
                continue
            }
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set layer [$geometry getTechLayer]
                    if {$layer eq "NULL"} {
                        continue
                    }
                    set rect [placed_rect $inst $box $orient $geometry]
                    add_shape wires [$layer getName] {*}$rect 0
                }
            }
        }
    }
    return [list $wires $vias]
}

# ============================================================================
# Cell supply pins
# ============================================================================
# Cells are kept in tiles by their outline, so that a resistor off the grid's
# shapes finds the supply pins of the cells at its ends. A cell's rails reach
# 0.22 um past its outline, so the outline is taken 1 um wider. Pin shapes
# are placed when a cell is first looked at.
set cell_tile   [expr {5 * $dbu}]
set cell_margin [expr {1 * $dbu}]
set cell_tiles  [dict create]
set cell_pins   [dict create]

proc index_cells {} {
    global block cell_tile cell_margin cell_tiles
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $cell_margin}]
        set y0 [expr {[$box yMin] - $cell_margin}]
        set x1 [expr {[$box xMax] + $cell_margin}]
        set y1 [expr {[$box yMax] + $cell_margin}]
        for {set i [expr {int(floor($x0 / $cell_tile))}]} {$i <= int(floor($x1 / $cell_tile))} {incr i} {
            for {set j [expr {int(floor($y0 / $cell_tile))}]} {$j <= int(floor($y1 / $cell_tile))} {incr j} {
                dict lappend cell_tiles "$i $j" [list $inst $x0 $y0 $x1 $y1]
            }
        }
        incr count
    }
    return $count
}

proc cell_supply_pins {inst net_name} {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set shapes {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $net_name} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set layer [$geometry getTechLayer]
                if {$layer ne "NULL"} {
                    lappend shapes [list [$layer getName] {*}[placed_rect $inst $box $orient $geometry]]
                }
            }
        }
    }
    return $shapes
}

# Pin shapes on one layer of the cells whose outline holds a point
proc cell_pins_at {net_name layer x y} {
    global cell_tile cell_tiles cell_pins
    set key "[expr {int(floor($x / $cell_tile))}] [expr {int(floor($y / $cell_tile))}]"
    if {![dict exists $cell_tiles $key]} {
        return {}
    }
    set shapes {}
    foreach entry [dict get $cell_tiles $key] {
        lassign $entry inst x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
            continue
        }
        if {![dict exists $cell_pins "$inst $net_name"]} {
            dict set cell_pins "$inst $net_name" [cell_supply_pins $inst $net_name]
        }
        foreach shape [dict get $cell_pins "$inst $net_name"] {
            if {[lindex $shape 0] eq $layer} {
                lappend shapes [lrange $shape 1 4]
            }
        }
    }
    return $shapes
}

# Width of the cell pin shape that holds a resistor, or else of the narrower
# of the shapes at its two ends, where a grid wire may hold one end. Zero if
# no cell pin holds it.
proc cell_pin_width {wires_name net_name layer x_a y_a x_b y_b} {
    upvar $wires_name wires
    set pins [concat [cell_pins_at $net_name $layer $x_a $y_a] [cell_pins_at $net_name $layer $x_b $y_b]]
    if {[llength $pins] == 0} {
        return 0
    }
    set width 0
    foreach shape $pins {
        lassign $shape x0 y0 x1 y1
        if {min($x_a, $x_b) >= $x0 && max($x_a, $x_b) <= $x1 &&
            min($y_a, $y_b) >= $y0 && max($y_a, $y_b) <= $y1} {
            set width [expr {max($width, min($x1 - $x0, $y1 - $y0))}]
        }
    }
    if {$width > 0} {
        return $width
    }
    set ends {}
    foreach {x y} [list $x_a $y_a $x_b $y_b] {
        set best 0
        foreach shape [concat $pins [shapes_at wires $layer $x $y]] {
            lassign $shape x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set best [expr {max($best, min($x1 - $x0, $y1 - $y0))}]
            }
        }
        lappend ends $best
    }
    return [tcl::mathfunc::min {*}$ends]
}

# Share of the allowed density taken by each resistor of the solver's output.
# Returns {worst_by_layer unmatched rows}.
proc current_density {em_file net_name wires_name vias_name} {
    upvar $wires_name wires $vias_name vias
    global current_limit limit dbu tech
    set file [open $em_file r]
    gets $file header
    if {![string match "Node0 Layer,*Current*" $header]} {
        close $file
        error "unexpected header in $em_file: $header"
    }
    set worst [dict create]
    set unmatched 0
    set rows 0
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 7} {
            close $file
            error "unparsed line in $em_file: $line"
        }
        lassign $fields layer_a x_a y_a layer_b x_b y_b amps
        incr rows
        set milliamps [expr {abs($amps) * 1000.0}]
        set x_a [expr {round($x_a * $dbu)}]
        set y_a [expr {round($y_a * $dbu)}]
        set x_b [expr {round($x_b * $dbu)}]
        set y_b [expr {round($y_b * $dbu)}]
        if {$layer_a eq $layer_b} {
            set layer $layer_a
            set x [expr {($x_a + $x_b) / 2}]
            set y [expr {($y_a + $y_b) / 2}]
            set width 0
            foreach shape [shapes_at wires $layer $x $y] {
                lassign $shape x0 y0 x1 y1
                if {min($x_a, $x_b) >= $x0 && max($x_a, $x_b) <= $x1 &&
                    min($y_a, $y_b) >= $y0 && max($y_a, $y_b) <= $y1} {
                    set across [expr {$y_a == $y_b ? $y1 - $y0 : $x1 - $x0}]
                    set width [expr {max($width, $across)}]
                }
            }
            if {$width == 0} {
                # Across two shapes the narrower one counts
                set ends {}
                foreach point [list [list $x_a $y_a] [list $x_b $y_b]] {
                    lassign $point x y
                    set best 0
                    foreach shape [shapes_at wires $layer $x $y] {
                        lassign $shape x0 y0 x1 y1
                        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                            set best [expr {max($best, min($x1 - $x0, $y1 - $y0))}]
                        }
                    }
                    lappend ends $best
                }
                set width [tcl::mathfunc::min {*}$ends]
            }
            set link ""
            if {$width == 0} {
                # Off the grid's own shapes the solver joins a cell's pin
                # shape to the rail or to the overlapping pin shape of the
                # next cell, node to node. Where no cell pin holds the link
                # it is judged at the layer's minimum width.
                set width [cell_pin_width wires $net_name $layer $x_a $y_a $x_b $y_b]
                if {$width > 0} {
                    incr ::pin_links
                    set link " pin links"
                } else {
                    set width [[$tech findLayer $layer] getWidth]
                    incr ::off_pin_links
                    set link " links off cell pins"
                }
            }
            set density [expr {$milliamps / ($width / double($dbu))}]
            set unit "mA/um"
            set size [format "%.2f um wide" [expr {$width / double($dbu)}]]
        } else {
            # The solver's via nodes sit on the grid lines, which may lie
            # a little outside the array: the nearest array within reach of
            # the resistor's middle is taken.
            set layer "$layer_a $layer_b"
            set cuts 0
            set nearest Inf
            set x [expr {($x_a + $x_b) / 2}]
            set y [expr {($y_a + $y_b) / 2}]
            set reach [expr {3 * $dbu}]
            foreach shape [shapes_at vias $layer $x $y] {
                lassign $shape x0 y0 x1 y1 count
                set dx [expr {max(0, max($x0 - $x, $x - $x1))}]
                set dy [expr {max(0, max($y0 - $y, $y - $y1))}]
                set distance [expr {hypot($dx, $dy)}]
                if {$distance <= $reach && $distance < $nearest} {
                    set nearest $distance
                    set cuts $count
                }
            }
            if {$cuts == 0} {
                incr unmatched
                lappend ::unmatched_examples $line
                continue
            }
            set density [expr {$milliamps / $cuts}]
            set unit "mA/cut"
            set size "$cuts cuts"
            set layer [cut_layer $layer_a]
            set link ""
        }
        if {![dict exists $current_limit $layer]} {
            close $file
            error "no DCCURRENTDENSITY for $layer in the technology LEF"
        }
        set share [expr {$density / ($limit(em_share) * [dict get $current_limit $layer])}]
        set key $layer$link
        if {![dict exists $worst $key] || $share > [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $share $density $unit $line $size]
        }
    }
    close $file
    return [list $worst $unmatched $rows]
}

proc cut_layer {lower} {
    global tech
    set layer [$tech findLayer $lower]
    return [[$layer getUpperLayer] getName]
}

# ============================================================================
# Metal1 rail bound
# ============================================================================
# The solver joins each cell to the rail through its pin shapes and can carry
# rail current through them, so the current that it gives a rail can be low.
# Each rail is therefore cut at the vias that tap it from Metal2, and every
# cell whose supply pin meets a stretch between two taps is taken to draw all
# of its current through that stretch. A cell that spans a tap counts on both
# sides of it.
proc rail_bound {net_name} {
    global block dbu amps limit
    set factor $limit(power_factor)

    # Rails by their centre line
    set rails {}
    set centres [dict create]
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "Metal1" ||
                [$sbox getDX] <= [$sbox getDY]} {
                continue
            }
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            dict lappend centres $y [llength $rails]
            lappend rails [list $y [$sbox xMin] [$sbox xMax] [$sbox getDY]]
        }
    }
    set ys [lsort -integer [dict keys $centres]]

    # Rail indices met by a box on Metal1
    set rails_at {{x0 y0 x1 y1} {
        upvar rails rails centres centres ys ys
        set found {}
        set i [lsearch -sorted -integer -bisect $ys [expr {$y0 - 1}]]
        for {incr i} {$i < [llength $ys] && [lindex $ys $i] <= $y1} {incr i} {
            foreach index [dict get $centres [lindex $ys $i]] {
                lassign [lindex $rails $index] y rail_x0 rail_x1
                if {$x0 < $rail_x1 && $x1 > $rail_x0} {
                    lappend found $index
                }
            }
        }
        return $found
    }}

    # Taps: vias from Metal1 that land on a rail
    set taps [dict create]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            if {[[$via getBottomLayer] getName] ne "Metal1"} {
                continue
            }
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            foreach index [apply $rails_at [$sbox xMin] $y [$sbox xMax] $y] {
                dict lappend taps $index [list [$sbox xMin] [$sbox xMax]]
            }
        }
    }

    # Cells by the rails that their Metal1 supply pins meet. A cell's whole
    # current is also taken through its narrowest Metal1 supply pin shape,
    # which bounds the current between the pin and the cell.
    set cells [dict create]
    set worst_pin [list -1 0 "" 0]
    set off_rail {}
    foreach {name inst} $::layout_insts {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set current [expr {[dict get $amps $name] * $factor}]
        set box [$inst getBBox]
        set met {}
        set narrowest Inf
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
                continue
            }
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set layer [$geometry getTechLayer]
                    if {$layer eq "NULL" || [$layer getName] ne "Metal1"} {
                        continue
                    }
                    lassign [placed_rect $inst $box [$inst getOrient] $geometry] x0 y0 x1 y1
                    lappend met {*}[apply $rails_at $x0 $y0 $x1 $y1]
                    set narrowest [expr {min($narrowest, $x1 - $x0, $y1 - $y0)}]
                }
            }
        }
        if {[llength $met] == 0} {
            if {$current > 0} {
                lappend off_rail $name
            }
            continue
        }
        set density [expr {1000 * $current / ($narrowest / double($dbu))}]
        if {$density > [lindex $worst_pin 0]} {
            set worst_pin [list $density [expr {1000 * $current}] \
                               [format "%s %s of %s at %.2f %.2f" $net_name $name [$master getName] \
                                    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
                               [expr {$narrowest / double($dbu)}]]
        }
        foreach index [lsort -unique -integer $met] {
            dict lappend cells $index [list [$box xMin] [$box xMax] $current $name]
        }
    }

    # Stretches between taps
    set worst [list -1 0 "" 0]
    set stretches 0
    set untapped 0
    dict for {index members} $cells {
        lassign [lindex $rails $index] y rail_x0 rail_x1 width
        set lefts {}
        set rights {}
        if {[dict exists $taps $index]} {
            foreach span [lsort -integer -index 0 [dict get $taps $index]] {
                lassign $span x0 x1
                if {[llength $rights] > 0 && $x0 <= [lindex $rights end]} {
                    lset rights end [expr {max([lindex $rights end], $x1)}]
                } else {
                    lappend lefts $x0
                    lappend rights $x1
                }
            }
        } else {
            incr untapped
        }
        set sums [lrepeat [expr {[llength $lefts] + 1}] 0.0]
        set counts [lrepeat [expr {[llength $lefts] + 1}] 0]
        foreach member $members {
            lassign $member x0 x1 current
            set first [expr {[lsearch -sorted -integer -bisect $lefts $x0] + 1}]
            set last  [expr {[lsearch -sorted -integer -bisect $rights [expr {$x1 - 1}]] + 1}]
            for {set k $first} {$k <= $last} {incr k} {
                lset sums $k [expr {[lindex $sums $k] + $current}]
                lset counts $k [expr {[lindex $counts $k] + 1}]
            }
        }
        incr stretches [llength $sums]
        for {set k 0} {$k < [llength $sums]} {incr k} {
            set density [expr {1000 * [lindex $sums $k] / ($width / double($dbu))}]
            if {$density > [lindex $worst 0]} {
                set from [expr {$k == 0 ? $rail_x0 : [lindex $rights [expr {$k - 1}]]}]
                set to   [expr {$k == [llength $lefts] ? $rail_x1 : [lindex $lefts $k]}]
                set worst [list $density [expr {1000 * [lindex $sums $k]}] \
                               [format "%s rail y %.2f, x %.2f to %.2f, %d cells" $net_name \
                                    [expr {$y / double($dbu)}] [expr {$from / double($dbu)}] \
                                    [expr {$to / double($dbu)}] [lindex $counts $k]] \
                               [expr {$width / double($dbu)}]]
            }
        }
    }
    return [list $worst $worst_pin [llength $rails] $untapped $stretches $off_rail]
}

# ============================================================================
# Analysis
# ============================================================================
set worst_drop [dict create VDD 0.0 VSS 0.0]
set worst_where [dict create VDD "" VSS ""]
set worst_volts [dict create VDD 0.0 VSS 0.0]
set em_worst [dict create]
set em_faults 0
set unmatched_examples {}
set pin_links 0
set off_pin_links 0
foreach net {VDD VSS} {
    lassign [supply_shapes $net] wires($net) vias($net)
}
puts "Cells indexed for pin links: [index_cells]"

foreach item $cases {
    lassign $item name net points
    set source_volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
    set source_file $out/sources_${name}_$net.csv
    set file [open $source_file w]
    foreach point $points {
        lassign $point x y size
        puts $file [format "%.3f,%.3f,%.3f,%.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                        [expr {double($size) / $dbu}] $source_volts]
    }
    close $file

    set voltage_file $out/voltage_${name}_$net.csv
    set em_file $out/current_${name}_$net.csv
    file delete -force $voltage_file $em_file
    set_pdnsim_net_voltage -net $net -voltage $source_volts
    analyze_power_grid -net $net -vsrc $source_file -enable_em -em_outfile $em_file \
        -voltage_file $voltage_file
    require_file $check $voltage_file "voltage report"
    require_file $check $em_file "current report"

    # Drop at the cells' supply pins
    set file [open $voltage_file r]
    gets $file header
    set drop 0.0
    set where ""
    set pins 0
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            close $file
            cannot_run $check "unparsed line in $voltage_file: $line"
        }
        incr pins
        set volts [lindex $fields 5]
        set here [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
        if {$here > $drop} {
            set drop $here
            lassign $fields pin_inst pin_term -> pin_x pin_y
            set where [format "%s/%s at %.1f %.1f" $pin_inst $pin_term $pin_x $pin_y]
        }
    }
    close $file
    if {$pins == 0} {
        cannot_run $check "no supply pin in $voltage_file"
    }
    set percent [expr {100.0 * $drop / $supply_volts}]
    puts [format "%s %s: %d feeds, %d pins, worst drop %.2f mV at %s, %.3f %% at %.2f x" \
              $name $net [llength $points] $pins [expr {1000 * $drop}] $where $percent $limit(power_factor)]
    if {$percent > [dict get $worst_drop $net]} {
        dict set worst_drop $net $percent
        dict set worst_volts $net $drop
        dict set worst_where $net "$name $where"
    }

    lassign [current_density $em_file $net wires($net) vias($net)] worst unmatched rows
    if {$unmatched > 0} {
        verdict 0 "$label: $name $net: $unmatched of $rows resistors match no supply shape, as [lrange $::unmatched_examples 0 2]"
        incr em_faults
    }
    dict for {layer values} $worst {
        if {![dict exists $em_worst $layer] || [lindex $values 0] > [lindex [dict get $em_worst $layer] 0]} {
            dict set em_worst $layer [concat $values [list "$name $net"]]
        }
    }
}

# ============================================================================
# Verdicts
# ============================================================================
foreach net {VDD VSS} {
    set percent [dict get $worst_drop $net]
    set ok [expr {$percent <= $ir_limit}]
    verdict $ok [format "%s: %s static drop %.3f %% of %.2f V at %.2f x (%s), at most %.2f %%" \
                     $label $net $percent $supply_volts $limit(power_factor) [dict get $worst_where $net] $ir_limit]
    record drop $net [format %.4f $percent] [format %.3f [expr {1000 * [dict get $worst_volts $net]}]] \
        $ir_limit [expr {$ok ? "PASS" : "FAIL"}] [dict get $worst_where $net]
}

foreach key [lsort [dict keys $em_worst]] {
    lassign [dict get $em_worst $key] share density unit line size where
    lassign [split $line ,] -> x y
    set lef_limit [dict get $current_limit [lindex $key 0]]
    set ok [expr {$share <= 1.0}]
    verdict $ok [format "%s: %s worst %.3f %s at %.2f x (%s at %.1f %.1f, %s), %.0f %% of half the LEF limit %s" \
                     $label $key $density $unit $limit(power_factor) $where $x $y $size [expr {100 * $share}] \
                     $lef_limit]
    record density $key solver [format %.4f $density] $unit $lef_limit [format %.4f $share] \
        [expr {$ok ? "PASS" : "FAIL"}] [format "%s at %.1f %.1f, %s" $where $x $y $size]
}
puts "Links off the grid judged at their cell pin's width: $pin_links"
puts "Links off the grid and off every cell pin, judged at minimum width: $off_pin_links"
set layers [lsort -unique [lmap key [dict keys $em_worst] {lindex $key 0}]]
verdict [expr {[llength $layers] > 0 && $em_faults == 0}] \
    "$label: current density judged on [llength $layers] layers with every resistor matched"

# Metal1 rails bounded from the instance currents
set rail_limit [dict get $current_limit Metal1]
foreach net {VDD VSS} {
    lassign [rail_bound $net] worst worst_pin rails untapped stretches off_rail
    puts "$net: $rails Metal1 rails, $stretches stretches between taps, $untapped rails with cells and no tap"
    if {[lindex $worst 0] < 0 || [lindex $worst_pin 0] < 0} {
        verdict 0 "$label: $net bound on Metal1 rails found no rail with cells"
        continue
    }
    lassign $worst density milliamps where width
    set share [expr {$density / ($limit(em_share) * $rail_limit)}]
    set ok [expr {$share <= 1.0}]
    verdict $ok [format "%s: %s Metal1 rail bound %.3f mA/um at %.2f x (%.3f mA over %s, %.2f um wide), %.0f %% of half the LEF limit %s" \
                     $label $net $density $limit(power_factor) $milliamps $where $width [expr {100 * $share}] $rail_limit]
    record density "Metal1 rail bound" $net [format %.4f $density] mA/um $rail_limit [format %.4f $share] \
        [expr {$ok ? "PASS" : "FAIL"}] [format "%s, %.3f mA, %.2f um wide" $where $milliamps $width]

    lassign $worst_pin density milliamps where width
    set share [expr {$density / ($limit(em_share) * $rail_limit)}]
    set ok [expr {$share <= 1.0}]
    verdict $ok [format "%s: %s Metal1 cell pin bound %.3f mA/um at %.2f x (%.3f mA into %s, %.2f um wide), %.0f %% of half the LEF limit %s" \
                     $label $net $density $limit(power_factor) $milliamps $where $width [expr {100 * $share}] $rail_limit]
    record density "Metal1 cell pin bound" $net [format %.4f $density] mA/um $rail_limit [format %.4f $share] \
        [expr {$ok ? "PASS" : "FAIL"}] [format "%s, %.3f mA, %.2f um wide" $where $milliamps $width]
    verdict [expr {[llength $off_rail] == 0}] \
        "$label: $net every cell that draws current meets a Metal1 rail ([llength $off_rail] do not[expr {[llength $off_rail] ? ", as [lrange $off_rail 0 2]" : ""}])"
}

set status [expr {$failures == 0 && $passes > 0 ? "PASS" : "FAIL"}]
record verdict $status $passes $failures
set file [open $out/summary.tsv w]
puts $file [join [linsert $summary 0 [join [list check $check $level $workload] \t]] \n]
close $file
finish $check
