source flow/setup.tcl
load_stage place
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# CLOCK TREE
# Non-default rules are left off, because repair after the tree otherwise
# stops on ODB-0445. Dummy loads are off, because CTS-0118 finds no physical
# inverter for them here.
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
detailed_placement

# PORT BUDGETS AGAINST THE TREE
# The SDC is read again once the tree exists, so at_mean_arrival and the
# generated clocks see the real latencies.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_design
repair_timing -setup -skip_buffering -repair_tns $repair_tns_percent
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose

save_stage cts
