source flow/setup.tcl

# INPUT
set mode $::env(VIEWS_MODE)
set database $build_dir/final.odb
if {[info exists ::env(VIEWS_DB)]} { set database $::env(VIEWS_DB) }
set view_dir $build_dir/views
if {[info exists ::env(VIEWS_DIR)]} { set view_dir $::env(VIEWS_DIR) }
file mkdir $view_dir

# CONSTRAINTS
# One mode a session, written out flat from the mode's own file.
read_db $database
read_timing {slow}
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $view_dir/${design_top}_$mode.sdc
