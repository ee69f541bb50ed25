# ============================================================================
# views.tcl : abstract LEF and one corner's timing view of the channel
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set view_dir      [setting_from_env CHANNEL_VIEW_DIR $view_dir]
set view_corner   [setting_from_env CHANNEL_VIEW_CORNER slow]
set view_library  [setting_from_env CHANNEL_VIEW_LIBRARY ${design}_$view_corner]
set view_abstract [setting_from_env CHANNEL_VIEW_ABSTRACT \
                      [expr {$view_corner eq [lindex $view_corners 0]}]]
set view_spef     [setting_from_env CHANNEL_VIEW_SPEF ""]
set view_work     [setting_from_env CHANNEL_VIEW_WORK $build_dir]
set sdc_out       [setting_from_env CHANNEL_SDC_OUT ""]

# ============================================================================
# Stand-alone constraints
# ============================================================================
# The mode SDC as the timer holds it once the sign-off SDC procedures have
# named the reference registers. Every corner is loaded, so that the
# register nearest the mean arrival is chosen for all of them. The library
# name is taken off the drivers, so that the file serves every corner.
if {$sdc_out ne ""} {
    load_stage $view_source $view_corners $sdc_file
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
# Views
# ============================================================================
# Each corner's view is written in a session that loads that corner alone,
# because with several loaded every view takes the slow clock to output
load_stage $view_source [list $view_corner] $view_sdc

# Parasitics as sign-off reads them: one extraction, its capacitance scaled
# by the corner's factor, in files of the session's own folder
set build_dir $view_work
read_extracted_parasitics $view_library
set extracted [list $build_dir/parasitics/$view_library.spef \
                   $build_dir/parasitics/${view_library}_$view_corner.spef]
if {$view_spef ne ""} {
    file copy -force [lindex $extracted 1] $view_spef
}
file delete {*}$extracted

# Clock ports are written as clock pins, which the database keeps as signals
if {$view_abstract} {
    set block [ord::get_db_block]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            [$block findBTerm [get_full_name $source]] setSigType CLOCK
        }
    }
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
write_timing_model -library_name $view_library $view_dir/$view_library.lib
