source flow/setup.tcl

# OUTPUT HOLD AT FAST
# The output ports are timed against out_clk at its own pin, a forwarded
# clock whose pad is slower to rise than a data pad is to fall. Where such a
# path runs through a repair buffer, repair_timing -hold adds nothing
# (RSZ-0064): in run R23 out_frame stayed at 0.00 ns in the flow and read
# -0.025 ns at sign-off, behind a sg13g2_buf_8 that repair_design had put
# on its long wire. This session, at fast alone like every hold session,
# takes each output port whose hold slack is under out_hold_margin and
# steps the strongest buffer on its data path down the ladder below, one
# step at a time, until the port meets the margin. The margin allows for
# the 0.027 ns by which sign-off read out_frame worse than the flow in R23;
# the output ports have over 6 ns of setup slack at slow (sign-off F33), so
# a slower buffer costs nothing there. The resized buffers' nets are routed
# again.
load_stage eco_hold_fast fast
set_thread_count $route_threads
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing

set out_hold_margin 0.08
proc port_hold_paths {} {
  find_timing_paths -path_delay min -to [all_outputs] -slack_max $::out_hold_margin \
    -group_path_count 100 -endpoint_path_count 1
}

set ladder {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
            sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set resized {}
foreach path [port_hold_paths] {
  set port [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set best ""
  set best_step [llength $ladder]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} continue
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set step [lsearch -exact $ladder [[$inst getMaster] getName]]
    if {$step >= 0 && $step < $best_step} { set best $inst; set best_step $step }
  }
  if {$best eq ""} {
    utl::warn FLW 131 [format "%s: hold %.3f ns, no buffer on its data path" $port $slack]
    continue
  }
  set start $slack
  while {$slack < $out_hold_margin && $best_step < [llength $ladder] - 1} {
    incr best_step
    $best swapMaster [[ord::get_db] findMaster [lindex $ladder $best_step]]
    dict set resized [$best getName] 1
    set slack [get_property [lindex [find_timing_paths -path_delay min -to [get_ports $port]] 0] slack]
  }
  utl::info FLW 132 [format "%s: hold %.3f to %.3f ns at fast, %s now %s" \
    $port $start $slack [$best getName] [lindex $ladder $best_step]]
}
report_worst_slack -min
utl::info FLW 133 "[dict size $resized] buffers resized"

# ROUTE
# A resized cell's pins moved, so its nets lose their wires.
set changed 0
foreach name [dict keys $resized] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
  }
}
detailed_placement
global_route -end_incremental -allow_congestion
filler_placement $filler_cells
connect_supplies
if {$changed > 0} {
  detailed_route -output_drc $report_dir/eco_out_drc.rpt -droute_end_iter $droute_end_iter -verbose 1
  set violations [check_antennas -report_file $report_dir/antenna_eco_out.rpt]
  utl::info FLW 134 "after the output hold session's route: $violations nets over the antenna ratio"
  if {$violations > 0} { utl::error FLW 135 "$violations nets over the antenna ratio after the output hold session" }
}
save_stage eco_out
