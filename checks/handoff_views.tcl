# ============================================================================
# handoff_views.tcl : hand-off netlist, SDC, SPEF and Liberty of one level
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set level   [input LEVEL $top_design]
set check   handoff_views_$level
set handoff [input HANDOFF_DIR $root_dir/build/handoff]
set modes   [input MODES {func shift}]
set corners [input CORNERS {slow typical fast}]

set netlist [input HANDOFF_NETLIST $handoff/$level.v]
proc sdc_of {mode}            { return [input HANDOFF_SDC_$mode $::handoff/$::level.$mode.sdc] }
proc spef_of {corner}         { return [input HANDOFF_SPEF_$corner $::handoff/${::level}_$corner.spef] }
proc lib_of {level mode corner} { return [input HANDOFF_LIB_${mode}_$corner $::handoff/${level}_${mode}_$corner.lib] }

set views [list $netlist]
foreach mode $modes {
    lappend views [sdc_of $mode]
    foreach corner $corners {
        lappend views [lib_of $level $mode $corner]
    }
}
foreach corner $corners {
    lappend views [spef_of $corner]
}
foreach view $views {
    require_file $check $view "hand-off view"
}

# Warnings and errors printed while a script runs, as a list
proc messages_of {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$status} {
        append text "\nError: $message"
    }
    return [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
}

proc report_messages {messages} {
    foreach message [lrange $messages 0 19] {
        puts "  $message"
    }
}

proc read_file {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# ============================================================================
# Netlist
# ============================================================================
# Linked at the slow corner, the top with the partition's func model, so
# that a cell without a model fails here
set libs [dict get $corner_libs slow]
if {$level eq $top_design} {
    lappend libs [lib_of $partition_design func slow]
}
set messages [messages_of {
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $level
}]
report_messages $messages
verdict [expr {[llength $messages] == 0 && [llength [get_cells *]] > 0}] \
    "$netlist links with [llength [get_cells *]] instances and [llength $messages] warnings or errors"

set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}

# ============================================================================
# Constraints
# ============================================================================
# Each mode SDC must stand alone: no source, no file path, every port delay a
# number, every port named, and no object that the netlist lacks
foreach mode $modes {
    set sdc [sdc_of $mode]
    set text [read_file $sdc]
    set lines [split $text "\n"]

    set sourced [lsearch -all -inline -regexp $lines {^\s*(source|exec|open|load|package)\M}]
    set paths [lsearch -all -inline -regexp $lines {(^|[\s\{\["])(/|~|\./|\.\./)[^\s\}\]"]*}]
    set files [lsearch -all -inline -regexp [lsearch -all -inline -not -regexp $lines {^\s*#}] \
                   {\.(tcl|sdc|lib|v|spef)\M}]
    set outside [lsort -unique [concat $sourced $paths $files]]
    report_messages $outside
    verdict [expr {[llength $outside] == 0}] \
        "$sdc sources nothing and names no file ([llength $outside] lines do)"

    set delays [lsearch -all -inline -regexp $lines {^set_(input|output)_delay }]
    set symbolic [lsearch -all -inline -not -regexp $delays {^set_(input|output)_delay -?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)? }]
    report_messages $symbolic
    verdict [expr {[llength $delays] > 0 && [llength $symbolic] == 0}] \
        "$sdc gives [llength $delays] port delays, [llength $symbolic] of them not as a number"

    set named {}
    foreach {all name} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $text] {
        dict set named $name 1
    }
    set unnamed {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {![dict exists $named $name]} {
            lappend unnamed $name
        }
    }
    report_messages $unnamed
    verdict [expr {[llength $unnamed] == 0}] "$sdc names every port ([llength $unnamed] missing)"

    set messages [messages_of {read_sdc $sdc}]
    report_messages $messages
    verdict [expr {[llength $messages] == 0 && [llength [all_clocks]] > 0}] \
        "$sdc is read against $netlist with [llength [all_clocks]] clocks and [llength $messages] warnings or errors"
}

# ============================================================================
# Parasitics
# ============================================================================
# Every driver whose net has a load must be annotated; a driver left without
# a net, such as a spare buffer's output, has nothing to annotate
foreach corner $corners {
    set spef [spef_of $corner]
    set messages [messages_of {read_spef $spef}]
    report_messages $messages
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set missing {}
    set dangling 0
    foreach line [split $report "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
            incr dangling
        } else {
            lappend missing $name
        }
    }
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
        cannot_run $check "no annotation report for $spef"
    }
    report_messages $missing
    verdict [expr {[llength $messages] == 0 && [llength $missing] == 0}] \
        "$spef annotates every loaded net: $unannotated drivers without, $dangling of them with no load"
}

# ============================================================================
# Timing models
# ============================================================================
# Each model is the level's cell, with the netlist's ports, at its corner
set conditions [dict create slow {1.08 125} typical {1.20 25} fast {1.32 -40}]
foreach mode $modes {
    foreach corner $corners {
        set lib [lib_of $level $mode $corner]
        set name [file rootname [file tail $lib]]
        # Warning 1111 compares the arcs of one cell across the libraries of
        # this session, which hold different modes by design
        set messages [lsearch -all -inline -not -regexp [messages_of {read_liberty $lib}] {^Warning 1111:}]
        report_messages $messages
        set cell [get_lib_cells -quiet $name/$level]
        if {[llength $messages] > 0 || $cell eq ""} {
            verdict 0 "$lib is read with [llength $messages] warnings or errors and holds cell $level"
            continue
        }
        set pins {}
        foreach pin [get_lib_pins -quiet $name/$level/*] {
            dict set pins [get_name $pin] [get_property $pin direction]
        }
        set differ {}
        foreach port [dict keys $ports] {
            if {![dict exists $pins $port]} {
                lappend differ "$port missing"
            } elseif {[dict get $pins $port] ne [dict get $ports $port]} {
                lappend differ "$port [dict get $pins $port], netlist [dict get $ports $port]"
            }
        }
        foreach pin [dict keys $pins] {
            if {![dict exists $ports $pin] && [llength [dict filter $pins key "$pin\\\[*"]] == 0} {
                lappend differ "$pin not in the netlist"
            }
        }
        report_messages $differ
        lassign [dict get $conditions $corner] voltage temperature
        set text [read_file $lib]
        if {![regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> lib_voltage]
                || ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> lib_temperature]} {
            cannot_run $check "no nominal conditions in $lib"
        }
        set at_corner [expr {abs($lib_voltage - $voltage) < 1e-6 && abs($lib_temperature - $temperature) < 1e-6}]
        set arcs [regexp -all {timing_type\s*:\s*(setup_rising|hold_rising|rising_edge)} $text]
        verdict [expr {[llength $differ] == 0 && $at_corner && $arcs > 0}] \
            "$lib: cell $level with the netlist's [dict size $ports] ports ([llength $differ] differ), $arcs arcs, at $lib_voltage V and $lib_temperature C for $voltage V and $temperature C"
    }
}

finish $check
