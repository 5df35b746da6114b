# Feed points for sign-off's [power] sources: on each core supply pad's strap
# (flow/pdn.tcl), 300 um (VDD) or 320 um (VSS) in from the die edge, at the
# middle of the finger nearest the pad's centre. Prints one line a pad;
# signoff/ppmrx_chip.toml lists the points.
#   FLOW_DIR=build/flow openroad -no_init -exit flow/power_sources.tcl
set build_dir build/flow
if {[info exists ::env(FLOW_DIR)]} { set build_dir $::env(FLOW_DIR) }
read_db $build_dir/pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set missing 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
  set net_name [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
  set edge [string index [lindex [split [$inst getName] _] 2] 0]
  set box [$inst getBBox]
  set vertical [expr {$edge in {n s}}]
  set layer [expr {$net_name eq "VDD" ? "TopMetal2" : ($vertical ? "TopMetal1" : "TopMetal2")}]
  set depth [expr {$net_name eq "VDD" ? 300.0 : 320.0}]
  set die [expr {[[$block getDieArea] xMax] / double($dbu)}]
  switch $edge { w {set across $depth} s {set across $depth} e {set across [expr {$die - $depth}]} n {set across [expr {$die - $depth}]} }
  set c [expr {$vertical ? ([$box xMin]+[$box xMax])/2.0/$dbu : ([$box yMin]+[$box yMax])/2.0/$dbu}]
  set best {}; set bestd 1e9
  foreach sw [[$block findNet $net_name] getSWires] {
    foreach w [$sw getWires] {
      if {[$w isVia]} continue
      if {[[$w getTechLayer] getName] ne $layer} continue
      set x0 [expr {[$w xMin]/double($dbu)}]; set x1 [expr {[$w xMax]/double($dbu)}]
      set y0 [expr {[$w yMin]/double($dbu)}]; set y1 [expr {[$w yMax]/double($dbu)}]
      if {$vertical} {
        if {!($y0 <= $across && $y1 >= $across)} continue
        if {$x0 < [$box xMin]/double($dbu) || $x1 > [$box xMax]/double($dbu)} continue
        set m [expr {($x0+$x1)/2.0}]
      } else {
        if {!($x0 <= $across && $x1 >= $across)} continue
        if {$y0 < [$box yMin]/double($dbu) || $y1 > [$box yMax]/double($dbu)} continue
        set m [expr {($y0+$y1)/2.0}]
      }
      set d [expr {abs($m - $c)}]
      if {$d < $bestd} { set bestd $d; set best [list $m $x0 $y0 $x1 $y1] }
    }
  }
  if {$best eq {}} { puts "[$inst getName] $net_name: no strap finger at the feed depth"; incr missing; continue }
  set m [expr {round([lindex $best 0])}]
  if {$vertical} { set pt [list $m [expr {round($across)}]] } else { set pt [list [expr {round($across)}] $m] }
  puts "[$inst getName] $net_name $layer $pt finger [lrange $best 1 end]"
}
if {$missing} { puts "$missing pads without a feed point"; exit 1 }
