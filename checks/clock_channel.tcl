# ============================================================================
# clock_channel.tcl : partition clock insertion and spread, nominal slow
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
set check clock_channel

set extract_dir [input EXTRACT_DIR $root_dir/build/owncheck/channel]
set netlist     [input CHANNEL_NETLIST $extract_dir/final.v]
set spef        [input CHANNEL_SPEF $extract_dir/final.spef]
set sdc_file    [input CHANNEL_SDC $root_dir/constraints/$partition_design.func.sdc]
require_file $check $netlist netlist
require_file $check $spef parasitics
require_file $check $sdc_file constraints

foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
}
read_verilog $netlist
link_design $partition_design
# Port budgets count from the tree's mean arrival once the tree is built
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Every gate open, the spare gates too, whose enable is tied low: their
# flops are timed as a later change that drives the enable will clock them
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_pins -hierarchical *spare_group*_gate/GATE]
read_spef $spef
puts "Netlist $netlist"
puts "Parasitics $spef"

# The budgets hold without derates
unset_timing_derate
worst_slack -max

set sinks [clock_sink_names]
set network [clock_network $partition_clock $sinks {}]
set reached [dict keys [dict get $network sinks]]
verdict [expr {[llength $reached] == [dict size $sinks]}] \
    "$partition_clock reaches [llength $reached] of [dict size $sinks] flop and SRAM clock pins"

set arrivals [rise_arrivals $reached]
set late {}
set unclocked 0
dict for {name values} $arrivals {
    if {$values eq ""} {
        incr unclocked
        continue
    }
    lappend late [list [lindex $values 0] $name]
}
if {[llength $late] == 0 || $unclocked > 0} {
    verdict 0 "clock arrival at every sink ($unclocked without)"
    finish $check
}
set late [lsort -real -index 0 $late]
lassign [lindex $late 0] first first_pin
lassign [lindex $late end] last last_pin
puts [format "Earliest %.3f ns at %s" $first $first_pin]
puts [format "Latest   %.3f ns at %s" $last $last_pin]

verdict [expr {$last <= $limit(partition_insertion_ns)}] \
    [format "insertion %.3f ns nominal from %s, at most %.2f ns" $last $partition_clock $limit(partition_insertion_ns)]
verdict [expr {$last - $first <= $limit(partition_spread_ns)}] \
    [format "spread %.3f ns nominal, at most %.2f ns" [expr {$last - $first}] $limit(partition_spread_ns)]

finish $check
