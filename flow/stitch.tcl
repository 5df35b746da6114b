# SCAN CHAINS
# Flops are split by height into scan_chain_count bands of equal count (one
# flop apart at most), and each band is walked from west to east in slices,
# up and down in turn. Chain i starts at the evt_data[i] pad output, through
# a latch, and ends on u_scan_tail_i, which feeds the out_data[i] pad in test
# mode.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 2 $flops]
set flop_count [llength $flops]
set slice 48

set chain_report [open $report_dir/scan_chains.txt w]
set test_mode_net [[[$block findInst u_pad_e01_test_mode] findITerm p2c] getNet]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last  [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set band  [lsort -integer -index 1 [lrange $flops $first $last]]
  set order {}
  for {set start 0} {$start < [llength $band]} {incr start $slice} {
    set part [lsort -integer -index 2 [lrange $band $start [expr {$start + $slice - 1}]]]
    if {($start / $slice) % 2} { set part [lreverse $part] }
    foreach entry $part { lappend order [lindex $entry 0] }
  }

  # A synchronizer's first stage must not end a chain: the crossing check
  # then sees it drive the pad.
  set end [expr {[llength $order] - 1}]
  set swap $end
  while {[regexp {\.(sync_stage1|rst_stage1)\$} [[lindex $order $swap] getName]]} { incr swap -1 }
  if {$swap != $end} {
    set held [lindex $order $end]
    lset order $end [lindex $order $swap]
    lset order $swap $held
  }

  # Head: the evt_data pad output through a latch that is open while the
  # head flop's clock is high. The tester drives the pad against clk at the
  # pin, well ahead of clk through its tree, so a flop there would miss
  # hold by the tree's insertion delay. The latch holds the bit from the
  # falling edge instead. Its input is gated by test_mode, so that in
  # functional use it holds a constant and samples no event pin.
  set pad [lindex [get_cells u_pad_w*_evt_data$chain] 0]
  set pad_net [[[$block findInst [get_full_name $pad]] findITerm p2c] getNet]
  set head [lindex $order 0]
  set head_box [$head getBBox]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_gate_cell] scan_in_gate_$chain]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan_latch_cell] scan_in_latch_$chain]
  set gated [odb::dbNet_create $block scan_in_gated_$chain]
  set latched [odb::dbNet_create $block scan_in_latched_$chain]
  [$gate findITerm A] connect $pad_net
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm X] connect $gated
  [$latch findITerm D] connect $gated
  [$latch findITerm GATE] connect [[$head findITerm CLK] getNet]
  [$latch findITerm Q] connect $latched
  foreach inst [list $gate $latch] {
    $inst setLocation [$head_box xMin] [$head_box yMin]
    $inst setPlacementStatus PLACED
  }
  set previous $latched
  foreach inst $order {
    set scan_in [$inst findITerm SCD]
    if {[$scan_in getNet] ne "NULL"} { $scan_in disconnect }
    $scan_in connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $net
    }
    set previous [$q getNet]
    puts $chain_report "$chain [$inst getName]"
  }

  # Tail: the placeholder buffer leaves its tie cell for the last flop
  set tail [[$block findInst u_scan_tail_$chain] findITerm A]
  set tie_net [$tail getNet]
  $tail disconnect
  $tail connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  utl::info FLW 20 "scan chain $chain: [llength $order] flops"
}
close $chain_report

# TEST INPUT LATCHES
# In the test modes every clock domain runs on clk, whose tree is about
# 4.3 ns deep at slow, and the tester drives the event and SPI inputs
# against clk at the pin, with a minimum of 0 ns. A register that takes
# such a pad directly would miss hold by the tree's depth (run F10: -3.83 ns
# at evt_data[2] to capture_data[2] in shift and capture). Each of these
# pads therefore reaches its loads through a multiplexer that, in test mode,
# takes the pad through a latch open while the loads' clock is high: the
# latch holds the bit from the falling edge to the next rising edge at the
# registers, as at the chain heads. In functional use the multiplexer takes
# the pad directly, and the latch's input is held low by test_mode, so
# functional timing and function are those of the RTL.
proc test_input_clock_net {net} {
  # The clock net most of the registers take that the net reaches within
  # three cells
  set counts [dict create]
  set frontier [list $net]
  set seen [dict create]
  for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
    set next {}
    foreach n $frontier {
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
          dict incr counts [[$clock_pin getNet] getName]
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set frontier $next
  }
  set best ""
  set best_count 0
  dict for {name count} $counts {
    if {$count > $best_count} { set best $name; set best_count $count }
  }
  return $best
}

set test_input_pads {}
foreach pad [get_cells {u_pad_w*_evt_data* u_pad_w*_evt_valid u_pad_e*_spi_cs_n u_pad_e*_spi_mosi}] {
  lappend test_input_pads [get_full_name $pad]
}
set test_input_report [open $report_dir/test_input_latches.txt w]
foreach pad_name $test_input_pads {
  set pad_net [[[$block findInst $pad_name] findITerm p2c] getNet]
  set name [regsub {^u_pad_[a-z][0-9]+_} $pad_name {}]
  set clock_name [test_input_clock_net $pad_net]
  if {$clock_name eq ""} {
    utl::error FLW 21 "test input $name reaches no register within three cells"
  }
  set loads {}
  foreach iterm [$pad_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match scan_in_gate_* [[$iterm getInst] getName]]} continue
    lappend loads $iterm
  }
  set gate  [odb::dbInst_create $block [[ord::get_db] findMaster $scan_gate_cell] test_in_gate_$name]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan_latch_cell] test_in_latch_$name]
  set mux   [odb::dbInst_create $block [[ord::get_db] findMaster $test_input_mux_cell] test_in_mux_$name]
  set gated   [odb::dbNet_create $block test_in_gated_$name]
  set latched [odb::dbNet_create $block test_in_latched_$name]
  set muxed   [odb::dbNet_create $block test_in_muxed_$name]
  # Loads first, so that the pad net keeps only the gate and the multiplexer
  set x 0
  set y 0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    $iterm disconnect
    $iterm connect $muxed
  }
  [$gate findITerm A] connect $pad_net
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm X] connect $gated
  [$latch findITerm D] connect $gated
  [$latch findITerm GATE] connect [$block findNet $clock_name]
  [$latch findITerm Q] connect $latched
  [$mux findITerm A0] connect $pad_net
  [$mux findITerm A1] connect $latched
  [$mux findITerm S] connect $test_mode_net
  [$mux findITerm X] connect $muxed
  set count [llength $loads]
  foreach inst [list $gate $latch $mux] {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
  }
  puts $test_input_report "$name loads $count latch clock $clock_name"
  utl::info FLW 22 "test input $name: $count loads behind test_in_mux_$name, latch on $clock_name"
}
close $test_input_report
