source flow/setup.tcl

set database $build_dir/final.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set share_low  0.015
set share_high 0.025
set reach      200.0                   ;# um, from a cell to every kind of its group
set kinds {
  inverter sg13g2_inv_*
  nand2    sg13g2_nand2_*
  nor2     sg13g2_nor2_*
  mux      sg13g2_mux2_*
  flop     sg13g2_sdf*
}

# SPARE GROUPS
# Spares are named spare_<group>_<kind>_<n>. The group is the field after
# spare_, since the kind may hold underscores (a master name).
set cells {}
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set leaf [lindex [split [$inst getName] ./] end]
  if {[regexp {^spare_([^_]+)_} $leaf -> group]} {
    dict lappend groups $group $inst
  } else {
    lappend cells $inst
  }
}
set spare_count [tcl::mathop::+ 0 {*}[lmap {group members} $groups { llength $members }]]
set share [expr {double($spare_count) / max(1, $spare_count + [llength $cells])}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# CONTENTS AND TIES
# Each group holds every kind, and each input of a spare, clock and reset
# included, is on a supply net or a net driven by a tie cell.
set problems {}
set placed_groups {}
set widest 0.0
dict for {group members} $groups {
  set points {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set tied 0
      if {$net ne "NULL"} {
        if {[$net getSigType] in {POWER GROUND}} { set tied 1 }
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
        }
      }
      if {!$tied} { lappend problems "[$inst getName]/[$mterm getName] not tied" }
    }
    if {![$inst isPlaced]} {
      lappend problems "[$inst getName] not placed"
      continue
    }
    foreach {kind pattern} $kinds {
      if {[string match $pattern [[$inst getMaster] getName]]} { dict lappend points $kind [centre $inst] }
    }
  }
  set complete 1
  foreach {kind pattern} $kinds {
    if {![dict exists $points $kind]} {
      lappend problems "group $group has no $kind"
      set complete 0
    }
  }
  if {!$complete} continue

  # Box around the group's spares, a lower bound on the distance to it
  set xs [lmap point [concat {*}[dict values $points]] { lindex $point 0 }]
  set ys [lmap point [concat {*}[dict values $points]] { lindex $point 1 }]
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  set widest [expr {max($widest, ([lindex $box 2] - [lindex $box 0]) / $dbu, ([lindex $box 3] - [lindex $box 1]) / $dbu)}]
  lappend placed_groups [list $box [dict values $points]]
}

# DISTANCE
# A cell is as far from a group as from the farthest of the group's kinds,
# taking the nearest spare of each kind, in a straight line between cell
# centres. Groups are binned on a 100 um grid and searched ring by ring
# around the cell until no nearer group can remain.
proc farthest {cells placed_groups bin} {
  set bins {}
  set rings 0
  foreach entry $placed_groups {
    lassign [lindex $entry 0] x0 y0 x1 y1
    for {set i [expr {int(floor($x0 / $bin))}]} {$i <= int(floor($x1 / $bin))} {incr i} {
      for {set j [expr {int(floor($y0 / $bin))}]} {$j <= int(floor($y1 / $bin))} {incr j} {
        dict lappend bins $i,$j $entry
        set rings [expr {max($rings, abs($i) + 1, abs($j) + 1)}]
      }
    }
  }
  set worst -1.0
  set worst_cell ""
  foreach inst $cells {
    if {![$inst isPlaced]} continue
    lassign [centre $inst] x y
    set ci [expr {int(floor($x / $bin))}]
    set cj [expr {int(floor($y / $bin))}]
    set nearest Inf
    for {set ring 0} {$ring <= 2 * $rings && ($ring - 1) * $bin <= $nearest} {incr ring} {
      for {set i [expr {$ci - $ring}]} {$i <= $ci + $ring} {incr i} {
        for {set j [expr {$cj - $ring}]} {$j <= $cj + $ring} {incr j} {
          if {max(abs($i - $ci), abs($j - $cj)) != $ring || ![dict exists $bins $i,$j]} continue
          foreach entry [dict get $bins $i,$j] {
            lassign $entry box kinds
            lassign $box x0 y0 x1 y1
            set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
            set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
            if {hypot($dx, $dy) >= $nearest} continue
            set distance 0.0
            foreach points $kinds {
              set closest Inf
              foreach point $points {
                set closest [expr {min($closest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
              }
              set distance [expr {max($distance, $closest)}]
            }
            set nearest [expr {min($nearest, $distance)}]
          }
        }
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [list [$inst getName] $x $y]
    }
  }
  return [list $worst $worst_cell]
}
set worst_cell ""
set worst_um Inf
if {[llength $placed_groups]} {
  lassign [farthest $cells $placed_groups [expr {100.0 * $dbu}]] worst worst_cell
  set worst_um [expr {$worst / $dbu}]
}

# VERDICT
set ok [expr {$spare_count > 0 && $share >= $share_low && $share <= $share_high && $worst_um <= $reach && [llength $problems] == 0}]
if {$worst_cell ne ""} {
  lassign $worst_cell name x y
  set farthest_text [format "farthest cell %.1f um from every kind of a group (%s at %.1f %.1f)" \
    $worst_um $name [expr {$x / $dbu}] [expr {$y / $dbu}]]
} else {
  set farthest_text "no complete group to measure from"
}
puts [format "%s spare_cells: %d groups up to %.0f um across, %d spares, %.2f%% of %d cells (%.1f%% to %.1f%%), %s, at most %.0f um%s" \
  [expr {$ok ? "PASS" : "FAIL"}] [dict size $groups] $widest $spare_count [expr {100.0 * $share}] \
  [expr {$spare_count + [llength $cells]}] [expr {100.0 * $share_low}] [expr {100.0 * $share_high}] \
  $farthest_text $reach [expr {[llength $problems] ? ", [llength $problems] faults: [lrange $problems 0 4]" : ""}]]
if {!$ok} { exit 1 }
