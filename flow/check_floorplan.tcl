# ============================================================================
# check_floorplan.tcl : placed channel against floorplan and scan targets
# ============================================================================

set settings_file [expr {[info exists ::env(CHANNEL_SETTINGS)] ?
                         $::env(CHANNEL_SETTINGS) : "flow/channel/settings.tcl"}]
source $settings_file

set placed_def [expr {[info exists ::env(CHANNEL_DEF)] ? $::env(CHANNEL_DEF) : "$build_dir/placed.def"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]

# ============================================================================
# Targets from the design specification, sections 3, 7, 9 and 10
# ============================================================================
set target(utilization)     0.52
set target(window)          {0.515 0.525}
set target(outline)         {1421.28 710.64}
set target(ratio)           2.0
set target(die_area_max)    1016000
set target(north_orient)    R0
set target(south_orient)    MX
set target(chains)          8
set target(chain_max)       700
set target(top_layer)       Metal5
set target(supply_layer)    TopMetal1
set target(sync_first)      {*stage1*}
set target(clock_offset_um) 5.0
set target(read_reach_um)   25.0
set target(spare_area_max)  2000.0
set target(routed_max)      0.524

set failures 0
proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

# ============================================================================
# Settings
# ============================================================================
verdict [expr {abs($target_utilization - $target(utilization)) < 1e-6}] \
    "settings: utilization $target_utilization, target $target(utilization)"
verdict [expr {abs($outline_ratio - $target(ratio)) < 1e-6}] \
    "settings: outline ratio $outline_ratio, target $target(ratio)"
verdict [expr {$outline eq $target(outline)}] "settings: outline $outline um, target $target(outline)"
verdict [expr {$sram_north_orient eq $target(north_orient)}] \
    "settings: north SRAM orientation $sram_north_orient, target $target(north_orient)"
verdict [expr {$sram_south_orient eq $target(south_orient)}] \
    "settings: south SRAM orientation $sram_south_orient, target $target(south_orient)"
verdict [expr {$sram_halo > 0}] "settings: SRAM halo $sram_halo um"
verdict [expr {$scan_chain_count == $target(chains)}] \
    "settings: $scan_chain_count scan chains, target $target(chains)"
verdict [expr {$scan_chain_max <= $target(chain_max)}] \
    "settings: chains of at most $scan_chain_max flops, target $target(chain_max)"
verdict [expr {$max_routing_layer eq $target(top_layer)}] \
    "settings: top routing layer $max_routing_layer, target $target(top_layer)"
verdict [expr {$stripe_layer eq $target(supply_layer)}] \
    "settings: supply pins on $stripe_layer, target $target(supply_layer)"

# ============================================================================
# Placed design
# ============================================================================
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $placed_def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

verdict [expr {abs($die_width / $die_height - $target(ratio)) < 0.01}] \
    [format "outline %.2f x %.2f um, ratio %.3f" $die_width $die_height [expr {$die_width / $die_height}]]

# ----------------------------------------------------------------------------
# Utilization and keep-outs
# ----------------------------------------------------------------------------
set cell_area 0.0
set macro_area 0.0
set srams {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend srams $inst
    } elseif {[lsearch -exact $fill_cells [$master getName]] < 0} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict [expr {$unplaced == 0}] "every instance placed ($unplaced unplaced)"
verdict [expr {abs($die_width - [lindex $target(outline) 0]) < 0.005 &&
               abs($die_height - [lindex $target(outline) 1]) < 0.005}] \
    [format "die %.2f x %.2f um, frozen outline %s" $die_width $die_height $target(outline)]
verdict [expr {$die_width * $die_height <= $target(die_area_max)}] \
    [format "die area %.0f um2, at most %.0f" [expr {$die_width * $die_height}] $target(die_area_max)]

# The routed partition must lie in the window. Its cells grew by 5.9% from
# placement to routing in run P7, so a placement is judged by that forecast.
lassign $target(window) window_low window_high
if {$stage eq "final"} {
    set judged $utilization
    set label "routed utilization"
} else {
    set judged [expr {(1.059 * $cell_area + $macro_area) / $core_area}]
    set label [format "placed utilization %.1f %%, forecast after routing" [expr {100 * $utilization}]]
}
verdict [expr {$judged >= $window_low && $judged <= $window_high}] \
    [format "%s %.2f %% (cells and SRAMs over the core), window %.1f to %.1f %%" \
         $label [expr {100 * $judged}] [expr {100 * $window_low}] [expr {100 * $window_high}]]
verdict [expr {$judged <= $target(routed_max)}] \
    [format "%s %.2f %%, spares counted, at most %.1f %%" $label [expr {100 * $judged}] \
         [expr {100 * $target(routed_max)}]]

verdict [expr {[llength $srams] == 2}] "[llength $srams] SRAMs, target 2"
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $srams]
lassign $srams sram_south sram_north

proc pin_side {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin [$iterm getBBox]
            set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
            incr count
        }
    }
    set mean [expr {$sum / $count}]
    return [expr {$mean < ([$box yMin] + [$box yMax]) / 2.0 ? "south" : "north"}]
}

set row_um $row_height
foreach {sram edge orient facing} [list $sram_north north $target(north_orient) south \
                                        $sram_south south $target(south_orient) north] {
    set box [$sram getBBox]
    set name [$sram getName]
    verdict [expr {[$sram getOrient] eq $orient}] "$edge SRAM $name in [$sram getOrient], target $orient"
    verdict [expr {[pin_side $sram] eq $facing}] "$edge SRAM pins face [pin_side $sram], target $facing"
    if {$edge eq "north"} {
        set gap [um [expr {[$core yMax] - [$box yMax]}]]
    } else {
        set gap [um [expr {[$box yMin] - [$core yMin]}]]
    }
    verdict [expr {$gap >= 0 && $gap < $row_um}] [format "%s SRAM %.2f um from the %s core edge" $edge $gap $edge]
    set east_gap [um [expr {[$core xMax] - [$box xMax]}]]
    verdict [expr {$east_gap >= 0 && $east_gap < $row_um}] \
        [format "%s SRAM %.2f um from the east core edge" $edge $east_gap]
}

# No standard cell inside the halo of either SRAM
set halo_dbu [expr {round($sram_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach sram $srams {
        set keep [$sram getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_dbu && [$box xMin] < [$keep xMax] + $halo_dbu &&
            [$box yMax] > [$keep yMin] - $halo_dbu && [$box yMin] < [$keep yMax] + $halo_dbu} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] "no cell within $sram_halo um of an SRAM ($intruders found)"

# A blockage of reduced density in front of each pin edge, starting within
# 20 um of the halo
set reach [expr {round(20.0 * $dbu)}]
set guarded 0
foreach sram $srams {
    set keep [$sram getBBox]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[pin_side $sram] eq "south"} {
            set gap [expr {[$keep yMin] - $halo_dbu - [$box yMax]}]
        } else {
            set gap [expr {[$box yMin] - [$keep yMax] - $halo_dbu}]
        }
        if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 &&
            $gap >= 0 && $gap <= $reach &&
            [$box xMin] <= [$keep xMin] && [$box xMax] >= [$keep xMax]} {
            incr guarded
            break
        }
    }
}
verdict [expr {$guarded == 2}] "pin edges with a density blockage: $guarded of 2"

# Each SRAM output is registered next to its pin edge
proc first_flops {net depth} {
    set found {}
    if {$depth > 4} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master findMTerm CLK] ne "NULL"} {
            lappend found $inst
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                lappend found {*}[first_flops [$out getNet] [expr {$depth + 1}]]
            }
        }
    }
    return [lsort -unique $found]
}

set reach_dbu [expr {round($target(read_reach_um) * $dbu)}]
set far_registers 0
set read_outputs 0
foreach sram $srams {
    set keep [$sram getBBox]
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        incr read_outputs
        set flops [first_flops [$iterm getNet] 0]
        if {[llength $flops] != 1} {
            incr far_registers
            continue
        }
        set box [[lindex $flops 0] getBBox]
        if {[pin_side $sram] eq "south"} {
            set gap [expr {[$keep yMin] - [$box yMax]}]
        } else {
            set gap [expr {[$box yMin] - [$keep yMax]}]
        }
        if {$gap > $reach_dbu} {
            incr far_registers
        }
    }
}
verdict [expr {$read_outputs == 128 && $far_registers == 0}] \
    "SRAM outputs registered within $target(read_reach_um) um of the pin edge ($far_registers of $read_outputs not)"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set north_box [$sram_north getBBox]
set south_box [$sram_south getBBox]
set band_low [um [$south_box yMax]]
set band_high [um [$north_box yMin]]

set wrong_side {}
set high_layer {}
set clock_y ""
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    set special [expr {$net ne "NULL" && [$net isSpecial]}]
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
            set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
            if {$special} {
                if {$layer ne $target(supply_layer)} {
                    lappend high_layer "$name:$layer"
                }
                continue
            }
            if {[[$tech findLayer $layer] getRoutingLevel] >= [[$tech findLayer $target(top_layer)] getRoutingLevel]} {
                lappend high_layer "$name:$layer"
            }
            if {[string match smp_* $name]} {
                set ok [expr {$x < 1.0}]
            } else {
                set ok [expr {$x > $die_width - 1.0 && $y > $band_low && $y < $band_high}]
            }
            if {!$ok} {
                lappend wrong_side $name
            }
            if {$name eq $clock_port} {
                set clock_y $y
            }
        }
    }
}
verdict [expr {[llength $wrong_side] == 0}] \
    "sample pins west, all others east between the SRAMs ([llength $wrong_side] misplaced: [lrange $wrong_side 0 4])"
verdict [expr {[llength $high_layer] == 0}] \
    "signal pins below $target(top_layer), supply pins on $target(supply_layer) ([lrange $high_layer 0 4])"
set band_middle [expr {($band_low + $band_high) / 2.0}]
verdict [expr {$clock_y ne "" && abs($clock_y - $band_middle) <= $target(clock_offset_um)}] \
    [format "clock pin at y %s, band middle %.2f" $clock_y $band_middle]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_level [[$tech findLayer $target(top_layer)] getRoutingLevel]
# Routed wires are read from the DEF's regular nets, whose layer names are
# plain words there
set high_wires 0
if {$stage eq "final"} {
    set high_layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
            lappend high_layers [$layer getName]
        }
    }
    set file [open $placed_def]
    set text [read $file]
    close $file
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    foreach statement [split [string range $text $start $end] ";"] {
        foreach layer $high_layers {
            if {[regexp "\\m$layer\\M" $statement]} {
                incr high_wires
                break
            }
        }
    }
}
verdict [expr {$high_wires == 0}] "no signal wire above $target(top_layer) ($high_wires nets)"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Every spare lies in the logic region, outside both SRAMs and their halos;
# each quarter of the core holds some, and their area keeps to the budget.
set core_mid_x [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}]
set core_mid_y [expr {([um [$core yMin]] + [um [$core yMax]]) / 2.0}]
proc spare_region {x y} {
    global srams sram_halo core core_mid_x core_mid_y
    foreach sram $srams {
        set box [$sram getBBox]
        if {$x >= [um [$box xMin]] - $sram_halo && $x <= [um [$box xMax]] + $sram_halo &&
            $y >= [um [$box yMin]] - $sram_halo && $y <= [um [$box yMax]] + $sram_halo} {
            return sram
        }
    }
    if {$x < [um [$core xMin]] || $x > [um [$core xMax]] || $y < [um [$core yMin]] || $y > [um [$core yMax]]} {
        return outside
    }
    return [expr {$y >= $core_mid_y ? "north" : "south"}][expr {$x >= $core_mid_x ? "east" : "west"}]
}
set census [spare_census $block spare_region]
set spare_masters [dict get $census masters]
set spare_regions [dict get $census regions]
dict for {master_name count} [spare_expected] {
    set found [expr {[dict exists $spare_masters $master_name] ? [dict get $spare_masters $master_name] : 0}]
    verdict [expr {$found == $count}] "spares: $found $master_name, settings ask for $count"
}
foreach region {northwest northeast southwest southeast} {
    set found [expr {[dict exists $spare_regions $region] ? [dict get $spare_regions $region] : 0}]
    verdict [expr {$found > 0}] "spares: $found cells in the $region quarter of the core"
}
foreach region {sram outside} {
    set found [expr {[dict exists $spare_regions $region] ? [dict get $spare_regions $region] : 0}]
    verdict [expr {$found == 0}] "spares: $found cells in the region '$region', none allowed"
}
verdict [expr {[dict get $census area] <= $target(spare_area_max)}] \
    [format "spares: %.1f um2 in %d cells, at most %.0f um2" [dict get $census area] \
         [tcl::mathop::+ {*}[dict values $spare_masters]] $target(spare_area_max)]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match *buf* $name] || [string match *inv* $name] || [string match *dlygate* $name]}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return $iterm
        }
    }
    return NULL
}

# Scan inputs and scan output ports reached from a net through repeaters
proc scan_loads {net} {
    set found {}
    global scan_out_port
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "$scan_out_port\\\[*" [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {[is_repeater $inst]} {
            set out [output_of $inst]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend found {*}[scan_loads [$out getNet]]
            }
        }
    }
    return $found
}

proc clock_source {inst} {
    global clock_gate_master
    set net [[$inst findITerm CLK] getNet]
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "[$bterm getName]:[expr {$inversions % 2}]"
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match *inv* $master]} {
            incr inversions
        }
        set next NULL
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        set net $next
    }
    return unclocked
}

# Spare flops stay out of the chains
set scan_flops 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm SCD] ne "NULL" &&
        ![string match ${spare_prefix}* [$inst getName]]} {
        incr scan_flops
    }
}

set plain_flops 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        incr plain_flops
    }
}
verdict [expr {$plain_flops == 0}] "every flop is a scan flop ($plain_flops plain flops left)"

set chained 0
for {set index 0} {$index < $target(chains)} {incr index} {
    set in_port [$block findBTerm "$scan_in_port\[$index\]"]
    set net [expr {$in_port eq "NULL" ? "NULL" : [$in_port getNet]}]
    set length 0
    set domains {}
    set last ""
    set end ""
    set broken ""
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set broken "[llength $loads] scan loads after [expr {$last eq {} ? {the scan input} : [$last getName]}]"
            break
        }
        lassign [lindex $loads 0] kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        incr length
        set last $item
        dict set domains [clock_source $item] 1
        set q [$item findITerm Q]
        set net [expr {$q eq "NULL" ? "NULL" : [$q getNet]}]
        if {$length > $scan_flops} {
            set broken "loop"
            break
        }
    }
    incr chained $length
    set want "$scan_out_port\[$index\]"
    verdict [expr {$end eq $want && $broken eq ""}] \
        "chain $index runs from $scan_in_port\[$index\] to $want ($length flops) $broken"
    verdict [expr {$length > 0 && $length <= $target(chain_max)}] \
        "chain $index length $length, at most $target(chain_max)"
    verdict [expr {[dict size $domains] == 1}] "chain $index clock domains: [dict keys $domains]"
    verdict [expr {$last ne "" && ![string match $target(sync_first) [$last getName]]}] \
        "chain $index ends on [expr {$last eq {} ? {nothing} : [$last getName]}], no synchronizer's first stage"
}
verdict [expr {$chained == $scan_flops}] "chains hold $chained of $scan_flops scan flops"

# ============================================================================
# Verdict
# ============================================================================
if {$failures > 0} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: every item passed"
