Clock-tree detours round the macro rows and the first clean make signoff
=======================================================================

Runs after R9S (``r08_test_input_latches.rst``), all at the frozen outline:

* R10 (``build/flow10``, the working tree that became commit 2111d57): the
  tree stage with the detour buffers below, from R9's placement (the
  stamps of synthesis to spares equal R9's), through the hold stages and
  the global routes. It was stopped in detailed routing once the global
  routes had been judged, to give the machine to C1.
* C1 (commit 2111d57): ``make signoff`` on a clean clone with an empty
  build folder, which builds every stage from synthesis and then runs
  sign-off and the project's checks. Its tree stage equals R10's (the
  same synthesis checksum, 19 detours, 38 buffers, clk mean 5.213 ns at
  slow).
* F13: R9S's DRC, LVS and rtl in runs of their own (``build/signoff/r9lvs``,
  ``r9rtl``; the DRC run was stopped after 20 minutes to free the cores for
  C1).

Clock-tree slew across the macro rows
-------------------------------------

R9S's final database had 7 clock-tree pins over 150 ps at typical, the
worst 216.5 ps at ``wire22692/A``. On R9S's final database the seven are
repeaters of the long-wire repair and one tree buffer, each driven from
the other side of one or two macro rows: for example ``wire22693`` at
(756, 1535) um above A2 drives ``wire22692`` at (756, 1055) um below B0,
where A2 and B0 stand 23 um apart and span x 399 to 1184 um. The macros
block Metal2 to Metal4, so the router takes such a wire round through the
corridor or a gap beside a macro, while the tree builder, the long-wire
repair and the latency balancing saw the straight 480 um.

The tree stage (``flow/cts.tcl``, DETOURS ROUND MACRO ROWS) now walks every
net of the trees after the long-wire repair. Where both L-shaped routes
from a driver to a load cross a macro, it picks the cheapest free vertical
channel (the corridor, the gap 25 um beside each macro, or just inside a
core edge) and puts a root buffer at each turn of the detour, so that
every tree wire runs straight; the long-wire repair then repeats the new
segments, and the balancing sees the delays that the routes will have.

.. list-table::
   :header-rows: 1

   * - figure (``flow/clock_skew.tcl``, func)
     - R9 tree stage
     - R10 tree stage
     - R9 global routes
     - R10 global routes
   * - detours, buffers at their turns
     - 
     - 19, 38
     - 
     - 
   * - clk mean arrival, slow
     - 4.687 ns
     - 5.213 ns
     - 4.691 ns
     - 5.219 ns
   * - clk skew, slow
     - 0.181 ns
     - 0.153 ns
     - 0.326 ns
     - 0.241 ns
   * - worst clock-tree pin slew, typical
     - 106.4 ps
     - 89.9 ps
     - 146.2 ps
     - 97.3 ps
   * - clock-tree pins
     - 12,605
     - 13,577
     - 12,631
     - 13,603
   * - worst setup slack on global routes (flow's estimate)
     - 
     - 
     - -0.12 ns
     - -0.14 ns

The detours cost 0.53 ns of insertion delay at slow: the registers south
of the B0 row are now reached through the corridor or the west gap, and the
balancing pads the rest of the tree up to them (clk_core: 444 delay
buffers in the last pass, 215 in R9). Skew falls, because the branches
that crossed a macro row were later in the routes than in the estimate
that the balancing used.

Stages and times
----------------

The routing stage no longer repairs antennas after detailed routing: it
counts them, and the last ECO session (``ECO_STAGE=size``) repairs them in
up to three rounds, each one a detailed route. In R9 the two rounds in the
routing stage took 53 minutes for 12 and 1 nets, and the ECO sessions found
26 and 7 more of their own, which their single rounds repaired. The
``fast_test`` session now routes its changed nets without an antenna round.
Routing and ECO sessions run on 12 threads, pinned in ``flow/config.tcl``,
and ``make signoff`` runs the project's checks beside sign-off.

Run C1: make signoff on a clean clone
-------------------------------------

``git clone`` of 2111d57 into an empty folder, then ``make signoff`` with
no build folder: synthesis 67 s, placement 213 s, tree 218 s, routing
2,232 s (9 nets over the antenna ratio after detailed routing, left to the
last ECO session), the four ECO sessions 63, 48, 47 and 986 s (the two fast
sessions found no hold miss), the sizing session 1,727 s (132 slew
violations on placement estimates, 89 buffers; 29 nets over the antenna
ratio after its route, none after one round), fill 452 s, views 4 minutes:
1 h 52 min in all, against about five hours for the same stages in R9 on
eight threads with the antenna rounds in the routing stage. Its tree stage
and synthesis equal R10's.

F14 is the sign-off inside C1 (``build/signoff/ppmrx_chip`` of the clone):
``SIGNOFF FAIL ppmrx_chip (not signed off): 25 passed; failed:
electrical, record; open: mutants, routing; not applicable: lock, frozen,
rebuilt, levels, faults``. The record item failed because
``runs/signoff.csv`` had no row yet (``error run: runs/signoff.csv has no row
for ppmrx_chip: run once with --record, and commit it``); lock is not
applicable in a clone that has no lock folder beside it. Setup at slow
+0.123 ns, hold +0.004 ns at fast, port skew 0.049 ns, power 91.6 mW, IR
6.43 and 4.47 mV.

.. list-table::
   :header-rows: 1

   * - group
     - F14 (C1)
   * - electrical
     - fail: A3 ``A_BM[0]`` to ``A_BM[3]`` at 0.763 ns against 0.595 ns at
       slow, in every mode
   * - slack, corners, clocks, sdc, constrained, exceptions
     - pass (78 of 78 slack items)
   * - mutants
     - open: 23 of 30, control 16 of 20
   * - routing
     - open: the top-layer 'tool:' row
   * - DRC
     - pass, 3 of 3 items (863 KLayout rules and density, 5,661 s)
   * - every other group
     - pass (LVS 29 of 29, rtl, equiv, gatesim 24 of 24, bench 17 of 17,
       coverage, macros, power, IR, antenna, grid, crossings)

The project's checks in the same ``make signoff`` all passed (scan 5,499
shifts and a capture, BIST 0x8000, four-state, utilization 52.46%, spares
173.1 um, decap, TopMetal2 spacing, top layer, clock tree at every corner
and mode), and each refused its bad input (swapped, cut and forced scan
flops; a stuck SRAM cell in A2 giving 0x8004 with A2 alone failing; an
unknown ``irq``; a utilization of 57.71%; a spare 384.0 um away; 5 empty
gaps; a TopMetal2 line 1 place too near; a signal net on TopMetal1; a clk
skew of 3.358 ns).

The A_BM slew
-------------

``fanout23849``, a ``sg13g2_buf_2`` 20 um above A3's pins, drives A3
``A_BM[0]`` to ``A_BM[3]`` and ``load_slew24344``, a ``sg13g2_buf_8`` that
the sizing session had put 600 um west beside the far loads. On placement
estimates the pins read 0.578 ns (rise) at slow, under the Liberty limit
but over the session's 20% margin; on the extraction 0.69 ns, and 0.763 ns
in sign-off with its derates. The sizing session repairs on placement
estimates because after ``read_spef`` the resizer sees pin loads only
(EST-0027), and the estimate reads low on such a net.

A last ECO session (``ECO_STAGE=slew``, commit e2bc7ab) reads the
extraction of the routed sizing database and gives the driver of each
macro input pin over 85% of 0.5952 ns the next larger buffer until the pin
is under it. Macro inputs are the only pins whose Liberty slew limit lies
far below the cells' 2.5074 ns. On C1's database (R11, ``build/flow11``,
run by hand; final stage, GDS and views by make):

    [INFO FLW-0104] u_core.u_a0.u_macro/A_BIST_ADDR[8]: 0.525 to 0.321 ns, driver sg13g2_buf_8
    [INFO FLW-0104] u_core.u_a3.u_macro/A_BM[3]: 0.762 to 0.392 ns, driver sg13g2_buf_4
    [INFO FLW-0104] u_core.u_b0.u_macro/A_BIST_DIN[16]: 0.542 to 0.279 ns, driver sg13g2_buf_2
    [INFO FLW-0104] u_core.u_c1.u_macro/A_DIN[20]: 0.529 to 0.286 ns, driver sg13g2_buf_4
    [INFO FLW-0104] u_core.u_hist.u_macro/A_BIST_EN: 0.551 to 0.286 ns, driver sg13g2_buf_2
    [INFO FLW-0105] 5 drivers resized, 3 macro pins left over 0.506 ns
    [INFO FLW-0070] 18 nets changed (slew)
    [INFO FLW-0074] after the slew session's route: 0 nets over the antenna ratio

The three pins left over 85% (A2 ``A_ADDR[0]`` 0.509 ns and ``A_ADDR[4]``
0.514 ns, C1 ``A_BIST_ADDR[2]`` 0.569 ns) have drivers that the session
could not enlarge (not a plain buffer, or already the largest); they are
under the limit, and F15 passes them. The session's
first try overwrote the ECO's list of nets before the edit with a slew
value and unrouted all 64,726 nets; it was stopped in its detailed route
and run again with the variable renamed.

Sign-off on R11 (F15)
---------------------

Runs ``build/signoff/r11main`` (every group but those below, with the
bench and goals), ``r11gs`` (gatesim), ``r11ir`` (power and IR),
``r11lvs``, ``r11rtl`` and ``r11drc``, side by side; mutants and coverage
are C1's, since the RTL and bench are the same.

.. list-table::
   :header-rows: 1

   * - figure
     - F12 (R9S)
     - F15 (R11)
   * - setup, func and bist, slow
     - +0.165 ns
     - +0.184 ns (``slot_end[1]`` to ``scan_begin[18]``)
   * - hold, every mode, fast
     - +0.006 ns
     - +0.004 ns (``b0_collar.a_bist_addr[8]`` to B0 ``A_BIST_ADDR[8]``)
   * - hold, every mode, slow
     - +0.028 ns
     - +0.038 ns
   * - slew and capacitance
     - pass
     - pass, 37 of 37 items
   * - port skew
     - 0.144 ns
     - 0.049 ns
   * - clock latency (sign-off's figure)
     - 
     - 6.694 ns
   * - clock-pin slew at the sinks, typical
     - 
     - 67.3 ps
   * - power on the workload, typical
     - 88.4 mW (clock 23.7 mW)
     - 91.6 mW (clock 26.8 mW)
   * - IR drop, VDD and VSS
     - 5.66 and 4.37 mV
     - 6.43 and 4.46 mV
   * - gatesim
     - pass
     - pass
   * - LVS
     - 29 of 29 (F13)
     - 29 of 29 items
   * - rtl
     - 6 of 6 (F13)
     - 6 of 6 items
   * - DRC
     - not run
     - pass, 3 of 3 items (4,874 s)
   * - clk skew at slow (``make check-clock``)
     - 0.300 ns (func), 0.318 ns (shift)
     - 0.226 ns (every mode)
   * - clock-tree pins over 150 ps, typical
     - 7, worst 216.5 ps
     - 0, worst 86.5 ps (``clkbuf_pad_clk/A``)
   * - utilization (``make check-util``)
     - 51.84%
     - 52.46%

The detours cost 3.1 mW of clock power on the workload, from the longer
tree and the delay buffers that balance it. The project's checks on R11
(``make netsim check-physical``) pass as in C1; their refusals ran in C1.

Still open: a ``make signoff`` on a clean checkout of e2bc7ab, which would
include the slew session; the mutant score; the top-layer 'tool:' row.
