source flow/setup.tcl

# INPUT
set database $build_dir/final.odb
if {[info exists ::env(VIEWS_DB)]} { set database $::env(VIEWS_DB) }
set view_dir $build_dir/views
if {[info exists ::env(VIEWS_DIR)]} { set view_dir $::env(VIEWS_DIR) }
file mkdir $view_dir

set_thread_count $flow_threads
read_db $database
read_timing {slow}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef

# NETLIST
# The plain netlist leaves out the cells that have no Liberty view (bond
# pads, pad ring fillers and corners), so that it can be simulated. The one
# with supplies keeps every cell.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $physical && [sta::find_liberty_cell $master] eq "NULL"} { lappend physical $master }
}
write_verilog -remove_cells $physical $view_dir/$design_top.v
write_verilog -include_pwr_gnd $view_dir/${design_top}_pg.v

