set database build/eco1/flow/final.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
set output build/eco1/flow/physical/bad_spares.odb
if {[info exists ::env(BAD_DB)]} { set output $::env(BAD_DB) }
set case half_tied                     ;# or incomplete
if {[info exists ::env(BAD_CASE)]} { set case $::env(BAD_CASE) }
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# CELL IN THE MIDDLE
set spares {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || ![$inst isPlaced]} continue
  if {[string match spare_* [$inst getName]]} {
    if {![string match spare_*_tie_* [$inst getName]]} { lappend spares $inst }
  } else {
    lappend cells $inst
  }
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
lassign [centre $victim] vx vy

# SIGNAL NETS NEARBY
# Nets driven by logic within 400 um of that cell that have a data input of
# logic among their loads, nearest first
set candidates {}
foreach inst $cells {
  lassign [centre $inst] x y
  set distance [expr {hypot($x - $vx, $y - $vy)}]
  if {$distance > 400.0 * $dbu} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "SIGNAL" && ![string match spare_* [[$load getInst] getName]]} {
        lappend candidates [list $distance $net $load]
        break
      }
    }
  }
}
set candidates [lsort -real -index 0 $candidates]

# SPARES PUT ON THOSE NETS
# Each released input of a spare goes to the next net in the list, and the
# spare's output takes over one load of the first of them.
proc put_on_nets {inst pins} {
  global block candidates
  $inst setDoNotTouch 0
  set first ""
  foreach pin $pins {
    set candidates [lassign $candidates entry]
    lassign $entry distance net load
    if {$first eq ""} { set first $load }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  set out [odb::dbNet_create $block bad_[$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $out }
  }
  [$first getInst] setDoNotTouch 0
  $first disconnect
  $first connect $out
}

switch $case {
  half_tied {
    # A used NAND2 whose B input stays on its tie net
    set nearest Inf
    foreach inst $spares {
      if {[[$inst getMaster] getName] ne "sg13g2_nand2_1" || [[$inst findITerm Y] getNet] ne "NULL"} continue
      lassign [centre $inst] x y
      if {hypot($x - $vx, $y - $vy) < $nearest} {
        set nearest [expr {hypot($x - $vx, $y - $vy)}]
        set chosen $inst
      }
    }
    put_on_nets $chosen A
    set text "[$chosen getName] on signal nets with B still tied"
  }
  incomplete {
    # Every inverter within 350 um used, so the groups there lose their
    # inverters and no complete group is left within the 200 um reach
    set count 0
    foreach inst $spares {
      if {[[$inst getMaster] getName] ne "sg13g2_inv_1" || [[$inst findITerm Y] getNet] ne "NULL"} continue
      lassign [centre $inst] x y
      if {hypot($x - $vx, $y - $vy) >= 350.0 * $dbu} continue
      put_on_nets $inst A
      incr count
    }
    set text "$count spare inverters within 350 um used"
  }
  default {
    puts "bad_spares: no case $case"
    exit 1
  }
}

file mkdir [file dirname $output]
write_db $output
puts [format "bad_spares: %s, around %s at %.1f %.1f, written to %s" \
  $text [$victim getName] [expr {$vx / $dbu}] [expr {$vy / $dbu}] $output]
