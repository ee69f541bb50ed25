# ============================================================================
# handoff.tcl : abstract, timing models, SPEF and SDC of rte_top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views.tcl]
set_thread_count $thread_count

set handoff_dir      [setting_from_env HANDOFF_DIR $root_dir/build/handoff]
set handoff_work     [setting_from_env HANDOFF_WORK $handoff_dir/work]
set handoff_mode     [setting_from_env HANDOFF_MODE func]
set handoff_corner   [setting_from_env HANDOFF_CORNER slow]
set handoff_abstract [setting_from_env HANDOFF_ABSTRACT 0]
set spef_out         [setting_from_env HANDOFF_SPEF_OUT ""]
set spef_in          [setting_from_env HANDOFF_SPEF_IN ""]
set sdc_out          [setting_from_env HANDOFF_SDC_OUT ""]

# ============================================================================
# Corners
# ============================================================================
# The partitions are timed by their own hand-off view of the same mode and
# corner. The tag SRAM has no -40 C view, so its -55 C view stands in.
set partition_views [setting_from_env HANDOFF_PARTITION_DIR $handoff_dir]
proc partition_view {corner} {
    return $::partition_views/${::partition}_${::handoff_mode}_$corner.lib
}
set corner_libs [dict create \
    slow    [list $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $sram_lib_dir/${tag_sram}_slow_1p08V_125C.lib [partition_view slow]] \
    typical [list $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $sram_lib_dir/${tag_sram}_typ_1p20V_25C.lib [partition_view typical]] \
    fast    [list $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $sram_lib_dir/${tag_sram}_fast_1p32V_m55C.lib [partition_view fast]]]

# ============================================================================
# Stand-alone constraints
# ============================================================================
# SDC_TOP names the whole mode SDC here. It is written out as the timer
# holds it once the sign-off SDC procedures have named the reference
# registers, with every corner loaded so that the register nearest the mean
# arrival suits them all. The library name is taken off the drivers, so
# that the file serves every corner.
if {$sdc_out ne ""} {
    load_stage final {slow typical fast}
    write_sdc -digits 6 $sdc_out
    set file [open $sdc_out]
    set text [read $file]
    close $file
    regsub -all { -library \S+} $text {} text
    set file [open $sdc_out w]
    puts -nonewline $file $text
    close $file
    exit
}

# ============================================================================
# Parasitics
# ============================================================================
# One corner a session, because with several loaded the faster models take
# the slow corner's clock-to-output. SDC_TOP names the mode SDC without its
# set_driving_cell lines, which the model would count into every arc.
load_stage final [list $handoff_corner]

set report_dir $handoff_work/reports
file mkdir $report_dir

# As sign-off reads them: one extraction, its capacitance scaled by the
# corner's factor. The shift sessions read the SPEF of the func session.
if {$spef_in ne ""} {
    read_spef $spef_in
} else {
    set build_dir $handoff_work
    set name ${design}_${handoff_mode}_$handoff_corner
    read_extracted_parasitics $name
    file copy -force $build_dir/parasitics/${name}_$handoff_corner.spef $spef_out
    file delete $build_dir/parasitics/$name.spef $build_dir/parasitics/${name}_$handoff_corner.spef
}
report_corner_slack handoff_${handoff_mode}_$handoff_corner

# ============================================================================
# Views
# ============================================================================
# Clock ports are written as clock pins, which the database keeps as signals
if {$handoff_abstract} {
    set block [ord::get_db_block]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            [$block findBTerm [get_full_name $source]] setSigType CLOCK
        }
    }
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
}

set library ${design}_${handoff_mode}_$handoff_corner
write_timing_model -library_name $library $handoff_dir/$library.lib
