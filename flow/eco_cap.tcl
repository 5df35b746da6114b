source flow/setup.tcl

# MACRO PINS AND HOLD AT SLOW
# A macro output pin cannot be resized, and the sessions before this one
# repair capacitance on estimates. Sign-off's extraction of run R18 put
# u_c1's A_DOUT[19] at 77.4 fF at slow against the macro's 64 fF. Each macro
# output pin over its limit on the slow extraction of the slew session's
# database gets a buffer beside it, and the changed nets are routed again.
# A macro input pin that the slew session could not bring under its share
# of the limit by sizing the driver gets a buffer of its own beside it: in
# run R22 the BIST address net of all ten macros reached u_a2's
# A_BIST_ADDR[7] at 0.689 ns at slow behind its largest driver. The slew
# session's faster drivers can break hold at slow (R22: u_c1's A_DIN[12]
# by 0.055 ns at sign-off), so hold is repaired here at slow, on the same
# extraction.
#
# Run with ECO_CORNER=fast, the script is a second session of its own on
# this one's database: hold at fast alone, on global-route estimates, since
# the sizing, slew and slow hold changes come after the fast hold session
# of flow/eco.tcl (R22: out_frame's output hold at fast -0.025 ns at
# sign-off). One corner a session, as in flow/eco.tcl.
set corner slow
if {[info exists ::env(ECO_CORNER)]} { set corner $::env(ECO_CORNER) }
if {$corner ni {slow fast}} { utl::error FLW 128 "ECO_CORNER must be slow or fast, not $corner" }
load_stage [expr {$corner eq "slow" ? "eco_slew" : "eco_cap"}] $corner
set_thread_count $route_threads
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
if {$corner eq "slow"} { read_spef $build_dir/eco_slew_slow.spef }

# PINS OVER THEIR LIMIT
# From the timer's report of capacitance violators, macro pins alone: the
# output pads' board load is a listed exception of its own.
set report ""
if {$corner eq "slow"} {
  sta::with_output_to_variable report { report_check_types -max_capacitance -violators }
}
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

# Input pins over the slew session's threshold
set threshold [expr {$slew_fix_share * $macro_pin_max_slew}]
set slow_inputs {}
foreach inst [$block getInsts] {
  if {$corner ne "slow" || ![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {$slew eq "" || $slew <= $threshold} continue
    lappend slow_inputs [list $iterm $slew]
  }
}
utl::info FLW 124 "[llength $slow_inputs] macro input pins over [format %.3f $threshold] ns"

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
# An input pin's buffer drives that pin alone from beside it.
set input_master [[ord::get_db] findMaster sg13g2_buf_4]
set input_added 0
foreach entry $slow_inputs {
  lassign $entry iterm slew
  set net [$iterm getNet]
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set buffer [odb::dbInst_create $block $input_master eco_pin_buffer_$input_added]
  set inner [odb::dbNet_create $block eco_pin_net_$input_added]
  lassign [[$iterm getBBox] ll] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $inner
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  utl::info FLW 125 [format "%s: %.3f ns, buffer eco_pin_buffer_%d" $name $slew $input_added]
  incr input_added
}

# HOLD
if {$corner eq "fast"} { estimate_parasitics -global_routing }
report_worst_slack -min
repair_timing -hold -hold_margin $eco_hold_margin -repair_tns 100
report_worst_slack -min
# New hold cells start at a cell on their output net, as in flow/eco.tcl.
set new_cells [lmap inst [$block getInsts] {
  expr {[dict exists $places [$inst getName]] || [string match eco_*_buffer_* [$inst getName]] ? [continue] : $inst}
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
utl::info FLW 126 "[llength $new_cells] hold cells at $corner"
detailed_placement

# CHANGED NETS
# A net whose pins changed, or whose cells moved, loses its wires.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set net_name [$net getName]
  set dirty [expr {![dict exists $before $net_name] || [dict get $before $net_name] ne [net_pins $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne [$inst getLocation]} {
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
utl::info FLW 127 "$changed nets changed"
global_route -end_incremental -allow_congestion
filler_placement $filler_cells
connect_supplies

# ROUTE
# The buffers moved in legalisation, so every net on them is routed again.
if {$changed > 0} {
  detailed_route -output_drc $report_dir/eco_cap_${corner}_drc.rpt -droute_end_iter $droute_end_iter -verbose 1
  set violations [check_antennas -report_file $report_dir/antenna_eco_cap_$corner.rpt]
  utl::info FLW 122 "after the $corner session's route: $violations nets over the antenna ratio"
  # Rounds of repair and detailed route, as in the sizing and slew sessions
  # of flow/eco.tcl (R23: one rerouted net, u_core.c0_din[11], at a ratio of
  # 265 after the slow session's route).
  for {set round 1} {$round <= $antenna_rounds && $violations > 0} {incr round} {
    remove_fillers
    repair_antennas -iterations 1 -ratio_margin $antenna_margin -allow_congestion
    detailed_placement
    filler_placement $filler_cells
    connect_supplies
    detailed_route -output_drc $report_dir/eco_cap_${corner}_drc.rpt -droute_end_iter $droute_end_iter -verbose 1
    set violations [check_antennas -report_file $report_dir/antenna_eco_cap_${corner}_$round.rpt]
    utl::info FLW 129 "after antenna round $round: $violations nets over the antenna ratio"
  }
  if {$violations > 0} { utl::error FLW 123 "$violations nets over the antenna ratio after the $corner session" }
}
save_stage [expr {$corner eq "slow" ? "eco_cap" : "eco_hold_fast"}]
