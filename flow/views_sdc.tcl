source flow/setup.tcl

# INPUT
set mode $::env(VIEWS_MODE)
set database $build_dir/final.odb
if {[info exists ::env(VIEWS_DB)]} { set database $::env(VIEWS_DB) }
set view_dir $build_dir/views
if {[info exists ::env(VIEWS_DIR)]} { set view_dir $::env(VIEWS_DIR) }
file mkdir $view_dir

# CONSTRAINTS
# One mode a session, written out flat from the mode's own file, with the
# tree built and the slow corner's SPEF of these views read first, as
# sign-off reads the constraints.
read_db $database
read_timing {slow}
set spef $view_dir/${design_top}_slow_1p08V_125C.spef
if {![file exists $spef]} { utl::error FLW 91 "no SPEF at $spef" }
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $view_dir/${design_top}_$mode.sdc
