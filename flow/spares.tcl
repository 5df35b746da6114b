source flow/setup.tcl
load_stage place {slow}

# SPARE GROUPS
# One group at each point of a square grid over the core, moved to the
# nearest row where the point falls on a macro or in the empty corner, and
# left out where no row lies within half a pitch. A grid pitch of
# spare_pitch keeps every cell within spare_pitch / sqrt(2) of a group.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]

set rows {}
foreach row [$block getRows] {
  lappend rows [$row getBBox]
}

proc nearest_row {x y} {
  global rows
  set best {}
  set best_distance -1
  foreach box $rows {
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax])}]
    set row_y [$box yMin]
    set distance [expr {abs($row_x - $x) + abs($row_y + [$box dy] / 2 - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best [list $row_x $row_y]
    }
  }
  return [list $best $best_distance]
}

proc tie_net {group} {
  global block spare_ties
  set index [llength [dict get $spare_ties $group]]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] spare_${group}_tie_$index]
  set net [odb::dbNet_create $block spare_${group}_tie_$index]
  [$tie findITerm L_LO] connect $net
  dict lappend spare_ties $group [list $tie $net 0]
  return $net
}

proc add_group {place_x place_y} {
  global block spare_group spare_ties group spare_cells max_tie_fanout group_places
  dict set spare_ties $group {}
  foreach {master count} $spare_group {
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${group}_${master}_$n]
      $inst setLocation $place_x $place_y
      $inst setPlacementStatus PLACED
      incr spare_cells
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          # At most max_tie_fanout inputs on one tie cell
          set ties [dict get $spare_ties $group]
          if {[llength $ties] == 0 || [lindex $ties end 2] >= $max_tie_fanout} {
            tie_net $group
            set ties [dict get $spare_ties $group]
          }
          lassign [lindex $ties end] tie net loads
          $iterm connect $net
          lset ties end 2 [expr {$loads + 1}]
          dict set spare_ties $group $ties
        }
      }
    }
  }
  foreach entry [dict get $spare_ties $group] {
    set tie [lindex $entry 0]
    $tie setLocation $place_x $place_y
    $tie setPlacementStatus PLACED
    incr spare_cells
  }
  lappend group_places [list $place_x $place_y]
  incr group
}

set spare_ties {}
set group_places {}
set group 0
set spare_cells 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    lassign [nearest_row $x $y] place distance
    if {$distance > $pitch / 2} continue
    add_group {*}$place
  }
}
set grid_groups $group

# GAPS
# Where a grid point fell on a macro or in the empty corner, its group moved
# away, and cells near the macro edges can be left farther from every group
# than spare_reach. The farthest cell then gets a group of its own, until
# none is left over.
set cell_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend cell_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set reach [expr {$spare_reach * $dbu}]
set nearest {}
foreach point $cell_points {
  lassign $point x y
  set best Inf
  foreach place $group_places {
    set best [expr {min($best, hypot($x - [lindex $place 0], $y - [lindex $place 1]))}]
  }
  lappend nearest $best
}
for {set round 0} {$round < 40} {incr round} {
  set worst [tcl::mathfunc::max {*}$nearest]
  if {$worst <= $reach} break
  lassign [nearest_row {*}[lindex $cell_points [lsearch -exact -real $nearest $worst]]] place distance
  add_group {*}$place
  lassign $place gx gy
  set index 0
  foreach point $cell_points {
    lassign $point x y
    lset nearest $index [expr {min([lindex $nearest $index], hypot($x - $gx, $y - $gy))}]
    incr index
  }
}
utl::info FLW 41 [format "%d groups on the grid, %d for gaps, farthest cell %.1f um from a group" \
  $grid_groups [expr {$group - $grid_groups}] [expr {$worst / $dbu}]]
utl::info FLW 40 "$group spare groups, $spare_cells spare cells"

# Spare gates and their ties are kept out of repair. Spare flops stay free,
# because a dont_touch flop stops the clock tree builder (ODB-0370).
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  $inst setDoNotTouch 1
}

detailed_placement
check_placement -verbose
connect_supplies

save_stage spares
