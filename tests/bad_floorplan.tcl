# Breaks a placed database for the checks to refuse: a macro moved into the
# empty corner and turned to R90, one cell's supply pin opened, and an SDC
# that names a pin that does not exist and leaves an output unconstrained.
read_db build/flow/place.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[string match *.u_c1.u_macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setLocation [expr {[$core xMax] - 250000}] [$core yMin]
    $inst setPlacementStatus FIRM
  }
}
set cell [$block findInst u_scan_out_mux_0]
[$cell findITerm VDD] disconnect
write_db build/flow/bad_floorplan.odb

# irq loses its bound, and a false path names a flop that does not exist.
set handle [open constraints/common.sdc]
set constraints [read $handle]
close $handle
set constraints [string map {{-to [get_ports {irq lock}]} {-to [get_ports {lock}]}} $constraints]
append constraints "set_false_path -hold -to \[get_pins u_core.no_such_flop/D\]\n"
set handle [open build/flow/bad.sdc w]
puts $handle "set sdc_mode func"
puts $handle $constraints
close $handle
