# ============================================================================
# floorplan_top.tcl : partitions, channels, pin edges and taps of rte_top
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set check floorplan_top

set top_layout       [input TOP_DEF $root_dir/build/top/placed.def]
set partition_lef    [input PARTITION_LEF $root_dir/build/channel/views/$partition_design.lef]
set partition_layout [input PARTITION_DEF ""]
if {$partition_layout eq ""} {
    set partition_layout $root_dir/build/channel/final.def
    if {![file exists $partition_layout]} {
        set partition_layout $root_dir/build/channel/placed.def
    }
}
require_file $check $partition_lef "partition abstract"
require_file $check $partition_layout "partition layout"

load_layout $check $top_layout [list $tech_lef $cell_lef {*}$sram_lefs $partition_lef]
puts "Top layout       $top_layout"
puts "Partition layout $partition_layout"
puts "Abstract         $partition_lef"

set block [ord::get_db_block]
set db    [ord::get_db]
set die   [$block getDieArea]

# ============================================================================
# Partition outline and utilization
# ============================================================================
set master [$db findMaster $partition_design]
if {$master eq "NULL"} {
    cannot_run $check "the top layout holds no $partition_design master"
}
set width  [um [$master getWidth]]
set height [um [$master getHeight]]
set ratio  [expr {$width / $height}]
verdict [expr {$width > $height && abs($ratio - $limit(partition_ratio)) <= $limit(ratio_tolerance)}] \
    [format "partition aspect %.2f x %.2f um, ratio %.4f, target %.1f landscape within %.2f" \
         $width $height $ratio $limit(partition_ratio) $limit(ratio_tolerance)]

# The partition's own DEF is read as text, since one session holds one
# design. Its cells take their sizes from the masters read above.
set die_box {}
set rows {}
set cell_area 0.0
set macro_area 0.0
set skipped 0
set unknown {}
set section ""
set def_units 1000.0
set file [open $partition_layout r]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
        set def_units [expr {double($units)}]
    } elseif {[regexp {^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die_box [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^\s*ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} \
                   $line -> x y count_x count_y step_x step_y]} {
        lappend rows [list $x $y $count_x $count_y $step_x $step_y]
    } elseif {[regexp {^COMPONENTS } $line]} {
        set section components
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$section eq "components" && [regexp {^\s*- (\S+) (\S+)} $line -> name cell]} {
        set cell_master [$db findMaster $cell]
        if {$cell_master eq "NULL"} {
            lappend unknown $cell
            continue
        }
        if {[$cell_master getType] eq "CORE_SPACER" || [string match sg13g2_fill_* $cell] ||
            [string match sg13g2_decap_* $cell]} {
            incr skipped
            continue
        }
        set area [expr {[um [$cell_master getWidth]] * [um [$cell_master getHeight]]}]
        if {[$cell_master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
}
close $file
if {[llength $die_box] != 4 || [llength $rows] == 0} {
    cannot_run $check "no die area or rows in $partition_layout"
}
if {[llength $unknown] > 0} {
    cannot_run $check "masters without a LEF: [lsort -unique $unknown]"
}

# Rows give the core, their site the row height
set site_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_x0 Inf
set core_y0 Inf
set core_x1 -Inf
set core_y1 -Inf
foreach row $rows {
    lassign $row x y count_x count_y step_x step_y
    set core_x0 [expr {min($core_x0, $x / $def_units)}]
    set core_y0 [expr {min($core_y0, $y / $def_units)}]
    set core_x1 [expr {max($core_x1, ($x + $count_x * $step_x) / $def_units)}]
    set core_y1 [expr {max($core_y1, $y / $def_units + $site_height)}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "Partition core %.2f x %.2f um, cells %.0f um2, SRAMs %.0f um2, %d fill and decap left out" \
          [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $cell_area $macro_area $skipped]
lassign $limit(partition_utilization) window_low window_high
verdict [expr {$utilization >= $window_low && $utilization <= $window_high}] \
    [format "partition utilization %.2f %%, window %.1f to %.1f %%" \
         [expr {100 * $utilization}] [expr {100 * $window_low}] [expr {100 * $window_high}]]

lassign $die_box x0 y0 x1 y1
set def_width  [expr {($x1 - $x0) / $def_units}]
set def_height [expr {($y1 - $y0) / $def_units}]
verdict [expr {abs($def_width - $width) < 0.01 && abs($def_height - $height) < 0.01}] \
    [format "partition layout %.2f x %.2f um matches its abstract" $def_width $def_height]

set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
verdict [expr {$die_area <= $limit(top_die_area_um2)}] \
    [format "die %.2f x %.2f um, %.0f um2, at most %.0f" [um [$die dx]] [um [$die dy]] \
         $die_area $limit(top_die_area_um2)]

# ============================================================================
# Column and channels
# ============================================================================
set placed {}
foreach name $partition_insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        cannot_run $check "no partition instance $name in the top layout"
    }
    lappend placed $inst
}

set west [[[lindex $placed 0] getBBox] xMin]
set column_ok 1
set previous ""
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] != $west} {
        set column_ok 0
    }
    if {$previous ne "" && [$box yMax] > [[$previous getBBox] yMin]} {
        set column_ok 0
    }
    set previous $inst
}
set westmost 1
foreach inst [$block getInsts] {
    if {[[$inst getBBox] xMin] < $west} {
        set westmost 0
        break
    }
}
verdict [expr {$column_ok && $westmost}] \
    [format "partitions %s in one column at x %.2f um, north to south, west of all else" \
         [join $partition_insts {, }] [um $west]]

for {set index 1} {$index < [llength $placed]} {incr index} {
    set upper [lindex $placed [expr {$index - 1}]]
    set lower [lindex $placed $index]
    set channel [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    verdict [expr {$channel >= 0 && $channel <= $limit(channel_um)}] \
        [format "channel %s to %s %.2f um, at most %.1f um" \
             [$upper getName] [$lower getName] $channel $limit(channel_um)]
}

# ============================================================================
# Spare cells
# ============================================================================
# Spares lie in the column, never in the west margin, spread over the four
# quarters of its height, and count about 2% of the top's cells. The set
# they must hold comes from the layout's own settings, read in an
# interpreter of their own so that none of this check's variables change.
set layout_settings [interp create]
$layout_settings eval [list source $root_dir/flow/top/settings.tcl]
set spare_prefix [$layout_settings eval {set spare_prefix}]
set spare_wanted [$layout_settings eval {spare_expected}]
interp delete $layout_settings
source $root_dir/flow/spare_list.tcl

set margin_x1 0
set column_x0 Inf
foreach row [$block getRows] {
    if {[string match MARGIN_ROW_* [$row getName]]} {
        set margin_x1 [expr {max($margin_x1, [um [[$row getBBox] xMax]])}]
    } else {
        set column_x0 [expr {min($column_x0, [um [[$row getBBox] xMin]])}]
    }
}
if {$margin_x1 == 0 || $column_x0 == Inf} {
    cannot_run $check "no margin or column rows in $top_layout"
}
set die_height [um [$die dy]]
proc spare_region {x y} {
    global margin_x1 column_x0 die_height
    if {$x <= $margin_x1} {
        return margin
    }
    if {$x < $column_x0} {
        return outside
    }
    return "column quarter [expr {min(3, int(4 * $y / $die_height))}]"
}
set census [spare_census $block spare_region]
set spare_masters [dict get $census masters]
set spare_regions [dict get $census regions]
dict for {master_name count} $spare_wanted {
    set found [expr {[dict exists $spare_masters $master_name] ? [dict get $spare_masters $master_name] : 0}]
    verdict [expr {$found == $count}] "spares: $found $master_name, settings ask for $count"
}
for {set quarter 0} {$quarter < 4} {incr quarter} {
    set region "column quarter $quarter"
    set found [expr {[dict exists $spare_regions $region] ? [dict get $spare_regions $region] : 0}]
    verdict [expr {$found > 0}] "spares: $found cells in $region (south to north)"
}
foreach region {margin outside} {
    set found [expr {[dict exists $spare_regions $region] ? [dict get $spare_regions $region] : 0}]
    verdict [expr {$found == 0}] "spares: $found cells in the region '$region', none allowed"
}
set spare_count [tcl::mathop::+ {*}[dict values $spare_masters]]
set top_cells 0
foreach inst [$block getInsts] {
    set cell_master [$inst getMaster]
    set cell_name [$cell_master getName]
    if {![$cell_master isBlock] && [$cell_master getType] ne "CORE_SPACER" &&
        ![string match sg13g2_fill_* $cell_name] && ![string match sg13g2_decap_* $cell_name]} {
        incr top_cells
    }
}
lassign $limit(top_spare_share) share_low share_high
set share [expr {double($spare_count) / $top_cells}]
verdict [expr {$share >= $share_low && $share <= $share_high}] \
    [format "spares: %d of %d top cells, %.2f %%, %.1f to %.1f %%, %.1f um2" $spare_count $top_cells \
         [expr {100 * $share}] [expr {100 * $share_low}] [expr {100 * $share_high}] [dict get $census area]]

# ============================================================================
# Pin edges of the top
# ============================================================================
proc edge_of {box outline} {
    set edges {}
    if {[$box xMin] <= [$outline xMin]} { lappend edges west }
    if {[$box xMax] >= [$outline xMax]} { lappend edges east }
    if {[$box yMin] <= [$outline yMin]} { lappend edges south }
    if {[$box yMax] >= [$outline yMax]} { lappend edges north }
    return $edges
}

set top_edges {
    smp_*   west
    rmt_*   east
    res_*   east
    reg_*   south
}
lappend top_edges $top_clock_port east

foreach {pattern edge} $top_edges {
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            incr count
            if {[$bpin getPlacementStatus] eq "NONE" || [$bpin getPlacementStatus] eq "UNPLACED"} {
                lappend wrong [$bterm getName]
                continue
            }
            if {[edge_of [$bpin getBBox] $die] ne $edge} {
                lappend wrong [$bterm getName]
            }
        }
    }
    verdict [expr {$count > 0 && [llength $wrong] == 0}] \
        "top pins $pattern on the $edge edge: $count pins, [llength $wrong] elsewhere [lrange $wrong 0 3]"
}

# ============================================================================
# Pin edges of the partition
# ============================================================================
set outline [odb::Rect]
$outline init 0 0 [$master getWidth] [$master getHeight]
set west_count 0
set east_count 0
set wrong {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set want [expr {[string match smp_i* $name] || [string match smp_q* $name] ? "west" : "east"}]
    foreach mpin [$mterm getMPins] {
        set box [$mpin getBBox]
        if {[edge_of $box $outline] ne $want} {
            lappend wrong $name
        } elseif {$want eq "west"} {
            incr west_count
        } else {
            incr east_count
        }
    }
}
verdict [expr {$west_count > 0 && $east_count > 0 && [llength $wrong] == 0}] \
    "partition pins: $west_count smp_i/smp_q west, $east_count others east, [llength $wrong] elsewhere [lrange $wrong 0 3]"

# ============================================================================
# Supply taps
# ============================================================================
set taps {}
set layer_wrong {}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        cannot_run $check "no $net pin in the top layout"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne $limit(tap_layer)} {
                lappend layer_wrong "$net:$layer"
            }
            lappend taps [list $net $box [edge_of $box $die]]
        }
    }
}
verdict [expr {[llength $layer_wrong] == 0}] \
    "supply taps on $limit(tap_layer) ([llength $layer_wrong] elsewhere: [lrange $layer_wrong 0 3])"

foreach edge {north south} {
    set found [lsort -integer -index 0 [lmap tap $taps {
        lassign $tap net box edges
        if {$edges ne $edge} { continue }
        list [$box xMin] $net
    }]]
    set order [lmap item $found {lindex $item 1}]
    set want $limit(taps_$edge)
    verdict [expr {$order eq $want}] "$edge taps west to east: [join $order { }], target [join $want { }]"
}

set loose {}
foreach tap $taps {
    lassign $tap net box edges
    if {$edges ni {north south}} {
        lappend loose "$net off the north and south edges"
    }
}

# Each tap must lie on a wire or via of its own net on the tap layer
set tap_level [[[ord::get_db_tech] findLayer $limit(tap_layer)] getRoutingLevel]
foreach tap $taps {
    lassign $tap net box edges
    set joined 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set top [[$via getTopLayer] getRoutingLevel]
            } else {
                set top [[$sbox getTechLayer] getRoutingLevel]
            }
            if {$top == $tap_level &&
                [$sbox xMin] < [$box xMax] && [$sbox xMax] > [$box xMin] &&
                [$sbox yMin] < [$box yMax] && [$sbox yMax] > [$box yMin]} {
                set joined 1
                break
            }
        }
        if {$joined} { break }
    }
    if {!$joined} {
        lappend loose [format "%s at %.2f %.2f not on its grid" $net [um [$box xMin]] [um [$box yMin]]]
    }
}
verdict [expr {[llength $taps] == 10 && [llength $loose] == 0}] \
    "[llength $taps] taps, target 10, each on its own grid at the die edge ([llength $loose] not: [lrange $loose 0 2])"

finish $check
