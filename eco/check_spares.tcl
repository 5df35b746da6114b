source flow/config.tcl

set database build/eco1/flow/final.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
if {![file readable $database] || [catch {read_db $database} message]} {
  puts "FAIL spare_cells: cannot read $database"
  exit 1
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set share_low  0.015
set share_high 0.025
set reach      200.0                   ;# um, from a cell to every kind of a complete group
set release_share   1.90               ;# %, release 1.0's check-spares on its final database
set release_reach   173.1              ;# um, the same run

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc net_name {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "-" }
  return [$net getName]
}

# SPARES AND TIES
# Names are spare_<group>_<master>_<n> and spare_<group>_tie_<k>. The group
# is the field after spare_, since a master name holds underscores.
set cells {}
set spares {}
set ties {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set leaf [lindex [split [$inst getName] ./] end]
  if {[regexp {^spare_([^_]+)_tie_[0-9]+$} $leaf -> group]} {
    lappend ties [list $inst $group]
  } elseif {[regexp {^spare_([^_]+)_} $leaf -> group]} {
    lappend spares [list $inst $group]
  } else {
    lappend cells $inst
  }
}
set total [expr {[llength $cells] + [llength $spares] + [llength $ties]}]

# A net is a tie net when a spare tie cell drives it
set tie_nets {}
foreach entry $ties {
  set iterm [[lindex $entry 0] findITerm L_LO]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set tie_nets [[$iterm getNet] getName] 1 }
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} { incr loads }
  }
  return $loads
}

proc tied {iterm} {
  global tie_nets
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  return [expr {[$net getSigType] in {POWER GROUND} || [dict exists $tie_nets [$net getName]]}]
}

# USE OF EACH SPARE
# A spare is used when one of its inputs is on a signal net or its output
# drives a load. A used spare must have every input off the tie nets and
# drive a load, and an unused one every input tied. A floating input is a
# fault either way.
set problems {}
set used {}
set used_lines {}
set free {}
set group_masters {}
foreach entry $spares {
  lassign $entry inst group
  set master [[$inst getMaster] getName]
  dict incr group_masters $group,$master
  set inputs {}
  set outputs {}
  set loads 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs $iterm
      continue
    }
    lappend outputs $iterm
    if {[$iterm getNet] ne "NULL"} { incr loads [load_count [$iterm getNet]] }
  }
  set on_signal 0
  foreach iterm $inputs {
    if {[$iterm getNet] eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] floating"
    } elseif {![tied $iterm]} {
      set on_signal 1
    }
  }
  if {!$on_signal && $loads == 0} {
    lappend free [list $inst $group $master]
    continue
  }
  lappend used $inst
  lassign [centre $inst] x y
  lappend used_lines [format "used %s %s at %.1f %.1f: %s" [$inst getName] $master [expr {$x / $dbu}] [expr {$y / $dbu}] \
    [join [lmap iterm [concat $inputs $outputs] { format "%s=%s" [[$iterm getMTerm] getName] [net_name $iterm] }]]]
  foreach iterm $inputs {
    if {[$iterm getNet] ne "NULL" && [tied $iterm]} {
      lappend problems "used [$inst getName]/[[$iterm getMTerm] getName] still on [net_name $iterm]"
    }
  }
  if {$loads == 0} { lappend problems "used [$inst getName] drives no load" }
}

foreach line [lsort -dictionary $used_lines] { puts $line }

# Every group keeps the cells that spares.tcl gave it
set groups [lsort -unique [lmap entry [concat $spares $ties] { lindex $entry 1 }]]
foreach group $groups {
  foreach {master count} $spare_group {
    set found [expr {[dict exists $group_masters $group,$master] ? [dict get $group_masters $group,$master] : 0}]
    if {$found != $count} { lappend problems "group $group holds $found $master, not $count" }
  }
}

# TIES LEFT WITHOUT LOADS
set loaded_ties 0
foreach entry $ties {
  set inst [lindex $entry 0]
  set iterm [$inst findITerm L_LO]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]]} {
    incr loaded_ties
  } else {
    puts "tie [$inst getName] has no loads left ([net_name $iterm])"
  }
}

# WHAT REMAINS
# A group is complete while every kind has an unused spare in it. Unused
# spares and the ties that still hold loads count as spare cells.
set points {}
set kinds_left {}
foreach entry $free {
  lassign $entry inst group master
  if {![$inst isPlaced]} {
    lappend problems "[$inst getName] not placed"
    continue
  }
  dict lappend points $group,$master [centre $inst]
  dict incr kinds_left $master
}
puts "unused [join [lmap {master count} $spare_group {
  format "%s %d of %d" $master [expr {[dict exists $kinds_left $master] ? [dict get $kinds_left $master] : 0}] \
    [expr {$count * [llength $groups]}]
}] {, }], tielo with loads $loaded_ties of [llength $ties]"

set placed_groups {}
set incomplete {}
foreach group $groups {
  set kinds {}
  foreach {master count} $spare_group {
    if {![dict exists $points $group,$master]} {
      lappend incomplete "$group (no $master)"
      set kinds {}
      break
    }
    lappend kinds [dict get $points $group,$master]
  }
  if {![llength $kinds]} continue
  set all [concat {*}$kinds]
  set xs [lmap point $all { lindex $point 0 }]
  set ys [lmap point $all { lindex $point 1 }]
  lappend placed_groups [list [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] $kinds]
}
if {[llength $incomplete]} { puts "incomplete groups: [join $incomplete {, }]" }
set left [expr {[llength $free] + $loaded_ties}]
set share [expr {double($left) / max(1, $total)}]

# DISTANCE
# As 1.0's check measures it: a cell is as far from a group as from the
# farthest of the group's kinds, taking the nearest unused spare of each
# kind, in a straight line between cell centres. Groups are binned on a
# 100 um grid and searched ring by ring around the cell until no nearer
# group can remain. Used spares are logic now and are measured too.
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
            foreach kind $kinds {
              set closest Inf
              foreach point $kind {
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
  lassign [farthest [concat $cells $used] $placed_groups [expr {100.0 * $dbu}]] worst worst_cell
  set worst_um [expr {$worst / $dbu}]
}

# VERDICT
set ok [expr {[llength $spares] > 0 && $share >= $share_low && $share <= $share_high && $worst_um <= $reach && [llength $problems] == 0}]
if {$worst_cell ne ""} {
  lassign $worst_cell name x y
  set farthest_text [format "farthest cell %.1f um from every kind of a complete group (%s at %.1f %.1f)" \
    $worst_um $name [expr {$x / $dbu}] [expr {$y / $dbu}]]
} else {
  set farthest_text "no complete group to measure from"
}
puts [format "%s spare_cells: %d used, tie cells without loads %d, %d spare cells left, %.2f%% of %d cells (%.1f%% to %.1f%%, 1.0 %.2f%%); %d of %d groups complete, %s, at most %.0f um (1.0 %.1f um)%s" \
  [expr {$ok ? "PASS" : "FAIL"}] [llength $used] [expr {[llength $ties] - $loaded_ties}] $left [expr {100.0 * $share}] $total \
  [expr {100.0 * $share_low}] [expr {100.0 * $share_high}] $release_share [llength $placed_groups] [llength $groups] \
  $farthest_text $reach $release_reach [expr {[llength $problems] ? ", [llength $problems] faults: [lrange $problems 0 4]" : ""}]]
if {!$ok} { exit 1 }
