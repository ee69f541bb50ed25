# ============================================================================
# check_spares.tcl : routed layout against the spare list
# ============================================================================

set level [expr {[info exists ::env(SPARE_LEVEL)] ? $::env(SPARE_LEVEL) : "channel"}]
source [file join [file dirname [info script]] $level settings.tcl]

set layout [expr {[info exists ::env(SPARE_DEF)] ? $::env(SPARE_DEF) : "$build_dir/final.def"}]
set list_file [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : "$build_dir/spares.txt"}]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {$level eq "top"} {
    read_lef $partition_lef
}
if {![file exists $layout]} {
    puts "FAIL  no layout $layout"
    exit 1
}
read_def $layout
set block [ord::get_db_block]

# A DEF carries no dont_touch, so only masters, places and tie nets compare
set faults [compare_spare_list $block $list_file 0]
foreach fault $faults {
    puts "FAIL  $fault"
}
if {[llength $faults] > 0} {
    puts "check_spares: [llength $faults] faults in $layout"
    exit 1
}
puts "check_spares: [llength [spare_instances $block 1]] spares and kept ties of $layout as listed in $list_file"
