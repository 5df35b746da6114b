source flow/setup.tcl
set_thread_count $flow_threads

set database $build_dir/final.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
set output $build_dir/physical/uniform_instances.tsv
if {[info exists ::env(POWER_OUT)]} { set output $::env(POWER_OUT) }

# STAND-IN POWER
# Every net toggles at 0.01 per ns (10 MHz) on the typical corner, written
# in the layout of the sign-off power table.
read_db $database
read_timing {typ}
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set_power_activity -global -density 0.01

file mkdir [file dirname $output]
set table [open $output w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
