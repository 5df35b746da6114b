First synthesis and the lane count
==================================

The whole chip was synthesized by ``make synth`` (yosys, slow-corner
library, hierarchy kept by unit) at commit ``dc4ec42`` with ``LANES`` at 16
and, in a copy of the tree, at 8. Cells are counted by unit from
``build/flow/reports/synth_units.txt``. Logic cells leave out buffers
(``sg13g2_buf_*`` and delay cells), and flops are counted inside logic. The
chip-top row holds the 68 pad cells and the scan multiplexers.

========================================  ======== ====== ========
unit                                      logic 16 flops  logic 8 
========================================  ======== ====== ========
chip top (pads, scan muxes)                     77      0       77
core glue and SRAM wrappers                   1807    564     1807
u_decoder_core (decoder_core), own logic       622    202      622
u_ctrl (decoder_ctrl)                         1197    182     1182
u_inner (inner_app)                          15194   1903    11820
u_read_interleaver (interleaver)               229     26      229
u_write_interleaver (interleaver)              229     26      229
u_outer (outer_bcjr)                          5742    653     5816
u_evt_intake (evt_intake)                     1848    372     1848
u_mbist (mbist)                                284     53      284
u_a0_collar (mbist_collar)                     157     20      157
u_a1_collar (mbist_collar)                     157     20      157
u_a2_collar (mbist_collar)                     157     20      157
u_a3_collar (mbist_collar)                     157     20      157
u_b0_collar (mbist_collar)                     164     23      164
u_b1_collar (mbist_collar)                     164     23      164
u_c0_collar (mbist_collar)                      98     20       98
u_c1_collar (mbist_collar)                      98     20       98
u_hist_collar (mbist_collar)                   163     22      163
u_out_collar (mbist_collar)                     97     19       97
u_mode_control (mode_control)                 5484    537     5481
u_output_port (output_port)                    879    206      879
u_phase_histogram (phase_histogram)           1567    224     1567
u_reg_file (reg_file)                          900    150      900
u_slot_binner (slot_binner)                   7665   1191     7593
u_slot_metric (slot_metric)                    694    166      694
u_spi_slave (spi_slave)                        354    118      354
total                                        46184   6780    42794
========================================  ======== ====== ========

Totals:

=====  ======  =======  ======  =====
LANES  cells   buffers  logic   flops
=====  ======  =======  ======  =====
16     49,977  3,793    46,184  6,780
8      46,165  3,371    42,794  6,515
=====  ======  =======  ======  =====

Neither setting comes near the planned 32,000 logic cells: 16 lanes are 44%
over and 8 lanes 34% over. Halving the lanes removes only 3,400 cells,
because the lane slices are a third of ``inner_app`` and the rest of the
die does not depend on ``LANES``.

The units over their planning estimates are ``slot_binner`` (7,665 against
1,500), ``mode_control`` and ``phase_histogram`` (7,051 against 2,500),
``outer_bcjr`` (5,742 against 3,500) and the decoder control and registers
around the macros. The binner holds the 511-bit marker history and about
17 registers of 24-bit time, which the codeword sync of the second review
added. The estimate unit holds the window statistics, a shared serial
divider and the Q8 arithmetic. No function was cut and nothing was added to
reach a number.

``LANES`` stays 16. At 8 lanes an order-32 iteration takes 5,372 cycles
and the iteration rule gives five iterations at 20 ns slots, so the
specification's goals of at most 4,000 cycles an iteration and at least six
iterations would be missed for a saving of 7% of the cells. At 16 lanes the
decoder unit test measured 3,732 cycles an iteration and 22,412 cycles for a
six-iteration codeword.

The size limit of the sign-off (1.5 times 64,000) is far above both counts.
