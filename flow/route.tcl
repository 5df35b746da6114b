source flow/setup.tcl
load_stage cts
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_report_file $report_dir/congestion.rpt -allow_congestion
save_stage groute

# ANTENNAS AND DETAILED ROUTE
repair_antennas -iterations 5
detailed_placement
global_connect
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
save_stage route
