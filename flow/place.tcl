source flow/setup.tcl
load_stage pdn
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set step_start [clock seconds]
proc step_done {name} {
  utl::info FLW 30 "$name done after [expr {[clock seconds] - $::step_start}] s"
}

# GLOBAL PLACEMENT
# Timing-driven: without it the binner's cells spread over the wide channels
# and its compare chains drove 0.1 pF wires (run P3 in runs/).
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
step_done "global placement"
source flow/stitch.tcl

# SCAN ENABLE TREE
# The timing-driven placer buffered scan_en as a chain 69 cells deep (run
# R6, 28 ns at slow); its buffers give way to a tree (flow/fanout_tree.tcl).
source flow/fanout_tree.tcl
set scan_en_net [[[[ord::get_db_block] findInst u_pad_e02_scan_en] findITerm p2c] getNet]
set chain [fanout_tree_buffers $scan_en_net]
utl::info FLW 98 "[llength $chain] placer buffers below scan_en removed"
if {[llength $chain]} { remove_buffers {*}$chain }
fanout_tree $scan_en_net scan_en_tree

connect_supplies
layout_slew_limit
save_stage gplace

# TIMING REPAIR
# Buffering moves are left out: on long side paths they string dozens of
# rebuffer cells and then fail there.
estimate_parasitics -placement
# test_mode is held by case analysis, which repair_design honours by leaving
# its net alone; the pad would then drive every test pin on one net.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
step_done "repair_design"
repair_timing -setup -skip_buffering -setup_margin $repair_setup_margin -repair_tns $repair_tns_percent
step_done "repair_timing"

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
step_done "detailed placement"

save_stage place
