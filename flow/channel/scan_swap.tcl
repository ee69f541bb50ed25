# ============================================================================
# scan_swap.tcl : replace plain flops by their scan twins
# ============================================================================

set load_from floorplan
source [file join [file dirname [info script]] load.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Scan enable net
# ============================================================================
set enable_port [$block findBTerm $scan_enable_port]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
}

# ============================================================================
# Swap
# ============================================================================
# The kit's scan flops carry two more pins than the plain ones, so the master
# cannot be exchanged in place. Each flop is rebuilt under its own name with
# its nets, and its scan data input stays open until the chains are stitched.
set swapped [dict create]
set kept 0
set gates_joined 0

foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $old_master]} {
        continue
    }
    set new_master [$db findMaster [dict get $scan_twins $old_master]]

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $new_master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable_net
    dict incr swapped "$old_master -> [$new_master getName]"
}

# Flops that synthesis already mapped to scan cells must have a free scan enable
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCE] eq "NULL" || [$master isBlock]} {
        continue
    }
    set sce_net [[$inst findITerm SCE] getNet]
    if {$sce_net eq "NULL"} {
        [$inst findITerm SCE] connect $enable_net
        incr kept
    } elseif {$sce_net ne $enable_net} {
        if {[$master getName] ne $clock_gate_master} {
            puts "Error: [$inst getName] uses its scan enable in function"
            exit 1
        }

        # Gates that synthesis inferred come with the test enable tied low,
        # which would stop their registers in shift
        set tied_low 0
        foreach iterm [$sce_net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
                set tied_low 1
            }
        }
        if {$tied_low} {
            [$inst findITerm SCE] disconnect
            [$inst findITerm SCE] connect $enable_net
            incr gates_joined
        }
    }
}

puts "Scan swap"
dict for {pair count} $swapped {
    puts [format "  %-40s %6d" $pair $count]
}
puts [format "  %-40s %6d" "scan flops from synthesis" $kept]
puts [format "  %-40s %6d" "inferred clock gates joined to scan_en" $gates_joined]

write_db $build_dir/scan_swap.odb
