# ============================================================================
# views.tcl : abstract LEF and slow timing view of the channel
# ============================================================================

# Only the slow corner is loaded, so the view carries its delays alone
source [file join [file dirname [info script]] settings.tcl]
set load_from $view_source
set sdc_without_drivers 1
source [file join [file dirname [info script]] load.tcl]

estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
write_timing_model -library_name ${design}_slow $view_dir/${design}_slow.lib
