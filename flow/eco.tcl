source flow/setup.tcl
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
# The routed wires, extracted with the platform's rules
estimate_parasitics -global_routing
if {[catch {extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules}]} {
  utl::warn FLW 70 "no extraction rules, global-route parasitics only"
}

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
repair_timing -setup -skip_buffering -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
foreach inst $locked {
  if {[$inst isPlaced]} { $inst setPlacementStatus PLACED }
}
global_route -end_incremental
filler_placement $filler_cells
global_connect
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $droute_end_iter -verbose 1
report_worst_slack -max
report_worst_slack -min

save_stage eco
