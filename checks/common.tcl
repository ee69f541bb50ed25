# ============================================================================
# common.tcl : limits, inputs and verdicts shared by the checks
# ============================================================================

set root_dir [file normalize [file join [file dirname [info script]] ..]]

proc input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ============================================================================
# Kit
# ============================================================================
set kit_dir         $::env(PDK_ROOT)/ihp-sg13g2
set cell_dir        $kit_dir/libs.ref/sg13g2_stdcell
set sram_dir        $kit_dir/libs.ref/sg13g2_sram
set tech_lef        $cell_dir/lef/sg13g2_tech.lef
set cell_lef        $cell_dir/lef/sg13g2_stdcell.lef
set rcx_rules       $kit_dir/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set history_sram    RM_IHPSG13_1P_256x64_c2_bm_bist
set tag_sram        RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_lefs       [list $sram_dir/lef/$history_sram.lef $sram_dir/lef/$tag_sram.lef]

# Cell and SRAM Liberty by corner. The SRAMs have no -40 C view, so their
# -55 C view stands in at the fast corner.
set corner_libs [dict create \
    slow    [list $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $sram_dir/lib/${history_sram}_slow_1p08V_125C.lib \
                  $sram_dir/lib/${tag_sram}_slow_1p08V_125C.lib] \
    typical [list $cell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $sram_dir/lib/${history_sram}_typ_1p20V_25C.lib \
                  $sram_dir/lib/${tag_sram}_typ_1p20V_25C.lib] \
    fast    [list $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $sram_dir/lib/${history_sram}_fast_1p32V_m55C.lib \
                  $sram_dir/lib/${tag_sram}_fast_1p32V_m55C.lib]]

# ============================================================================
# Design
# ============================================================================
set top_design       rte_top
set partition_design rte_channel
set partition_insts  {u_ch0 u_ch1 u_ch2 u_ch3}
set top_clock_port   clk_smp
set partition_clock  clk

# ============================================================================
# Limits from the design specification, sections 7 to 9
# ============================================================================
# Floorplan
set limit(partition_utilization) {0.515 0.525}
set limit(top_die_area_um2)     5920000
set limit(partition_ratio)       2.0
set limit(ratio_tolerance)       0.01
set limit(channel_um)            25.0
set limit(top_spare_share)       {0.015 0.025}
set limit(tap_layer)             TopMetal2
set limit(taps_north)            {VDD VSS VDD VSS VDD}
set limit(taps_south)            {VSS VDD VSS VDD VSS}

# Clock, slow corner
set limit(flat_insertion_ns)     5.1
set limit(flat_skew_ns)          0.6
set limit(flat_spread_ns)        0.2
set limit(port_to_partition_ns)  1.5
set limit(partition_insertion_ns) 2.2
set limit(partition_spread_ns)   0.15
set limit(trunk_width_factor)    2.0
set limit(trunk_levels)          2

# Power, at 1.25 times peak power
set limit(power_factor)          1.25
set limit(ir_partition_pct)      0.75
set limit(ir_top_pct)            1.25
set limit(em_share)              0.5

# ============================================================================
# Verdicts
# ============================================================================
# Each item prints one PASS or FAIL line. A check that cannot read its input
# prints FAIL and stops with status 2, so a missing file never passes.
set failures 0
set passes 0

proc verdict {ok text} {
    if {$ok} {
        puts "PASS  $text"
        incr ::passes
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

proc cannot_run {check reason} {
    puts "FAIL  $check: cannot run, $reason"
    exit 2
}

proc require_file {check path what} {
    if {![file exists $path]} {
        cannot_run $check "$what $path does not exist"
    }
}

proc finish {check} {
    if {$::failures > 0 || $::passes == 0} {
        puts "FAIL  $check: $::failures of [expr {$::failures + $::passes}] items failed"
        exit 1
    }
    puts "PASS  $check: all $::passes items passed"
    exit 0
}

# ============================================================================
# Layout loading
# ============================================================================
# A layout is read from its DEF with the given LEFs, or from a saved
# database when the layout tool runs the check.
proc load_layout {check layout lefs} {
    require_file $check $layout layout
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
        return
    }
    foreach lef $lefs {
        require_file $check $lef LEF
        read_lef $lef
    }
    read_def $layout
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# ============================================================================
# Corner parasitics
# ============================================================================
# Corner factors on extracted capacitance, as the flow and sign-off use them
source [file join $root_dir flow parasitics.tcl]

set cap_units [dict create FF 1e-15 PF 1e-12 NF 1e-9 UF 1e-6]

# Copies a nominal SPEF with the corner's factor on its *C_UNIT line, because
# the timer has no scale of its own. A unit that is not a power of ten marks
# a copy that is already scaled and would be scaled twice, so it is refused.
# The capacitance of each net that lies wholly in the file (no port, no
# partition pin, a plain name) is summed for read_corner_parasitics.
proc scaled_spef_copy {check spef corner} {
    global corner_cap_scale cap_units partition_design
    set scale [dict get $corner_cap_scale $corner]
    set in [open $spef]
    set out [file tempfile copy spef_$corner.spef]
    set names [dict create]
    set totals [dict create]
    set unit ""
    set problem ""
    set section ""
    set net ""
    while {[gets $in line] >= 0} {
        switch -glob -- $line {
            {\*C_UNIT*} {
                if {![regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value name] ||
                    ![string is double -strict $value] || $value <= 0 ||
                    ![dict exists $cap_units [string toupper $name]]} {
                    set problem "has an unreadable line '$line'"
                    break
                }
                set exponent [expr {log10($value)}]
                if {abs($exponent - round($exponent)) > 1e-9} {
                    set problem "has *C_UNIT $value $name, so it is already scaled"
                    break
                }
                set unit [expr {$value * [dict get $cap_units [string toupper $name]]}]
                set line "*C_UNIT [expr {$value * $scale}] $name"
            }
            {\*NAME_MAP*} {
                set section names
            }
            {\*PORTS*} {
                set section ""
            }
            {\*D_NET *} {
                regexp {^\*D_NET\s+(\S+)} $line -> token
                set net [expr {[dict exists $names $token] ? [dict get $names $token] : $token}]
                set whole [expr {[string first "\\" $net] < 0}]
                set total 0.0
                set section connections
            }
            {\*CAP*} {
                set section capacitance
            }
            {\*RES*} {
                set section ""
            }
            {\*END*} {
                if {$net ne "" && $whole} {
                    dict set totals $net $total
                }
                set net ""
                set section ""
            }
            {\*P *} {
                set whole 0
            }
            default {
                if {$section eq "capacitance"} {
                    set total [expr {$total + [lindex [split [string trimright $line]] end]}]
                } elseif {$section eq "connections" && [string match "*\\*D $partition_design*" $line]} {
                    set whole 0
                } elseif {$section eq "names" && [regexp {^(\S+)\s+(\S+)} $line -> token name]} {
                    dict set names $token $name
                }
            }
        }
        puts $out $line
    }
    close $in
    close $out
    if {$problem eq "" && $unit eq ""} {
        set problem "has no *C_UNIT line"
    }
    if {$problem ne ""} {
        file delete $copy
        cannot_run $check "$spef $problem"
    }
    return [dict create path $copy scale $scale unit $unit totals $totals]
}

# Reads the top's SPEF and the partition's under each copy at the corner's
# factor. Each read must leave the timer with that factor times the summed
# capacitance of the file's own nets, so a factor lost on the way, or
# capacitance the timer drops, fails here.
proc read_corner_parasitics {check corner design top_spef partition_spef partitions} {
    set copies [list [scaled_spef_copy $check $top_spef $corner]]
    set reads [list $design "" [lindex $copies 0]]
    if {[llength $partitions] > 0} {
        lappend copies [scaled_spef_copy $check $partition_spef $corner]
        foreach inst $partitions {
            lappend reads $inst $inst/ [lindex $copies end]
        }
    }

    set scene [sta::cmd_scene]
    foreach {label prefix copy} $reads {
        if {$prefix eq ""} {
            read_spef [dict get $copy path]
        } else {
            read_spef -path $label [dict get $copy path]
        }
        set scale [dict get $copy scale]
        set extracted 0.0
        set read 0.0
        set missing 0
        dict for {name total} [dict get $copy totals] {
            set net [get_nets -quiet $prefix$name]
            if {$net eq ""} {
                incr missing
                continue
            }
            set extracted [expr {$extracted + $total * [dict get $copy unit]}]
            set read [expr {$read + [$net wire_capacitance $scene max]}]
        }
        set count [dict size [dict get $copy totals]]
        set ratio [expr {$extracted > 0.0 ? $read / $extracted : 0.0}]
        verdict [expr {$missing == 0 && $extracted > 0.0 && abs($ratio - $scale) <= 0.001 * $scale}] \
            [format "%s parasitics at %.3f x extracted capacitance, %s factor %.2f\
                     (%.2f of %.2f pF on %d nets, %d not in the design)" \
                 $label $ratio $corner $scale [expr {$read * 1e12}] [expr {$extracted * 1e12}] \
                 $count $missing]
    }
    foreach copy $copies {
        file delete [dict get $copy path]
    }
}
