# ============================================================================
# eco_picture.tcl : changed top with the ECO's wires and spares marked
# ============================================================================

set level top
source [file join [file dirname [info script]] .. flow top settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_lef $partition_lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Spares that the change uses; the changed nets' wires are marked from the
# DEF by wire_marks.py
set file [open $::env(ECO_SPARES)]
set used [lrange [split [string trim [read $file]] " "] 5 end]
close $file

# The picture takes no highlight outside the GUI, so each mark is written out
# in pixels and drawn over it
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set microns [expr {max([$die dx], [$die dy]) / double($dbu)}]
set resolution [expr {$microns / 800.0}]
proc pixels {kind x0 y0 x1 y1} {
    global die dbu resolution
    return [format "%s %.1f %.1f %.1f %.1f" $kind \
        [expr {($x0 - [$die xMin]) / $dbu / $resolution}] \
        [expr {([$die yMax] - $y1) / $dbu / $resolution}] \
        [expr {($x1 - [$die xMin]) / $dbu / $resolution}] \
        [expr {([$die yMax] - $y0) / $dbu / $resolution}]]
}
set marks [open $::env(PICTURE_MARKS) w]
puts $marks [format "frame %d %d %d %.6f" [$die xMin] [$die yMax] $dbu $resolution]
foreach name $used {
    set box [[$block findInst $name] getBBox]
    puts $marks [pixels spare [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
