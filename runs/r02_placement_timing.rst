Placed timing at the trial outline
==================================

The trial floorplan is a 2.6 mm die with the macro rows of the plan, the
centre corridor and the empty southeast corner. Every run below went
through synthesis, pads, macros, scan replacement, the power grid, global
placement with scan stitching, ``repair_design``, ``repair_timing`` and
detailed placement (``make place report``). Timing is read in ``func`` at
the slow corner by ``flow/report.tcl``. Scan flops, clock gates, OCV and
uncertainty are all in.

P1: the first placement
-----------------------

.. code-block:: text

   max_delay/setup group path delay
   u_core.u_spi_slave.u_cs_sync.sync_stage1$_DFF_PN0_/D   7.593   23.127  -15.533 (VIOLATED)
   max_delay/setup group clk
   u_core.u_slot_binner.change_width[9]$_DFFE_PN0P_/D    7.826    9.805   -1.979 (VIOLATED)

Two causes:

* ``spi_cs_n`` carries the 22 ns input budget of the SPI against
  ``spi_sclk`` and also feeds a ``clk`` synchronizer, whose crossing is
  bounded at 8 ns. The timer counted the 22 ns input delay into that bound.
  A bound that starts at the pad's output pin gives +7.58 ns, but
  ``signoff run --early`` then finds no bound on the path from the port
  (``crossings/func: spi_sclk to clk: no bound on the paths to
  ...u_cs_sync.sync_stage1/D``) and OpenSTA's ``check_setup`` lists the
  flop as unconstrained, so that bound was withdrawn. The miss stays listed
  in ``signoff/pending`` until the chip-select level reaches ``clk``
  another way.
* 373 ``clk`` endpoints failed, 282 of them in ``slot_binner`` and 45 in
  ``evt_intake``, on paths of about 30 cells: mode-dependent frame lengths,
  24-bit time compares and the FIFO pop feeding the entry registers. The
  decoder's macro requests failed by up to 0.79 ns behind a high-fanout lane
  flag and a request merge.

P2: first RTL fixes
-------------------

The decoders now register their macro requests one cycle earlier and decode
their pass settings once, the inner recursion keeps only the state
difference, the intake serves pops from a registered queue, and the marker
score is precomputed. Unit-level slack rose (decoder +0.83 to +2.08 ns), but
the placed result was worse, -3.283 ns, with every failing path in the
binner and intake:

.. code-block:: text

   3    0.116    1.156    0.906    4.644 ^ u_core.u_slot_binner._424_/Y (sg13g2_nor3_2)
   3    0.089    1.311    1.591    6.235 v u_core.u_slot_binner._425_/Y (sg13g2_nand3_1)

Single small gates drove 0.09 to 0.12 pF, so the binner's cells were spread
far apart and the paths were as much wire as logic.

P3: binner queue and timing-driven placement
--------------------------------------------

The binner got its own four-entry queue of timed entries, so the pops depend
only on registered fill levels (unit slack +2.53 ns). Three placements of
that RTL were run side by side:

=====  ==========================================================  ========  ========
run    placement settings                                           WNS (ns)  TNS (ns)
=====  ==========================================================  ========  ========
P3C    as before (density 0.60, repair without buffering)          -0.727    -19.9
P3A    timing-driven global placement                              +0.041    0.0
P3B    timing-driven, density 0.70, repair with buffering          +0.088    0.0
=====  ==========================================================  ========  ========

The stock placement still spread the binner (6,371 repair buffers in P3C,
167 in P3A). P3A's single change was kept, timing-driven global placement,
because it is the cause and P3B's extra settings gave nothing outside the
noise. Worst slack by group in P3A:

========================  =======
group                     slack
========================  =======
clk                       +0.041
evt_clk                   +2.792
out_clk (output regs)     +6.413
out_clk_pin (out_data)    +2.877
spi_sclk (spi_miso)       +23.333
crossings (path delay)    +0.930
recovery                  +2.915
========================  =======

Standard cells take 905,377 um2, 51.4% of the rows that macros, halos and
the corner leave. This meets the trial goal of a placed worst slack better
than -0.42 ns.

P4 is P3A's flow with the port-based bound restored: the ``spi_cs_n``
crossing misses by 15.464 ns, which is also the TNS, so every other path
meets, the ``clk`` group with +0.098 ns.

Not run: the fast corner, hold, the clock tree and routing. The worst clk
paths now sit in ``mode_control`` (peak search), with 0.04 ns to spare, so
the clock tree and real wires will need margin there.
