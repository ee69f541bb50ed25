# ============================================================================
# floorplan.tcl : channel outline, SRAMs, keep-outs and pins
# ============================================================================

set load_from netlist
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================================
# Outline and rows
# ============================================================================
lassign $outline die_width die_height
set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$die_width - $core_margin_x}]
set core_ury [expr {$die_height - $core_margin_y}]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] \
    -site $site_name

foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# ============================================================================
# SRAMs
# ============================================================================
proc find_sram {pattern} {
    global sram_master
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        puts "Error: [llength $found] SRAMs match $pattern"
        exit 1
    }
    return [lindex $found 0]
}

set sram_north [find_sram $sram_north_pattern]
set sram_south [find_sram $sram_south_pattern]
set sram_width [expr {double([[$sram_north getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[$sram_north getMaster] getHeight]) / $dbu}]

# Flush with the east edge of the core, on the site grid
set sram_x [expr {$core_llx + floor(($core_urx - $sram_width - $core_llx) / $site_width) * $site_width}]
set sram_north_y [expr {$core_ury - $sram_height}]
set sram_south_y $core_lly

place_macro -macro_name [$sram_north getName] -location [list $sram_x $sram_north_y] \
    -orientation $sram_north_orient -exact
place_macro -macro_name [$sram_south getName] -location [list $sram_x $sram_south_y] \
    -orientation $sram_south_orient -exact

foreach sram [list $sram_north $sram_south] {
    $sram setPlacementStatus FIRM
    set box [$sram getBBox]
    puts [format "SRAM %-40s %s at %.2f %.2f - %.2f %.2f" [$sram getName] [$sram getOrient] \
              [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
              [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# ============================================================================
# Keep-outs
# ============================================================================
# IHP needs no well taps or end caps, so the rows are only cut around the SRAMs
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Lower density in front of each pin edge, beyond the rows kept for the read
# registers, leaves room for the escape routes of about 350 pins a macro
proc micron_box {x1 y1 x2 y2} {
    global dbu
    return [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                 [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
}

set band_x1 [expr {$sram_x - $sram_halo}]
set read_depth [expr {$sram_halo + ($read_register_rows + 1) * $row_height}]
set north_band_y2 [expr {$sram_north_y - $read_depth}]
set south_band_y1 [expr {$sram_south_y + $sram_height + $read_depth}]

foreach {y1 y2} [list [expr {$north_band_y2 - $pin_band_depth}] $north_band_y2 \
                      $south_band_y1 [expr {$south_band_y1 + $pin_band_depth}]] {
    set blockage [odb::dbBlockage_create $block {*}[micron_box $band_x1 $y1 $core_urx $y2]]
    $blockage setMaxDensity $pin_band_density
}

# ============================================================================
# Pins
# ============================================================================
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return [lsort -dictionary -unique $names]
}

set west_names [port_names $west_pins]
set east_names [port_names $east_pin_groups]
set all_names [port_names *]
set missing {}
foreach name $all_names {
    if {$name ni $west_names && $name ni $east_names} {
        lappend missing $name
    }
}
if {[llength $missing] > 0} {
    puts "Error: ports with no side: $missing"
    exit 1
}

# The east pins share the logic band between the SRAMs, with the clock at its middle
set band_low [expr {$sram_south_y + $sram_height + $sram_halo}]
set band_high [expr {$sram_north_y - $sram_halo}]
set clock_y [expr {round(($band_low + $band_high) / 2.0 / $track_pitch_y) * $track_pitch_y}]

place_pin -pin_name $clock_port -layer $pin_layer -location [list $die_width $clock_y] \
    -pin_size {0.80 0.20} -force_to_die_boundary

set_io_pin_constraint -pin_names $west_names -region left:*
set_io_pin_constraint -pin_names [lsearch -all -inline -exact -not $east_names $clock_port] \
    -region right:[format %.2f $band_low]-[format %.2f $band_high]

place_pins -hor_layers $pin_layer -ver_layers $min_routing_layer \
    -min_distance $pin_min_distance -min_distance_in_tracks \
    -corner_avoidance $pin_corner_keepout

write_db $build_dir/floorplan.odb
