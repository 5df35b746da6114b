# BUFFER TREE FOR A WIDE STATIC NET
# repair_design splits a net of thousands of loads into a chain of
# sg13g2_buf_1 cells, each driving the next and seven loads: the scan_en
# net of run R6 came out 69 buffers deep, 28 ns at slow, which missed the
# 40 ns test clock once the tester's budget counted from the mean clock
# arrival. This builds a tree instead: the loads are split into at most
# fanout_tree_leaf groups of near equal size by cuts across the longer side,
# each behind a buffer at its centre, down to groups of at most
# fanout_tree_leaf loads. repair_design then sizes the buffers and repeats
# long wires.
proc fanout_tree {net prefix} {
  global block fanout_tree_count
  set fanout_tree_count 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isCore]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend loads [list $iterm $x $y]
  }
  set depth [fanout_tree_level $net $loads $prefix 0]
  utl::info FLW 96 "[$net getName]: [llength $loads] loads behind $fanout_tree_count buffers, $depth levels"
  return $depth
}

# Loads split into count groups of near equal size, by cuts across the
# longer side of each part
proc fanout_tree_split {loads count} {
  if {$count <= 1 || [llength $loads] <= 1} { return [list $loads] }
  set xs [lmap entry $loads { lindex $entry 1 }]
  set ys [lmap entry $loads { lindex $entry 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set low [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $low / $count}]
  return [concat [fanout_tree_split [lrange $sorted 0 [expr {$cut - 1}]] $low] \
                 [fanout_tree_split [lrange $sorted $cut end] [expr {$count - $low}]]]
}

proc fanout_tree_level {net loads prefix level} {
  global block fanout_tree_leaf fanout_tree_buffer fanout_tree_count
  if {[llength $loads] <= $fanout_tree_leaf} {
    foreach entry $loads {
      set iterm [lindex $entry 0]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    return 0
  }
  # As few groups as a full tree of this many loads needs at its top
  set levels 1
  while {$fanout_tree_leaf ** $levels < [llength $loads]} { incr levels }
  set count [expr {int(ceil(double([llength $loads]) / $fanout_tree_leaf ** ($levels - 1)))}]
  set count [expr {max(2, min($fanout_tree_leaf, $count))}]
  set master [[ord::get_db] findMaster $fanout_tree_buffer]
  set depth 0
  foreach group [fanout_tree_split $loads $count] {
    if {![llength $group]} continue
    set x 0; set y 0
    foreach entry $group { incr x [lindex $entry 1]; incr y [lindex $entry 2] }
    set size [llength $group]
    set name ${prefix}_[incr fanout_tree_count]
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $buffer setLocation [expr {$x / $size}] [expr {$y / $size}]
    $buffer setPlacementStatus PLACED
    set depth [expr {max($depth, 1 + [fanout_tree_level $out $group $prefix [expr {$level + 1}]])}]
  }
  return $depth
}

# Buffers that an earlier step put below a net, by name, walking through
# buffers only
proc fanout_tree_buffers {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lappend names [$inst getName] {*}[fanout_tree_buffers [$output getNet]]
  }
  return $names
}
