source flow/setup.tcl
load_stage spares {slow}
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set step_start [clock seconds]
proc step_done {name} {
  utl::info FLW 30 "$name done after [expr {[clock seconds] - $::step_start}] s"
}

# CLOCK TREE
# Non-default rules are left off, because repair after the tree otherwise
# stops on ODB-0445. Dummy loads are off, because CTS-0118 finds no physical
# inverter for them here.
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
step_done "clock tree"

# EARLY AND TEST BRANCHES
# Some clock pins are hung on the clk tree by hand, each group on a buffer
# of its own fed from the tree net (the root's own net aside) that arrives
# closest to a target and lies nearest the pins:
# - macro clock pins, macro_clock_early ahead of the registers' mean
#   arrival, because the macros' input hold (about 1 ns at slow) is longer
#   than a flop's clock-to-output;
# - the test inputs of the clock muxes, so that in test mode the registers
#   behind them arrive with the clk registers and the scan chains that
#   cross domains need no hold repair.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_*clk_core [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set pin [get_pins -quiet [$inst getName]/X]
  if {$pin eq ""} {
    utl::warn FLW 61 "no timing pin for [$inst getName]"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  lappend tree_nets [list $net $arrival [$inst getLocation]]
}

set register_arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set clocks [get_property $pin clocks]
  if {$clocks eq "" || [get_full_name [lindex $clocks 0]] ne "clk"} continue
  if {[string match spare_* [get_full_name $pin]]} continue
  lappend register_arrivals [get_property $pin arrival_max_rise]
}
set clk_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
utl::info FLW 60 [format "clk registers: %d, mean arrival %.3f ns" [llength $register_arrivals] $clk_mean]

proc hang_on_tree {name iterms target x y} {
  global block dbu tree_nets macro_clock_buffer branch_report
  set best {}
  set best_cost -1
  foreach entry $tree_nets {
    lassign $entry net arrival location
    set distance [expr {(abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)) / double($dbu)}]
    # 0.1 ns of arrival weighs like 100 um of wire
    set cost [expr {abs($arrival - $target) * 1000.0 + $distance}]
    if {$best_cost < 0 || $cost < $best_cost} {
      set best_cost $cost
      set best $entry
    }
  }
  lassign $best net arrival
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] ${name}_clkbuf]
  set buffer_net [odb::dbNet_create $block ${name}_clk]
  $buffer_net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  [$buffer findITerm X] connect $buffer_net
  [$buffer findITerm A] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $branch_report [format "%-28s target %.3f  net %-40s %.3f" $name $target [$net getName] $arrival]
}

set branch_report [open $report_dir/clock_branches.txt w]

# Macros: the buffer sits past the halo in front of the pins
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend clock_pins $iterm
    }
  }
  set box [[lindex $clock_pins 0] getBBox]
  set side [expr {[$inst getOrient] eq "R0" ? -1 : 1}]
  set y [expr {[$box yMin] + $side * round(($macro_halo + 2.0) * $dbu)}]
  hang_on_tree [$inst getName] $clock_pins [expr {$clk_mean - $macro_clock_early}] [$box xMin] $y
}

# Clock muxes: the target allows for the mux and the tree behind it
foreach inst [$block getInsts] {
  if {![string match *clk_mux.u_mux [$inst getName]]} continue
  set output [get_pins [$inst getName]/X]
  set domain_clock [get_full_name [lindex [get_property $output clocks] 0]]
  set domain_arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {$clocks eq "" || [get_full_name [lindex $clocks 0]] ne $domain_clock} continue
    lappend domain_arrivals [get_property $pin arrival_max_rise]
  }
  set depth [expr {[tcl::mathop::+ {*}$domain_arrivals] / [llength $domain_arrivals] - [get_property $output arrival_max_rise]}]
  set location [$inst getLocation]
  hang_on_tree [$inst getName] [list [$inst findITerm A1]] [expr {$clk_mean - $depth - $clock_mux_delay}] \
    [lindex $location 0] [lindex $location 1]
}
close $branch_report
detailed_placement
estimate_parasitics -placement
step_done "early and test branches"

# PORT BUDGETS AGAINST THE TREE
# The SDC is read again once the tree exists, so the generated clocks see
# the real latencies.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP REPAIR
# At the slow corner alone: hold is repaired later, one corner per session,
# since with both loaded the forwarded clock's latency mixes them.
repair_design
repair_timing -setup -skip_buffering -repair_tns $repair_tns_percent
step_done "setup repair"
detailed_placement
connect_supplies
check_placement -verbose
report_clock_skew
report_worst_slack -max

save_stage cts
