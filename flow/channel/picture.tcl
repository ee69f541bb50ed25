# ============================================================================
# picture.tcl : picture of the placed channel
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/placed.def

# Supply stripes and cell names would hide the placement
save_image -width 640 \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Instances/Pins false} \
    [setting_from_env CHANNEL_PICTURE $build_dir/placed_full.png]
