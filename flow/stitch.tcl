# SCAN CHAINS
# Flops are split by height into scan_chain_count bands of equal count (one
# flop apart at most), and each band is walked from west to east in slices,
# up and down in turn. Chain i starts at the evt_data[i] pad output and ends
# on u_scan_tail_i, which feeds the out_data[i] pad in test mode.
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

  # Head: the evt_data pad output
  set pad [lindex [get_cells u_pad_w*_evt_data$chain] 0]
  set previous [[[$block findInst [get_full_name $pad]] findITerm p2c] getNet]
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
