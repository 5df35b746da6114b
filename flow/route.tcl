source flow/setup.tcl
load_stage hold_shift_fast {slow}
set_thread_count $route_threads
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set step_start [clock seconds]
proc step_done {name} {
  utl::info FLW 30 "$name done after [expr {[clock seconds] - $::step_start}] s"
}

# MACRO PIN DIODES
# The SRAM abstracts carry no antenna data, so neither repair_antennas nor
# check_antennas sees a long net into a macro input or out of a macro
# output. A diode goes beside each macro input and beside each gate that a
# macro drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master macro_diode_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set offset [expr {round(($macro_halo + 1.0) * $dbu) * ([$inst getOrient] eq "R0" ? -1 : 1)}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [expr {[$box yMin] + $offset}]
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set box [[$sink getInst] getBBox]
        add_diode $net [$box xMin] [$box yMin]
      }
    }
  }
}
utl::info FLW 50 "$diodes diodes at macro pins"
detailed_placement
connect_supplies
step_done "macro diodes"

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/congestion.rpt -allow_congestion
step_done "global route"

# REPAIR ON GLOBAL ROUTES
# Detours and the macro diodes load nets beyond the placement estimate: the
# first full pass left 230 pins over the slew limit, on the BIST and
# metric buses to the macros, and 5 clock pins over 150 ps at typical on
# one long trunk net.
estimate_parasitics -global_routing
global_route -start_incremental
repair_clock_nets
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -skip_buffering -setup_margin $route_setup_margin -repair_tns $repair_tns_percent
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
connect_supplies
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
step_done "repair on global routes"
save_stage groute

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
step_done "antenna repair"

# DECAP AND FILLER
# Decap goes into every gap that takes one, ahead of detailed routing, so
# Metal1 spacing to the decap stays clean. Fill cells close the rest.
filler_placement $filler_cells
connect_supplies
step_done "decap and filler"

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt \
  -droute_end_iter $droute_end_iter -verbose 1
step_done "detailed route"

# ANTENNAS AFTER ROUTING
# Counted here and repaired in the last ECO session, which routes every net
# that the sessions changed and repairs the ratio in rounds of its own. Each
# round costs a detailed route over the chip: in run R9 two rounds here took
# 53 minutes for 12 and 1 nets, and the ECO sessions then found 26 and 7
# more of their own.
set violations [check_antennas -report_file $report_dir/antenna_route.rpt]
utl::info FLW 51 "after detailed routing: $violations nets over the antenna ratio, left to the last ECO session"
save_stage route
