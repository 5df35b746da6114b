source flow/setup.tcl
set_thread_count $flow_threads
read_physical
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
