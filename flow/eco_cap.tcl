source flow/setup.tcl

# MACRO OUTPUT LOADS
# A macro output pin cannot be resized, and the sessions before this one
# repair capacitance on estimates. Sign-off's extraction of run R18 put
# u_c1's A_DOUT[19] at 77.4 fF at slow against the macro's 64 fF. Each macro
# output pin over its limit on the slow extraction of the slew session's
# database gets a buffer beside it, and the changed nets are routed again.
load_stage eco_slew slow
set_thread_count $route_threads
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
read_spef $build_dir/eco_slew_slow.spef

# PINS OVER THEIR LIMIT
# From the timer's report of capacitance violators, macro pins alone: the
# output pads' board load is a listed exception of its own.
sta::with_output_to_variable report { report_check_types -max_capacitance -violators }
set over {}
foreach line [split $report "\n"] {
  if {![regexp {^(\S+/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+} $line -> name limit load]} continue
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getIoType] ne "OUTPUT"} continue
  lappend over [list $iterm $load $limit]
}
utl::info FLW 120 "[llength $over] macro output pins over their capacitance limit"

# BUFFERS
# The buffer starts at the pin and takes the whole net's loads, which
# detailed placement then legalises beside the macro.
remove_fillers
global_route -start_incremental
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set added 0
foreach entry $over {
  lassign $entry iterm load limit
  set net [$iterm getNet]
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set buffer [odb::dbInst_create $block $buffer_master eco_cap_buffer_$added]
  set inner [odb::dbNet_create $block eco_cap_net_$added]
  lassign [[$iterm getBBox] ll] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $inner
  [$buffer findITerm A] connect $inner
  [$buffer findITerm X] connect $net
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  utl::info FLW 121 "$name: $load over $limit pF, buffer eco_cap_buffer_$added"
  incr added
}
detailed_placement
global_route -end_incremental -allow_congestion
filler_placement $filler_cells
connect_supplies

# ROUTE
# The buffers moved in legalisation, so every net on them is routed again.
if {$added > 0} {
  detailed_route -output_drc $report_dir/eco_cap_drc.rpt -droute_end_iter $droute_end_iter -verbose 1
  set violations [check_antennas -report_file $report_dir/antenna_eco_cap.rpt]
  utl::info FLW 122 "after the capacitance session's route: $violations nets over the antenna ratio"
  if {$violations > 0} { utl::error FLW 123 "$violations nets over the antenna ratio after the capacitance session" }
}
save_stage eco_cap
