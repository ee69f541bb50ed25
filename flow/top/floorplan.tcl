# ============================================================================
# floorplan.tcl : die, partitions, tag SRAMs and pins of rte_top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views.tcl]
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_lef $partition_lef
read_timing_views
read_verilog $netlist
link_design $design
read_constraints

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# ============================================================================
# Blocks by query
# ============================================================================
set partitions {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $partition} {
        lappend partitions $inst
    } elseif {$master eq $tag_sram} {
        lappend srams $inst
    }
}
if {[llength $partitions] != 4 || [llength $srams] != 2} {
    error "expected 4 $partition and 2 $tag_sram instances, found [llength $partitions] and [llength $srams]"
}

# Channel number from the partition's scan inputs, which carry bits 8k to 8k+7
proc channel_index {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ne "scan_in\[0\]"} {
            continue
        }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            if {[regexp {scan_in\[(\d+)\]} [$bterm getName] -> bit]} {
                return [expr {$bit / 8}]
            }
        }
    }
    error "[$inst getName]: scan_in\[0\] reaches no top scan input"
}
set channel_insts [lrepeat 4 {}]
foreach inst $partitions {
    lset channel_insts [channel_index $inst] $inst
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]

# ============================================================================
# Die
# ============================================================================
# Four partitions stand in one column along the west edge, with the top
# column east of them over the full height.
set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set gap              [snap $partition_channel $track_y_pitch]

set stack_height [expr {4 * $partition_height + 3 * $gap}]
set core_inset   [expr {2 * $row_height}]
set row_count    [expr {int([snap_up [expr {$stack_height + $margin_north + $margin_south \
                     - 2 * $core_inset}] $row_height] / $row_height + 0.5)}]
set die_height   [expr {$row_count * $row_height + 2 * $core_inset}]

set sram_master  [[lindex $srams 0] getMaster]
set sram_width   [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height  [expr {[$sram_master getHeight] / double($dbu)}]

set core_x0      [expr {8 * $site_width}]
set column_width [expr {$partition_halo_east + $sram_west_passage + $sram_width \
                      + $sram_east_clearance + $core_x0}]
set column_x0    [snap_up [expr {$margin_west + $partition_width + $partition_halo_east}] $site_width]
set die_width    [snap_up [expr {$margin_west + $partition_width + $column_width}] $site_width]
set site_count   [expr {int(($die_width - 2 * $core_x0) / $site_width + 0.5)}]
set core_x1      [expr {$core_x0 + $site_count * $site_width}]

puts [format "die %.2f x %.2f um, top column %.2f um wide, x %.2f to %.2f, %d rows" \
    $die_width $die_height $column_width $column_x0 $core_x1 $row_count]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_inset $core_x1 [expr {$die_height - $core_inset}]] \
    -site      $site_name

# Tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ============================================================================
# Partitions
# ============================================================================
# u_ch0 at the north, sample pins west; the margins take the rounding.
set margin_top   [snap [expr {($die_height - $stack_height) / 2.0}] $track_y_pitch]
set partition_x  [snap $margin_west $site_width]
set channel_y    {}
for {set index 0} {$index < 4} {incr index} {
    set inst [lindex $channel_insts $index]
    set y [expr {$die_height - $margin_top - $partition_height - $index * ($partition_height + $gap)}]
    set y [snap $y $track_y_pitch]
    $inst setOrient R0
    $inst setLocation [to_dbu $partition_x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    lappend channel_y $y
    puts [format "%-24s channel %d at (%.2f, %.2f)" [$inst getName] $index $partition_x $y]
}

# ============================================================================
# Tag SRAMs
# ============================================================================
# Back to back with their pins facing away from each other: the first by
# name faces south (R0), the second north (MX).
set sram_x      [snap [expr {$core_x1 - $sram_east_clearance - $sram_width}] $site_width]
set sram_y0     [expr {$core_inset + [snap [expr {$sram_pair_base_share * $die_height - $core_inset}] $row_height]}]
set sram_y1     [expr {$sram_y0 + $sram_height + $sram_pair_gap}]

foreach inst $srams orient {R0 MX} y [list $sram_y0 $sram_y1] {
    $inst setOrient $orient
    $inst setLocation [to_dbu $sram_x] [to_dbu $y]
    $inst setPlacementStatus FIRM
}
set sram_top [expr {$sram_y1 + $sram_height}]
puts [format "tag SRAMs at x %.2f, y %.2f to %.2f" $sram_x $sram_y0 $sram_top]

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Rows stand in the top column and in the west margin, whose rows take the
# sample inputs' port buffers and the diodes at the partitions' sample pins.
# The partitions' channels carry only wires. The margin rows are laid anew at
# every row height, since cut_rows keeps the partitions' halo.
set column_x0_dbu [to_dbu $column_x0]
set margin_x0_dbu [to_dbu $core_x0]
set margin_x1_dbu [to_dbu [expr {$partition_x - $margin_row_gap}]]
set removed 0
set heights [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set heights [$box yMin] [list [$row getSite] [$row getOrient]]
    if {[$box xMax] <= $column_x0_dbu} {
        odb::dbRow_destroy $row
        incr removed
    } elseif {[$box xMin] < $column_x0_dbu} {
        set name   [$row getName]
        set site   [$row getSite]
        set orient [$row getOrient]
        set y      [$box yMin]
        set sites  [expr {([$box xMax] - $column_x0_dbu) / [$site getWidth]}]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site $column_x0_dbu $y $orient HORIZONTAL $sites [$site getWidth]
        incr removed
    }
}
puts "removed or trimmed $removed row pieces west of the top column"

set margin_rows 0
foreach y [lsort -integer [dict keys $heights]] {
    lassign [dict get $heights $y] site orient
    set sites [expr {($margin_x1_dbu - $margin_x0_dbu) / [$site getWidth]}]
    odb::dbRow_create $block MARGIN_ROW_$margin_rows $site $margin_x0_dbu $y $orient HORIZONTAL \
        $sites [$site getWidth]
    incr margin_rows
}
puts [format "%d margin rows from x %.2f to %.2f um" $margin_rows \
    [expr {$margin_x0_dbu / double($dbu)}] [expr {$margin_x1_dbu / double($dbu)}]]

# ============================================================================
# Pins
# ============================================================================
# Sample pins face the partition's own sample pins across the west margin.
foreach inst $channel_insts {
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![string match smp_* $pin_name]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set bterms [$net getBTerms]
        if {[llength $bterms] != 1} {
            error "[$inst getName]/$pin_name: net [$net getName] reaches [llength $bterms] ports"
        }
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        place_pin -pin_name [[lindex $bterms 0] getName] -layer $pin_layer_horizontal \
            -location [list 0 $y] -force_to_die_boundary
    }
}

# Sample clock at mid-height on the east edge, beside the clock root
place_pin -pin_name clk_smp -layer $pin_layer_horizontal \
    -location [list $die_width [snap [expr {$die_height / 2.0}] $track_y_pitch]] -force_to_die_boundary

proc port_names {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

set column_span "[format %.2f $column_x0]-[format %.2f $core_x1]"
set middle      [expr {$die_height / 2.0}]

# Register port and its clock at the south end of the column
set_io_pin_constraint -pin_names [port_names {reg_* clk_reg rst_reg_n scan_in\\[39\\] scan_out\\[39\\]}] \
    -region bottom:$column_span

# Streams on the east edge beside the tag SRAMs
set stream_y0 [expr {$sram_y0 - 20}]
set stream_y1 [expr {$sram_top + 20}]
set_io_pin_constraint -pin_names [port_names {rmt_* res_*}] \
    -region right:[format %.2f $stream_y0]-[format %.2f $stream_y1]

# Resets and test controls near the clock root
set_io_pin_constraint -pin_names [port_names {rst_smp_n test_mode scan_en}] \
    -region right:[format %.2f [expr {$middle - 120}]]-[format %.2f [expr {$middle + 120}]]

# Scan ports of each channel at the height of its east-edge pins, moved
# north of the streams where the two would meet
for {set index 0} {$index < 4} {incr index} {
    set bits {}
    for {set bit [expr {8 * $index}]} {$bit < 8 * $index + 8} {incr bit} {
        lappend bits "scan_in\\\[$bit\\\]" "scan_out\\\[$bit\\\]"
    }
    set center [expr {[lindex $channel_y $index] + $partition_height / 2.0}]
    set low  [expr {$center - 150}]
    set high [expr {$center + 150}]
    if {$low < $stream_y1 && $high > $stream_y0} {
        set low  [expr {$stream_y1 + 20}]
        set high [expr {$low + 300}]
    }
    set_io_pin_constraint -pin_names [port_names $bits] \
        -region right:[format %.2f $low]-[format %.2f $high]
}

# The top's own chains between the clock root and the register port
set_io_pin_constraint -pin_names [port_names {scan_in\\[3[2-8]\\] scan_out\\[3[2-8]\\]}] \
    -region right:[format %.2f [expr {$die_height * 0.15}]]-[format %.2f [expr {$middle - 150}]]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks \
    -exclude left:* -exclude top:* -exclude bottom:0-[format %.2f $column_x0] \
    -corner_avoidance 20

# ============================================================================
# Revision-bit ties
# ============================================================================
# One tie of each pair has no load until a metal-only change, so both are
# kept from repair and removal from the start
set revision_ties 0
foreach inst [$block getInsts] {
    if {[string match $revision_tie_pattern [$inst getName]]} {
        $inst setDoNotTouch 1
        incr revision_ties
    }
}
puts "revision-bit ties kept: $revision_ties"

file mkdir $build_dir
write_db $build_dir/floorplan.odb
puts "wrote $build_dir/floorplan.odb"
