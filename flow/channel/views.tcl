# ============================================================================
# views.tcl : abstract LEF and one corner's timing view of the channel
# ============================================================================

# Each corner's view is written in a session that loads that corner alone,
# because with several loaded every view takes the slow clock to output
source [file join [file dirname [info script]] settings.tcl]
set view_corner [setting_from_env CHANNEL_VIEW_CORNER slow]
load_stage $view_source [list $view_corner] $view_sdc

extract_parasitics -ext_model_file $rcx_rules -for_timing

if {$view_corner eq [lindex $view_corners 0]} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
write_timing_model -library_name ${design}_$view_corner $view_dir/${design}_$view_corner.lib
