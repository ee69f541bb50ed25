# ============================================================================
# timing_flat.tcl : flat setup and hold across both levels
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set mode   [input MODE func]
set corner [input CORNER slow]
set check  timing_flat_${mode}_$corner
if {![dict exists $corner_libs $corner]} {
    cannot_run $check "unknown corner $corner"
}

set extract_dir    [input EXTRACT_DIR $root_dir/build/owncheck]
set flat_top       [input FLAT_TOP $top_design]
set netlists       [input FLAT_NETLISTS [list $extract_dir/top/final.v $extract_dir/channel/final.v]]
set top_spef       [input FLAT_TOP_SPEF $extract_dir/top/final.spef]
set partition_spef [input FLAT_PARTITION_SPEF $extract_dir/channel/final.spef]
set sdc_file       [input FLAT_SDC $root_dir/constraints/$flat_top.$mode.sdc]
set report_dir     [input REPORT_DIR $extract_dir/timing]
if {[info exists ::env(FLAT_PARTITIONS)]} {
    set partitions $::env(FLAT_PARTITIONS)
} else {
    set partitions $partition_insts
}

foreach netlist $netlists {
    require_file $check $netlist netlist
}
require_file $check $top_spef parasitics
if {[llength $partitions] > 0} {
    require_file $check $partition_spef "partition parasitics"
}
require_file $check $sdc_file constraints

# ============================================================================
# Flat design
# ============================================================================
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design $flat_top
# Port budgets count from the tree's mean arrival once the tree is built
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set scale [dict get $corner_cap_scale $corner]
puts "Design $flat_top, mode $mode, corner $corner"
puts "Netlists [join $netlists {, }]"
puts "Parasitics $top_spef[expr {[llength $partitions] ? ", $partition_spef under $partitions" : ""}],\
      capacitance $scale x extracted"
read_corner_parasitics $check $corner $flat_top $top_spef $partition_spef $partitions

# ============================================================================
# Slack
# ============================================================================
file mkdir $report_dir
set report $report_dir/${flat_top}_${mode}_$corner.rpt
set file [open $report w]
puts $file "Mode $mode, corner $corner, wire capacitance $scale x extracted"
close $file
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} >> $report
report_checks -path_delay min -fields {slew cap fanout} >> $report

set setup [worst_slack -max]
set hold  [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total  [total_negative_slack -min]
foreach {name value} [list setup $setup hold $hold] {
    if {![string is double -strict $value]} {
        cannot_run $check "no $name slack from the timer (unconstrained design?)"
    }
}
verdict [expr {$setup >= 0.0}] \
    [format "%s %s setup worst slack %.3f ns, total %.3f ns, capacitance %.2f x extracted, at least 0" \
         $mode $corner $setup $setup_total $scale]
verdict [expr {$hold >= 0.0}] \
    [format "%s %s hold worst slack %.3f ns, total %.3f ns, capacitance %.2f x extracted, at least 0" \
         $mode $corner $hold $hold_total $scale]
puts "Paths in $report"

finish $check
