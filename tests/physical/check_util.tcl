source flow/setup.tcl

set database $build_dir/final.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The outline is fixed from a cell area measured before routing, and antenna
# diodes, hold buffers and ECO cells still add to it, so one point either
# side of the rule is accepted.
set rule      0.52
set tolerance 0.01

# STANDARD CELLS
# Every core cell but fill and decap (LEF class CORE SPACER) and taps.
# Spare cells, tie cells and antenna diodes count.
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  incr cell_count
}

# AREA LEFT FOR CELLS
# The core less the empty corner and every macro with its halo, as a union
# of rectangles on a grid of their edges
set halo [expr {round($macro_halo * $dbu)}]
set removed {}
lappend removed [list [expr {round($die_size * (1.0 - $empty_corner_frac) * $dbu)}] [$core yMin] \
  [$core xMax] [expr {round($die_size * $empty_corner_frac * $dbu)}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend removed [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set xs [list [$core xMin] [$core xMax]]
set ys [list [$core yMin] [$core yMax]]
foreach box $removed {
  lassign $box x0 y0 x1 y1
  foreach x [list $x0 $x1] { if {$x > [$core xMin] && $x < [$core xMax]} { lappend xs $x } }
  foreach y [list $y0 $y1] { if {$y > [$core yMin] && $y < [$core yMax]} { lappend ys $y } }
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set free_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set x0 [lindex $xs $i]
  set x1 [lindex $xs $i+1]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y0 [lindex $ys $j]
    set y1 [lindex $ys $j+1]
    set covered 0
    foreach box $removed {
      lassign $box bx0 by0 bx1 by1
      if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} { set covered 1; break }
    }
    if {!$covered} { set free_area [expr {$free_area + double($x1 - $x0) * ($y1 - $y0)}] }
  }
}

# Rows, for comparison with the floorplan's own figure
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}

# VERDICT
set utilization [expr {$cell_area / $free_area}]
set ok [expr {abs($utilization - $rule) <= $tolerance + 1e-9}]
puts [format "%s utilization: %.2f%% (%d cells, %.0f um2 over %.0f um2 left by macros, %.0f um halos and the corner; %.2f%% of the rows), rule %.0f%% within %.0f point" \
  [expr {$ok ? "PASS" : "FAIL"}] [expr {100.0 * $utilization}] $cell_count [expr {$cell_area / $dbu / $dbu}] \
  [expr {$free_area / $dbu / $dbu}] $macro_halo [expr {100.0 * $cell_area / $row_area}] [expr {100.0 * $rule}] \
  [expr {100.0 * $tolerance}]]
if {!$ok} { exit 1 }
