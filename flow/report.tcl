source flow/setup.tcl
set stage place
if {[info exists ::env(REPORT_STAGE)]} { set stage $::env(REPORT_STAGE) }
# Timed as sign-off's main mode, not with the flow's free scan_en
set flow_sdc constraints/func.sdc
load_stage $stage {slow}
estimate_parasitics -placement

# TIMING
# Slow corner alone, with the SDC's derates and uncertainty
set report [open $report_dir/${stage}_summary.txt w]
puts $report "stage $stage, slow corner, placement parasitics"
puts $report [format "setup WNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup TNS %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_checks -path_delay max -group_path_count 1 -format end -digits 3 > $report_dir/${stage}_groups.txt
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -format end -digits 3 \
  > $report_dir/${stage}_endpoints.txt
report_checks -path_delay max -digits 3 -fields {fanout} > $report_dir/${stage}_worst_path.txt

# CELLS BY UNIT
# Standard cells by the unit in their name (u_core.<unit>.*)
set block [ord::get_db_block]
set units {}
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
    set fill_area [expr {$fill_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  set name [$inst getName]
  set path [lrange [split $name .] 0 end-1]
  if {[lindex $path 0] eq "u_core" && [llength $path] > 1} {
    set unit [lindex $path 1]
    if {$unit eq "u_decoder_core" && [llength $path] > 2} { set unit "u_decoder_core.[lindex $path 2]" }
  } elseif {[lindex $path 0] eq "u_core"} {
    set unit "core glue"
  } elseif {[regexp {^(fanout|rebuffer|split|clone|wire|input|output|max_cap|max_length|load_slew|place|repair)} $name]} {
    set unit "repair buffers"
  } elseif {[regexp {^(clkbuf|clkload|clknet)} $name] || [string match *_clkbuf $name]} {
    set unit "clock tree"
  } elseif {[regexp {^hold} $name]} {
    set unit "hold buffers"
  } elseif {[regexp {^spare_} $name]} {
    set unit "spare groups"
  } elseif {[regexp {^(macro_diode|ANTENNA)} $name]} {
    set unit "antenna diodes"
  } else {
    set unit "chip top and ties"
  }
  dict incr units $unit
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts $report [format "standard cells %d, area %.0f um2, %.1f%% of %.0f um2 of rows" \
  [tcl::mathop::+ {*}[dict values $units]] $cell_area [expr {100.0 * $cell_area / $row_area}] $row_area]
puts $report [format "decap and fill %.0f um2" $fill_area]
foreach unit [lsort [dict keys $units]] {
  puts $report [format "  %-28s %7d" $unit [dict get $units $unit]]
}
close $report

# LAYOUT FOR THE PICTURE
write_def $build_dir/$stage.def
