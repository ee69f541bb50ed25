# ============================================================================
# routed_picture.tcl : clock wiring of the routed rte_top
# ============================================================================
# Runs in openroad with QT_QPA_PLATFORM=offscreen; PICTURE_DEF and
# PICTURE_PNG name the files.

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_lef $partition_lef
read_def $::env(PICTURE_DEF)

set width_pixels [setting_from_env PICTURE_WIDTH 700]
set die          [[ord::get_db_block] getDieArea]
set microns      [expr {[$die dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Clock wiring alone over the cells and blocks
save_image -resolution [expr {$microns / $width_pixels}] \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
puts "wrote $::env(PICTURE_PNG)"
exit
