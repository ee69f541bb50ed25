# ============================================================================
# spare_picture.tcl : routed layout with the spare cells highlighted
# ============================================================================

set level $::env(SPARE_LEVEL)
source [file join [file dirname [info script]] $level settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {$level eq "top"} {
    read_lef $partition_lef
}
read_def $::env(PICTURE_DEF)

# The picture takes no highlight outside the GUI, so each spare's box is
# written out in pixels for the marks that are drawn over it
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set microns [expr {max([$die dx], [$die dy]) / double($dbu)}]
set resolution [expr {$microns / 800.0}]
set marks [open $::env(PICTURE_MARKS) w]
foreach inst [spare_instances [ord::get_db_block] 1] {
    set box [$inst getBBox]
    set kind [expr {[string match ${spare_prefix}* [$inst getName]] ? "spare" : "revision"}]
    puts $marks [format "%s %.1f %.1f %.1f %.1f" $kind \
        [expr {([$box xMin] - [$die xMin]) / $dbu / $resolution}] \
        [expr {([$die yMax] - [$box yMax]) / $dbu / $resolution}] \
        [expr {([$box xMax] - [$die xMin]) / $dbu / $resolution}] \
        [expr {([$die yMax] - [$box yMin]) / $dbu / $resolution}]]
}
close $marks

save_image -resolution $resolution \
    -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}] \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Instances/Pins false} \
    $::env(PICTURE_PNG)
