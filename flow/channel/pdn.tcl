# ============================================================================
# pdn.tcl : channel supply grid and SRAM straps
# ============================================================================

set load_from scan_swap
source [file join [file dirname [info script]] load.tcl]

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ============================================================================
# Core grid
# ============================================================================
# Metal1 rails under every row, joined by via stacks to TopMetal1 stripes that
# are the partition's supply pins. Metal2 to Metal5 carry no supply here and
# stay free for signals.
define_pdn_grid -name core -voltage_domains CORE -pins $stripe_layer
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer $stripe_layer -width $stripe_width \
    -pitch $stripe_pitch -offset $stripe_offset
add_pdn_connect -grid core -layers [list $rail_layer $stripe_layer]

# ============================================================================
# SRAM grid
# ============================================================================
# The SRAMs' VDD!, VDDARRAY! and VSS! pins run north to south on Metal4.
# Metal5 straps cross them over the whole macro and meet the stripes above.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram -layer $sram_strap_layer -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid sram -layers [list $sram_strap_layer $stripe_layer]

pdngen

write_db $build_dir/pdn.odb
