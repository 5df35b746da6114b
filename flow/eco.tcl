source flow/setup.tcl

# One corner and one mode a session, as for hold repair before routing:
# with slow and fast loaded together the forwarded clock mixes their
# latencies (run E1), and the functional and test SDCs read into one
# session disable both inputs of each clock mux (run E3).
set stage $::env(ECO_STAGE)
lassign [dict get {
  slow      {route          slow constraints/flow.sdc}
  slow_test {eco_slow       slow constraints/flow_test.sdc}
  fast      {eco_slow_test  fast constraints/flow.sdc}
  fast_test {eco_fast       fast constraints/flow_test.sdc}
  size      {eco_fast_test  slow constraints/flow.sdc}
  slew      {eco_size       slow constraints/flow.sdc}
} $stage] previous corner flow_sdc
load_stage $previous $corner
set_thread_count $route_threads
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# NETS AND PLACES BEFORE
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_pins $net]
}
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# HOLD REPAIR
# On global-route estimates. New
# cells get room where decap and fill stood. Cells are not locked: the
# repair legalises its own buffers, and with every neighbour locked it found
# no site for buffers that start at a pad pin (run E2). A cell it moves
# counts as changed below.
remove_fillers
global_route -start_incremental
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
if {$stage eq "slow"} {
  # SETUP AND SLEW ON EXTRACTED WIRES
  # The first session starts from the fully routed database, so its nets
  # are extracted with the kit's rules as sign-off extracts them. Run F7
  # lost about 0.5 ns of setup from global-route estimates to extraction,
  # and left 29 macro pins over their slew limit on nets that the repair on
  # estimates did not split. Later sessions keep the estimates, since the
  # nets that an earlier session unrouted have no wires until the last.
  # flow/extract.tcl wrote them in a session of its own
  read_spef $build_dir/route_slow.spef
  report_worst_slack -max
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
  report_worst_slack -max
} elseif {$stage eq "size"} {
  # SLEW AND CAPACITANCE ON GLOBAL ROUTES
  # After read_spef the first session's repair_design sees pin loads only
  # (EST-0027), and in run R8 it left a sg13g2_buf_1 of its own on the
  # 0.48 pF BIST address net and two A3 data pins at 1.58 ns at slow. This
  # session repairs on placement estimates of every net, then resizes for
  # setup on the extraction of the routed database, without new buffers.
  # The stored global routes do not serve: nets that earlier sessions
  # changed lack guides to some pins (RSZ-0074 in run R8S).
  estimate_parasitics -placement
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  read_spef $build_dir/eco_fast_test_slow.spef
  report_worst_slack -max
  repair_timing -setup -skip_buffering -setup_margin $eco_setup_margin -repair_tns 100
  report_worst_slack -max
} elseif {$stage eq "slew"} {
  # SLEW AT THE MACRO PINS ON THE EXTRACTION
  # The sizing session repairs on placement estimates, which read low where
  # a route runs long. Run C1's sign-off found A3 A_BM[0] to A_BM[3] at
  # 0.763 ns against 0.595 ns at slow, behind a sg13g2_buf_2 whose net runs
  # 600 um to a buffer that the sizing session had added; the estimate read
  # 0.578 ns there. This session reads the extraction of the routed sizing
  # database, and the driver of each macro input pin over slew_fix_share of
  # the macros' slew limit takes the next larger buffer until the pin is
  # under it. Macro input pins are the only ones whose Liberty limit
  # (0.5952 ns at slow) lies far below the cells' (2.5074 ns).
  read_spef $build_dir/eco_size_slow.spef
  set threshold [expr {$slew_fix_share * $macro_pin_max_slew}]
  set resized 0
  set resized_insts {}
  set unfixed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $threshold} continue
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      set slew_before $slew
      while {$driver ne "" && $slew > $threshold} {
        set master [[$driver getMaster] getName]
        if {![regexp {^sg13g2_buf_(\d+)$} $master -> drive] || $drive >= 16} break
        set stronger [dict get {1 2 2 4 4 8 8 16} $drive]
        $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_$stronger]
        dict set resized_insts [$driver getName] 1
        incr resized
        set slew [get_property $pin slew_max]
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {$slew > $threshold} {
        incr unfixed
        utl::warn FLW 103 [format "%s: %.3f ns, over %.3f ns after resizing its driver" $name $slew $threshold]
      } else {
        utl::info FLW 104 [format "%s: %.3f to %.3f ns, driver %s" $name $slew_before $slew [[$driver getMaster] getName]]
      }
    }
  }
  utl::info FLW 105 "$resized drivers resized, $unfixed macro pins left over [format %.3f $threshold] ns"
} else {
  estimate_parasitics -global_routing
}
if {$stage ni {size slew}} {
  report_worst_slack -min
  repair_timing -hold -hold_margin $eco_hold_margin -repair_tns 100
}
# New cells start at the location of a cell on their output net. Hold
# buffers on nets from the pads otherwise start at the pad pin, beyond the
# rows, where legalisation found no site (run E2). A chain of new buffers
# takes a few rounds to reach its load.
set new_cells [lmap inst [$block getInsts] {
  expr {[dict exists $places [$inst getName]] ? [continue] : $inst}
}]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      set other [$load getInst]
      if {$other eq $inst || ![[$other getMaster] isCore]} continue
      $inst setLocation {*}[$other getLocation]
      break
    }
  }
}
utl::info FLW 72 "[llength $new_cells] new cells"
detailed_placement

# CHANGED NETS
# A net whose pins changed, or whose cells moved, loses its wires and is
# routed again.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set dirty [expr {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      # A resized cell's pins moved even where the cell did not
      if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne [$inst getLocation]
          || ([info exists resized_insts] && [dict exists $resized_insts [$inst getName]])} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
  }
}
utl::info FLW 70 "$changed nets changed ($stage)"
global_route -end_incremental -allow_congestion
filler_placement $filler_cells
connect_supplies
# DETAILED ROUTE
# Once, in the last session, for every net that an ECO session unrouted:
# each detailed_route pass over the chip takes about ten minutes however
# few nets changed.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { incr unrouted }
}
utl::info FLW 73 "$unrouted nets without wires"
if {$stage in {fast_test size slew} && $unrouted > 0} {
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $droute_end_iter -verbose 1
}
# ANTENNAS
# Rerouted nets can break the antenna rule again (run F7: a pad net at a
# ratio of 231 after the hold ECO), and the routing stage leaves its own
# for the sizing session. Only the sizing and slew sessions repair them, in
# rounds of repair and detailed route, since every round routes the chip
# again.
if {$stage in {fast_test size slew}} {
  set violations [check_antennas -report_file $report_dir/antenna_eco_$stage.rpt]
  utl::info FLW 74 "after the $stage session's route: $violations nets over the antenna ratio"
}
if {$stage in {size slew}} {
  for {set round 1} {$round <= $antenna_rounds && $violations > 0} {incr round} {
    # The session's global route allowed congestion, and the repair's own
    # global route must do so as well: without it the next detailed route
    # stopped on the diode nets' guides (run R7E, DRT-0352).
    remove_fillers
    repair_antennas -iterations 1 -ratio_margin $antenna_margin -allow_congestion
    detailed_placement
    filler_placement $filler_cells
    connect_supplies
    detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $droute_end_iter -verbose 1
    set violations [check_antennas -report_file $report_dir/antenna_eco_size_$round.rpt]
    utl::info FLW 75 "after antenna round $round: $violations nets over the antenna ratio"
  }
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

save_stage eco_$stage
