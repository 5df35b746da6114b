source flow/setup.tcl

# One corner a session: with slow and fast loaded together, the forwarded
# clock's latency comes from the slow corner at the fast one too, and hold
# repair chases misses that sign-off does not see. The flow's SDC leaves
# test clocking out, so test mode gets sessions of its own, with scan_en
# free for both shift and capture: the tester drives the event pads against
# clk at the pins, which arrive well ahead of clk through its tree.
set stage $::env(HOLD_STAGE)
lassign [dict get {
  fast       {cts             fast constraints/flow.sdc}
  slow       {hold_fast       slow constraints/flow.sdc}
  shift_slow {hold_slow       slow constraints/flow_test.sdc}
  shift_fast {hold_shift_slow fast constraints/flow_test.sdc}
} $stage] previous corner sdc
set flow_sdc $sdc
load_stage $previous $corner
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HOLD REPAIR
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
if {$stage eq "slow"} {
  repair_timing -setup -skip_buffering -repair_tns $repair_tns_percent
}
detailed_placement
connect_supplies
check_placement -verbose
report_worst_slack -min
report_worst_slack -max

save_stage hold_$stage
