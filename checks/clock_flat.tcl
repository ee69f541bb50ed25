# ============================================================================
# clock_flat.tcl : flat clock insertion, skew and spread across levels
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
set check clock_flat

# The final netlists and parasitics of both levels, from extract.tcl or from
# the sign-off run. With FLAT_PARTITIONS empty the same walk runs on one
# level alone.
set extract_dir    [input EXTRACT_DIR $root_dir/build/owncheck]
set flat_top       [input FLAT_TOP $top_design]
set netlists       [input FLAT_NETLISTS [list $extract_dir/top/final.v $extract_dir/channel/final.v]]
set top_spef       [input FLAT_TOP_SPEF $extract_dir/top/final.spef]
set partition_spef [input FLAT_PARTITION_SPEF $extract_dir/channel/final.spef]
set sdc_file       [input FLAT_SDC $root_dir/constraints/$top_design.func.sdc]
set clock_port     [input FLAT_CLOCK $top_clock_port]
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
# Flat design at the slow corner
# ============================================================================
# Every clock budget holds at the slow corner, the nominal ones included,
# which are nominal only in being taken without derates
set corner slow
set scale [dict get $corner_cap_scale $corner]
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

# Every gate open, the spare gates too, whose enable is tied low: their
# flops are timed as a later change that drives the enable will clock them
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_pins -hierarchical *spare_group*_gate/GATE]
puts "Design $flat_top, netlists [join $netlists {, }]"
puts "Parasitics $top_spef[expr {[llength $partitions] ? ", $partition_spef under $partitions" : ""}],\
      capacitance $scale x extracted"
read_corner_parasitics $check $corner $flat_top $top_spef $partition_spef $partitions

# ============================================================================
# Clock network
# ============================================================================
set sinks [clock_sink_names]
set entries [lmap inst $partitions {string cat $inst / $partition_clock}]
set network [clock_network $clock_port $sinks $entries]
set children [dict get $network children]
set reached [dict keys [dict get $network sinks]]
puts "Clock $clock_port reaches [llength $reached] of [dict size $sinks] flop and SRAM clock pins\
      through [dict size $children] driver pins"
verdict [expr {[llength $reached] > 0}] "$clock_port reaches [llength $reached] flop and SRAM clock pins"
foreach entry $entries {
    verdict [dict exists $network behind $entry] "$clock_port reaches the partition pin $entry"
}

# Arrivals are read only once the timer has run
worst_slack -max

# ============================================================================
# Late-derated insertion and skew
# ============================================================================
set nodes [concat [dict keys $children] $reached]
set derated [rise_arrivals $nodes]
set unclocked [lmap name $nodes {
    if {[dict get $derated $name] ne ""} { continue }
    set name
}]
if {[llength $unclocked] > 0} {
    verdict 0 "clock arrival at every pin of the network ([llength $unclocked] without: [lrange $unclocked 0 2])"
    finish $check
}

set latest -Inf
set latest_pin ""
foreach name $reached {
    set late [lindex [dict get $derated $name] 0]
    if {$late > $latest} {
        set latest $late
        set latest_pin $name
    }
}
verdict [expr {$latest <= $limit(flat_insertion_ns)}] \
    [format "insertion %.3f ns late-derated at %s, %s, capacitance %.2f x extracted, at most %.1f ns" \
         $latest $latest_pin $corner $scale $limit(flat_insertion_ns)]

lassign [tree_skew [dict get $network root] $children $derated] skew latest_late earliest_early
puts [format "Latest late %.3f ns, earliest early %.3f ns, %.3f ns apart before the common path" \
          $latest_late $earliest_early [expr {$latest_late - $earliest_early}]]
verdict [expr {$skew <= $limit(flat_skew_ns)}] \
    [format "skew %.3f ns, latest late minus earliest early less common path, %s,\
             capacitance %.2f x extracted, at most %.1f ns" $skew $corner $scale $limit(flat_skew_ns)]

# ============================================================================
# Nominal spread and partition pins
# ============================================================================
unset_timing_derate
worst_slack -max
set names $reached
foreach entry $entries {
    lappend names {*}[dict get $network behind $entry]
}
set nominal [rise_arrivals $names]

set arrivals [lmap name $reached {lindex [dict get $nominal $name] 0}]
set first [tcl::mathfunc::min {*}$arrivals]
set last [tcl::mathfunc::max {*}$arrivals]
set first_pin [lindex $reached [lsearch -exact -real $arrivals $first]]
set last_pin [lindex $reached [lsearch -exact -real $arrivals $last]]
puts [format "Nominal arrivals %.3f ns at %s to %.3f ns at %s" $first $first_pin $last $last_pin]
verdict [expr {$last - $first <= $limit(flat_spread_ns)}] \
    [format "nominal spread %.3f ns, %s, capacitance %.2f x extracted, at most %.1f ns" \
         [expr {$last - $first}] $corner $scale $limit(flat_spread_ns)]

foreach entry $entries {
    set loads [dict get $network behind $entry]
    if {[llength $loads] == 0} {
        verdict 0 "no cell behind the partition pin $entry"
        continue
    }
    set arrival [tcl::mathfunc::max {*}[lmap name $loads {lindex [dict get $nominal $name] 0}]]
    verdict [expr {$arrival <= $limit(port_to_partition_ns)}] \
        [format "%s to %s %.3f ns nominal at the first cell inside, %s, capacitance %.2f x extracted,\
                 at most %.1f ns" $clock_port $entry $arrival $corner $scale $limit(port_to_partition_ns)]
}

finish $check
