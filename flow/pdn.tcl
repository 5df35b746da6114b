source flow/setup.tcl
load_stage scan {slow}

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows, TopMetal1 and TopMetal2 straps across the
# core, and a ring on the same layers that the core supply pads feed.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# MACRO GRID
# The stock grid does not reach the SRAM supply pins, which are upright
# Metal4 stripes. Metal5 stripes cross them and meet the TopMetal1 straps.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer Metal5 -width $macro_stripe_width -pitch $macro_stripe_pitch \
  -offset $macro_stripe_offset
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

# SUPPLY PAD STRAPS
# The ring meets the pad ring's rails in the east and west pad cells only,
# so each of the ten core supply pads gets a strap of its own from its
# inner pin to its ring: TopMetal1 on the north and south edges, TopMetal2
# on the east and west edges. The strap is split around the other net's
# core straps, and joined to the ring by an array of TopVia2 cuts.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set via   [$tech findVia TopVia2EWNS]
set clearance [expr {round($pad_strap_clearance * $dbu)}]
set cut_pitch [expr {round(1.96 * $dbu)}]
set cut_margin [expr {round(1.0 * $dbu)}]

# Boxes of a net on a layer
proc net_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
      lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  return $boxes
}

set straps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
  set net_name [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
  set net   [$block findNet $net_name]
  set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
  set edge  [string index [lindex [split [$inst getName] _] 2] 0]
  set box   [$inst getBBox]
  set vertical [expr {$edge in {n s}}]
  set strap_layer [expr {$vertical ? "TopMetal1" : "TopMetal2"}]
  set ring_layer  [expr {$vertical ? "TopMetal2" : "TopMetal1"}]

  # Along: the pin's span on the pad edge. Across: from the ring to the pad.
  if {$vertical} {
    set along [list [expr {[$box xMin] + 5 * $dbu}] [expr {[$box xMax] - 5 * $dbu}]]
  } else {
    set along [list [expr {[$box yMin] + 5 * $dbu}] [expr {[$box yMax] - 5 * $dbu}]]
  }
  set ring {}
  foreach candidate [net_boxes $net $ring_layer] {
    lassign $candidate x0 y0 x1 y1
    if {$vertical && $x0 <= [lindex $along 0] && $x1 >= [lindex $along 1] && ($y1 - $y0) < 20 * $dbu} {
      if {$edge eq "n" && $y0 > [[$block getCoreArea] yMax]} { set ring [list $y0 $y1] }
      if {$edge eq "s" && $y1 < [[$block getCoreArea] yMin]} { set ring [list $y0 $y1] }
    }
    if {!$vertical && $y0 <= [lindex $along 0] && $y1 >= [lindex $along 1] && ($x1 - $x0) < 20 * $dbu} {
      if {$edge eq "e" && $x0 > [[$block getCoreArea] xMax]} { set ring [list $x0 $x1] }
      if {$edge eq "w" && $x1 < [[$block getCoreArea] xMin]} { set ring [list $x0 $x1] }
    }
  }
  if {$ring eq {}} {
    utl::error FLW 80 "no $net_name ring segment in front of [$inst getName]"
  }
  switch $edge {
    n { set across [list [lindex $ring 0] [expr {[$box yMin] + 3 * $dbu}]] }
    s { set across [list [expr {[$box yMax] - 3 * $dbu}] [lindex $ring 1]] }
    e { set across [list [lindex $ring 0] [expr {[$box xMin] + 3 * $dbu}]] }
    w { set across [list [expr {[$box xMax] - 3 * $dbu}] [lindex $ring 1]] }
  }

  # Pieces along the pad that keep clear of the other net's straps
  set pieces [list $along]
  foreach blocker [net_boxes $other $strap_layer] {
    lassign $blocker x0 y0 x1 y1
    if {$vertical} {
      set blocked [list $x0 $x1]
      set crosses [expr {$y1 > [lindex $across 0] && $y0 < [lindex $across 1]}]
    } else {
      set blocked [list $y0 $y1]
      set crosses [expr {$x1 > [lindex $across 0] && $x0 < [lindex $across 1]}]
    }
    if {!$crosses} continue
    set cut_low  [expr {[lindex $blocked 0] - $clearance}]
    set cut_high [expr {[lindex $blocked 1] + $clearance}]
    set next {}
    foreach piece $pieces {
      lassign $piece low high
      if {$cut_high <= $low || $cut_low >= $high} { lappend next $piece; continue }
      if {$cut_low > $low}   { lappend next [list $low $cut_low] }
      if {$cut_high < $high} { lappend next [list $cut_high $high] }
    }
    set pieces $next
  }

  set swire [odb::dbSWire_create $net ROUTED]
  set layer [$tech findLayer $strap_layer]
  foreach piece $pieces {
    lassign $piece low high
    if {$high - $low < 5 * $dbu} continue
    if {$vertical} {
      odb::dbSBox_create $swire $layer $low [lindex $across 0] $high [lindex $across 1] STRIPE
    } else {
      odb::dbSBox_create $swire $layer [lindex $across 0] $low [lindex $across 1] $high STRIPE
    }
    # Cuts where the strap crosses the ring
    for {set a [expr {$low + $cut_margin}]} {$a <= $high - $cut_margin} {incr a $cut_pitch} {
      for {set b [expr {[lindex $ring 0] + $cut_margin}]} {$b <= [lindex $ring 1] - $cut_margin} {incr b $cut_pitch} {
        if {$vertical} {
          odb::dbSBox_create $swire $via $a $b STRIPE
        } else {
          odb::dbSBox_create $swire $via $b $a STRIPE
        }
      }
    }
    incr straps
  }
}
utl::info FLW 81 "$straps supply pad straps"

save_stage pdn
