# ============================================================================
# cts.tcl : clk_smp H-tree, quarter trees and repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views.tcl]
set_thread_count $thread_count

load_stage spares $repair_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc center_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# One tree cell by odb, placed, with its input on in_net and its output on
# out_net
proc tree_cell {name master_name x y in_net out_net} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $in_net
    [$inst findITerm X] connect $out_net
    lappend ::tree_cells $inst
    return $inst
}

proc tree_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    lappend ::tree_nets $net
    return $net
}
set tree_cells {}
set tree_nets  {}

# ============================================================================
# Port buffers
# ============================================================================
# Every switching port gets a buffer of its own next to it, legalized into
# the nearest row: the sample inputs' buffers into the west margin, the
# others into the top column.
set core [$block getCoreArea]
set rows_x0 1e12
foreach row [$block getRows] {
    set rows_x0 [expr {min($rows_x0, [[$row getBBox] xMin])}]
}
set port_master [[ord::get_db] findMaster $port_buffer]
set port_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} \
            || $name in [list $clock_port $register_clock_port]} {
        continue
    }
    set box [$bterm getBBox]

    # The port keeps its own net name, and the logic's net is renamed, so a
    # netlist written from the layout does not join the two by name.
    set inst [odb::dbInst_create $block $port_master port_buffer_$port_count]
    $net rename port_net_$port_count
    set port_net [odb::dbNet_create $block $name]
    $bterm disconnect
    $bterm connect $port_net
    if {[$bterm getIoType] eq "INPUT"} {
        [$inst findITerm A] connect $port_net
        [$inst findITerm X] connect $net
    } else {
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $port_net
    }
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, $rows_x0), [$core xMax] - [$port_master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr port_count
}
puts "Port buffers: $port_count"
detailed_placement

# ============================================================================
# Sinks by quarter
# ============================================================================
# u_chK spans quarter K of the die height; each top sink of clk_smp joins the
# quarter of its own height, a clock gate's registers that of the gate.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        lappend partitions $inst
    }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

set root_net [[$block findBTerm $clock_port] getNet]
lassign [center_of [[$block findBTerm $clock_port] getBBox]] port_x port_y

set pin_y {}
set partition_boxes {}
foreach inst $partitions {
    lassign [center_of [[$inst findITerm clk] getBBox]] x y
    lappend pin_y $y
    set box [$inst getBBox]
    lappend partition_boxes [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Bands end halfway across each channel; the outer ones run to the die edge
proc quarter_of {y} {
    for {set index 0} {$index < 3} {incr index} {
        set upper_bottom [lindex $::partition_boxes $index 0]
        set lower_top    [lindex $::partition_boxes [expr {$index + 1}] 1]
        if {$y >= ($upper_bottom + $lower_top) / 2.0} {
            return $index
        }
    }
    return 3
}

set quarter_sinks [lrepeat 4 {}]
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $partition} {
        continue
    }
    lassign [center_of [$inst getBBox]] x y
    set index [quarter_of $y]
    lset quarter_sinks $index [concat [lindex $quarter_sinks $index] [list $iterm]]
}
for {set index 0} {$index < 4} {incr index} {
    puts [format "quarter %d: %4d top sinks of %s" $index [llength [lindex $quarter_sinks $index]] $clock_port]
}

# ============================================================================
# H-tree
# ============================================================================
# Trunk on the column's first sites, spine centre halfway between the outer
# partition pins, so that each of the four branches is the same length.
set column_x0 1e12
foreach row [$block getRows] {
    if {![string match MARGIN_ROW_* [$row getName]]} {
        set column_x0 [expr {min($column_x0, [[$row getBBox] xMin] / double($dbu))}]
    }
}
set trunk_x  [expr {$column_x0 + $trunk_column_offset}]
set center_y [expr {([lindex $pin_y 0] + [lindex $pin_y 3]) / 2.0}]
set north_y  [expr {([lindex $pin_y 0] + [lindex $pin_y 1]) / 2.0}]
set south_y  [expr {([lindex $pin_y 2] + [lindex $pin_y 3]) / 2.0}]
puts [format "H-tree: port (%.1f, %.1f), trunk x %.1f, centre y %.1f, spine ends y %.1f and %.1f" \
    $port_x $port_y $trunk_x $center_y $north_y $south_y]

foreach iterm [$root_net getITerms] {
    $iterm disconnect
}

set trunk_net [tree_net clk_smp_trunk]
tree_cell clk_smp_root $trunk_buffer [expr {$port_x - 20.0}] $port_y $root_net $trunk_net

set spine_nets {}
foreach side {north south} side_y [list $north_y $south_y] {
    set spine_net [tree_net clk_smp_spine_$side]
    tree_cell clk_smp_centre_$side $trunk_buffer $trunk_x $center_y $trunk_net $spine_net
    lappend spine_nets $spine_net $side_y
}

for {set index 0} {$index < 4} {incr index} {
    set spine_net [lindex $spine_nets [expr {2 * ($index / 2)}]]
    set spine_y   [lindex $spine_nets [expr {2 * ($index / 2) + 1}]]
    set branch_net [tree_net clk_smp_branch$index]
    tree_cell clk_smp_split$index $trunk_buffer $trunk_x $spine_y $spine_net $branch_net

    # The tap drives the partition pin, and the quarter's chain
    set tap_y [lindex $pin_y $index]
    set pin_net [tree_net clk_smp_ch$index]
    tree_cell clk_smp_tap$index $tap_buffer $trunk_x $tap_y $branch_net $pin_net
    [[lindex $partitions $index] findITerm clk] connect $pin_net

    set quarter_net [tree_net clk_smp_quarter$index]
    tree_cell clk_smp_quarter_root$index $quarter_root_buffer [expr {$trunk_x + 12.0}] $tap_y \
        $branch_net $quarter_net
    foreach iterm [lindex $quarter_sinks $index] {
        $iterm connect $quarter_net
    }
}
set ruled_nets [list $root_net {*}$tree_nets]
set ruled_nets [lsearch -all -inline -not -glob [lmap net $ruled_nets {$net getName}] *quarter*]

detailed_placement
foreach inst $tree_cells {
    $inst setPlacementStatus FIRM
}

# ============================================================================
# Quarter and clk_reg trees
# ============================================================================
# Only the quarter nets, the gated nets and clk_reg are built; the H-tree
# above them stays as placed.
set tree_roots {}
for {set index 0} {$index < 4} {incr index} {
    lappend tree_roots clk_smp_quarter$index
}
lappend tree_roots [[[$block findBTerm $register_clock_port] getNet] getName]
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        lappend tree_roots [[[$inst findITerm GCLK] getNet] getName]
    }
}

clock_tree_synthesis \
    -clk_nets $tree_roots \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_span \
    -max_skew $cts_max_skew \
    -apply_ndr none

report_cts -out_file $report_dir/cts_tree.rpt
detailed_placement

foreach name [lmap inst $tree_cells {$inst getName}] {
    if {[$block findInst $name] eq "NULL"} {
        error "the tree builder removed $name"
    }
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack tree

# ============================================================================
# Matching the quarters to the partitions
# ============================================================================
# Nominal arrivals at the slow corner. Each quarter's registers should see
# the clock as late as the registers inside its partition, so buffers are
# strung ahead of the quarter root until their mean arrival meets the
# partition pin's arrival plus the partition's own insertion.
proc nominal_derates {} {
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate -early 1.0 $kind
        set_timing_derate -late  1.0 $kind
    }
}

proc rise_arrival {pin_name} {
    set value [get_property [get_pins $pin_name] arrival_max_rise]
    if {$value eq "" || $value eq "INF"} {
        return ""
    }
    return $value
}

proc mean_arrival {pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [rise_arrival $pin]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Clock pins of the registers and SRAMs below a net, through tree buffers;
# clock gates met on the way are left in the variable named by gates_var
proc sinks_below {net gates_var} {
    upvar $gates_var gates
    set gates {}
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[string match *lgcp* $master]} {
                lappend gates $inst
            } else {
                lappend found [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $found
}

# Arrival at the output of a net's driver
proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [rise_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    error "[$net getName] has no driver"
}

# Nets from the tap to the quarter root's output, in the order of the chain
proc chain_nets {index} {
    set net [$::block findNet clk_smp_branch$index]
    set nets [list $net]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {[$iterm isInputSignal] && ([string match clk_smp_delay${index}_* $name] \
                    || $name eq "clk_smp_quarter_root$index")} {
                set next [[[$iterm getInst] findITerm X] getNet]
            }
        }
        if {$next eq ""} {
            return $nets
        }
        lappend nets $next
        set net $next
    }
}

# The last chain cell of a quarter taken out, its loads moved up the chain
proc drop_chain_cell {index} {
    set root [$::block findInst clk_smp_quarter_root$index]
    set net [[$root findITerm A] getNet]
    set cell ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set cell [$iterm getInst]
        }
    }
    if {$cell eq "" || ![string match clk_smp_delay${index}_* [$cell getName]]} {
        return 0
    }
    set upstream [[$cell findITerm A] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $upstream
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    return 1
}

set gate_quarter {}
for {set index 0} {$index < 4} {incr index} {
    set quarter_pins($index) [sinks_below [$block findNet clk_smp_quarter$index] gates]
    foreach gate $gates {
        dict set gate_quarter $gate $index
    }
}

# ============================================================================
# Clock gates fed early from the chain
# ============================================================================
# The tree builder clocks a gate as if it were a register, so the gate's own
# tree comes on top and its registers run late. Each gate gets a feed buffer
# of its own at the tap, on the chain net that lets its registers meet the
# same mean arrival as the rest of its quarter.
set feeds {}
set feed_number 0
dict for {gate index} $gate_quarter {
    set gated_pins [sinks_below [[$gate findITerm GCLK] getNet] inner_gates]
    set feed_net [tree_net clk_smp_gate_clock$feed_number]
    set root [$block findInst clk_smp_quarter_root$index]
    lassign [center_of [$root getBBox]] x y
    set feed [tree_cell clk_smp_gate_feed$feed_number $tap_buffer [expr {$x + 8.0}] $y \
                  [$block findNet clk_smp_branch$index] $feed_net]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $feed_net
    dict set feeds $feed [list $gate $index $gated_pins]
    incr feed_number
}
detailed_placement

# ============================================================================
# Chains and feeds in rounds
# ============================================================================
# Arrivals are taken with every gate open, as in shift, so that the spare
# gate's flops, which see no clock in func, are balanced with the rest
set_case_analysis 1 [get_ports $scan_enable_port]
nominal_derates
set feed_delays 0
set chain_count [lrepeat 4 0]
set step $chain_step_guess
set last_gaps {}
set last_added {}
for {set round 0} {$round <= $chain_rounds} {incr round} {
    estimate_parasitics -placement
    set gaps {}
    set target {}
    for {set index 0} {$index < 4} {incr index} {
        set pin_arrival [rise_arrival u_ch$index/clk]
        set mean [mean_arrival $quarter_pins($index)]
        lappend target [expr {$pin_arrival + $partition_insertion}]
        set gap [expr {[lindex $target end] - $mean}]
        lappend gaps $gap
        puts [format "round %d quarter %d: pin %.3f ns, %d registers at %.3f ns mean, short by %+.3f ns, %d chain cells" \
            $round $index $pin_arrival [llength $quarter_pins($index)] $mean $gap \
            [expr {[llength [chain_nets $index]] - 2}]]
    }

    # Step size learnt from the cells that the last round added
    set measured {}
    foreach gap $gaps last $last_gaps added $last_added {
        if {$added > 2} {
            lappend measured [expr {($last - $gap) / $added}]
        }
    }
    if {[llength $measured] > 0} {
        set step [expr {max(0.05, [tcl::mathop::+ {*}$measured] / [llength $measured])}]
        puts [format "chain step %.3f ns a cell" $step]
    }

    # A chain grows or shrinks at its root end, which shifts the index of
    # every net below, so feeds move only in rounds that leave the chains
    # alone
    set needed_cells [lmap gap $gaps {expr {int(round($gap / $step))}}]
    set chains_settled [expr {[lsearch -not -exact $needed_cells 0] < 0}]

    set changed 0
    dict for {feed record} $feeds {
        lassign $record gate index gated_pins
        set nets [chain_nets $index]
        set current [lsearch -exact $nets [[$feed findITerm A] getNet]]
        set mean [mean_arrival $gated_pins]
        set gap [expr {[lindex $target $index] - $mean}]

        # The chain's steps are uneven, so the feed takes the net whose own
        # arrival, plus what the gate's branch adds below it, meets the target
        set below [expr {$mean - [net_arrival [lindex $nets $current]]}]
        set wanted $current
        set best [expr {abs($gap)}]
        for {set candidate 0} {$candidate <= [llength $nets] - 2} {incr candidate} {
            set miss [expr {abs([net_arrival [lindex $nets $candidate]] + $below - [lindex $target $index])}]
            if {$miss < $best - 0.005} {
                set best $miss
                set wanted $candidate
            }
        }
        puts [format "round %d %s: %d registers at %.3f ns mean, short by %+.3f ns, chain net %d" \
            $round [$gate getName] [llength $gated_pins] $mean $gap $current]
        if {$wanted != $current && $round < $chain_rounds && $chains_settled} {
            [$feed findITerm A] disconnect
            [$feed findITerm A] connect [lindex $nets $wanted]
            incr changed
        }

        # A gate with a shallow branch, such as the spare gate, can still be
        # early at the chain's end: it gets a delay buffer of its own ahead
        # of its clock pin
        set last [expr {[llength $nets] - 2}]
        set short [expr {[lindex $target $index] - [net_arrival [lindex $nets $wanted]] - $below}]
        if {$wanted == $last && $short > $step / 2 && $round < $chain_rounds && $chains_settled} {
            set gate_name [$gate getName]
            insert_buffer -buffer_cell $chain_buffer -load_pins [get_pins $gate_name/CLK] \
                -buffer_name clk_smp_gate_delay${feed_delays} -net_name clk_smp_gate_delay${feed_delays}
            puts [format "round %d %s: short by %+.3f ns at the chain's end, delay buffer %d added" \
                $round $gate_name $short $feed_delays]
            incr feed_delays
            incr changed
        }
    }

    if {$round == $chain_rounds} {
        break
    }
    set last_gaps $gaps
    set last_added {}
    for {set index 0} {$index < 4} {incr index} {
        set needed [lindex $needed_cells $index]
        lappend last_added $needed
        for {set cell $needed} {$cell < 0} {incr cell} {
            incr changed [drop_chain_cell $index]
        }
        set root [$block findInst clk_smp_quarter_root$index]
        lassign [center_of [$root getBBox]] x y
        for {set cell 0} {$cell < $needed} {incr cell} {
            set number [lindex $chain_count $index]
            insert_buffer -buffer_cell $chain_buffer \
                -load_pins [get_pins clk_smp_quarter_root$index/A] \
                -location [list [expr {$x - 6.0}] $y] \
                -buffer_name clk_smp_delay${index}_$number -net_name clk_smp_delay${index}_$number
            lset chain_count $index [expr {$number + 1}]
            incr changed
        }
    }
    if {$changed == 0} {
        break
    }
    detailed_placement
}

# ============================================================================
# clk_reg gates lifted up their tree
# ============================================================================
# The small tree has no chain to feed from, so each gate moves up to the
# tree net whose arrival lets its registers meet the mean of the others.
set reg_root [[$block findBTerm $register_clock_port] getNet]
set reg_pins [sinks_below $reg_root reg_gates]
estimate_parasitics -placement
set reg_mean [mean_arrival $reg_pins]

proc driver_output {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

foreach gate $reg_gates {
    set gate_name [$gate getName]
    set gated_pins [sinks_below [[$gate findITerm GCLK] getNet] inner_gates]
    set gate_arrival [rise_arrival $gate_name/CLK]
    set wanted [expr {$gate_arrival - ([mean_arrival $gated_pins] - $reg_mean)}]

    # Tree nets from the gate's own up to the port's, with their arrivals
    set best ""
    set best_error 1e9
    set net [[$gate findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [driver_output $net]
        set arrival [expr {$driver eq "" ? 0.0 \
            : [rise_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]}]
        # A net may take the gate only while it stays within the fanout limit of 8
        set room [expr {$net eq [[$gate findITerm CLK] getNet] || [load_count $net] < 8}]
        if {$room && abs($arrival - $wanted) < $best_error} {
            set best $net
            set best_error [expr {abs($arrival - $wanted)}]
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$best ne [[$gate findITerm CLK] getNet]} {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $best
    }
    puts [format "%s: clock wanted at %.3f ns, on net %s" $gate_name $wanted [$best getName]]
}

# Tree cells that drove only a gate now drive nothing
set removed 1
set dropped 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            continue
        }
        set out [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
        if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} {
            continue
        }
        set loads 0
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$out getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
            incr removed
            incr dropped
        }
    }
}
puts "tree cells left without loads and removed: $dropped"

estimate_parasitics -placement
for {set index 0} {$index < 4} {incr index} {
    puts [format "quarter %d: registers at %.3f ns mean, aim %.3f ns" \
        $index [mean_arrival $quarter_pins($index)] [lindex $target $index]]
}

# The hand-built cells are kept from the repairs
foreach inst [$block getInsts] {
    if {[string match clk_smp_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
foreach name $ruled_nets {
    set_dont_touch [get_nets $name]
}

read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack matched

# ============================================================================
# Repair
# ============================================================================
# The case ports are included so that scan_en and the resets get buffer trees
repair_limits $cap_margin $slew_margin
repair_setup $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corner_slack cts

# ============================================================================
# Double width and spacing on the H-tree
# ============================================================================
# The rule goes on after repair, which would otherwise meet ruled nets
create_ndr -name $clock_ndr -width *2 -spacing *2
foreach name $ruled_nets {
    assign_ndr -ndr $clock_ndr -net $name
}
puts "H-tree nets at double width and spacing: [llength $ruled_nets]"

# ============================================================================
# Tree reports
# ============================================================================
foreach corner $loaded_corners {
    report_clock_skew -setup -scenes $corner > $report_dir/cts_skew_$corner.rpt
    report_clock_latency -scenes $corner > $report_dir/cts_latency_$corner.rpt
}
report_tree cts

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
