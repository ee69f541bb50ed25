# ============================================================================
# partition_stub.tcl : provisional rte_channel abstract and budget view
# ============================================================================
# Run in tclsh. Both files stand in for the partition's own views until the
# partition flow writes them, and follow the interface specification,
# section 7, and the design specification, section 6.2.

source [file join [file dirname [info script]] settings.tcl]
file mkdir $stub_dir

set width  $partition_width_plan
set height $partition_height_plan

# ============================================================================
# Ports
# ============================================================================
# name, direction, width; east edge from north to south, clock in the middle
set east_north {
    rb_wdata   input  32
    rb_addr    input  12
    rb_we      input  1
    rb_req     input  1
    rb_rdata   output 32
    rb_ack     output 1
    ep_number  input  10
    ep_strobe  input  1
    rst_n      input  1
}
set east_south {
    test_mode  input  1
    scan_en    input  1
    scan_in    input  8
    scan_out   output 8
    mb_active  input  1
    mb_bist_en input  1
    mb_men     input  1
    mb_wen     input  1
    mb_ren     input  1
    mb_addr    input  8
    mb_din     input  1
    mb_check   input  1
    mb_expect  input  1
    mb_clear   input  1
    mb_fail    output 2
    ms_valid   output 1
    ms_data    output 64
}
set west_ports {
    smp_i      input  4
    smp_q      input  4
}

proc expand_bits {ports} {
    set bits {}
    foreach {name direction count} $ports {
        if {$count == 1} {
            lappend bits [list $name $direction]
        } else {
            for {set bit [expr {$count - 1}]} {$bit >= 0} {incr bit -1} {
                lappend bits [list "$name\[$bit\]" $direction]
            }
        }
    }
    return $bits
}

set east_bits [concat [expand_bits $east_north] [list {clk input}] [expand_bits $east_south]]
set west_bits [expand_bits $west_ports]

# ============================================================================
# Abstract
# ============================================================================
set pin_pitch  [expr {4 * $track_y_pitch}]
set pin_depth  1.2
set pin_half   0.12

proc pin_rows {bits pitch height} {
    set count [llength $bits]
    set middle [expr {round($height / 2.0 / 0.42) * 0.42}]
    set first [expr {$middle + ($count - 1) / 2 * $pitch}]
    set rows {}
    set index 0
    foreach bit $bits {
        lappend rows [list {*}$bit [expr {$first - $index * $pitch}]]
        incr index
    }
    return $rows
}

set lef [open $stub_dir/$partition.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $partition"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $partition 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" $width $height]
puts $lef "  SYMMETRY X Y ;"

proc write_pin {lef name direction x0 y0 x1 y1} {
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [string toupper $direction] ;"
    puts $lef "    USE [expr {$name eq {clk} ? {CLOCK} : {SIGNAL}}] ;"
    puts $lef "    PORT"
    puts $lef "      LAYER Metal3 ;"
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
    puts $lef "    END"
    puts $lef "  END $name"
}

foreach row [pin_rows $east_bits $pin_pitch $height] {
    lassign $row name direction y
    write_pin $lef $name $direction [expr {$width - $pin_depth}] [expr {$y - $pin_half}] \
        $width [expr {$y + $pin_half}]
}
foreach row [pin_rows $west_bits $pin_pitch $height] {
    lassign $row name direction y
    write_pin $lef $name $direction 0 [expr {$y - $pin_half}] $pin_depth [expr {$y + $pin_half}]
}

# Supply stripes on TopMetal1, as the partition's grid is planned
set stripe_width 6.0
set stripe_pitch 60.0
foreach {net use offset} {VDD POWER 20.0 VSS GROUND 50.0} {
    puts $lef "  PIN $net"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    puts $lef "      LAYER TopMetal1 ;"
    for {set x $offset} {$x + $stripe_width < $width} {set x [expr {$x + $stripe_pitch}]} {
        puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $x 0.0 [expr {$x + $stripe_width}] $height]
    }
    puts $lef "    END"
    puts $lef "  END $net"
}

puts $lef "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    puts $lef "    LAYER $layer ;"
    puts $lef [format "      RECT %.3f %.3f %.3f %.3f ;" 0.0 0.0 $width $height]
}
puts $lef "  END"
puts $lef "END $partition"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

# ============================================================================
# Budget view
# ============================================================================
# Every functional port is registered at the partition edge and gets 40% of
# the clk_smp period inside: 3.01 ns of setup at inputs and of clock to
# output at outputs. rst_n and test_mode are static for timing.
set inside_ns 3.01
set lib [open $stub_dir/${partition}_slow.lib w]
puts $lib "library (${partition}_slow) {"
puts $lib "  delay_model : table_lookup ;"
puts $lib "  time_unit : \"1ns\" ;"
puts $lib "  voltage_unit : \"1V\" ;"
puts $lib "  current_unit : \"1uA\" ;"
puts $lib "  capacitive_load_unit (1,pf) ;"
puts $lib "  leakage_power_unit : \"1nW\" ;"
puts $lib "  pulling_resistance_unit : \"1kohm\" ;"
puts $lib "  nom_process : 1 ;"
puts $lib "  nom_voltage : 1.08 ;"
puts $lib "  nom_temperature : 125 ;"
puts $lib "  input_threshold_pct_rise : 50 ;"
puts $lib "  input_threshold_pct_fall : 50 ;"
puts $lib "  output_threshold_pct_rise : 50 ;"
puts $lib "  output_threshold_pct_fall : 50 ;"
puts $lib "  slew_lower_threshold_pct_rise : 20 ;"
puts $lib "  slew_lower_threshold_pct_fall : 20 ;"
puts $lib "  slew_upper_threshold_pct_rise : 80 ;"
puts $lib "  slew_upper_threshold_pct_fall : 80 ;"
puts $lib "  default_max_transition : 1.0 ;"
puts $lib "  cell ($partition) {"
puts $lib [format "    area : %.1f ;" [expr {$width * $height}]]
puts $lib "    is_macro_cell : true ;"
puts $lib "    dont_touch : true ;"
puts $lib "    dont_use : true ;"
puts $lib "    interface_timing : true ;"

proc scalar {lib group value} {
    puts $lib "        $group (scalar) { values (\"$value\") ; }"
}

proc write_lib_pin {lib name direction inside_ns} {
    puts $lib "    pin (\"$name\") {"
    puts $lib "      direction : $direction ;"
    if {$name eq "clk"} {
        puts $lib "      clock : true ;"
        puts $lib "      capacitance : 0.010 ;"
    } elseif {$direction eq "input"} {
        puts $lib "      capacitance : 0.005 ;"
        if {$name ni {rst_n test_mode}} {
            foreach {type} {setup_rising hold_rising} {
                set value [expr {$type eq "setup_rising" ? $inside_ns : 0.0}]
                puts $lib "      timing () {"
                puts $lib "        related_pin : \"clk\" ;"
                puts $lib "        timing_type : $type ;"
                scalar $lib rise_constraint $value
                scalar $lib fall_constraint $value
                puts $lib "      }"
            }
        }
    } else {
        puts $lib "      max_capacitance : 0.2 ;"
        puts $lib "      timing () {"
        puts $lib "        related_pin : \"clk\" ;"
        puts $lib "        timing_type : rising_edge ;"
        scalar $lib cell_rise $inside_ns
        scalar $lib cell_fall $inside_ns
        scalar $lib rise_transition 0.2
        scalar $lib fall_transition 0.2
        puts $lib "      }"
    }
    puts $lib "    }"
}

# Bits are written as single pins, which the timer matches to bus members
foreach bit [concat $east_bits $west_bits] {
    lassign $bit name direction
    write_lib_pin $lib $name $direction $inside_ns
}
puts $lib "  }"
puts $lib "}"
close $lib

puts "wrote $stub_dir/$partition.lef and $stub_dir/${partition}_slow.lib"
