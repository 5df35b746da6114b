source flow/setup.tcl

set database $build_dir/final.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set smallest [[ord::get_db] findMaster sg13g2_decap_4]
set fit [$smallest getWidth]

# OCCUPIED SPANS BY ROW
# Plain fill counts as empty, because a decap could stand in its place. A
# cell off the row grid takes its span in every row that it overlaps.
set row_ys {}
foreach row [$block getRows] {
  lappend row_ys [[$row getBBox] yMin]
  set row_height [[$row getBBox] dy]
}
set row_ys [lsort -integer -unique $row_ys]
set taken {}
set decap_count 0
set decap_area 0.0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[string match sg13g2_decap_* [$master getName]]} {
    incr decap_count
    set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight]}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    incr fill_count
    continue
  }
  set k [expr {max(0, [lsearch -sorted -integer -bisect $row_ys [$box yMin]])}]
  for {} {$k < [llength $row_ys] && [lindex $row_ys $k] < [$box yMax]} {incr k} {
    if {[lindex $row_ys $k] + $row_height > [$box yMin]} {
      dict lappend taken [lindex $row_ys $k] [list [$box xMin] [$box xMax]]
    }
  }
}

# Placement blockages hold no cell and need no decap
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# GAPS
set gaps {}
set empty_sites 0
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set spans {}
  if {[dict exists $taken [$box yMin]]} { set spans [dict get $taken [$box yMin]] }
  foreach blockage $blocked {
    lassign $blockage x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin]} { lappend spans [list $x0 $x1] }
  }
  set cursor [$box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$x1 <= $cursor || $x0 >= [$box xMax]} {
      set cursor [expr {max($cursor, min($x1, [$box xMax]))}]
      continue
    }
    if {$x0 > $cursor} { lappend gaps [list $cursor [$box yMin] [expr {$x0 - $cursor}]] }
    set cursor [expr {max($cursor, $x1)}]
  }
  if {$cursor < [$box xMax]} { lappend gaps [list $cursor [$box yMin] [expr {[$box xMax] - $cursor}]] }
}
set misses {}
foreach gap $gaps {
  lassign $gap x y width
  incr empty_sites [expr {$width / $site_width}]
  if {$width >= $fit} {
    lappend misses [format "%.2f um at %.2f %.2f" [expr {$width / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# VERDICT
set ok [expr {[llength $misses] == 0}]
puts [format "%s decap: %d empty gaps of %.2f um or more (sg13g2_decap_4), %d sites empty or under fill, %d decap cells of %.0f um2, %d fill cells%s" \
  [expr {$ok ? "PASS" : "FAIL"}] [llength $misses] [expr {$fit / double($dbu)}] $empty_sites $decap_count \
  [expr {$decap_area / $dbu / $dbu}] $fill_count [expr {$ok ? "" : ", first [lrange $misses 0 4]"}]]
if {!$ok} { exit 1 }
