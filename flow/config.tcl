# DESIGN
set design_top      ppmrx_chip
set flow_threads    4
set flow_sdc        constraints/flow.sdc

# SYNTHESIS
set clock_period_ps 8470
set abc_script      flow/abc_delay.script
set abc_driver_cell sg13g2_buf_4
set abc_load_ff     6.0
# Every unit keeps its own module through mapping, so cells can be counted by
# unit. Wrappers of cells and macros are dissolved into their parents.
set synth_flatten_modules {sram_* clock_gate clock_mux sync_bit reset_sync}
# Input pads make tempting buffers for ABC, and the gating cells are only
# placed by hand through the clock_gate wrapper.
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# FLOORPLAN
set die_size          2710.6           ;# from the release 1.2 outline, doc/plan.rst
set io_sealring       70.0
set io_bondpad        70.0
set io_length         180.0
set core_margin       40.0               ;# pad inner edge to core, holds the core ring
set empty_corner_frac [expr {1.0 / 3.0}] ;# southeast corner, of the die each way

# PADS
set io_filler_cells {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set io_corner_cell  sg13g2_Corner
set io_bondpad_cell bondpad_70x70

# MACROS
# The places are derived in macros.tcl from the core edges, the empty
# corner and the macro sizes; these are the gaps between them.
set macro_halo     20.0
set macro_west     40.0                  ;# left macro column to the core edge
set corridor_width 120.0                 ;# between the left and right columns
set north_channel  155.0                 ;# histogram row to the A0/A1 row
set lane_channel   300.0                 ;# A0/A1 row to the A2/A3 row

# POWER
set ring_width       10.0
set ring_spacing     5.0                 ;# TM2.bR wants 5 um beside lines wider than 5 um
set ring_core_offset 4.5
set rail_width       0.44
set rail_pitch       7.56
set strap_width      2.2
set strap_pitch      75.6
set strap_offset     13.6
# Macro stripes cross the periphery supply pins (VDD!, lowest 39 to 47 um) and
# the array pins above them in either orientation at this pitch.
set macro_stripe_width  2.0
set macro_stripe_pitch  40.0
set macro_stripe_offset 8.0
set pad_strap_clearance 5.0              ;# to the other net's core straps

# SCAN
set scan_chain_count   8

# PLACEMENT
# Chains are stitched after global placement.
set scan_latch_cell    sg13g2_dlhq_1     ;# open while clk is high, at each chain head
set scan_gate_cell     sg13g2_and2_1     ;# test_mode gate in front of it
set test_input_mux_cell sg13g2_mux2_1    ;# test_mode select at each event and SPI input
set place_density      0.60
set utilization_target 0.55
set min_routing_layer  Metal2
set max_routing_layer  Metal5
set repair_setup_margin 0.0
set fanout_tree_leaf   8                 ;# loads of each scan_en tree buffer (Liberty fanout limit)
set fanout_tree_buffer sg13g2_buf_1      ;# repair_design sizes them afterwards
set layout_max_slew    0.9               ;# ns, from global placement on, see setup.tcl
set repair_tns_percent 100

# SPARES
# A 240 um grid keeps every cell within 170 um of a group. Groups of 16
# cells at about 57 points come to about 2% of the instances.
set spare_pitch    240.0
set spare_reach    170.0                 ;# farthest cell from a group, before legalization and repair
set spare_group    {sg13g2_inv_1 4 sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_mux2_1 2 sg13g2_sdfrbpq_1 2}
set max_tie_fanout 8

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree as well.
set cts_cluster_size  8
set cts_cluster_diameter 60
set cts_buffer_distance  100
set cts_buffers       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer   sg13g2_buf_16
set cts_leaf_buffer   sg13g2_buf_4        ;# drives one cluster of at most 8 sinks
set cts_trunk_spacing 200.0              ;# between trunk buffers, um
# Each macro's clock pins form a cluster of their own
set cts_macro_cluster_size     4
set cts_macro_cluster_diameter 100
set cts_pad_buffer    sg13g2_buf_4
set cts_max_wire_length 250            ;# um, longer clock wires are repeated
set cts_delay_buffer  sg13g2_buf_4
set cts_delay_step    0.17               ;# first guess at slow, ns, measured after each pass
set cts_balance_passes 3
# Test inputs of these clock muxes hang ahead of the trunk (see cts.tcl).
# None since run R6: the early branch of R5 broke the 1.2 ns port skew limit
# in test modes, so the tester inputs take hold buffers instead.
set cts_early_muxes   {}
set hold_margin       0.1               ;# 0.05 left 67 ps misses after routing
# Macro clock pins arrive this far ahead of the clk registers' mean at slow
set macro_clock_early  0.8

# ROUTING
set route_threads    12                ;# pinned: detailed routing and the ECO sessions, with three cores left for sign-off runs
set diode_cell       sg13g2_antennanp
set antenna_margin   50
set antenna_rounds   3                 ;# in the last ECO session, each one a detailed route
# Repair on global routes keeps this much setup slack, for the loss from
# global to detailed routes (about 1.2 ns on the worst nets of the first
# full pass, before their drivers were sized to the routed loads).
set route_setup_margin 0.3
set route_slew_margin  20
set route_cap_margin   20
set filler_cells     {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set droute_end_iter  64
set eco_hold_margin  0.02
set eco_setup_margin 0.05               ;# on extracted wires in the first ECO session
# The slew session resizes the driver of each macro input pin over this
# share of the macros' Liberty slew limit at slow, on the extraction
set macro_pin_max_slew 0.5952
set slew_fix_share     0.85
# Adjustments as measured on this kit: Metal2 is the crowded layer.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
