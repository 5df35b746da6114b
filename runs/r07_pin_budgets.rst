Budgets from the mean clock arrival, and back at the pins
=========================================================

Three flow runs and three sign-off runs on the frozen outline, after R5
(``r06_frozen_outline.rst``):

* R6 (``build/flow6``, commit c052e30, final stage of 66547d4): port
  budgets counted from the mean register arrival of their clock
  (``at_mean_arrival`` of the sign-off tool's ``sdc.tcl``), no early test
  branch of the clock tree, clocks propagated in every stage after the
  tree, supply shapes on the grid, and an ECO whose first session repairs
  slew, capacitance and setup on extracted wires. Synthesis to scan
  insertion were taken from R5, whose inputs these commits do not change;
  the flow ran from the power grid on.
* R7 (``build/flow7``, commit bb6b1e4): R6 with the ``scan_en`` buffer
  tree and no empty strap wire, from placement on.
* R7E (``build/flow7e``): R7's routed database through the four ECO
  sessions with the budgets at the pins again (the constraints of 819c246),
  run by the stage commands of the Makefile (``build/run_r7e.sh``, not
  committed). It stopped in the last session.
* F8: sign-off on R6, timing, layout and function groups (no DRC, LVS or
  rtl). F9: sign-off on R7, the same groups, with rtl, DRC and LVS in runs
  of their own. F10: the timing groups on R7 with the constraints of
  171e331 (budgets at the pins).

The machine ran R6 and R7 side by side with eight routing threads each, so
detailed routing took 55 to 80 minutes a run against 71 for R5 alone.

Port budgets
------------

The sign-off tool's timing help says that port budgets count from the mean
clock arrival at the registers, and R6 and R7 were built with the SDC
written that way. Sign-off's ``sdc`` check then failed in every mode (F8,
F9): the locked limits give pin timing at the pads (``[[timing.port]]``
without ``against``, whose default at pads is the pin), and against the pin
edge the budgets read ``evt_data`` [1.79, 6.79] ns where the minimum must be
at most 0, ``spi_miso`` a maximum of 20.5 ns where at least 22 is needed,
and the tester ports [4.33, 14.33] ns. The constraints are those of 819c246
again (commit 171e331). Every timing figure of F8 and F9 below therefore
rests on budgets that the limits do not allow; F10 gives R7 under the
budgets at the pins.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - F7 (R5)
     - F8 (R6, mean)
     - F9 (R7, mean)
     - F10 (R7, pins)
   * - setup, func, slow
     - -0.651 ns, 11 endpoints
     - +0.114 ns
     - +0.062 ns
     - +0.062 ns
   * - hold, func, fast
     - -0.018 ns
     - +0.007 ns
     - -0.002 ns (2 endpoints, B0 ``A_BM``)
     - -0.568 ns (23 endpoints)
   * - hold, func, slow
     - pass
     - pass
     - +0.047 ns
     - -1.229 ns, ``evt_data[2]`` to ``capture_data[2]``
   * - hold, shift and capture, slow
     - -0.700 ns
     - pass
     - pass
     - -3.829 ns, the same path
   * - removal, func, slow
     - pass
     - pass
     - pass
     - -0.699 ns, ``spi_cs_n`` to ``u_frames_enabled/SET_B``
   * - port skew
     - 1.778 ns (limit 1.2)
     - 0.148 ns
     - 0.141 ns
     - 0.141 ns
   * - clk skew (sign-off figure)
     - 
     - 0.390 ns
     - 0.372 ns
     - 0.372 ns

Setup passes at every corner and mode in F8 to F10. The first ECO session
read the routed database's extraction (``flow/extract.tcl``: the kit's
rules and cut resistances, capacitance scaled by 1.12 at slow, as sign-off's
SPEF of F7 gives it) and saw -0.42 ns on R6 and -0.61 ns on R7, as sign-off
would; repair_design and repair_timing took both to +0.10 ns in the
resizer's view, and sign-off measured +0.114 and +0.062 ns. On the
global-route estimates of the routing stage, now with propagated clocks,
R6 read -0.12 ns after repair (R5 -0.16 ns with ideal clocks).

With the budgets at the pins, every register that takes a pad directly
misses hold by about the insertion delay of its clock less the pad's delay:
the event registers behind ``evt_clk`` (1.8 ns) in the functional modes,
and the event, SPI and chain input registers behind ``clk`` (4.3 ns at
slow) in the test modes. R5 met most of this with hold buffers in the
functional modes and the early branch in the test modes; R6 and R7 were
repaired against the mean budgets and carry neither.

R7E ran the ECO with the budgets at the pins on R7's routed database. The
slow session inserted 60 hold buffers (worst -1.23 ns before), the slow
test session 88 (worst -2.87 ns before, 7,308 endpoints, most of them the
``scan_en`` pins, which the flow's test constraints leave free), the fast
session 2. The last session's detailed router stopped with DRT-0352 (input
route guides are congested) after the incremental global route had
allowed congestion. R7E has no final database.

Electrical
----------

* F8 (R6): 16 pins over their slew limit at slow, B0 ``B_DIN[29]`` at
  0.812 ns against 0.595 ns and 15 collar gates and diodes at up to
  2.577 ns against 2.507 ns behind one ECO fanout buffer that drives
  404 fF against 300 fF. The resizer warned EST-0027 (no estimated
  parasitics) after the SPEF was read, so its repair saw pin loads only.
* F9 (R7): one pin, A2 ``A_DIN[18]`` at 0.602 ns against 0.595 ns; no
  capacitance miss. The 29 ``A_BM`` pins of F7 pass.

Antennas, routing and supply
----------------------------

* Antennas: none in F8 and F9. The ECO's detailed route left 12 (R6) and
  14 (R7) nets over the ratio, and its round of repair took both to 0.
* routing: the top-layer item lists the 39 signal ports on their bond pads
  (TopMetal2), as in F7; every other routing item passes.
* Power 100.5 and 100.6 mW, static IR drop 7.44 and 7.42 mV on VDD (F8,
  F9) and 5.31 mV on VSS (F9; F7 5.18 mV, before the east VSS pad lost its
  fingers), every grid, macro and power item passing.
* The supply grid of R6 and R7: the corner cut on the 10 nm grid, Metal1
  rail ends moved onto the 5 nm grid (83 of them), finger widths on the
  grid, and east and west fingers 5 um from the same net's lines. On R5's
  scan database the TopMetal2 gaps under 5 um outside the core went from 7
  to the 4 that pdngen draws between its own straps and pad connections.
  ``tests/physical/check_tm2.py`` passes on R6's filled GDS (R5: 2 slots).
  The east VSS pad has no finger left and keeps pdngen's connection alone;
  R6's pdn stage left its strap wire empty, which the DEF wrote as a bare
  ``+ ROUTED`` that KLayout refused (CI's layout picture of c052e30 failed
  on it); the final stage removes empty wires (66547d4) and the pdn stage
  no longer makes one (bb6b1e4).
* DRC on R7's filled GDS with seal ring and pads (F9, 5,968 s): every
  item passes, 863 rules and density, with 935 markers inside the kit's
  pad cells where a bond pad meets its I/O cell (Pad.fR_M2 to Pad.fR_TM2),
  which sign-off does not count, as in F7. The off-grid edges (160) and
  TM2.b (2) of F7 are gone.

Scan enable
-----------

The timing-driven placer buffered ``scan_en`` as a chain of 1,117
``sg13g2_buf_1``, 69 deep, 28 ns at slow. With the test budget counted from
the mean arrival, R6's hold stage in test mode read -0.25 ns of setup on it
against the 40 ns test clock, and its first ECO test session -2.22 ns. R7
removes the chain after global placement and builds a tree
(``flow/fanout_tree.tcl``): 1,160 buffers in four levels, test-mode setup
0.00 ns in the hold stages and the ECO. Sign-off holds ``scan_en`` by case
analysis in every mode, so no sign-off figure shows either.

Clock tree
----------

No early branch: the ``evt_clk`` and ``spi_sclk`` test inputs hang on the
tap. The balancing put 125 delay buffers on the last of three passes (R5:
the same order). ``make check-clock``: clk skew at slow 0.363 ns (func,
bist) and 0.395 ns (shift, capture) on R6, 0.355 and 0.378 ns on R7, under
0.42 ns; every macro branch 0.67 to 0.82 ns ahead on R7 (window 0.6 to
1.0 ns). Clock-tree pins over 150 ps at typical: 4 on R6 (worst 199.3 ps),
5 on R7 (203.9 ps; R5 4 at 203.5 ps). In R5 the worst were inputs of
``sg13g2_buf_16`` repeaters that legalisation put on either side of the B0
and A2 macro stack, 484 um apart, where the wire runs round the macros; the
R6 and R7 pins were not looked up one by one.

Utilization and area
--------------------

``tests/physical/check_util.tcl``: R6 53.23%, R7 53.26% (R5 53.79%), rule
52% within 1 point, so both fail. Cell area by kind on R7's final database
(um2): flops 463,146, logic 400,721, clock cells 91,364 (2,432), repair
buffers 52,075, diodes 17,701 (3,252), spares 17,324, hold buffers 10,108
(619; R5 21,709 in 1,333), ``scan_en`` tree 8,511. Removing the early branch
took 700 test-mode hold buffers out; the clock cells, a twelfth of the cell
area, are the next place to look (``sg13g2_buf_16`` in the tree and its
repeaters, delay chains of ``sg13g2_buf_4``).

Function and own checks
-----------------------

* F8 and F9: bench, gatesim, equiv, crossings, structure, macros, goals
  pass. F9: rtl passes every item (3,669 s), LVS 29 of 29 items (2,482 s).
* On R7, ``make netsim netsim-bad check-physical check-physical-bad``:
  scan 5,499 shifts and a capture matched at every flop, BIST 0x8000 with
  every macro passing, no unknown output in the four-state run, each
  refusing its bad input (swapped flops, a cut chain, a forced capture
  bit, a stuck cell in A2 giving 0x8004); spares 172.4 um (pass), decap
  (pass), TopMetal2 spacing (pass, 2 slots in R5), top layer (pass), each
  refusing its bad input; utilization and the clock check fail as above.
  R6 gave the same own-check verdicts (spares 172.4 um).

What the committed flow has not done
------------------------------------

The flow of 171e331 (budgets at the pins, no early branch, the ``scan_en``
tree) has not been run: its hold stages and ECO would put the hold buffers
of the pad inputs in before routing, as R4 did for the test modes (F6:
-1.49 ns left). The design fix that the F10 misses call for is a test-mode
capture stage at the tester inputs (a latch open while ``clk`` is high, as
at the chain heads, selected by ``test_mode``), or hold buffers on those
pad paths; neither is in a run.
