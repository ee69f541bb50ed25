# ============================================================================
# synth.tcl : netlist of a mutated RTL copy for its proof
# ============================================================================

# Words are KEY=VALUE: top, files, out and threads once each, lib and box as
# often as needed. The file list holds one path a line.
set libs  {}
set boxes {}
foreach word $argv {
    set at    [string first = $word]
    set key   [string range $word 0 [expr {$at - 1}]]
    set value [string range $word [expr {$at + 1}] end]
    switch -- $key {
        lib     { lappend libs $value }
        box     { lappend boxes $value }
        default { set option($key) $value }
    }
}
foreach key {top files out threads} {
    if {![info exists option($key)]} { error "synth.tcl: $key=VALUE is missing" }
}
set_thread_count $option(threads)

foreach lib $libs {
    read_liberty $lib
}

set sources {}
set list [open $option(files)]
foreach line [split [read $list] \n] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list

set read_options [list -top $option(top)]
foreach box $boxes { lappend read_options -blackbox $box }
read_rtl {*}$read_options $sources

# Registers keep their cells and names, so the checker can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

synthesize -stages $option(out)/stages
write_hints $option(out)/stages
write_netlist $option(out)/net.v
