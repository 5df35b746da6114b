# Constraint, placement and supply check on a placed database, one mode a run:
# CHECK_MODE=func openroad -exit tests/check_design.tcl
# CHECK_DB and CHECK_SDC replace the database and the mode's SDC.
source flow/setup.tcl

set mode func
if {[info exists ::env(CHECK_MODE)]} { set mode $::env(CHECK_MODE) }
set database $build_dir/place.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
set sdc constraints/$mode.sdc
if {[info exists ::env(CHECK_SDC)]} { set sdc $::env(CHECK_SDC) }

read_db $database
read_timing {slow}
set block [ord::get_db_block]

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed mode
  if {$ok} { incr passed; set word PASS } else { incr failed; set word FAIL }
  puts "$word $mode $name: $detail"
}

# CONSTRAINTS
# Every name in the SDC matches an object, and no endpoint is left
# unconstrained. Ports that case analysis holds and asynchronous pins carry
# no port delay by design, so those two checks are left out.
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set sdc_log [sta::redirect_string_end]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|no valid objects)} $sdc_log]
verdict sdc_names [expr {!$read_error && $unmatched == 0}] \
  "$sdc read with [expr {$read_error ? "error: $message" : "$unmatched unmatched names"}]"
if {$unmatched} { puts $sdc_log }

source $platform_dir/setRC.tcl
estimate_parasitics -placement
set setup_file [file join $report_dir check_setup_[file rootname [file tail $sdc]].txt]
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $setup_file
# A forwarded clock's own port is a clock source, not an open endpoint.
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
}
set handle [open $setup_file]
set findings {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s+(\S+)} $line -> name] && $name ni $sources} { lappend findings $name }
}
close $handle
verdict check_setup [expr {[llength $findings] == 0}] \
  "[llength $findings] findings [lrange $findings 0 4], list in $setup_file"

# PLACEMENT
set placement_error [catch {check_placement -verbose} message]
verdict check_placement [expr {!$placement_error}] [expr {$placement_error ? $message : "legal"}]

# SUPPLIES
# No global_connect here: the flow must have tied every supply pin itself.
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $open_pins] == 0}] "[llength $open_pins] open supply pins [lrange $open_pins 0 4]"
foreach net {VDD VSS} {
  set grid_error [catch {check_power_grid -net $net} message]
  verdict grid_$net [expr {!$grid_error}] [expr {$grid_error ? $message : "every instance reaches the grid"}]
}

puts "design_$mode: $passed passed, $failed failed"
if {$failed} { exit 1 }
