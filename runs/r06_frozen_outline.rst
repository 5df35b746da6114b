Closure pass at the frozen outline
==================================

The layout was rebuilt at the 2,661.4 um outline of the RTL freeze, with
fixes for the misses of run F3 at their causes. Two flow runs share the
stages up to the spare cells:

* R4 (``build/flow4``, commit 0730572): the new floorplan, the RTL copy of
  the group select, the scan input latches, the ``test_mode`` tree, the
  layout slew limit, route repair with margins, antenna repair after
  routing and the hold ECO, with the previous clock tree script (that of
  commit e384739).
* R5 (``build/flow5``): the same up to the spare cells, then the clock tree
  of commit bd02536 with the event and SPI test branches ahead of the trunk,
  and the ECO of commit d397136 changed to one mode a session and one
  detailed routing pass.

F6 is sign-off on R4 without DRC, LVS, rtl, bench and gatesim. F7 is
sign-off on R5: the timing, layout and function groups in one run, DRC,
LVS and rtl in runs of their own.

Floorplan
---------

``flow/macros.tcl`` places the macros from the core edges, the corner and
the macro sizes. The rows that remain are 1,976,335 um2, against the
1,975,962 um2 that the 52% rule asks for R3's cell area. The empty corner
holds no row, cell, supply shape or signal wire in R5 (``make pad-table``:
"supply wiring over the core part: none", "signal wiring ... none").

Setup
-----

F3 missed by 1.156 ns on 32 endpoints, all from ``gsel[1]`` in
``inner_app``, whose one register drove the lane selects of both macro
halves through a 268 fF net and a 328 fF fanout buffer (1.28 and 1.02 ns
at slow). Each lane now has its own copy (``g_sel_one``, ``g_sel_two``),
kept apart by synthesis (registers named ``*_copy``). No ``inner_app``
endpoint misses in F6 or F7. The worst path is now in ``slot_binner``:

::

  u_core.u_slot_binner.slot_end[1] -> scan_begin[18]   -0.651 ns (F7, slow)
  slot_end[1]/Q   109 fF  0.742 ns, then 21 gates of a 24-bit compare and
  add, 4.0 ns of logic after the clock

The global-route estimate of R5 read -0.17 ns on the event intake and
``mode_control``; repair on global routes did not reach its 0.3 ns margin,
and about 0.5 ns more was lost to extraction. Eleven endpoints miss.

Hold
----

* Chain heads: each chain now enters through a latch open while ``clk`` is
  high, behind a ``test_mode`` gate. No chain head misses in F6 or F7
  (F3: -2.759 ns on the heads).
* Event inputs in test mode: with the previous tree (F6) the registers that
  take ``evt_data`` in capture arrive at 4.4 ns and miss by 1.49 ns at slow.
  R5 clocks the event and SPI domains ahead of the trunk in test mode, and
  the worst is -0.700 ns at slow and -0.406 ns at fast on 2 and 15 of these
  endpoints (``capture_data``). The ECO read them as met: on global-route
  estimates the pad nets are not restored from their guides (GRT-0304).
* Functional: F7 misses by 6 and 18 ps at typical and fast on four
  ``A_BIST_DIN`` pins of A3; slow passes. F6 missed by 0.180 ns at slow on
  ``evt_data[15]``.

Clock tree
----------

The trunk up the corridor, the gates at the hub and one tree call took the
``clk`` skew at slow from 1.064 ns (R3 at the tree stage) to 0.195 ns
(``flow/clock_skew.tcl`` at the tree stage of a copy of R3); on R5 at the
tree stage it reads 0.166 ns in shift mode over 6,895 registers, and 392
registers of the early input branches arrive at 2.85 to 3.01 ns. F7 finds
no clock pin over 150 ps (F3: 5 pins at 291.6 ps, F6: 2 at 230 ps). The
early branches break sign-off's port skew in shift and capture (1.778 ns
against 1.2 ns: the SPI registers on port paths at 2.56 ns against a mean
of 4.34 ns).

ECO
---

* E2: ``flow/eco.tcl`` on a copy of R3's routed database without detailed
  routing. With every cell locked, legalisation failed on buffers that
  started at a pad pin (DPL-0036, as in E1). Unlocked, with new buffers
  started at their load, it placed 12 buffers, hold -2.09 to +0.02 ns.
* E3: the first ECO on R4 read the functional and the test SDC into one
  session and reported -2.37 ns of setup that no single mode has: each read
  disables one input of every clock mux, and together they disable both.
  The ECO now runs one corner and one mode a session.
* On R5 the incremental global route ended with GRT-0116 (congestion) and
  stopped the stage; it now allows congestion and leaves the rest to the
  detailed router. Four sessions placed 7, 8, 36 and 3 buffers, and one
  detailed routing pass routed 443 nets in about 20 minutes.

Other items
-----------

* Timing-driven global placement stopped on an assertion in the rebuffer
  step (``stl_vector.h ... Assertion '__n < this->size()' failed``) when
  the SDC carried ``set_max_transition``; the layout slew limit is applied
  after global placement.
* Antennas: 9 nets (R4) and 5 nets (R5) over the ratio after detailed
  routing, 0 after one round of repair. F6 found one net again
  (``evt_data_core[5]`` at 285) on an ECO buffer.
* Capacitance: no pin over in F7 (F3: 7 buffers). Slew: 29 pins at slow,
  the ``A_BM`` pins of A3 at 1.232 ns against the macro's 0.595 ns.
* Spares: 7 groups added for gaps; farthest cell 197.6 um in R5 (R3:
  211.5 um).
* Utilization: R4 52.53% (pass), R5 53.79% against 52% +/- 1 (fail). R5
  has 10,100 um2 more clock cells (delay chains) and 9,500 um2 more hold
  buffers, most of the latter on paths from ``clk`` registers into the
  early input domains in test mode (576 and 203 buffers in the test-mode
  hold stages, against 90 and 105 in R4).
* The power and IR checks stopped on a loop in the reserved analog pads'
  model (``assign x = x``, the Liberty function of ``pad`` is ``pad``) once
  the pads were joined to their bond pads; a model without function
  (``tb/pad_analog.v``, under ``[sim]``) lets them run. The bond nets are
  special nets, since a bond pad on a signal net needs a timing view. With
  them the constraint check passes on R5 (run F7B, after the final stage
  was run again), and LVS passes on a copy of R4 (run S4B).
* The router's rule check ran past its time-out in F6 and F7 on a machine
  loaded with DRC, LVS and rtl runs; with ``patience = 4`` and the machine
  quieter it passes on R5 (F7B).

Own checks on R5
----------------

``make netsim netsim-bad check-physical check-physical-bad FLOW=build/flow5``
(the scan runs again after the testbench learnt the head latches):

* scan: chains of 910 and 911 flops, 5,499 shifts at 25 MHz and one capture
  matched at every flop; refused two swapped flops (chain 3 alone), a cut
  chain (chain 5) and one forced capture bit (chain 2, one flop). The first
  run failed every chain: the head latch is unknown until it has been open
  once, and the model took the pad bit at the edge instead of the latch.
* memory BIST over SPI: ``BIST_STATUS`` 0x8000; with a stuck cell planted
  in A2's SRAM model 0x8004, A2 alone.
* four-state: no unknown control output after reset, RTL and netlist;
  refused an unknown ``irq``.
* spares 197.6 um (pass), decap 0 gaps (pass), no signal wire above
  Metal5 (pass), utilization 53.79% (fail).
* TopMetal2 spacing (TM2.bR) fails in 2 places, 2.51 um apart for 55 um, on
  the west and east VSS pads: pdngen's own pad connection (13.3 um wide)
  overlaps two strap fingers, and the merged shape leaves a slot narrower
  than 5 um between them. The fingers were not checked against pdngen's
  shapes of the same net.

``make check-clock`` on R5's final database with the extracted SPEF of each
corner: ``clk`` skew at slow 0.333 ns in func and bist and 0.340 ns in shift
and capture (limit 0.42 ns); four repeater inputs on long tree branches at
178 to 204 ps at typical fail the 150 ps bar, which the script applies to
every clock-tree pin (sign-off judges the sinks, which pass). It refused a
copy with one register moved to the hub tap (2.806 ns of skew).

LVS of R5's filled GDS with seal ring and pads passes 29 of 29 items
(F7, 3,156 s). The rtl check passes on R5's netlists in every item
(4,234 s), registers included. On R2 (run F1) it had found 258 registers
of ``inner_app`` differing by name; a standalone synthesis of ``inner_app``
showed that the arrays ``e1_lam``, ``s0_lam``, ``s4_vacc`` and ``e1_x`` are
widened into packed words there, so that names pair different bits. Why the
check pairs R5's registers was not looked into.

DRC of R5
---------

Sign-off's DRC on R5's filled GDS with seal ring (F7, 6,175 s) passes 3 of
7 items. The strap slits (Slt.c), the TopVia2 overlaps (TV2.a, TV2.b) and
the Metal2 density (M2.j, M2Fil.h) of F4 no longer appear. It finds:

=====================  =======  ===============================================
rule                   markers  cause
=====================  =======  ===============================================
off-grid Metal1        76       rail ends at the ring (x 345.47 um)
off-grid TopMetal1     26       the corner cut at y 887.133 um
off-grid TopMetal2     58       strap finger widths from an integer division
TM2.b                  2        east VDD strap fingers meeting pdngen's pad
                                connection (2325.6, 1093.5)
=====================  =======  ===============================================

None of these edges was snapped to the 5 nm drawing grid: the corner sits
at one third of a die edge that is not a multiple of 15 nm, and the finger
widths divide a strap into equal parts in database units. The 935 Pad.fR
markers where each bond pad meets its I/O cell are inside the pad cells and
not counted.

Results
-------

==========================  ===============  ===============  ===============
item                        F3 (R3)          F6 (R4)          F7 (R5)
==========================  ===============  ===============  ===============
setup, slow                 -1.156 ns, 32    -0.577 ns, 12    -0.651 ns, 11
hold, functional            -0.067 ns        -0.180 ns        -0.018 ns
hold, shift and capture     -2.759 ns        -1.490 ns        -0.700 ns
clock-pin slew, typical     291.6 ps         230.0 ps         pass
clk skew (report)           0.886 ns         0.886 ns         see above
signal slew pins, slow      114              24               29
capacitance pins            7                1                0
antenna nets                11               1                see F7
cell area (um2)             1,027,500        1,046,345        1,071,416
utilization                 57.76%           52.53%           53.79%
==========================  ===============  ===============  ===============

Not checked here: DRC and LVS of R4 were stopped to leave the machine to
R5's; the rtl check of R4 was not run.
