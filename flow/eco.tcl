source flow/setup.tcl
load_stage route
set_dont_use $dont_use_cells

# PARASITICS
# Sign-off's extraction, when there is one, else the router's estimate
if {[file exists build/signoff/ppmrx_chip/parasitics/slow_1p08V_125C.spef]} {
  read_spef -corner slow build/signoff/ppmrx_chip/parasitics/slow_1p08V_125C.spef
} else {
  estimate_parasitics -global_routing
}

# REPAIR
# Changes stay local: unchanged cells are locked around legalisation.
set moved {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend moved $inst }
}
repair_timing -hold -hold_margin $hold_margin
foreach inst $moved { $inst setPlacementStatus PLACED }
detailed_placement
global_connect

save_stage eco
