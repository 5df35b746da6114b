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

# EMPTY CORNER
# Rails and straps that pdngen laid across the empty corner are cut back to
# its edges, so that the corner holds no core supply shape. The ring still
# passes along its south and east sides outside the core.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
# The cut edges lie on the 10 nm grid, rounded so that the corner grows:
# run F7 found the shapes cut at y 887.133 um off the 5 nm grid.
set grid [expr {round(0.01 * $dbu)}]
set corner [list [expr {int(floor($die_size * (1.0 - $empty_corner_frac) * $dbu / $grid)) * $grid}] [$core yMin] \
  [$core xMax] [expr {int(ceil($die_size * $empty_corner_frac * $dbu / $grid)) * $grid}]]
lassign $corner cx0 cy0 cx1 cy1
set trimmed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      set x0 [$wire xMin]; set y0 [$wire yMin]; set x1 [$wire xMax]; set y1 [$wire yMax]
      if {$x1 <= $cx0 || $x0 >= $cx1 || $y1 <= $cy0 || $y0 >= $cy1} continue
      if {[$wire isVia]} {
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        if {$x > $cx0 && $x < $cx1 && $y > $cy0 && $y < $cy1} {
          odb::dbSBox_destroy $wire
          incr trimmed
        }
        continue
      }
      # What is left of the box outside the corner: west, north, and the
      # parts beside the corner's south and east edges outside the core
      set layer [$wire getTechLayer]
      set shape [$wire getWireShapeType]
      set pieces {}
      if {$x0 < $cx0} { lappend pieces [list $x0 $y0 $cx0 $y1] }
      if {$y1 > $cy1} { lappend pieces [list [expr {max($x0, $cx0)}] $cy1 $x1 $y1] }
      if {$y0 < $cy0} { lappend pieces [list [expr {max($x0, $cx0)}] $y0 $x1 $cy0] }
      if {$x1 > $cx1} { lappend pieces [list $cx1 [expr {max($y0, $cy0)}] $x1 [expr {min($y1, $cy1)}]] }
      odb::dbSBox_destroy $wire
      foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        if {$px1 > $px0 && $py1 > $py0} {
          odb::dbSBox_create $swire $layer $px0 $py0 $px1 $py1 $shape
        }
      }
      incr trimmed
    }
  }
}
utl::info FLW 82 "$trimmed supply shapes cut back from the empty corner"

# RAIL ENDS ON THE GRID
# pdngen ends some Metal1 rails off the 5 nm grid, at the ring (x 345.467 um)
# and at the corner's obstruction (run F7, 76 off-grid edges). Such an end
# is moved inward onto the grid; a rail end abuts no other Metal1 shape.
set mfg_grid [expr {round(0.005 * $dbu)}]
proc on_grid {value} { expr {$value % $::mfg_grid == 0} }
set snapped 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal1"} continue
      set x0 [$wire xMin]; set y0 [$wire yMin]; set x1 [$wire xMax]; set y1 [$wire yMax]
      if {[on_grid $x0] && [on_grid $x1] && [on_grid $y0] && [on_grid $y1]} continue
      set layer [$wire getTechLayer]
      set shape [$wire getWireShapeType]
      set nx0 [expr {int(ceil(double($x0) / $mfg_grid)) * $mfg_grid}]
      set ny0 [expr {int(ceil(double($y0) / $mfg_grid)) * $mfg_grid}]
      set nx1 [expr {int(floor(double($x1) / $mfg_grid)) * $mfg_grid}]
      set ny1 [expr {int(floor(double($y1) / $mfg_grid)) * $mfg_grid}]
      odb::dbSBox_destroy $wire
      odb::dbSBox_create $swire $layer $nx0 $ny0 $nx1 $ny1 $shape
      incr snapped
    }
  }
}
utl::info FLW 83 "$snapped Metal1 rail ends moved onto the grid"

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
set tech  [[ord::get_db] getTech]
set via   [$tech findVia TopVia2EWNS]
set clearance  [expr {round($pad_strap_clearance * $dbu)}]
set cut_pitch  [expr {round(1.96 * $dbu)}]
set cut_margin [expr {round(1.0 * $dbu)}]
set pad_depth  [expr {round(180.0 * $dbu)}]
set cut_keepout [expr {round(2.0 * $dbu)}]
set finger_max [expr {round(28.0 * $dbu)}]
set finger_gap [expr {round(5.0 * $dbu)}]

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

# TopVia2 arrays that pdngen already placed, as boxes
proc existing_cuts {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [$wire getTechVia]
      if {$via eq "NULL"} { set via [$wire getBlockVia] }
      if {[[$via getTopLayer] getName] ne "TopMetal2"} continue
      lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  return $boxes
}

# Cut array over a strap piece, between two positions across it. A cut is
# left out near one of pdngen's arrays, where a strap of the same net
# already joins the ring, since overlapping arrays break TV2.a and TV2.b.
proc add_cuts {swire vertical low high from to taken} {
  global via cut_pitch cut_margin cut_keepout
  for {set a [expr {$low + $cut_margin}]} {$a <= $high - $cut_margin} {incr a $cut_pitch} {
    for {set b [expr {$from + $cut_margin}]} {$b <= $to - $cut_margin} {incr b $cut_pitch} {
      set x [expr {$vertical ? $a : $b}]
      set y [expr {$vertical ? $b : $a}]
      set clear 1
      foreach box $taken {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $cut_keepout && $x < $x1 + $cut_keepout && $y > $y0 - $cut_keepout && $y < $y1 + $cut_keepout} {
          set clear 0
          break
        }
      }
      if {$clear} { odb::dbSBox_create $swire $via $x $y STRIPE }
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

  # Pieces along the pad that keep clear of the other net's lines. On the
  # east and west edges they also keep a finger gap from the same net's
  # lines on the strap layer, pdngen's pad connections and the core straps'
  # ends at the ring: a finger that stopped 80 nm short of a core strap, or
  # that half overlapped a pad connection, left a slot under 5 um (run F7,
  # TM2.b and tests/physical/check_tm2.py).
  set blockers {}
  foreach box [net_boxes $other $strap_layer] { lappend blockers [list $box $clearance] }
  if {!$vertical} {
    foreach box [net_boxes $net $strap_layer] { lappend blockers [list $box $finger_gap] }
  }
  set pieces [list $along]
  foreach entry $blockers {
    lassign $entry blocker gap
    lassign $blocker x0 y0 x1 y1
    if {$vertical} {
      set blocked [list $x0 $x1]
      set crosses [expr {$y1 > [lindex $across 0] - $gap && $y0 < [lindex $across 1] + $gap}]
    } else {
      set blocked [list $y0 $y1]
      set crosses [expr {$x1 > [lindex $across 0] - $gap && $x0 < [lindex $across 1] + $gap}]
    }
    if {!$crosses} continue
    set cut_low  [expr {[lindex $blocked 0] - $gap}]
    set cut_high [expr {[lindex $blocked 1] + $gap}]
    set next {}
    foreach piece $pieces {
      lassign $piece low high
      if {$cut_high <= $low || $cut_low >= $high} { lappend next $piece; continue }
      if {$cut_low > $low}   { lappend next [list $low $cut_low] }
      if {$cut_high < $high} { lappend next [list $cut_high $high] }
    }
    set pieces $next
  }

  # Fingers of at most 28 um with 5 um gaps, since top metal wider than
  # 30 um needs slits (Slt.c) and TM2.bR wants 5 um beside wide lines.
  set fingers {}
  foreach piece $pieces {
    lassign $piece low high
    set count [expr {int(ceil(double($high - $low + $finger_gap) / ($finger_max + $finger_gap)))}]
    # Widths on the 10 nm grid (run F7: 58 off-grid edges from the division)
    set width [expr {($high - $low - ($count - 1) * $finger_gap) / $count / $grid * $grid}]
    for {set n 0} {$n < $count} {incr n} {
      set start [expr {$low + $n * ($width + $finger_gap)}]
      lappend fingers [list $start [expr {$start + $width}]]
    }
  }

  set fingers [lmap piece $fingers {
    expr {[lindex $piece 1] - [lindex $piece 0] < 5 * $dbu ? [continue] : $piece}
  }]
  # A pad whose span is all taken by gaps keeps pdngen's connection alone
  # (the east VSS pad in run R6); an empty special wire would break the DEF.
  if {![llength $fingers]} {
    utl::warn FLW 86 "[$inst getName]: no strap finger fits beside the other lines"
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set layer [$tech findLayer $strap_layer]
  set taken [existing_cuts $net]
  foreach piece $fingers {
    lassign $piece low high
    if {$vertical} {
      odb::dbSBox_create $swire $layer $low [lindex $across 0] $high [lindex $across 1] STRIPE
    } else {
      odb::dbSBox_create $swire $layer [lindex $across 0] $low [lindex $across 1] $high STRIPE
    }
    if {$strap_layer ne $ring_layer} {
      add_cuts $swire $vertical $low $high [lindex $ring 0] [lindex $ring 1] $taken
    }
    if {$net_name eq "VSS" && !$vertical} {
      add_cuts $swire $vertical $low $high [lindex $rail_box 0] [lindex $rail_box 1] $taken
    }
    incr straps
  }
}
utl::info FLW 81 "$straps supply pad straps"

# Every supply shape on the 5 nm grid, or the stage stops
set off_grid 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      foreach value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {
        if {![on_grid $value]} {
          incr off_grid
          utl::warn FLW 84 "$net_name shape off the grid: [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
          break
        }
      }
    }
  }
}
if {$off_grid} { utl::error FLW 85 "$off_grid supply shapes off the 5 nm grid" }

save_stage pdn
