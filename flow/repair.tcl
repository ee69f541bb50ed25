# ============================================================================
# repair.tcl : limit repair shared by both levels
# ============================================================================

# The scan controls are constants under the SDC's case analysis, so the
# timer gives their nets no slope, while sign-off judges those slopes in
# every mode. Limits are therefore repaired with the case analysis lifted.
proc repair_limits {cap_margin slew_margin} {
    global case_analysis_ports
    foreach port $case_analysis_ports {
        unset_case_analysis [get_ports $port]
    }
    repair_design -case_ports -cap_margin $cap_margin -slew_margin $slew_margin
    foreach port $case_analysis_ports {
        set_case_analysis 0 [get_ports $port]
    }
}

# Setup repair may take out any buffer, the port buffers too, so those are
# held for its duration
proc repair_setup {setup_margin} {
    global port_buffer_pattern
    set held {}
    if {$port_buffer_pattern ne ""} {
        set held [get_cells -quiet $port_buffer_pattern]
    }
    if {[llength $held] > 0} {
        set_dont_touch $held
    }
    repair_timing -setup -setup_margin $setup_margin
    if {[llength $held] > 0} {
        unset_dont_touch $held
    }
}
