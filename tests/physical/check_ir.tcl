source flow/setup.tcl
set_thread_count $flow_threads

set database $build_dir/final.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
set power_table build/signoff/ppmrx_chip/power/instances.tsv
if {[info exists ::env(POWER_TABLE)]} { set power_table $::env(POWER_TABLE) }
set output_dir $build_dir/physical
if {[info exists ::env(CHECK_OUT)]} { set output_dir $::env(CHECK_OUT) }
file mkdir $output_dir

set supply 1.2
set scale  1.25
set limit  0.024                       ;# V, 2% of the supply, on each rail

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# INSTANCE POWER
# Each instance is given 1.25 times its power in the workload's table (from
# the sign-off power run) with set_pdnsim_inst_power, and no Liberty is read,
# because the solver would add Liberty's own figure to the one given. Without
# the table a stand-in at a uniform toggle density is written and used, and
# the check fails for want of the workload.
set workload [file exists $power_table]
if {$workload} {
  set source "the workload ($power_table)"
} else {
  set power_table $output_dir/uniform_instances.tsv
  set source "a uniform toggle density of 0.01 per ns, not the workload"
  set ::env(CHECK_DB) $database
  set ::env(POWER_OUT) $power_table
  exec openroad -no_init -exit tests/physical/uniform_power.tcl > $output_dir/uniform_power.log 2>@1
}
set power {}
set handle [open $power_table]
gets $handle
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  dict set power [lindex $fields 0] [lindex $fields end]
}
close $handle

# Pad cells draw mostly on their I/O supply, so their own power is left out.
set total 0.0
set given 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set watts 0.0
  if {![[$inst getMaster] isPad] && [[$inst getMaster] getType] ne "COVER" && [dict exists $power $name]} {
    set watts [expr {$scale * max(0.0, [dict get $power $name])}]
    incr given
  }
  set total [expr {$total + $watts}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
if {$given == 0} {
  puts "FAIL ir_drop: no instance of $database is in $power_table"
  exit 1
}

# PAD RING
# The core supplies run around the die in every pad and pad filler as a
# TopMetal1 bus (vdd and vss pins, 18 um wide), which the grid's pad straps
# reach. The solver does not see inside cells, so the bus is added to each
# net as wires. Corner cells draw no bus pins, so the four edges stay apart,
# which can only raise the drop. Current enters at the bus segments of the
# five supply pads of each rail, the pads whose bond pin is on that net.
proc placed_box {inst box} {
  set master [$inst getMaster]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0 0 [$master getWidth] [$master getHeight]]
  set xs {}
  set ys {}
  foreach {x y} $corners {
    switch [$inst getOrient] {
      R0    { lappend xs $x; lappend ys $y }
      R90   { lappend xs [expr {-$y}]; lappend ys $x }
      R180  { lappend xs [expr {-$x}]; lappend ys [expr {-$y}] }
      R270  { lappend xs $y; lappend ys [expr {-$x}] }
      MX    { lappend xs $x; lappend ys [expr {-$y}] }
      MY    { lappend xs [expr {-$x}]; lappend ys $y }
      MXR90 { lappend xs $y; lappend ys $x }
      MYR90 { lappend xs [expr {-$y}]; lappend ys [expr {-$x}] }
    }
  }
  set bbox [$inst getBBox]
  set dx [expr {[$bbox xMin] - min([lindex $xs 2], [lindex $xs 3])}]
  set dy [expr {[$bbox yMin] - min([lindex $ys 2], [lindex $ys 3])}]
  return [list [expr {min([lindex $xs 0], [lindex $xs 1]) + $dx}] [expr {min([lindex $ys 0], [lindex $ys 1]) + $dy}] \
               [expr {max([lindex $xs 0], [lindex $xs 1]) + $dx}] [expr {max([lindex $ys 0], [lindex $ys 1]) + $dy}]]
}

set bus_layer [$tech findLayer TopMetal1]
set feeds {}
foreach {rail pin} {VDD vdd VSS vss} {
  set net [$block findNet $rail]
  set bus [odb::dbSWire_create $net ROUTED]
  dict set feeds $rail {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match PAD* [$master getType]]} continue
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} continue
    set bonded 0
    set pieces {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMax] <= 3 * $dbu} { set bonded 1 }
        if {[$box getTechLayer] ne $bus_layer || [$box xMin] != 0 || [$box xMax] != [$master getWidth]} continue
        set piece [placed_box $inst $box]
        odb::dbSBox_create $bus $bus_layer {*}$piece STRIPE
        lappend pieces $piece
      }
    }
    if {$bonded} {
      foreach piece $pieces { dict lappend feeds $rail [list [$inst getName] $piece] }
    }
  }

  # The net's pin shapes sit on the bond pads, which no wire of the net
  # reaches, so the feeds replace them.
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} { set port [odb::dbBTerm_create $net $rail] }
  foreach bpin [$port getBPins] { odb::dbBPin_destroy $bpin }
  foreach feed [dict get $feeds $rail] {
    set bpin [odb::dbBPin_create $port]
    odb::dbBox_create $bpin $bus_layer {*}[lindex $feed 1]
    $bpin setPlacementStatus FIRM
  }
}

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set results {}
set ok 1
foreach {rail level} [list VDD $supply VSS 0.0] {
  set pads [lsort -unique [lmap feed [dict get $feeds $rail] { lindex $feed 0 }]]
  if {[llength $pads] != 5} {
    set ok 0
    lappend results "$rail fed by [llength $pads] pads, not 5"
    continue
  }
  set voltages $output_dir/ir_[string tolower $rail].csv
  utl::teeStringBegin
  analyze_power_grid -net $rail -voltage_file $voltages
  set log [utl::teeStringEnd]
  set worst -1.0
  set where ""
  set handle [open $voltages]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {abs($volts - $level)}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst ($x $y)"
    }
  }
  close $handle
  if {$worst < 0 || $worst >= $limit} { set ok 0 }
  lappend results [format "%s %.1f mV (%.2f%%) at %s" $rail [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $where]

  # The solver makes up sources of its own where it finds no node under
  # the feeds, and says so.
  if {[regexp {PSM-007[123]} $log]} {
    set ok 0
    lappend results "$rail fed from the solver's own sources, not the pads"
  }
}

# VERDICT
if {!$workload} { set ok 0 }
puts [format "%s ir_drop: %s, under %.0f mV, at 1.25 times %s (%.1f mW)" \
  [expr {$ok ? "PASS" : "FAIL"}] [join $results ", "] [expr {1000 * $limit}] $source [expr {1000 * $total}]]
if {!$ok} { exit 1 }
