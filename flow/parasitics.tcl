# ============================================================================
# parasitics.tcl : corner scaling of wire capacitance as sign-off reads it
# ============================================================================

# Sign-off extracts once with the kit's rules and times the slow corner at
# 1.12 and the fast one at 0.88 times that capacitance
set corner_cap_scale [dict create slow 1.12 typical 1.0 fast 0.88]

# Repeats the wire values of an RC script for each corner, capacitance
# scaled by that corner's factor
proc scale_corner_estimates {script corners} {
    global corner_cap_scale
    set file [open $script]
    set lines [split [read $file] "\n"]
    close $file
    foreach corner $corners {
        set scale [dict get $corner_cap_scale $corner]
        foreach line $lines {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
                continue
            }
            set words [regexp -all -inline {\S+} $line]
            set at [lsearch -exact $words -capacitance]
            if {$at >= 0} {
                lset words [expr {$at + 1}] [expr {[lindex $words [expr {$at + 1}]] * $scale}]
            }
            {*}$words -corner $corner
        }
    }
}

# Extracts the routed wires once, writes the SPEF, and gives each loaded
# corner a copy whose capacitance unit carries that corner's factor
proc read_extracted_parasitics {name} {
    global rcx_rules corner_cap_scale loaded_corners build_dir
    set folder $build_dir/parasitics
    file mkdir $folder
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $folder/$name.spef
    set file [open $folder/$name.spef]
    set text [read $file]
    close $file
    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text line unit_value unit_name]} {
        puts "Error: $folder/$name.spef has no C_UNIT line"
        exit 1
    }
    foreach corner $loaded_corners {
        set scaled [expr {$unit_value * [dict get $corner_cap_scale $corner]}]
        set corner_text [regsub -line {^\*C_UNIT\s+.*$} $text "*C_UNIT $scaled $unit_name"]
        set file [open $folder/${name}_$corner.spef w]
        puts -nonewline $file $corner_text
        close $file
        read_spef -corner $corner $folder/${name}_$corner.spef
    }
}

# Prints setup and hold WNS and TNS at each loaded corner, and keeps them in
# the stage's report
proc report_corner_slack {stage} {
    global loaded_corners report_dir
    set lines [list [format "%-10s %-8s %10s %10s %10s %10s" \
                         stage corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]]
    foreach corner $loaded_corners {
        lappend lines [format "%-10s %-8s %10.3f %10.3f %10.3f %10.3f" $stage $corner \
                           [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
                           [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    set file [open $report_dir/${stage}_slack.txt w]
    foreach line $lines {
        puts $line
        puts $file $line
    }
    close $file
}
