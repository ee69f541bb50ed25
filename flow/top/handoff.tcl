# ============================================================================
# handoff.tcl : abstract, timing model and SPEF of rte_top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views.tcl]
set_thread_count $thread_count

set handoff_dir    [setting_from_env HANDOFF_DIR $root_dir/build/handoff]
set handoff_corner [setting_from_env HANDOFF_CORNER slow]

# Typical corner
dict set corner_libs typical [list \
    $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_lib_dir/${tag_sram}_typ_1p20V_25C.lib \
    $partition_dir/${partition}_typical.lib]

# One corner a session, because with several loaded the faster models take
# the slow corner's clock-to-output. SDC_TOP names the func SDC without its
# set_driving_cell lines, which the model would count into every arc.
load_stage final [list $handoff_corner]

# Reports stay out of the top's own build folder
set report_dir $handoff_dir/work/reports
file mkdir $report_dir

# ============================================================================
# Parasitics
# ============================================================================
extract_parasitics -ext_model_file $rcx_rules
write_spef $handoff_dir/${design}_$handoff_corner.spef
read_spef $handoff_dir/${design}_$handoff_corner.spef
report_corner_slack handoff_$handoff_corner

# ============================================================================
# Views
# ============================================================================
if {$handoff_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
}
write_timing_model -library_name ${design}_$handoff_corner \
    $handoff_dir/${design}_$handoff_corner.lib
