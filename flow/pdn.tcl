source flow/setup.tcl
load_stage scan {slow}

# SUPPLY CONNECTIONS
connect_supplies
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
# The ring meets the pad ring's rails in the east and west pad cells only
# (pdngen's -connect_to_pads), so each of the ten core supply pads gets a
# strap of its own from its ring to its rail in the pad cell. The pad cells
# carry vdd on TopMetal2 (141.5 to 156.5 um from the bond edge) and vss on
# TopMetal1 (160 to 178 um), and no vss on TopMetal2. VDD straps are
# therefore TopMetal2 throughout; VSS straps are TopMetal1 on the north and
# south edges and TopMetal2 on the east and west edges, where TopVia2 cuts
# drop them onto the vss rail. Straps are split around the other net's
# lines, and cut arrays join them to a ring on the other layer.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set via   [$tech findVia TopVia2EWNS]
set core  [$block getCoreArea]
set clearance  [expr {round($pad_strap_clearance * $dbu)}]
set cut_pitch  [expr {round(1.96 * $dbu)}]
set cut_margin [expr {round(1.0 * $dbu)}]
set pad_depth  [expr {round(180.0 * $dbu)}]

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

# Cut array over a strap piece, between two positions across it
proc add_cuts {swire vertical low high from to} {
  global via cut_pitch cut_margin
  for {set a [expr {$low + $cut_margin}]} {$a <= $high - $cut_margin} {incr a $cut_pitch} {
    for {set b [expr {$from + $cut_margin}]} {$b <= $to - $cut_margin} {incr b $cut_pitch} {
      if {$vertical} {
        odb::dbSBox_create $swire $via $a $b STRIPE
      } else {
        odb::dbSBox_create $swire $via $b $a STRIPE
      }
    }
  }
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
  set ring_layer [expr {$vertical ? "TopMetal2" : "TopMetal1"}]
  if {$net_name eq "VDD"} {
    set strap_layer TopMetal2
    set rail [list 141.5 156.5]
    set inset 7.5
  } else {
    set strap_layer [expr {$vertical ? "TopMetal1" : "TopMetal2"}]
    set rail [list 160.0 178.0]
    set inset 5.0
  }

  # Along: the rail's span in the pad. Across: from the ring to the rail's
  # far edge, counted from the pad's core edge (180 um from its bond edge).
  if {$vertical} {
    set along [list [expr {[$box xMin] + round($inset * $dbu)}] [expr {[$box xMax] - round($inset * $dbu)}]]
  } else {
    set along [list [expr {[$box yMin] + round($inset * $dbu)}] [expr {[$box yMax] - round($inset * $dbu)}]]
  }
  set ring {}
  foreach candidate [net_boxes $net $ring_layer] {
    lassign $candidate x0 y0 x1 y1
    if {$vertical && $x0 <= [lindex $along 0] && $x1 >= [lindex $along 1] && ($y1 - $y0) < 20 * $dbu} {
      if {$edge eq "n" && $y0 > [$core yMax]} { set ring [list $y0 $y1] }
      if {$edge eq "s" && $y1 < [$core yMin]} { set ring [list $y0 $y1] }
    }
    if {!$vertical && $y0 <= [lindex $along 0] && $y1 >= [lindex $along 1] && ($x1 - $x0) < 20 * $dbu} {
      if {$edge eq "e" && $x0 > [$core xMax]} { set ring [list $x0 $x1] }
      if {$edge eq "w" && $x1 < [$core xMin]} { set ring [list $x0 $x1] }
    }
  }
  if {$ring eq {}} {
    utl::error FLW 80 "no $net_name ring segment in front of [$inst getName]"
  }
  set rail_near [expr {round((180.0 - [lindex $rail 1]) * $dbu)}]
  set rail_far  [expr {round((180.0 - [lindex $rail 0]) * $dbu)}]
  switch $edge {
    n { set across [list [lindex $ring 0] [expr {[$box yMin] + $rail_far}]]
        set rail_box [list [expr {[$box yMin] + $rail_near}] [expr {[$box yMin] + $rail_far}]] }
    s { set across [list [expr {[$box yMax] - $rail_far}] [lindex $ring 1]]
        set rail_box [list [expr {[$box yMax] - $rail_far}] [expr {[$box yMax] - $rail_near}]] }
    e { set across [list [lindex $ring 0] [expr {[$box xMin] + $rail_far}]]
        set rail_box [list [expr {[$box xMin] + $rail_near}] [expr {[$box xMin] + $rail_far}]] }
    w { set across [list [expr {[$box xMax] - $rail_far}] [lindex $ring 1]]
        set rail_box [list [expr {[$box xMax] - $rail_far}] [expr {[$box xMax] - $rail_near}]] }
  }

  # Pieces along the pad that keep clear of the other net's lines
  set pieces [list $along]
  foreach blocker [net_boxes $other $strap_layer] {
    lassign $blocker x0 y0 x1 y1
    if {$vertical} {
      set blocked [list $x0 $x1]
      set crosses [expr {$y1 > [lindex $across 0] - $clearance && $y0 < [lindex $across 1] + $clearance}]
    } else {
      set blocked [list $y0 $y1]
      set crosses [expr {$x1 > [lindex $across 0] - $clearance && $x0 < [lindex $across 1] + $clearance}]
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
    if {$strap_layer ne $ring_layer} {
      add_cuts $swire $vertical $low $high [lindex $ring 0] [lindex $ring 1]
    }
    if {$net_name eq "VSS" && !$vertical} {
      add_cuts $swire $vertical $low $high [lindex $rail_box 0] [lindex $rail_box 1]
    }
    incr straps
  }
}
utl::info FLW 81 "$straps supply pad straps"

save_stage pdn
