source flow/setup.tcl
set eco_threads 8                       ;# pinned, so that the route repeats
set_thread_count $eco_threads
read_db $::env(ECO_BASE)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PATCH POINTS
# Release 1.1 starts the intake reset also on a CONTROL write that clears
# RUN while it is set. In 1.0's netlist the active-low start of the intake
# pulse (write_soft_reset & wr_data[0]) is _82_'s output, read by the
# counter's load (_242_) and the reset register (_85_). The ECO builds
#   start_n = wr_data[0] ? ~write_soft_reset : ~(write_control & run)
# from two nets that 1.0 already has (_92_ gives ~write_control, _74_
# ~write_soft_reset), and moves both loads to it.
proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "ECO: no instance $name in the start database" }
  return $inst
}
proc pin_net {name pin} {
  set net [[[inst_of $name] findITerm $pin] getNet]
  if {$net eq "NULL"} { error "ECO: $name/$pin is on no net" }
  return $net
}
proc expect_master {name master} {
  set found [[[inst_of $name] getMaster] getName]
  if {$found ne $master} { error "ECO: $name is $found, not $master: the start database is not release 1.0's" }
}
proc expect_same {name pin other other_pin} {
  if {[pin_net $name $pin] ne [pin_net $other $other_pin]} {
    error "ECO: $name/$pin and $other/$other_pin are not on one net: the start database is not release 1.0's"
  }
}

set unit u_core.u_reg_file
# Register names keep the database's escaped brackets.
set run_flop        {u_core.u_reg_file.run$_DFFE_PN0P_}
set write_data_flop {u_core.u_spi_slave.wr_data\[0\]$_DFFE_PN0P_}
foreach {name master} [list \
    $unit._49_ sg13g2_inv_1 $unit._74_ sg13g2_inv_1 $unit._81_ sg13g2_nor2_1 $unit._82_ sg13g2_inv_1 \
    $unit._85_ sg13g2_nand3_1 $unit._242_ sg13g2_o21ai_1 $unit._92_ sg13g2_nand2_1 \
    $unit._687_ sg13g2_nand2_1 $unit._688_ sg13g2_o21ai_1] {
  expect_master $name $master
}
expect_same $unit._81_ A $unit._49_ Y
expect_same $unit._81_ B $unit._74_ Y
expect_same $unit._82_ A $unit._81_ Y
expect_same $unit._85_ A $unit._82_ Y
expect_same $unit._242_ A2 $unit._82_ Y
expect_same $unit._687_ A $unit._92_ Y
expect_same $unit._687_ B $run_flop Q
expect_same $unit._49_ A $write_data_flop Q
set old_start_n [pin_net $unit._82_ Y]
if {[llength [$old_start_n getITerms]] != 3} { error "ECO: [$old_start_n getName] has other loads than _85_ and _242_" }

set write_control_n  [pin_net $unit._92_ Y]
set write_soft_n     [pin_net $unit._74_ Y]
set run              [pin_net $run_flop Q]
set write_data_0     [pin_net $write_data_flop Q]

# SPARE GROUP
# The nearest group, from the centre of the cells that the patch joins,
# whose inverter, NAND2 and multiplexer are all still unused.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { return 0 }
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
      }
      if {!$tied} { return 0 }
    }
  }
  return 1
}
set points {}
foreach name [list $unit._92_ $unit._74_ $unit._82_ $unit._85_ $unit._242_ $run_flop \
                  $write_data_flop] {
  lappend points [centre [inst_of $name]]
}
set target_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
set target_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]

set kinds {inverter sg13g2_inv_1 nand2 sg13g2_nand2_1 mux sg13g2_mux2_1}
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_(sg13g2_[a-z0-9]+_[0-9]+)_([0-9]+)$} [$inst getName] -> group master index]} continue
  if {![unused $inst]} continue
  dict lappend groups $group [list $master $index $inst]
}
set best {}
set best_distance Inf
foreach group [lsort -integer [dict keys $groups]] {
  set chosen {}
  foreach {kind master} $kinds {
    set free [lsort -integer -index 1 [lsearch -all -inline -index 0 [dict get $groups $group] $master]]
    if {[llength $free] == 0} break
    dict set chosen $kind [lindex $free 0 2]
  }
  if {[dict size $chosen] != [llength $kinds] / 2} continue
  lassign [centre [dict get $chosen inverter]] x y
  set distance [expr {hypot($x - $target_x, $y - $target_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set best $chosen
    set best_group $group
  }
}
if {$best eq ""} { error "ECO: no spare group has an unused inverter, NAND2 and multiplexer" }
utl::info FLW 121 [format "spare group %s, %.1f um from the patched cells" $best_group [expr {$best_distance / $dbu}]]
set inverter [dict get $best inverter]
set nand2    [dict get $best nand2]
set mux      [dict get $best mux]

# INCREMENTAL GLOBAL ROUTE
# Started ahead of the edits, so that the router sees every net they
# change. Those nets' global routes keep to Metal2 to Metal4, so that
# Metal5, TopMetal1 and TopMetal2 and their vias stay 1.0's. The detailed
# router takes the flow's layer range again below, since it refuses the
# Metal5 guides of the nets that keep their wires.
set_routing_layers -signal $min_routing_layer-Metal4 -clock $min_routing_layer-Metal4
foreach {layer adjustment} $route_adjustments {
  if {$layer ne "Metal5"} { set_global_routing_layer_adjustment $layer $adjustment }
}
global_route -start_incremental

# RECONNECT
# Inputs leave their tie nets first. Every net that gains or loses a pin
# loses its wires and is routed again below.
set changed [dict create]
proc mark {net} { dict set ::changed [$net getName] $net }
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark $old
    $iterm disconnect
  }
  $iterm connect $net
  mark $net
}
foreach inst [list $inverter $nand2 $mux] {
  $inst setDoNotTouch 0
}
set write_control [odb::dbNet_create $block eco1_write_control]
set control_n     [odb::dbNet_create $block eco1_clear_run_n]
set start_n       [odb::dbNet_create $block eco1_intake_start_n]

attach $inverter A $write_control_n
attach $inverter Y $write_control
attach $nand2 A $write_control
attach $nand2 B $run
attach $nand2 Y $control_n
attach $mux A0 $control_n
attach $mux A1 $write_soft_n
attach $mux S $write_data_0
attach $mux X $start_n
attach [inst_of $unit._85_] A $start_n
attach [inst_of $unit._242_] A2 $start_n
foreach inst [list $inverter $nand2 $mux] {
  $inst setDoNotTouch 1
}

# NETS LEFT WITH THEIR DRIVER ALONE
# _82_'s old output net, and a tie net whose loads all left, would reach
# the router with one pin, which it refuses. Their drivers go off the net,
# as an unused spare's output is, and the empty net is removed.
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
  foreach iterm [$net getITerms] { $iterm disconnect }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  utl::info FLW 125 "$name removed, left with its driver alone"
  dict unset changed $name
  odb::dbNet_destroy $net
}

# REPORT OF THE PATCH
set handle [open $report_dir/eco_cells.txt w]
foreach inst [list $inverter $nand2 $mux] {
  lassign [centre $inst] x y
  puts $handle [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
close $handle
set handle [open $report_dir/eco_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  set pins [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
  puts $handle "$name [llength $pins] $pins"
}
close $handle

# ROUTE
# Only the changed nets lose their wires.
set rerouted 0
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
utl::info FLW 122 "$rerouted nets to route"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
detailed_route -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter $droute_end_iter -verbose 1

set unrouted 0
foreach name [dict keys $changed] {
  set net [dict get $changed $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    utl::warn FLW 123 "$name has no wires after routing"
    incr unrouted
  }
}
set violations [check_antennas -report_file $report_dir/antenna_eco1.rpt]
utl::info FLW 124 "$unrouted changed nets without wires, $violations nets over the antenna ratio"

# HAND-OFF DATABASE
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
write_db $build_dir/final.odb
if {$unrouted > 0 || $violations > 0} { error "ECO: $unrouted unrouted nets, $violations antenna violations" }
