# ============================================================================
# views.tcl : libraries, constraints and wire models for rte_top
# ============================================================================

proc read_timing_views {} {
    read_liberty $::cell_lib_slow
    read_liberty $::sram_lib_slow
    read_liberty $::partition_lib
}

# The project SDC carries the 5% derate and the 0.22 ns setup uncertainty
proc read_constraints {} {
    read_sdc $::sdc_file

    # Wire estimates follow the kit's extraction rules, because the technology
    # LEF gives about half the capacitance that extraction finds.
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock  -layer Metal5
    set_extraction_rules_file $::rcx_rules
    set_dont_use $::dont_use_cells
}
