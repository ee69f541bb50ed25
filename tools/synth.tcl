# ============================================================================
# synth.tcl : synthesis of one level at the slow corner
# ============================================================================

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
# Words are KEY=VALUE: top, files, sdc, out, threads and helpers once each,
# box, param, macro and reset as often as needed.
set boxes  {}
set params {}
set macros {}
set resets {}
foreach word $argv {
    set at    [string first = $word]
    set key   [string range $word 0 [expr {$at - 1}]]
    set value [string range $word [expr {$at + 1}] end]
    switch -- $key {
        box     { lappend boxes $value }
        param   { lappend params $value }
        macro   { lappend macros $value }
        reset   { lappend resets $value }
        default { set option($key) $value }
    }
}
foreach key {top files sdc out threads helpers} {
    if {![info exists option($key)]} { error "synth.tcl: $key=VALUE is missing" }
}
set out $option(out)
file mkdir $out
set_thread_count $option(threads)

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
set kit   $::env(PDK_ROOT)/ihp-sg13g2
set cells $kit/libs.ref/sg13g2_stdcell
set srams $kit/libs.ref/sg13g2_sram

# The first Liberty sets the units, so the SRAMs come last
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $srams/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $cells/lef/sg13g2_tech.lef
read_lef -library $cells/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $srams/lef/$macro.lef
}

# ----------------------------------------------------------------------------
# Cells kept out
# ----------------------------------------------------------------------------
# Pads would be taken as buffers. The plain clock gate has no test enable and
# would stay shut in shift mode. Scan flops are swapped in by the layout, and
# latches, three-state drivers, delay, fill and antenna cells have no use in
# the logic.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_lgcp_1
    sg13g2_sdf*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn* sg13g2_einvn*
    sg13g2_sighold
    sg13g2_dlygate*
    sg13g2_fill* sg13g2_decap* sg13g2_antennanp
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# File lists hold one path a word, relative to the repository, with +incdir+
set sources  {}
set includes {}
set list [open $option(files)]
foreach line [split [read $list] \n] {
    regsub {//.*$} $line {} line
    foreach word $line {
        if {[string match +incdir+* $word]} {
            foreach dir [lrange [split $word +] 2 end] { if {$dir ne ""} { lappend includes $dir } }
        } else {
            lappend sources $word
        }
    }
}
close $list

set read_options [list -top $option(top)]
foreach dir $includes  { lappend read_options -include $dir }
foreach box $boxes     { lappend read_options -blackbox $box }
foreach param $params  { lappend read_options -parameter $param }
read_rtl {*}$read_options $sources

# ----------------------------------------------------------------------------
# Register rules
# ----------------------------------------------------------------------------
# Every register of the RTL keeps its own cell, name and polarity, so that the
# equivalence and RTL checks can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells sg13g2_slgcp_1

if {[llength $resets]} {
    set_reset_inputs $resets
}

# ----------------------------------------------------------------------------
# Tie cells of the RTL
# ----------------------------------------------------------------------------
# Tie cells that the RTL places come in pairs for a metal-only change, and
# the one that nothing reads would be removed without dont_touch.
set placed_ties {}
foreach cell [get_cells -quiet -filter {defined(liberty_cell)} *] {
    if {[string match sg13g2_tie* [get_property $cell ref_name]]} {
        lappend placed_ties $cell
    }
}
if {[llength $placed_ties]} {
    set_dont_touch $placed_ties
}
puts "kept [llength $placed_ties] tie cells of the RTL"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir $option(helpers) $option(sdc)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out/stages
write_hints $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out/$option(top).v
write_register_record $out/registers.txt

report_results        > $out/results.rpt
report_cell_usage     > $out/cells.rpt
report_design_area    > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns            > $out/wns.rpt

# ----------------------------------------------------------------------------
# Cell counts and area with scan flops
# ----------------------------------------------------------------------------
# Buffers and ties are counted apart, as the size check leaves them out. Each
# flop is also counted at the area of the scan twin that the layout swaps in.
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
foreach kind {all buffers ties registers gates macros boxes} {
    set count($kind) 0
}
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr count(all)
    set lib_cell [get_lib_cells -quiet $master]
    if {$lib_cell eq ""} {
        incr count(boxes)
        continue
    }
    set area [get_property $lib_cell area]
    if {[lsearch -exact $macros $master] >= 0} {
        incr count(macros)
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins $master]} {
        incr count(registers)
        set area [get_property [get_lib_cells [dict get $scan_twins $master]] area]
    } elseif {[string match sg13g2_buf_* $master]} {
        incr count(buffers)
    } elseif {[string match sg13g2_tie* $master]} {
        incr count(ties)
    } elseif {[string match sg13g2_*lgcp_* $master]} {
        incr count(gates)
    }
    set scan_area [expr {$scan_area + $area}]
}
set logic [expr {$count(all) - $count(buffers) - $count(ties) - $count(macros) - $count(boxes)}]

set report [open $out/counts.rpt w]
puts $report [format "%-34s %s" top $option(top)]
puts $report [format "%-34s %s" parameters [join $params " "]]
puts $report [format "%-34s %10d" "cells, all" $count(all)]
puts $report [format "%-34s %10d" "cells, less buffers and ties" $logic]
puts $report [format "%-34s %10d" "registers" $count(registers)]
puts $report [format "%-34s %10d" "clock gates" $count(gates)]
puts $report [format "%-34s %10d" "buffers" $count(buffers)]
puts $report [format "%-34s %10d" "ties" $count(ties)]
puts $report [format "%-34s %10d" "macros" $count(macros)]
puts $report [format "%-34s %10d" "black boxes" $count(boxes)]
puts $report [format "%-34s %10.0f" "standard cell area (um2)" $cell_area]
puts $report [format "%-34s %10.0f" "with scan flops (um2)" $scan_area]
puts $report [format "%-34s %10.0f" "macro area (um2)" $macro_area]
close $report
