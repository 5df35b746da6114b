source flow/setup.tcl

# One corner and one mode a session, as sign-off times them
foreach name {REPORT_CORNER REPORT_MODE REPORT_STAGE} {
  if {![info exists ::env($name)]} { utl::error FLW 80 "$name is not set" }
}
set corner $::env(REPORT_CORNER)
set mode   $::env(REPORT_MODE)
set stage  $::env(REPORT_STAGE)
if {$corner ni {slow typ fast}} { utl::error FLW 81 "unknown corner $corner" }
if {$mode ni {func bist shift capture}} { utl::error FLW 82 "unknown mode $mode" }
if {![file exists $build_dir/$stage.odb]} { utl::error FLW 83 "no database $build_dir/$stage.odb" }
set flow_sdc constraints/$mode.sdc
load_stage $stage $corner
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# The tree stage is judged on placement parasitics, the final database on
# the extracted SPEF of its corner from the hand-off views, other stages on
# the global routes stored with them. REPORT_PARASITICS overrides the choice.
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set spef $build_dir/views/${design_top}_$corner_name.spef
if {[file tail $stage] eq "cts"} {
  set parasitics placement
} elseif {[file tail $stage] eq "final"} {
  set parasitics spef
} else {
  set parasitics global_routing
}
if {[info exists ::env(REPORT_PARASITICS)]} { set parasitics $::env(REPORT_PARASITICS) }
if {$parasitics eq "spef"} {
  if {![file exists $spef]} { utl::error FLW 90 "no SPEF at $spef" }
  read_spef $spef
} elseif {[catch {estimate_parasitics -$parasitics} message]} {
  utl::error FLW 84 "estimate_parasitics -$parasitics failed: $message"
}

set skew_limit  0.42
set early_low   [expr {$macro_clock_early - 0.2}]
set early_high  [expr {$macro_clock_early + 0.2}]
set slew_limit  0.150
set failures 0
set report_file $report_dir/clock_skew_[file tail $stage]_${mode}_$corner.txt
set report [open $report_file w]
proc verdict {pass text} {
  global report failures
  set line "[expr {$pass ? "PASS" : "FAIL"}] $text"
  if {!$pass} { incr failures }
  puts $line
  puts $report $line
}
puts $report "stage $stage, mode $mode, corner $corner, parasitics $parasitics"

# REGISTERS BY CLOCK
# Clock gates and macros are not registers here. A register pin with more
# than one clock counts under each.
set register_pins [all_registers -edge_triggered -clock_pins]
if {[llength $register_pins] == 0} { utl::error FLW 85 "no register clock pins" }

# In the test modes the event and SPI domains run on clk through an early
# branch by design (cts_early_muxes), so that the registers that take the
# pads meet hold. They are reported apart from clk.
proc behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[behind [$output getNet]]
    } else {
      lappend found [$inst getName]
    }
  }
  return $found
}
array set early {}
if {$mode in {shift capture}} {
  foreach name $cts_early_muxes {
    set mux [[ord::get_db_block] findInst u_core.$name.u_mux]
    if {$mux eq "NULL"} { utl::error FLW 88 "no clock mux $name" }
    foreach inst [behind [[$mux findITerm X] getNet]] { set early($inst) 1 }
  }
}

array set arrivals {}
set unclocked 0
foreach pin $register_pins {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_s?lgcp} [$master getName]]} continue
  set clocks [get_property $pin clocks]
  if {$clocks eq ""} {
    incr unclocked
    continue
  }
  set value [get_property $pin arrival_max_rise]
  if {$value eq ""} { utl::error FLW 86 "no arrival at [get_full_name $pin]" }
  foreach clock $clocks {
    set name [get_full_name $clock]
    if {[info exists early([$inst getName])]} { set name "$name (early input branch)" }
    lappend arrivals($name) $value
  }
}
if {![info exists arrivals(clk)]} { utl::error FLW 87 "no register on clk" }

puts $report ""
puts $report [format "%-30s %6s %8s %8s %8s %8s" clock registers min mean max skew]
foreach clock [lsort [array names arrivals]] {
  set values [lsort -real $arrivals($clock)]
  set count [llength $values]
  set mean($clock) [expr {[tcl::mathop::+ {*}$values] / $count}]
  set skew($clock) [expr {[lindex $values end] - [lindex $values 0]}]
  puts $report [format "%-30s %6d %8.3f %8.3f %8.3f %8.3f" $clock $count [lindex $values 0] \
    $mean($clock) [lindex $values end] $skew($clock)]
}
puts $report "registers without a clock in this mode: $unclocked"
puts $report ""
if {$corner eq "slow"} {
  verdict [expr {$skew(clk) < $skew_limit}] [format "clk skew %.3f ns over %d registers, limit %.2f ns" \
    $skew(clk) [llength $arrivals(clk)] $skew_limit]
} else {
  puts $report [format "clk skew %.3f ns, limited at slow only" $skew(clk)]
}

# MACRO EARLY BRANCHES
puts $report ""
puts $report [format "%-44s %8s %8s" "macro clock pin" arrival ahead]
set block [ord::get_db_block]
set macro_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin clocks] eq ""} continue
    incr macro_pins
    set arrival [get_property $pin arrival_max_rise]
    set ahead [expr {$mean(clk) - $arrival}]
    puts $report [format "%-44s %8.3f %8.3f" [get_full_name $pin] $arrival $ahead]
    if {$corner eq "slow"} {
      verdict [expr {$ahead >= $early_low && $ahead <= $early_high}] [format \
        "%s %.3f ns ahead of the clk mean, window %.1f to %.1f ns" [get_full_name $pin] $ahead $early_low $early_high]
    }
  }
}
if {$macro_pins == 0} { verdict 0 "no clocked macro pin found" }

# CLOCK-TREE SLEW
# Every pin of every net from each clock source down to the register and
# macro clock pins: buffers, gates, muxes, pads and sinks. The walk passes
# only through cells that carry a clock.
proc walk {net {board 0}} {
  global walked tree_pins fanout
  set name [get_full_name $net]
  if {[info exists walked($name)]} return
  set walked($name) 1
  set fanout($name) 0
  # Nets on a port (port, bond pad, pad) carry the board's edge and are not
  # judged for slew
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin is_port]} { set board 1 }
  }
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin is_port]} continue
    if {!$board} { lappend tree_pins $pin }
    if {[get_property $pin direction] eq "input"} { incr fanout($name) }
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2|dlygate|IOPadIn)} [get_property $cell ref_name]]} continue
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {$next ne ""} { walk $next }
    }
  }
}
set tree_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {![get_property $source is_port]} {
      walk [get_nets -of_objects $source]
    } elseif {[get_property $source direction] eq "input"} {
      walk [get_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]] 1
    }
  }
}

# The select of a clock mux is static in every mode, so its slow edge
# (test_mode is a large net) is no clock edge. Its arc is left out here.
foreach pin $tree_pins {
  set cell [get_cells -of_objects $pin]
  if {[string match sg13g2_mux2* [get_property $cell ref_name]] && [get_property $pin lib_pin_name] eq "X"} {
    set_disable_timing -from S -to X $cell
  }
}

set worst 0.0
set worst_pin ""
set checked 0
set over {}
set pad_lines {}
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  # Input pad outputs are not judged: their edge is set by the board's edge
  # and the pad's fixed driver, and the tree starts at the buffer behind them.
  if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]
      && [get_property $pin direction] eq "output"} {
    lappend pad_lines [format "pad output, not judged: %-40s %6.1f ps" [get_full_name $pin] [expr {$slew * 1000}]]
    continue
  }
  if {$slew eq ""} {
    verdict 0 "no slew at [get_full_name $pin]"
    continue
  }
  incr checked
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $slew_limit} { lappend over [list [get_full_name $pin] $slew] }
}
puts $report ""
puts $report [format "clock-tree pins %d on %d nets, worst slew %.1f ps at %s" $checked [array size walked] \
  [expr {$worst * 1000}] $worst_pin]
foreach line $pad_lines { puts $report $line }
foreach entry [lsort -real -decreasing -index 1 $over] {
  puts $report [format "over %-60s %6.1f ps" [lindex $entry 0] [expr {[lindex $entry 1] * 1000}]]
}
if {$checked == 0} { verdict 0 "no clock-tree pin checked" }
# The 150 ps limit is set at the typical corner, as skew is at slow.
set slew_text [format "clock slew: %d of %d pins over %.0f ps, worst %.1f ps" \
  [llength $over] $checked [expr {$slew_limit * 1000}] [expr {$worst * 1000}]]
if {$corner eq "typ"} {
  verdict [expr {[llength $over] == 0}] $slew_text
} else {
  puts $report "$slew_text, limited at typical only"
}

# CLOCK-TREE FANOUT
# The kit's Liberty limit of 8, here on clock nets too
set fanout_limit 8
set wide {}
foreach name [array names fanout] {
  if {$fanout($name) > $fanout_limit} { lappend wide "$name $fanout($name)" }
}
foreach line [lsort $wide] { puts $report "fanout over $fanout_limit: $line" }
verdict [expr {[llength $wide] == 0}] [format "clock fanout: %d of %d nets over %d" [llength $wide] \
  [array size fanout] $fanout_limit]
close $report

if {$failures > 0} { utl::error FLW 89 "$failures clock checks failed, see $report_file" }
puts "clock checks passed"
