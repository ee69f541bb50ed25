# ============================================================================
# capture_flops.tcl : places of the ECO_SPARE flops
# ============================================================================

read_db $::env(TOP_DIR)/final.odb
set block [ord::get_db_block]

set file [open $::env(ECO_DIR)/capture_flops.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[regexp {^u_reg_bus\.eco_spare_q\\?\[(\d+)\\?\]\$} [$inst getName] all bit]} {
        set box [$inst getBBox]
        puts $file [format "%d %s %.2f %.2f" $bit [$inst getName] \
                        [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    }
}
close $file
