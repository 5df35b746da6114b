source flow/setup.tcl

# One corner a session, as sign-off times them
set corner $::env(REPORT_CORNER)
set stage  $::env(REPORT_STAGE)
set flow_sdc constraints/func.sdc
load_stage $stage $corner
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
if {[catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
}

# CLK REGISTERS
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set clocks [get_property $pin clocks]
  if {$clocks eq "" || [get_full_name [lindex $clocks 0]] ne "clk"} continue
  if {[string match *u_macro/* [get_full_name $pin]]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set report [open $report_dir/clock_${stage}_$corner.txt w]
puts $report [format "%s corner, %d clk registers: min %.3f, mean %.3f, max %.3f ns" $corner \
  [llength $arrivals] [lindex [lsort -real $arrivals] 0] $mean [lindex [lsort -real $arrivals] end]]

# MACRO CLOCK PINS
puts $report "macro pin, arrival ns, ahead of the mean ns"
foreach pin [get_pins -hierarchical *u_macro/*_CLK] {
  if {[string match *BIST* [get_full_name $pin]]} continue
  set arrival [get_property $pin arrival_max_rise]
  puts $report [format "%-34s %6.3f %6.3f" [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
}
close $report
