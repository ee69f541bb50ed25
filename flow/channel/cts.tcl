# ============================================================================
# cts.tcl : port buffers, clock tree and repair after it
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
load_stage spares $repair_corners

set_dont_use $repair_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ============================================================================
# Port buffers
# ============================================================================
# The scan controls sit under case analysis, which buffer_ports passes over,
# so each gets its buffer by hand
buffer_ports -inputs -outputs -buffer_cell $port_buffer

foreach port [list $scan_enable_port test_mode] {
    insert_buffer -net [get_name [get_nets -of_objects [get_ports $port]]] \
        -buffer_cell $port_buffer -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

detailed_placement

# ============================================================================
# Clock tree
# ============================================================================
clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_span \
    -distance_between_buffers $cts_buffer_distance \
    -max_skew $cts_max_skew \
    -apply_ndr none

report_cts -out_file $report_dir/cts_tree.rpt
detailed_placement

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again now that the tree stands
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack tree

# ============================================================================
# Repair
# ============================================================================
# The case ports are included so that scan_en and the reset keep their
# buffer trees within the fanout limit
repair_limits 0 0
repair_setup $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corner_slack cts

# ============================================================================
# Double width and spacing on the first levels
# ============================================================================
# The rule goes on after repair, which would otherwise meet ruled nets when
# it rebuffers the tree
create_ndr -name $clock_ndr -width *2 -spacing *2

# The port's own net and the nets of the first levels of tree buffers
proc tree_levels {port levels} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set found $nets
    for {set level 1} {$level <= $levels} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set master [[$iterm getInst] getMaster]
                if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                    continue
                }
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets [lsort -unique $next]
        lappend found {*}$nets
    }
    return $found
}

set ruled_nets [tree_levels $clock_port $clock_ndr_levels]
foreach net $ruled_nets {
    assign_ndr -ndr $clock_ndr -net [$net getName]
}
puts "Clock nets at double width and spacing: [llength $ruled_nets]"
foreach net $ruled_nets {
    puts [format "  %-40s %4d pins" [$net getName] [llength [$net getITerms]]]
}

# ============================================================================
# Tree reports
# ============================================================================
foreach corner $loaded_corners {
    report_clock_skew -setup -scenes $corner > $report_dir/cts_skew_$corner.rpt
    report_clock_latency -scenes $corner > $report_dir/cts_latency_$corner.rpt
}

# Insertion and spread are budgeted without derates, at the slow corner,
# with every gate open as in shift, since the spare gate's flops see no
# clock in func
set_case_analysis 1 [get_ports $scan_enable_port]
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay

# The SRAM clock pins are among the register clock pins
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set rise [get_property $pin arrival_max_rise]
    if {$rise ne "" && $rise ne "INF"} {
        lappend arrivals [list $rise [get_full_name $pin]]
    }
}
set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]

set tree_file [open $report_dir/cts_insertion.txt w]
foreach line [list \
    [format "Clock sinks                %6d" [llength $arrivals]] \
    [format "Earliest arrival           %6.3f ns  %s" {*}$earliest] \
    [format "Latest arrival             %6.3f ns  %s" {*}$latest] \
    [format "Nominal spread             %6.3f ns  (limit %.2f)" $spread $spread_limit] \
    [format "Insertion within limit     %6s     (limit %.2f ns)" \
         [expr {[lindex $latest 0] <= $insertion_limit ? "yes" : "no"}] $insertion_limit]] {
    puts $line
    puts $tree_file $line
}
close $tree_file

read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ============================================================================
# Buffer trees of scan_en and the reset
# ============================================================================
set tree_faults [check_control_trees]

report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt

# ============================================================================
# Spares
# ============================================================================
# The tree builder has reconnected the spare flops' and gates' clock pins, so
# from here on they are dont_touch like the other spares
foreach inst [spare_instances [ord::get_db_block]] {
    $inst setDoNotTouch 1
}
verify_spares [ord::get_db_block] $build_dir/spares.txt cts

write_db $build_dir/cts.odb

if {$tree_faults > 0} {
    exit 1
}
