# ============================================================================
# route.tcl : detailed route of rte_top and timing on extracted wires
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views.tcl]
set_thread_count $thread_count

load_stage grt $repair_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ============================================================================
# Detailed route
# ============================================================================
detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -or_seed $detail_route_seed \
    -verbose 1

set route_markers [count_router_markers $report_dir/route_check.rpt]
set antenna_left [check_antennas -report_file $report_dir/route_antenna.rpt]
puts "Routed: $route_markers router markers, $antenna_left antenna nets"

verify_spares [ord::get_db_block] $build_dir/spares.txt route
write_db $build_dir/route.odb

# ============================================================================
# Timing on extracted wires
# ============================================================================
read_extracted_parasitics route
report_corner_slack route
