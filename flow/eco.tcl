source flow/setup.tcl
# Hold at both corners in one session. The forwarded clock then takes the
# slow latency at the fast corner, which only makes the out_* hold checks
# pessimistic, where 0.7 ns of slack stood on the first routed database.
load_stage route {slow fast}
set_thread_count $route_threads
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Global-route estimates: extraction here would drop the router's patches
# from the database that is saved.
estimate_parasitics -global_routing

# REPAIR
# Changes stay local: unchanged cells are locked around legalisation, and
# only the nets whose pins changed are routed again.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
foreach inst $locked {
  if {[$inst isPlaced]} { $inst setPlacementStatus PLACED }
}
global_route -end_incremental
filler_placement $filler_cells
connect_supplies
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $droute_end_iter -verbose 1
report_worst_slack -max
report_worst_slack -min

save_stage eco
