source flow/setup.tcl
load_stage spares {slow}
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set step_start [clock seconds]
proc step_done {name} {
  utl::info FLW 30 "$name done after [expr {[clock seconds] - $::step_start}] s"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# CLOCK SOURCE
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} { utl::error FLW 70 "no clk port" }
set source_net ""
foreach iterm [[$clock_port getNet] getITerms] {
  foreach pad_pin [[$iterm getInst] getITerms] {
    set net [$pad_pin getNet]
    if {![$pad_pin isOutputSignal] || $net eq "NULL" || $net eq [$clock_port getNet]} continue
    set source_net $net
    set pad_box [[$iterm getInst] getBBox]
  }
}
if {$source_net eq ""} { utl::error FLW 71 "no pad output behind the clk port" }

# CORRIDOR
# The trunk runs in the widest gap between the macros' x extents, which is
# the corridor between the two macro columns.
set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend spans [list [$box xMin] [$box xMax]]
}
set spans [lsort -integer -index 0 $spans]
set reach [lindex $spans 0 1]
set corridor_x ""
set widest 0
foreach span [lrange $spans 1 end] {
  lassign $span low high
  if {$low - $reach > $widest} {
    set widest [expr {$low - $reach}]
    set corridor_x [expr {($low + $reach) / 2}]
  }
  if {$high > $reach} { set reach $high }
}
if {$corridor_x eq ""} { utl::error FLW 72 "no gap between the macro columns" }
utl::info FLW 73 [format "corridor at x %.1f um, %.1f um wide" [expr {$corridor_x / double($dbu)}] [expr {$widest / double($dbu)}]]

# CLOCK GATES, MUXES AND SINKS
set gates {}
set muxes {}
set register_y {}
foreach iterm [$source_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
    lappend gates $inst
  } elseif {[string match *clk_mux.u_mux [$inst getName]]} {
    lappend muxes $inst
  } elseif {![[$inst getMaster] isBlock]} {
    lappend register_y [lindex [$inst getLocation] 1]
  }
}
set hub_y [expr {round([tcl::mathop::+ {*}$register_y] / double([llength $register_y]))}]
utl::info FLW 74 [format "%d gates, %d clock muxes, %d registers on clk, hub at y %.1f um" \
  [llength $gates] [llength $muxes] [llength $register_y] [expr {$hub_y / double($dbu)}]]

# PAD BUFFERS
# Each clock input pad and, after the tree, each clock mux drives one small
# buffer placed at its output, because their own outputs are too weak for a
# long wire or a root buffer within the slew limit.
set pad_master [[ord::get_db] findMaster $cts_pad_buffer]
proc buffer_output {iterm name} {
  global block pad_master core dbu
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $pad_master $name]
  set inner [odb::dbNet_create $block ${name}_in]
  $inner setSigType CLOCK
  $iterm disconnect
  $iterm connect $inner
  [$buffer findITerm A] connect $inner
  [$buffer findITerm X] connect $net
  set box [$iterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - round(10 * $dbu))}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - round(10 * $dbu))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
foreach clock_pad {clk evt_clk spi_sclk} {
  set port [$block findBTerm $clock_pad]
  if {$port eq "NULL"} { utl::error FLW 77 "no $clock_pad port" }
  foreach iterm [[$port getNet] getITerms] {
    foreach pad_pin [[$iterm getInst] getITerms] {
      if {[$pad_pin isOutputSignal] && [$pad_pin getNet] ne "NULL" && [$pad_pin getNet] ne [$port getNet]} {
        buffer_output $pad_pin clkbuf_pad_$clock_pad
      }
    }
  }
}
set mux_nets {}
foreach mux $muxes {
  lappend mux_nets [[[$mux findITerm X] getNet] getName]
}

# TRUNK
# A chain of root buffers carries clk from the pad buffer straight north
# along the corridor to the hub, where every subtree starts. The clock gates
# move to the hub, so that gated and free subtrees start at one point.
set root_master [[ord::get_db] findMaster $cts_root_buffer]
set spacing [expr {round($cts_trunk_spacing * $dbu)}]
set trunk_start [expr {max([$core yMin], [$pad_box yMax]) + round(5 * $dbu)}]
set stops [expr {max(1, int(ceil(double($hub_y - $trunk_start) / $spacing)))}]
set source_net [[[$block findInst clkbuf_pad_clk] findITerm X] getNet]
set trunk_net $source_net
for {set stop 1} {$stop <= $stops} {incr stop} {
  set buffer [odb::dbInst_create $block $root_master clkbuf_trunk_$stop]
  set net [odb::dbNet_create $block clknet_trunk_$stop]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm X] connect $net
  set y [expr {$trunk_start + round(double($stop) * ($hub_y - $trunk_start) / $stops)}]
  $buffer setLocation [expr {$corridor_x - [[$buffer getMaster] getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  set trunk_net $net
}
# The gates hang on the hub net itself, every other sink on one tap
set tap [odb::dbInst_create $block $root_master clkbuf_hub_tap]
set tap_net [odb::dbNet_create $block clknet_hub_tap]
$tap_net setSigType CLOCK
[$tap findITerm A] connect $trunk_net
[$tap findITerm X] connect $tap_net
$tap setLocation [expr {$corridor_x - [[$tap getMaster] getWidth] / 2}] [expr {$hub_y - round(10 * $dbu)}]
$tap setPlacementStatus PLACED
foreach iterm [$source_net getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "clkbuf_trunk_1"} continue
  $iterm disconnect
  $iterm connect [expr {[lsearch $gates [$iterm getInst]] >= 0 ? $trunk_net : $tap_net}]
}
# EARLY INPUT BRANCHES
# In test mode the tester drives the event and SPI pads against clk at the
# pin. The registers that take those pads would miss hold by the whole
# insertion delay behind the trunk, so the test inputs of their clock muxes
# hang on the pad buffer's net instead, ahead of the trunk, and get no delay
# buffers. Their domains then run as early in test mode as in functional
# use, and the paths into them from clk registers take hold buffers.
foreach mux $muxes {
  if {[lindex [split [$mux getName] .] end-1] ni $cts_early_muxes} continue
  set test_input [$mux findITerm A1]
  $test_input disconnect
  $test_input connect $source_net
}

set offset 0
foreach gate $gates {
  $gate setLocation [expr {$corridor_x + round(($offset - 10) * $dbu)}] [expr {$hub_y + round(10 * $dbu)}]
  incr offset 20
}
detailed_placement
estimate_parasitics -placement

# SUBTREES
# Every net below the hub gets its tree in one call with the same settings.
# Gated and muxed nets must be listed, or they get none.
set tree_nets [list [$tap_net getName] {*}$mux_nets]
foreach gate $gates { lappend tree_nets [[[$gate findITerm GCLK] getNet] getName] }
# The divided clock starts on a cell pin
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} continue
    lappend tree_nets [[[sta::sta_to_db_pin $source] getNet] getName]
  }
}
utl::info FLW 75 "tree nets: $tree_nets"

# Non-default rules are left off, because repair after the tree otherwise
# stops on ODB-0445. Dummy loads are off, because CTS-0118 finds no physical
# inverter for them here.
clock_tree_synthesis -clk_nets $tree_nets -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_buffer $cts_leaf_buffer \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -macro_clustering_size $cts_macro_cluster_size -macro_clustering_max_diameter $cts_macro_cluster_diameter \
  -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MUX BUFFERS
# Added only now, since the tree builder moves the driver of a tree net to
# the root of its tree. The long-wire repair below would take them out again
# unless they are kept.
set index 0
foreach mux $muxes {
  set buffer [buffer_output [$mux findITerm X] clkbuf_mux_[incr index]]
  $buffer setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[string match clkbuf_pad_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
detailed_placement
estimate_parasitics -placement

# LONG TREE WIRES
# The tree builder leaves leaf and macro branches of up to 1.5 mm. They are
# repeated with root buffers alone: smaller buffers break the slew limit on
# such a wire, and the repair otherwise picks delay cells of 0.3 to 0.5 ns.
set small_buffers {}
foreach cell [get_lib_cells {sg13g2_buf_* sg13g2_dlygate*}] {
  if {[get_name $cell] ne $cts_root_buffer} { lappend small_buffers [get_name $cell] }
}
set_dont_use $small_buffers
repair_clock_nets -max_wire_length $cts_max_wire_length
unset_dont_use $small_buffers
detailed_placement
estimate_parasitics -placement
step_done "clock tree"
# DETOURS ROUND MACRO ROWS
# The macros block Metal2 to Metal4, so a tree wire whose driver and load
# stand on two sides of a macro row goes round it through the nearest free
# channel, while the tree builder and the long-wire repair above see the
# straight wire. On R9S's routes such wires left 7 clock-tree pins at 152 to
# 216 ps at typical, against 150 ps (runs/r08_test_input_latches.rst). Each
# such load gets root buffers where the detour turns, in the cheapest free
# channel (the corridor, or the gap beside a macro), so that every tree wire
# runs straight and is estimated, repeated and balanced as it will be routed.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  # Shrunk by 1 um, so that a wire to a pin on a macro edge does not count
  lappend macro_boxes [list [expr {[$box xMin] + $dbu}] [expr {[$box yMin] + $dbu}] \
    [expr {[$box xMax] - $dbu}] [expr {[$box yMax] - $dbu}]]
}
proc segment_blocked {x1 y1 x2 y2} {
  foreach box $::macro_boxes {
    lassign $box bx1 by1 bx2 by2
    if {max($x1, $x2) > $bx1 && min($x1, $x2) < $bx2 && max($y1, $y2) > $by1 && min($y1, $y2) < $by2} {
      return 1
    }
  }
  return 0
}
# Both L-shaped routes between two points cross a macro
proc route_blocked {x1 y1 x2 y2} {
  set first  [expr {[segment_blocked $x1 $y1 $x2 $y1] || [segment_blocked $x2 $y1 $x2 $y2]}]
  set second [expr {[segment_blocked $x1 $y1 $x1 $y2] || [segment_blocked $x1 $y2 $x2 $y2]}]
  return [expr {$first && $second}]
}
proc iterm_point {iterm} {
  set inst [$iterm getInst]
  set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Channel x positions: the corridor, beside every macro past its halo, and
# inside both core edges
set channel_xs [list $corridor_x [expr {[$core xMin] + round(10 * $dbu)}] [expr {[$core xMax] - round(10 * $dbu)}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend channel_xs [expr {[$box xMin] - round(($macro_halo + 5.0) * $dbu)}] \
                     [expr {[$box xMax] + round(($macro_halo + 5.0) * $dbu)}]
}
set tree_walk_roots [list $source_net]
foreach name $tree_nets { lappend tree_walk_roots [$block findNet $name] }
foreach inst [$block getInsts] {
  if {[string match clkbuf_pad_* [$inst getName]] || [string match clkbuf_mux_* [$inst getName]]} {
    lappend tree_walk_roots [[$inst findITerm X] getNet]
  }
}
# Every net of the trees, through buffers, gates and muxes
array unset walked
set walk $tree_walk_roots
set tree_wire_nets {}
while {[llength $walk] > 0} {
  set net [lindex $walk 0]
  set walk [lrange $walk 1 end]
  if {$net eq "NULL" || [info exists walked([$net getName])]} continue
  set walked([$net getName]) 1
  lappend tree_wire_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set pin [[$iterm getMTerm] getName]
    set output NULL
    if {$pin in {A A0 A1}} { set output [$inst findITerm X] }
    if {$pin eq "CLK"} { set output [$inst findITerm GCLK] }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend walk [$output getNet] }
  }
}
set detours 0
set detour_buffers 0
proc detour_buffer {net iterms x y} {
  global block root_master detour_buffers
  incr detour_buffers
  set buffer [odb::dbInst_create $block $root_master clkbuf_detour_$detour_buffers]
  set below [odb::dbNet_create $block clknet_detour_$detour_buffers]
  $below setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $below
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $below
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  return $below
}
foreach net $tree_wire_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  lassign [iterm_point $driver] xd yd
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [iterm_point $iterm] xl yl
    if {![route_blocked $xd $yd $xl $yl]} continue
    set best ""
    foreach x $channel_xs {
      if {[segment_blocked $x $yd $x $yl] || [segment_blocked $xd $yd $x $yd] || [segment_blocked $x $yl $xl $yl]} continue
      set cost [expr {abs($xd - $x) + abs($x - $xl)}]
      if {$best eq "" || $cost < [lindex $best 1]} { set best [list $x $cost] }
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$best eq ""} {
      utl::warn FLW 100 "no free channel for the clock wire to $name"
      continue
    }
    set x [lindex $best 0]
    incr detours
    # Nearer than 20 um to the channel, the turn needs no buffer of its own
    set far_end $net
    if {abs($xd - $x) > round(20 * $dbu)} { set far_end [detour_buffer $net [list $iterm] $x $yd] }
    if {abs($x - $xl) > round(20 * $dbu)} { detour_buffer $far_end [list $iterm] $x $yl }
    utl::info FLW 101 [format "clock wire to %s turns at x %.1f um (%.0f um)" $name \
      [expr {$x / double($dbu)}] [expr {(abs($xd - $x) + abs($x - $xl) + abs($yd - $yl)) / double($dbu)}]]
  }
}
utl::info FLW 102 "$detours clock wires round macro rows, $detour_buffers buffers at their turns"
if {$detours > 0} {
  detailed_placement
  estimate_parasitics -placement
  set_dont_use $small_buffers
  repair_clock_nets -max_wire_length $cts_max_wire_length
  unset_dont_use $small_buffers
  detailed_placement
  estimate_parasitics -placement
}
step_done "clock detours"


# LATENCY BALANCING
# Each sink below the pad gets a required arrival at slow: registers the
# latest register arrival, macro clock pins macro_clock_early ahead of the
# registers, and the test input of each clock mux early by the mux and the
# tree behind it, so that in test mode its registers arrive with the rest.
# Walking down from the pad, a chain of delay buffers goes in front of
# every branch whose least spare time below is still three quarters of a
# step or more. Buffers are only added, so the latest sink sets the target.
set delay_master [[ord::get_db] findMaster $cts_delay_buffer]
set delay_count 0

proc sink_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {[string match *CLK $pin] ? "macro" : "none"}]
  }
  set name [$master getName]
  if {[string match sg13g2_slgcp* $name] || [string match sg13g2_lgcp* $name]} {
    return [expr {$pin eq "CLK" ? "gate" : "none"}]
  }
  if {[string match *clk_mux.u_mux [$inst getName]]} {
    if {[lindex [split [$inst getName] .] end-1] in $::cts_early_muxes} { return "none" }
    return [expr {$pin eq "A1" ? "mux" : "none"}]
  }
  if {[$inst findITerm X] ne "NULL" && $pin eq "A"} { return "buffer" }
  if {$pin eq "CLK"} { return "register" }
  return "none"
}

proc node_output {iterm} {
  set inst [$iterm getInst]
  set output [$inst findITerm X]
  if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
  return [$output getNet]
}

# Arrival at slow of every clock pin, and the test-mode depth of each mux
# (its tree plus its own A0 to X delay, which stands in for A1 to X)
proc read_arrivals {} {
  global arrival mux_depth muxes
  array unset arrival
  foreach pin [get_pins -hierarchical *CLK] {
    set value [get_property $pin arrival_max_rise]
    if {$value ne ""} { set arrival([sta::sta_to_db_pin $pin]) $value }
  }
  foreach mux $muxes {
    set name [$mux getName]
    set arrival([$mux findITerm A1]) [get_property [get_pins $name/A1] arrival_max_rise]
    set input [get_property [get_pins $name/A0] arrival_max_rise]
    set latest ""
    set domain_clock [get_full_name [lindex [get_property [get_pins $name/X] clocks] 0]]
    foreach pin [get_pins -hierarchical */CLK] {
      set clocks [get_property $pin clocks]
      if {$clocks eq "" || [get_full_name [lindex $clocks 0]] ne $domain_clock} continue
      set value [get_property $pin arrival_max_rise]
      if {$latest eq "" || $value > $latest} { set latest $value }
    }
    set mux_depth($mux) [expr {$latest - $input}]
  }
}

# Sinks below a net, as {iterm kind}, and the target offsets
proc collect_sinks {net} {
  global tree_sinks
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set kind [sink_kind $iterm]
    switch $kind {
      buffer - gate { collect_sinks [node_output $iterm] }
      register - macro - mux { lappend tree_sinks [list $iterm $kind] }
    }
  }
}

proc sink_offset {iterm kind} {
  global macro_clock_early mux_depth
  switch $kind {
    register { return 0.0 }
    macro    { return $macro_clock_early }
    mux      { return $mux_depth([$iterm getInst]) }
  }
}

# Least spare time of any sink below an iterm, memoised by iterm
proc spare {iterm} {
  global spare_of arrival target
  if {[info exists spare_of($iterm)]} { return $spare_of($iterm) }
  set kind [sink_kind $iterm]
  set least ""
  switch $kind {
    buffer - gate {
      foreach load [[node_output $iterm] getITerms] {
        if {[$load isOutputSignal]} continue
        set value [spare $load]
        if {$value ne "" && ($least eq "" || $value < $least)} { set least $value }
      }
    }
    register - macro - mux {
      if {[info exists arrival($iterm)]} {
        set least [expr {$target - [sink_offset $iterm $kind] - $arrival($iterm)}]
      }
    }
  }
  set spare_of($iterm) $least
  return $least
}

proc insert_delay {iterm count} {
  global block delay_master delay_count macro_halo dbu
  set inst [$iterm getInst]
  set location [$inst getLocation]
  if {[[$inst getMaster] isBlock]} {
    # In front of the pin, past the halo of the nearest macro edge
    set pin [$iterm getBBox]
    set box [$inst getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set clearance [expr {round(($macro_halo + 2.0) * $dbu)}]
    set edges [list [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clearance}]] \
                    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clearance}]] \
                    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clearance}] $y] \
                    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clearance}] $y]]
    set location [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
  }
  for {set index 0} {$index < $count} {incr index} {
    incr delay_count
    set buffer [odb::dbInst_create $block $delay_master clkbuf_delay_$delay_count]
    set net [odb::dbNet_create $block clknet_delay_$delay_count]
    $net setSigType CLOCK
    set upstream [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $upstream
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
  }
}

proc balance {net shift} {
  global delay_step inserted
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  foreach iterm $loads {
    set value [spare $iterm]
    if {$value eq ""} continue
    set kind [sink_kind $iterm]
    # A quarter step of overshoot is accepted, so no pass raises the target
    # by more than that.
    set count [expr {int(floor(($value - $shift) / $delay_step + 0.25))}]
    if {$count > 0} {
      insert_delay $iterm $count
      incr inserted $count
    } else {
      set count 0
    }
    if {$kind in {buffer gate}} {
      balance [node_output $iterm] [expr {$shift + $count * $delay_step}]
    }
  }
}

# One tree from its root net: the latest sink sets the target
proc balance_from {root_net} {
  global tree_sinks arrival target spare_of inserted delay_step
  read_arrivals
  set tree_sinks {}
  collect_sinks $root_net
  set target ""
  foreach sink $tree_sinks {
    lassign $sink iterm kind
    if {![info exists arrival($iterm)]} continue
    set value [expr {$arrival($iterm) + [sink_offset $iterm $kind]}]
    if {$target eq "" || $value > $target} {
      set target $value
      set latest "$kind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  array unset spare_of
  set inserted 0
  balance $root_net 0.0
  utl::info FLW 76 [format "%s: %d sinks, latest %s at %.3f ns, step %.3f ns, %d delay buffers" \
    [$root_net getName] [llength $tree_sinks] $latest $target $delay_step $inserted]
  detailed_placement
  estimate_parasitics -placement
  return $inserted
}

# The trees behind the muxes are balanced first, because their depth sets
# the target of each mux test input.
set delay_step $cts_delay_step
for {set pass 1} {$pass <= $cts_balance_passes} {incr pass} {
  set added 0
  foreach name $mux_nets {
    incr added [balance_from [$block findNet $name]]
  }
  incr added [balance_from $source_net]

  # Step for the next pass, from the buffers placed so far
  set delays {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_delay_* [$inst getName]]} continue
    set rise_in  [get_property [get_pins [$inst getName]/A] arrival_max_rise]
    set rise_out [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    if {$rise_in ne "" && $rise_out ne ""} { lappend delays [expr {$rise_out - $rise_in}] }
  }
  if {[llength $delays] > 0} { set delay_step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] }
  if {$added == 0} break
}
step_done "latency balancing"

# TEST-MODE BALANCE
# The passes above take each mux's test-mode depth from its functional input
# (A0 to X standing in for A1 to X), which left the SPI domain one step
# early in test mode: clk skew 0.482 ns at slow in shift and capture on
# run R18's final database, and the SPI domain 0.17 ns under the clk mean
# at the tree stage of its repeat R19. Here test mode is timed itself:
# test_mode is set, each mux's functional input cut and its test input
# joined, and the mean register arrival behind each mux is compared with
# that of the registers on clk. Whole delay steps go in front of the mux's
# test input while its domain is early by half a step or more. Functional
# timing is set back afterwards.
proc register_mean {net} {
  global tree_sinks
  set tree_sinks {}
  collect_sinks $net
  set sum 0.0
  set count 0
  foreach sink $tree_sinks {
    lassign $sink iterm kind
    if {$kind ne "register"} continue
    set value [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} continue
    set sum [expr {$sum + $value}]
    incr count
  }
  if {$count == 0} { utl::error FLW 79 "no timed register below [$net getName] in test mode" }
  return [list [expr {$sum / $count}] $count]
}
set mux_cells [get_cells [lmap mux $muxes { $mux getName }]]
set_case_analysis 1 [get_ports test_mode]
set_disable_timing -from A0 -to X $mux_cells
unset_disable_timing -from A1 -to X $mux_cells
estimate_parasitics -placement
lassign [register_mean $source_net] clk_test_mean clk_test_count
foreach mux $muxes {
  lassign [register_mean [[$mux findITerm X] getNet]] mean count
  set steps [expr {int(floor(($clk_test_mean - $mean) / $delay_step + 0.5))}]
  utl::info FLW 78 [format "test mode: %s %d registers at %.3f ns against clk's %d at %.3f ns, %d delay buffers" \
    [$mux getName] $count $mean $clk_test_count $clk_test_mean [expr {max($steps, 0)}]]
  if {$steps > 0} { insert_delay [$mux findITerm A1] $steps }
}
detailed_placement
estimate_parasitics -placement
foreach mux $muxes {
  lassign [register_mean [[$mux findITerm X] getNet]] mean count
  utl::info FLW 69 [format "test mode after: %s at %.3f ns" [$mux getName] $mean]
}
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]
unset_disable_timing -from A0 -to X $mux_cells
set_disable_timing -from A1 -to X $mux_cells
estimate_parasitics -placement
step_done "test-mode balance"

# BRANCH REPORT
read_arrivals
set sums 0.0
set registers 0
set tree_sinks {}
collect_sinks $source_net
foreach sink $tree_sinks {
  lassign $sink iterm kind
  if {$kind eq "register" && [info exists arrival($iterm)]} {
    set sums [expr {$sums + $arrival($iterm)}]
    incr registers
  }
}
set clk_mean [expr {$sums / $registers}]
utl::info FLW 60 [format "clk registers: %d, mean arrival %.3f ns" $registers $clk_mean]
set branch_report [open $report_dir/clock_branches.txt w]
puts $branch_report [format "clk registers %d, mean arrival %.3f ns at slow" $registers $clk_mean]
foreach sink $tree_sinks {
  lassign $sink iterm kind
  if {$kind eq "register"} continue
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts $branch_report [format "%-6s %-44s arrival %.3f  ahead of the mean %.3f" $kind $name \
    $arrival($iterm) [expr {$clk_mean - $arrival($iterm)}]]
}
close $branch_report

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
report_worst_slack -max

save_stage cts
