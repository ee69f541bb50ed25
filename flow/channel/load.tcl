# ============================================================================
# load.tcl : kit views, channel design and constraints
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# ============================================================================
# Views and design
# ============================================================================
read_liberty $cell_lib_slow
read_liberty $sram_lib_slow

if {$load_from eq "netlist"} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_verilog $netlist
    link_design $design
} else {
    read_db $build_dir/$load_from.odb
}

# ============================================================================
# Constraints and wire model
# ============================================================================
# The timing views are written without the port drivers, which a view would
# otherwise count into every arc
if {[info exists sdc_without_drivers] && $sdc_without_drivers} {
    file mkdir $view_dir
    set source_file [open $sdc_file]
    set view_sdc [open $view_dir/view.sdc w]
    foreach line [split [read $source_file] "\n"] {
        if {![string match "set_driving_cell *" $line]} {
            puts $view_sdc $line
        }
    }
    close $source_file
    close $view_sdc
    read_sdc $view_dir/view.sdc
} else {
    read_sdc $sdc_file
}

source $rc_script

file mkdir $report_dir
