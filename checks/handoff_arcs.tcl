# ============================================================================
# handoff_arcs.tcl : hand-off timing model against flat timing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set level   [input LEVEL $top_design]
set mode    [input MODE func]
set corner  [input CORNER slow]
set side    [input SIDE flat]
set check   handoff_arcs_${level}_${mode}_$corner
set handoff [input HANDOFF_DIR $root_dir/build/handoff]
set work    [input WORK_DIR $handoff/work/check]

set model_lib [input MODEL_LIB $handoff/${level}_${mode}_$corner.lib]
set sdc_file  [input HANDOFF_SDC $handoff/$level.$mode.sdc]
set netlist   $handoff/$level.v
set spef      [input HANDOFF_SPEF $handoff/${level}_$corner.spef]
set partition_netlist $handoff/$partition_design.v
set partition_spef    $handoff/${partition_design}_$corner.spef
set table     $work/${level}_${mode}_${corner}_flat.txt

if {![dict exists $corner_libs $corner]} {
    cannot_run $check "unknown corner $corner"
}
foreach file [list $model_lib $sdc_file $netlist $spef] {
    require_file $check $file "hand-off view"
}
if {$level eq $top_design} {
    require_file $check $partition_netlist "hand-off view"
    require_file $check $partition_spef "hand-off view"
}
file mkdir $work

# ============================================================================
# Boundary conditions
# ============================================================================
# Both sides see the same ideal port timing: every port delay 0 on its own
# clock, one input transition and one load
set input_slew  0.10
set output_load 0.010

# Clock of each port, from the hand-off SDC
set sdc_text [read [set file [open $sdc_file]]]
close $file
set port_clock {}
foreach line [split $sdc_text "\n"] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} \
            $line -> direction clock port]} {
        dict set port_clock $port [list $direction $clock]
    }
}
if {[dict size $port_clock] == 0} {
    cannot_run $check "no port delays in $sdc_file"
}

# Ports that the SDC names only in exceptions, such as the resets, are timed
# as it leaves them, without a port delay. Their bound ignores the clock
# latency, which the model's arcs cannot, so they are reported and not judged.
set clock_ports [regexp -all -inline -line {^create_clock .*\[get_ports \{(\S+)\}\]$} $sdc_text]
set clock_ports [lmap {all port} $clock_ports {set port}]
foreach {all port} [regexp -all -inline {\[get_ports \{(\S+)\}\]} $sdc_text] {
    if {![dict exists $port_clock $port] && $port ni $clock_ports} {
        dict set port_clock $port {}
    }
}

# The SDC without its port timing. The model side keeps the derates and the
# uncertainty too: its checks hold the derates of the paths inside, and its
# clock-to-output arcs are nominal and take the derate where they are used.
# Its top is the wrapper, so the design name goes.
set kept {}
foreach line [split $sdc_text "\n"] {
    set dropped [regexp {^set_(input_delay|output_delay|driving_cell|load) } $line]
    if {$side eq "model"} {
        set dropped [expr {$dropped || [regexp {^current_design } $line]}]
    }
    if {!$dropped} {
        lappend kept $line
    }
}
set bare_sdc $work/${level}_${mode}_${corner}_$side.sdc
set file [open $bare_sdc w]
puts $file [join $kept "\n"]
close $file

proc apply_port_timing {} {
    dict for {port record} $::port_clock {
        lassign $record direction clock
        if {$direction ne ""} {
            set_${direction}_delay 0.0 -clock [get_clocks $clock] [get_ports $port]
        }
    }
    set_input_transition $::input_slew [all_inputs]
    set_load $::output_load [all_outputs]
}

# Worst slack through each port, or "none" where no path is timed, with the
# size of that path: its data arrival and capture clock delay, in ns
proc port_slacks {} {
    set rows {}
    dict for {port record} $::port_clock {
        set from [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
        foreach kind {max min} {
            set value [get_property [get_ports $port] slack_$kind]
            set size 0.0
            if {![string is double -strict $value] || abs($value) > 1e20} {
                set value none
            } else {
                set ends [find_timing_paths $from [get_ports $port] -path_delay $kind]
                if {[llength $ends] > 0} {
                    set end [lindex $ends 0]
                    set size [expr {1e9 * ([$end data_arrival_time] + [$end target_clk_delay])}]
                }
            }
            lappend rows [list $port $kind $value $size]
        }
    }
    return $rows
}

# Reads warnings into a list while a script runs
proc quiet {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$status} {
        append text "\nError: $message"
    }
    return [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
}

foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}

# ============================================================================
# Flat side
# ============================================================================
if {$side eq "flat"} {
    set messages [quiet {
        read_verilog $netlist
        if {$level eq $top_design} {
            read_verilog $partition_netlist
        }
        link_design $level
        read_sdc $bare_sdc
        read_spef $spef
        if {$level eq $top_design} {
            foreach inst $partition_insts {
                read_spef -path $inst $partition_spef
            }
        }
    }]
    foreach message $messages {
        puts $message
    }
    verdict [expr {[llength $messages] == 0}] \
        "flat $level links and reads its SDC and SPEF with [llength $messages] warnings or errors"
    apply_port_timing

    set file [open $table w]
    foreach row [port_slacks] {
        puts $file $row
    }
    close $file
    puts "Flat slacks of [dict size $port_clock] ports in $table"

    # Insertion from each clock port to the register and SRAM clock pins,
    # for the integration notes: the skew with the SDC's derates and without
    # common-path credit, then the arrivals without derates
    set skews {}
    set references {}
    foreach clock [all_clocks] {
        set early {}
        set late {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            foreach {side property} {early arrival_min_rise late arrival_max_rise} {
                set arrival [get_property $pin $property]
                if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
                    lappend $side $arrival
                }
            }
        }
        if {[llength $early] == 0 || [llength $late] == 0} {
            cannot_run $check "no register is reached by [get_name $clock]"
        }
        dict set skews [get_name $clock] \
            [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
    }
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate -early 1.0 $kind
        set_timing_derate -late  1.0 $kind
    }
    set file [open $work/${level}_${mode}_${corner}_insertion.txt w]
    set header [format "%-8s %6s %9s %9s %9s %9s %9s  %s" \
                    clock sinks earliest mean latest spread skew "earliest and latest sink"]
    puts $header
    puts $file $header
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
                lappend arrivals [list $arrival [get_full_name $pin]]
            }
        }
        set arrivals [lsort -real -index 0 $arrivals]
        set times [lmap arrival $arrivals {lindex $arrival 0}]
        lassign [lindex $arrivals 0] earliest first
        lassign [lindex $arrivals end] latest last
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set skew [dict get $skews $name]
        set line [format "%-8s %6d %9.3f %9.3f %9.3f %9.3f %9.3f  %s %s" $name [llength $times] \
                      $earliest $mean $latest [expr {$latest - $earliest}] $skew $first $last]
        puts $line
        puts $file $line
    }

    # The port budgets count from these registers' arrival
    foreach {all clock pin} [regexp -all -inline -line {\-clock \[get_clocks \{(\S+)\}\] .*?-reference_pin \[get_pins \{(\S+)\}\]} $sdc_text] {
        dict set references $pin $clock
    }
    foreach pin [lsort [dict keys $references]] {
        set line [format "reference %-8s %9.3f  %s" [dict get $references $pin] \
                      [get_property [get_pins $pin] arrival_max_rise] $pin]
        puts $line
        puts $file $line
    }
    close $file
    finish $check
}

# ============================================================================
# Model side
# ============================================================================
require_file $check $table "flat slack table"

# Corner of the model, from its own header
set lib_text [read [set file [open $model_lib]]]
close $file
set conditions [dict create slow {1.08 125} typical {1.20 25} fast {1.32 -40}]
lassign [dict get $conditions $corner] want_voltage want_temperature
if {![regexp {nom_voltage\s*:\s*([-0-9.]+)} $lib_text -> voltage] \
        || ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $lib_text -> temperature]} {
    cannot_run $check "no nominal conditions in $model_lib"
}
verdict [expr {abs($voltage - $want_voltage) < 1e-6 && abs($temperature - $want_temperature) < 1e-6}] \
    "model $model_lib is characterized at $voltage V and $temperature C, the $corner corner"

# One instance of the model under a wrapper with the netlist's ports
set netlist_text [read [set file [open $netlist]]]
close $file
set header [string range $netlist_text 0 [string first ";\n" $netlist_text [string first "module $level " $netlist_text]]]
set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);} $netlist_text]
set ports {}
set lines {}
foreach {all direction range name} $declarations {
    lappend ports $name
    lappend lines "  $direction $range $name;"
}
set wrapper $work/${level}_model.v
set file [open $wrapper w]
puts $file "module ${level}_model ([join $ports {, }]);"
puts $file [join $lines "\n"]
puts $file "  $level model ([join [lmap name $ports {format ".%s(%s)" $name $name}] {, }]);"
puts $file "endmodule"
close $file

set messages [quiet {
    read_liberty $model_lib
    read_verilog $wrapper
    link_design ${level}_model
    read_sdc $bare_sdc
}]
foreach message $messages {
    puts $message
}
verdict [expr {[llength $messages] == 0}] \
    "model links under the netlist's [llength $ports] ports and reads the SDC with [llength $messages] warnings or errors"
apply_port_timing

# ============================================================================
# Comparison
# ============================================================================
# A port's slack may differ from the flat one by 10 ps and 2% of the size
# of its flat path, the data arrival plus the capture clock delay. Half the
# share is for the model's tables; the other half is for the delay
# calculation of the timer that wrote the model, which on the 0.2 pF enable
# net of rmt_valid, at 0.3 to 0.5 ns slews, differs from this one by up to
# 1.2% of the path.
set absolute_ns [input TOLERANCE_NS 0.010]
set relative    [input TOLERANCE_SHARE 0.02]

set flat {}
set file [open $table]
foreach row [split [string trim [read $file]] "\n"] {
    lassign $row port kind value size
    dict set flat $port,$kind [list $value $size]
}
close $file

set compared 0
set outside {}
set missing {}
set worst 0.0
set worst_port ""
set file [open $work/${level}_${mode}_${corner}_compare.txt w]
puts $file [format "%-20s %-4s %10s %10s %10s %10s %10s" port kind size flat model difference allowed]
set unjudged {}
foreach row [port_slacks] {
    lassign $row port kind model
    lassign [dict get $flat $port,$kind] flat_value size
    if {[dict get $port_clock $port] eq ""} {
        lappend unjudged "$port $kind: flat $flat_value, model $model"
        continue
    }
    if {$flat_value eq "none" || $model eq "none"} {
        if {$flat_value ne $model} {
            lappend missing "$port $kind: flat $flat_value, model $model"
        }
        continue
    }
    incr compared
    set difference [expr {$model - $flat_value}]
    set allowed [expr {$absolute_ns + $relative * $size}]
    puts $file [format "%-20s %-4s %10.4f %10.4f %10.4f %+10.4f %10.4f" \
                    $port $kind $size $flat_value $model $difference $allowed]
    if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_port "$port $kind"
    }
    if {abs($difference) > $allowed} {
        lappend outside [format "%s %s: flat %.4f ns, model %.4f ns, %+.4f ns over %.4f ns allowed" \
                             $port $kind $flat_value $model $difference $allowed]
    }
}
close $file

foreach line $unjudged {
    puts "NOTE  not judged, bound without clock latency: $line"
}
foreach line [lrange $missing 0 19] {
    puts "  timed on one side only: $line"
}
verdict [expr {[llength $missing] == 0}] \
    "$level $mode $corner: [llength $missing] port checks timed on one side only"
foreach line [lrange $outside 0 19] {
    puts "  outside: $line"
}
verdict [expr {$compared > 0 && [llength $outside] == 0}] \
    [format "%s %s %s: %d port slacks compared, %d outside %.3f ns + %.0f%% of the path, worst %+.4f ns at %s" \
         $level $mode $corner $compared [llength $outside] $absolute_ns [expr {100 * $relative}] $worst $worst_port]
finish $check
