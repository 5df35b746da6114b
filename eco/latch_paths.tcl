source flow/setup.tcl

# TEST INPUT LATCHES IN SHIFT AND CAPTURE
# Sign-off reads 0 ns of setup at the scan and test input latches, whose
# D pins lend the tester's input time through the open latch. This report
# gives the borrow at the worst latch and the slack of the stage after the
# latches, on the ECO'd database with its slow extraction.
set mode $::env(REPORT_MODE)
read_db $build_dir/final.odb
read_timing {slow}
read_spef $build_dir/views/ppmrx_chip_slow_1p08V_125C.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set latches [get_cells -filter "ref_name == sg13g2_dlhq_1" *]
puts "$mode slow: [llength $latches] latches"
report_checks -to [get_pins -of_objects $latches -filter "direction == input"] -path_delay max -digits 3 -group_path_count 1
report_checks -from $latches -path_delay max -digits 3 -format end -group_path_count 3
report_checks -to [all_registers -edge_triggered -data_pins] -path_delay max -digits 3 -format end -group_path_count 3
