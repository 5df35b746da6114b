source flow/setup.tcl

# INPUT
set corner $::env(VIEWS_CORNER)
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set database $build_dir/final.odb
if {[info exists ::env(VIEWS_DB)]} { set database $::env(VIEWS_DB) }
set view_dir $build_dir/views
if {[info exists ::env(VIEWS_DIR)]} { set view_dir $::env(VIEWS_DIR) }
file mkdir $view_dir

# One corner a session: with several corners loaded the model of the fast
# corner is written with slow delays.
set_thread_count $flow_threads
read_db $database
read_timing [list $corner]

# CONSTRAINTS
# The board's driving cell stays out of the model's input arcs, so
# set_driving_cell is skipped while the functional constraints are read.
rename ::set_driving_cell ::board_driving_cell
proc ::set_driving_cell {args} {}
read_sdc constraints/func.sdc
rename ::set_driving_cell {}
rename ::board_driving_cell ::set_driving_cell

# PARASITICS
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} { incr routed }
}
if {$routed > 0} {
  # The corner's own extraction, as the ECO and sign-off take it: the kit's
  # cut resistances and the corner's capacitance scale (flow/parasitics.tcl).
  source flow/parasitics.tcl
  set spef $view_dir/${design_top}_$corner_name.spef
  write_corner_spef $corner $spef
  read_spef $spef
} elseif {[info exists ::env(VIEWS_EARLY)]} {
  # Early views of a placed database, from placement estimates
  puts "WARNING: $database has no routed net, so the model rests on placement estimates and no SPEF is written"
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  puts "ERROR: $database has no routed net"
  exit 1
}

# TIMING MODEL
write_timing_model -library_name ${design_top}_$corner_name -cell_name $design_top \
  $view_dir/${design_top}_$corner_name.lib
