source flow/setup.tcl

# Extracted parasitics of a routed stage for the ECO, one corner a session.
# Its own session, because extract_parasitics drops the router's patches
# from the database in memory (sign-off tool's layout help, routing), and
# the ECO saves the database it repairs.
set stage  $::env(EXTRACT_STAGE)
set corner $::env(EXTRACT_CORNER)
source flow/parasitics.tcl

set_thread_count $flow_threads
read_db $build_dir/$stage.odb

write_corner_spef $corner $build_dir/${stage}_$corner.spef
