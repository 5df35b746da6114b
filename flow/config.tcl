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
set die_size          2600.0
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
# Lower left corner in core coordinates (core 1879.68 x 1874.88 um), and
# orientation. R0 has the pins at the bottom edge, MX at the top edge.
set macro_halo 20.0
set macro_places {
  u_hist {  40.00 1737.91 R0 }
  u_out  {1463.04 1756.10 R0 }
  u_a0   {  40.00 1391.70 R0 }
  u_a1   { 924.48 1391.70 R0 }
  u_a2   {  40.00  900.30 MX }
  u_a3   { 924.48  900.30 MX }
  u_b0   {  40.00  660.50 R0 }
  u_b1   {  40.00    0.00 MX }
  u_c0   { 936.00    0.00 MX }
  u_c1   {1463.04  526.70 MX }
}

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
set place_density      0.60
set utilization_target 0.55
set min_routing_layer  Metal2
set max_routing_layer  Metal5
set repair_setup_margin 0.0
set repair_tns_percent 100

# SPARES
# A 240 um grid keeps every cell within 170 um of a group. Groups of 16
# cells at about 57 points come to about 2% of the instances.
set spare_pitch    240.0
set spare_group    {sg13g2_inv_1 4 sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_mux2_1 2 sg13g2_sdfrbpq_1 2}
set max_tie_fanout 8

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree as well.
set cts_cluster_size  8
set cts_cluster_diameter 60
set cts_buffer_distance  100
set cts_buffers       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set hold_margin       0.05
# Macro clock pins arrive this far ahead of the clk registers' mean at slow
set macro_clock_early  0.8
set macro_clock_buffer sg13g2_buf_8
set clock_mux_delay    0.15

# ROUTING
set route_threads    8
set diode_cell       sg13g2_antennanp
set antenna_margin   30
set filler_cells     {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set droute_end_iter  64
set eco_hold_margin  0.02
# Adjustments as measured on this kit: Metal2 is the crowded layer.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
