source flow/setup.tcl

# One corner a session, as sign-off times them
if {![info exists ::env(RESET_CORNER)]} { utl::error FLW 110 "RESET_CORNER is not set" }
set corner $::env(RESET_CORNER)
if {$corner ni {slow typ fast}} { utl::error FLW 111 "unknown corner $corner" }
set database $build_dir/final.odb
if {[info exists ::env(RESET_DB)]} { set database $::env(RESET_DB) }
if {![file exists $database]} { utl::error FLW 112 "no database $database" }
set sdc constraints/func.sdc
if {[info exists ::env(RESET_SDC)]} { set sdc $::env(RESET_SDC) }

set_thread_count $flow_threads
read_db $database
read_timing [list $corner]
read_sdc $sdc

# Clear arcs on, so that the registers' own route through their clears
# is timed beside the gate's.
set ::sta_preset_clear_arcs_enabled 1
if {![sta::preset_clr_arcs_enabled]} { utl::error FLW 113 "the clear arcs stay off" }

# PARASITICS
# RESET_SPEF names an extraction of this corner. A routed database without
# one is extracted here with the corner's scale, a placed one estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { incr routed }
}
if {[info exists ::env(RESET_SPEF)]} {
  if {![file exists $::env(RESET_SPEF)]} { utl::error FLW 114 "no SPEF at $::env(RESET_SPEF)" }
  read_spef $::env(RESET_SPEF)
  set parasitics "SPEF $::env(RESET_SPEF)"
} elseif {$routed > 0} {
  source flow/parasitics.tcl
  set spef $report_dir/reset_out_[file rootname [file tail $database]]_$corner.spef
  write_corner_spef $corner $spef
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# PATHS
# Worst path from rst_n through each pad's reset gate to its bond pad,
# where the SDC bounds it. A pad with no bounded path through its gate
# fails. The route through the register's clear is reported beside it; the
# gate holds the pin low before that route arrives.
set pads {out_valid u_pad_n15_out_valid lock u_pad_e14_lock irq u_pad_e12_irq spi_miso u_pad_e11_spi_miso}
set report_file $report_dir/reset_out_[file rootname [file tail $database]]_[file rootname [file tail $sdc]]_$corner.txt
set report [open $report_file w]
puts $report "database $database, corner $corner, $sdc, $parasitics"
set failures 0
set bond_pads {}
foreach {port pad} $pads {
  set gate u_reset_gate_$port
  set bond_pad [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pad/pad]] -filter "direction == input"]
  if {[llength $bond_pad] != 1} {
    puts "FAIL reset_out $corner $port: no single bond pad on $pad/pad"
    puts $report "FAIL $port: no single bond pad on $pad/pad"
    incr failures
    continue
  }
  lappend bond_pads $bond_pad
  set ends [find_timing_paths -from [get_ports rst_n] -through [get_pins -quiet $gate/B] -to $bond_pad -path_delay max]
  if {[llength $ends] == 0} {
    puts "FAIL reset_out $corner $port: no path from rst_n through $gate to [get_full_name $bond_pad]"
    puts $report "FAIL $port: no path from rst_n through $gate to [get_full_name $bond_pad]"
    incr failures
    continue
  }
  set path_end [lindex $ends 0]
  if {[$path_end is_unconstrained] || ![$path_end is_path_delay]} {
    puts "FAIL reset_out $corner $port: the path to [get_full_name $bond_pad] has no set_max_delay bound"
    puts $report "FAIL $port: no set_max_delay bound"
    incr failures
    continue
  }
  set delay [sta::time_sta_ui [$path_end data_arrival_time]]
  set bound [sta::time_sta_ui [$path_end data_required_time]]
  set slack [sta::time_sta_ui [$path_end slack]]
  set word [expr {$slack >= 0.0 ? "PASS" : "FAIL"}]
  if {$word eq "FAIL"} { incr failures }
  set register_route "none"
  set routes [find_timing_paths -from [get_ports rst_n] -through [get_pins -quiet $gate/A] -to $bond_pad -path_delay max]
  if {[llength $routes]} {
    set register_route [format "%.3f ns" [sta::time_sta_ui [[lindex $routes 0] data_arrival_time]]]
  }
  set line [format "%s reset_out %s %-8s %6.3f ns through %s, bound %.3f ns, slack %6.3f ns; through the register's clear %s" \
    $word $corner $port $delay $gate $bound $slack $register_route]
  puts $line
  puts $report $line
}
puts $report ""
close $report
if {[llength $bond_pads]} {
  report_checks -from [get_ports rst_n] -to $bond_pads -path_delay max \
    -group_path_count 4 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $report_file
}

puts "reset_out $corner: [expr {[llength $pads] / 2 - $failures}] passed, $failures failed, report in $report_file"
if {$failures} { exit 1 }
