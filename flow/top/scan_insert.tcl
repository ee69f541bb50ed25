# ============================================================================
# scan_insert.tcl : swap the top's flops for scan flops
# ============================================================================
# Runs on the floorplan, before the power grid. Scan data inputs stay open
# until the chains are stitched after the first global placement.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views.tcl]
set_thread_count $thread_count

read_timing_views
read_db $build_dir/floorplan.odb
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $scan_enable_net
}

set swapped [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_swap $master_name]} {
        continue
    }
    set scan_master [$db findMaster [dict get $scan_swap $master_name]]

    # Keep name and connections, then rebuild the flop on the scan master
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable_net
    dict incr swapped $master_name
}

set total 0
dict for {master count} $swapped {
    puts [format "%-18s -> %-18s %6d" $master [dict get $scan_swap $master] $count]
    incr total $count
}
puts "swapped $total flops"

# Clock gates that synthesis inferred come with the test enable tied low,
# which would stop their registers in shift
set gates_joined 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set test_enable [$inst findITerm SCE]
    set tied_low 0
    foreach iterm [[$test_enable getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
            set tied_low 1
        }
    }
    if {$tied_low} {
        $test_enable disconnect
        $test_enable connect $scan_enable_net
        incr gates_joined
    }
}
puts "joined $gates_joined inferred clock gates to $scan_enable_port"

# Supply pins of the new cells join the grid in the power stage
write_db $build_dir/scan.odb
puts "wrote $build_dir/scan.odb"
