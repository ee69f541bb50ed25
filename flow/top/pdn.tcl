# ============================================================================
# pdn.tcl : power grid and supply taps of rte_top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views.tcl]
set_thread_count $thread_count

read_timing_views
read_db $build_dir/scan.odb
read_constraints

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Top column and margins
# ============================================================================
# TopMetal2 straps cross the whole die, and TopMetal1 stripes carry the current
# north and south in the top column. Only a two-cut stack joins the Metal1
# rails to TopMetal1, so Metal2 to Metal5 keep their tracks under the stripes.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

# Straps centred on the core, clear of the taps along the north and south
# edges by more than the wide-metal spacing of TopMetal2.
set core          [$block getCoreArea]
set core_height   [expr {[$core dy] / double($dbu)}]
set strap_step    [expr {$strap_tm2_pitch / 2.0}]
set strap_keep    [expr {$tap_depth + 5.0 - [$core yMin] / double($dbu)}]
set strap_count   [expr {int(($core_height - 2 * $strap_keep - $strap_tm2_width) / $strap_step) + 1}]

# The grid lays the straps in VDD and VSS pairs, so an odd count leaves a
# spare VSS strap over the north taps. The offset is that of the first
# strap's centre line, and the grid adds a strap wherever a centre line
# still falls inside the core, so the straps are checked once laid.
set strap_count   [expr {$strap_count - $strap_count % 2}]
set strap_offset  [expr {round(($core_height - ($strap_count - 1) * $strap_step) / 2.0 / 0.01) * 0.01}]
puts [format "%d TopMetal2 straps, the first centred %.2f um above the core" $strap_count $strap_offset]

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_tm1_width \
    -pitch $stripe_tm1_pitch -offset $stripe_tm1_offset -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_tm2_width \
    -pitch $strap_tm2_pitch -offset $strap_offset -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ============================================================================
# Partitions
# ============================================================================
# Their supply pins are TopMetal1 stripes, reached from the straps above.
define_pdn_grid -name partitions -macro -cells $partition -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# ============================================================================
# Tag SRAMs
# ============================================================================
# Metal5 straps cross the macros' Metal4 supply pins and meet the stripes.
define_pdn_grid -name tag_srams -macro -cells $tag_sram -grid_over_boundary \
    -halo [list $sram_halo $sram_halo]
add_pdn_stripe -grid tag_srams -layer Metal5 -width $sram_strap_m5_width \
    -pitch $sram_strap_m5_pitch -offset [expr {$sram_strap_m5_pitch / 2.0}]
add_pdn_connect -grid tag_srams -layers {Metal4 Metal5}
add_pdn_connect -grid tag_srams -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# No strap may come within the wide-metal spacing of the taps
set die_box   [$block getDieArea]
set keep_low  [expr {[$die_box yMin] + round(($tap_depth + 5.0) * $dbu)}]
set keep_high [expr {[$die_box yMax] - round(($tap_depth + 5.0) * $dbu)}]
set straps    0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            incr straps
            if {[$sbox yMin] < $keep_low || [$sbox yMax] > $keep_high} {
                error [format "a %s TopMetal2 strap at y %.2f to %.2f um reaches the taps" $net_name \
                           [expr {[$sbox yMin] / double($dbu)}] [expr {[$sbox yMax] / double($dbu)}]]
            }
        }
    }
}
puts "$straps TopMetal2 strap pieces, clear of the taps"

# ============================================================================
# Supply taps
# ============================================================================
# Ten TopMetal2 pins on the north and south edges over the top column, each
# joined by TopVia2 to the stripes of its own net below it. The vias are the
# ones that the grid made where a stripe crosses a strap.
proc find_stripe_via {net} {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
                continue
            }
            set via [$sbox getBlockVia]
            if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
                set box [$via getBBox]
                if {[$box dx] == [to_dbu $::stripe_tm1_width] && [$box dy] == [to_dbu $::strap_tm2_width]} {
                    return [list $swire $via]
                }
            }
        }
    }
    error "no TopVia2 of [$net getName] spans a stripe and a strap"
}

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc stripes_under {net x0 x1} {
    set centers {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            if {[$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 && [$sbox yMax] >= [[$::block getDieArea] yMax]} {
                lappend centers [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            }
        }
    }
    return $centers
}

if {$tap_depth < $strap_tm2_width} {
    error "taps must be at least as deep as a strap to take its via"
}

set die        [$block getDieArea]
set column_x0  0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        set column_x0 [expr {max($column_x0, [[$inst getBBox] xMax] + [to_dbu $partition_halo_east])}]
    }
}
set tap_step   [expr {([$core xMax] - $column_x0) / 5}]

# A tap spans three stripes of its own net, centred on the middle one
set tap_width_dbu [to_dbu [expr {($tap_stripes - 1) * $stripe_tm1_pitch + $stripe_tm1_width}]]

proc nearest_stripe {net x} {
    set best {}
    foreach center [stripes_under $net [expr {$x - 1000000}] [expr {$x + 1000000}]] {
        if {$best eq {} || abs($center - $x) < abs($best - $x)} {
            set best $center
        }
    }
    return $best
}

foreach edge {north south} order [list $tap_order_north $tap_order_south] {
    if {$edge eq "north"} {
        set y0 [expr {[$die yMax] - [to_dbu $tap_depth]}]
        set y1 [$die yMax]
    } else {
        set y0 [$die yMin]
        set y1 [expr {[$die yMin] + [to_dbu $tap_depth]}]
    }
    set index 0
    foreach net_name $order {
        set net [$block findNet $net_name]
        lassign [find_stripe_via $net] swire via
        set center [nearest_stripe $net [expr {$column_x0 + $tap_step / 2 + $index * $tap_step}]]
        set x0 [expr {$center - $tap_width_dbu / 2}]
        set x1 [expr {$x0 + $tap_width_dbu}]

        odb::dbSBox_create $swire [$tech findLayer TopMetal2] $x0 $y0 $x1 $y1 STRIPE
        set vias 0
        foreach stripe_x [stripes_under $net $x0 $x1] {
            odb::dbSBox_create $swire $via $stripe_x [expr {($y0 + $y1) / 2}] STRIPE
            incr vias
        }
        if {$vias == 0} {
            error "$edge tap $index of $net_name lies over no stripe of its net"
        }

        set bterm [$block findBTerm $net_name]
        if {$bterm eq "NULL"} {
            set bterm [odb::dbBTerm_create $net $net_name]
            $bterm setSigType [$net getSigType]
            $bterm setIoType INOUT
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$tech findLayer TopMetal2] $x0 $y0 $x1 $y1
        $pin setPlacementStatus FIRM
        puts [format "%s tap %d %-3s at x %.2f to %.2f, %d vias" $edge $index $net_name \
            [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] $vias]
        incr index
    }
}

write_db $build_dir/pdn.odb
puts "wrote $build_dir/pdn.odb"
