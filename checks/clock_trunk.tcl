# ============================================================================
# clock_trunk.tcl : double-width clock trunk of a partition or the top
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set level [input LEVEL channel]
set check clock_trunk_$level
if {$level eq "channel"} {
    set layout [input LAYOUT $root_dir/build/channel/final.def]
    set lefs   [list $tech_lef $cell_lef {*}$sram_lefs]
    set port   $partition_clock
} elseif {$level eq "top"} {
    set layout [input LAYOUT $root_dir/build/top/final.def]
    set lefs   [list $tech_lef $cell_lef {*}$sram_lefs \
                    [input PARTITION_LEF $root_dir/build/channel/views/$partition_design.lef]]
    set port   $top_clock_port
} else {
    cannot_run clock_trunk "unknown level $level"
}
load_layout $check $layout $lefs
puts "Layout $layout"

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set bterm [$block findBTerm $port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    cannot_run $check "no net on the clock port $port"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# ============================================================================
# Trunk nets
# ============================================================================
# In a partition the trunk is the clock pin's net and the given number of
# levels below it. At the top it is every net from the clock port to each
# partition's clock pin.
set trunk [dict create]
if {$level eq "channel"} {
    set current [list [$bterm getNet]]
    for {set depth 0} {$depth <= $limit(trunk_levels)} {incr depth} {
        set next {}
        foreach net $current {
            dict set trunk [$net getName] $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set cell [[$inst getMaster] getName]
                if {![regexp {_(buf|inv)_} $cell]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set current $next
    }
} else {
    set reached 0
    foreach name $partition_insts {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            cannot_run $check "no partition instance $name"
        }
        set net [[$inst findITerm $partition_clock] getNet]
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            dict set trunk [$net getName] $net
            if {[$net getName] eq [[$bterm getNet] getName]} {
                incr reached
                break
            }
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                break
            }
            set inputs [signal_inputs [$driver getInst]]
            if {[llength $inputs] != 1} {
                break
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
    verdict [expr {$reached == [llength $partition_insts]}] \
        "$reached of [llength $partition_insts] partition clock pins traced to $port through buffers"
}

# ============================================================================
# Width of each trunk net
# ============================================================================
set routed_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routed_layers $layer
    }
}

dict for {name net} $trunk {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        verdict 0 "trunk net $name is not routed"
        continue
    }
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        verdict 0 "trunk net $name routed at default width, no wider rule"
        continue
    }
    set narrow {}
    set widths {}
    foreach layer $routed_layers {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            continue
        }
        set factor [expr {double([$layer_rule getWidth]) / [$layer getWidth]}]
        lappend widths [format "%s %.2f" [$layer getName] [um [$layer_rule getWidth]]]
        if {$factor < $limit(trunk_width_factor) - 1e-6} {
            lappend narrow [format "%s %.2fx" [$layer getName] $factor]
        }
    }
    verdict [expr {[llength $widths] > 0 && [llength $narrow] == 0}] \
        "trunk net $name under [$rule getName], at least $limit(trunk_width_factor) times minimum width ([llength $narrow] layers narrower: $narrow)"
}
puts "Trunk nets: [dict size $trunk]"
verdict [expr {[dict size $trunk] > $limit(trunk_levels)}] \
    "[dict size $trunk] trunk nets found below $port, at least [expr {$limit(trunk_levels) + 1}]"

finish $check
