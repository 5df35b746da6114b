source flow/setup.tcl

set database $build_dir/final.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
set output $build_dir/physical/bad_spares.odb
if {[info exists ::env(BAD_DB)]} { set output $::env(BAD_DB) }
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# CELL IN THE MIDDLE
set spares {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || ![$inst isPlaced]} continue
  if {[string match spare_* [lindex [split [$inst getName] ./] end]]} {
    lappend spares $inst
  } else {
    lappend cells $inst
  }
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set sum_x 0.0
set sum_y 0.0
foreach inst $cells {
  lassign [centre $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set mid_x [expr {$sum_x / [llength $cells]}]
set mid_y [expr {$sum_y / [llength $cells]}]
set victim ""
set best Inf
foreach inst $cells {
  lassign [centre $inst] x y
  set distance [expr {hypot($x - $mid_x, $y - $mid_y)}]
  if {$distance < $best} {
    set best $distance
    set victim $inst
  }
}

# SPARES AROUND IT REMOVED
# Every spare within 350 um goes, so the nearest group left is well beyond
# the 200 um reach.
lassign [centre $victim] vx vy
set removed 0
foreach inst $spares {
  lassign [centre $inst] x y
  if {hypot($x - $vx, $y - $vy) < 350.0 * $dbu} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}

file mkdir [file dirname $output]
write_db $output
puts [format "bad_spares: %d spares removed around %s at %.1f %.1f, written to %s" \
  $removed [$victim getName] [expr {$vx / $dbu}] [expr {$vy / $dbu}] $output]
