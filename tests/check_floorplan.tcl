# Floorplan and scan check on a placed database: openroad -exit tests/check_floorplan.tcl
# The database is build/flow/place.odb unless CHECK_DB names another.
source flow/setup.tcl

set database $build_dir/place.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}
proc um {value} { return [format %.2f [expr {$value / double($::dbu)}]] }
proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# INSTANCES BY KIND
set cells {}
set macros {}
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isPad]} {
    if {[string match u_pad_* [$inst getName]]} { lappend pads $inst }
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}

# UTILIZATION
# Standard cells over the row area that macros, halos and the empty corner
# leave
set cell_area 0
foreach inst $cells {
  set cell_area [expr {$cell_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set utilization [expr {$cell_area / $row_area}]
verdict utilization [expr {$utilization <= $utilization_target}] \
  [format "%.3f of the free rows (%.0f of %.0f um2), at most %.2f" $utilization \
    [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] $utilization_target]

# EMPTY CORNER
set corner_box [odb::Rect]
$corner_box init [expr {round($die_size * (1.0 - $empty_corner_frac) * $dbu)}] [$core yMin] \
  [$core xMax] [expr {round($die_size * $empty_corner_frac * $dbu)}]
set intruders {}
foreach inst [concat $cells $macros] {
  if {[overlaps [$inst getBBox] $corner_box]} { lappend intruders [$inst getName] }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $corner_box]} { lappend intruders "row [$row getName]" }
}
verdict empty_corner [expr {[llength $intruders] == 0}] \
  "[llength $intruders] instances or rows in ([um [$corner_box xMin]] [um [$corner_box yMin]]) - ([um [$corner_box xMax]] [um [$corner_box yMax]]) [lrange $intruders 0 4]"

# MACROS
set halo [expr {round($macro_halo * $dbu)}]
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} { lappend bad "[$inst getName] orientation [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { lappend bad "[$inst getName] not fixed" }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [$other getBBox]]} { lappend bad "[$inst getName] overlaps [$other getName]" }
  }
}
verdict macros [expr {[llength $macros] == 10 && [llength $bad] == 0}] \
  "[llength $macros] macros, R0 or MX, inside the core, apart [lrange $bad 0 4]"

# Keep-outs: no standard cell within a macro's halo
set halo_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set keep [odb::Rect]
  $keep init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  lappend halo_boxes [list [$inst getName] $keep]
}
set inside {}
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
  set box [$inst getBBox]
  foreach entry $halo_boxes {
    if {[overlaps $box [lindex $entry 1]]} { lappend inside "[$inst getName] near [lindex $entry 0]"; break }
  }
}
verdict keep_outs [expr {[llength $inside] == 0}] "[llength $inside] cells within $macro_halo um of a macro [lrange $inside 0 2]"

# PADS
# Edge by position, against the edge and order that the names give
set expected {w 22 n 17 e 15 s 14}
set die [$block getDieArea]
set wrong {}
set counts {n 0 e 0 s 0 w 0}
set along {n {} e {} s {} w {}}
foreach inst $pads {
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [list w [expr {$cx - [$die xMin]}]] [list e [expr {[$die xMax] - $cx}]] \
                      [list s [expr {$cy - [$die yMin]}]] [list n [expr {[$die yMax] - $cy}]]]
  set edge [lindex [lsort -integer -index 1 $distances] 0 0]
  dict incr counts $edge
  regexp {^u_pad_([nesw])\d+_} [$inst getName] -> named
  if {$named ne $edge} { lappend wrong "[$inst getName] on $edge" }
  dict lappend along $edge [list [$inst getName] [expr {$edge in {n s} ? $cx : $cy}]]
}
foreach {edge count} $expected {
  if {[dict get $counts $edge] != $count} { lappend wrong "$edge has [dict get $counts $edge], not $count" }
  set by_place [lmap entry [lsort -integer -index 1 [dict get $along $edge]] { lindex $entry 0 }]
  if {$by_place ne [lsort [lmap entry [dict get $along $edge] { lindex $entry 0 }]]} {
    lappend wrong "$edge out of name order"
  }
}
verdict pad_sides [expr {[llength $pads] == 68 && [llength $wrong] == 0}] \
  "[llength $pads] pads, per edge $counts [lrange $wrong 0 4]"

# SCAN CHAINS
# Each chain is followed from its evt_data pad through the head's test_mode
# gate and latch, then SCD and Q pins, past buffers that repair may have
# added, to the out_data pad mux.
proc next_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {([regexp {^sg13g2_(buf|dlygate)} $master] && [string match u_scan_tail_* [$inst getName]] == 0)
              || ([string match scan_in_gate_* [$inst getName]] && $pin eq "A")
              || ([string match scan_in_latch_* [$inst getName]] && $pin eq "D")} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[next_loads [$out getNet]] }
      }
    } elseif {[string match u_scan_tail_* [$inst getName]] || [string match u_scan_out_mux_* [$inst getName]]} {
      lappend found [list tail $inst]
    }
  }
  return $found
}
set stitched 0
foreach inst $cells {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] ne "NULL"} { set stitched 1; break }
}
if {!$stitched} {
  puts "SKIP scan_chains: not stitched yet"
} else {
  set lengths {}
  set problems {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set pad [lindex [lsearch -all -inline -glob [lmap inst $pads { $inst getName }] u_pad_w*_evt_data$chain] 0]
    set net [[[$block findInst $pad] findITerm p2c] getNet]
    set length 0
    set ended 0
    set last ""
    while {$length <= [llength $cells]} {
      set loads [next_loads $net]
      set flops [lsearch -all -inline -index 0 $loads flop]
      set tails [lsearch -all -inline -index 0 $loads tail]
      if {[llength $flops] > 1} { lappend problems "chain $chain forks"; break }
      if {[llength $flops] == 0} {
        set ended [expr {[llength $tails] > 0}]
        break
      }
      set last [lindex $flops 0 1]
      incr length
      set net [[$last findITerm Q] getNet]
    }
    if {!$ended} { lappend problems "chain $chain does not reach its output" }
    if {$last ne "" && [regexp {\.(sync_stage1|rst_stage1)\$} [$last getName]]} {
      lappend problems "chain $chain ends on [$last getName]"
    }
    lappend lengths $length
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  # Every scan flop but the SPI frame enable (sg13g2_sdfbbp_1, set by
  # spi_cs_n), which stays off the chains.
  set flop_count 0
  foreach inst $cells { if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} { incr flop_count } }
  if {[tcl::mathop::+ {*}$lengths] != $flop_count} { lappend problems "chains hold [tcl::mathop::+ {*}$lengths] of $flop_count scan flops" }
  verdict scan_chains [expr {[llength $lengths] == $scan_chain_count && $longest - $shortest <= 1 && [llength $problems] == 0}] \
    "lengths $lengths [lrange $problems 0 4]"
}

# ROUTING LAYERS
# Signals on Metal1 to Metal5, as set for the router and as drawn
set layers_ok [expr {$max_routing_layer eq "Metal5" && [$block getMaxRoutingLayer] <= [[[$block getTech] findLayer Metal5] getRoutingLevel]}]
set high {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    if {$layer in {TopMetal1 TopMetal2}} { lappend high [$net getName]; break }
  }
}
verdict routing_layers [expr {$layers_ok && [llength $high] == 0}] \
  "router top layer level [$block getMaxRoutingLayer], setting $max_routing_layer, [llength $high] signal nets above Metal5"

puts "floorplan: $passed passed, $failed failed"
if {$failed} { exit 1 }
