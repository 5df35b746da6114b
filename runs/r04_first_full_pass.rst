First full pass
===============

Runs R1 to R3 took the netlist through the clock tree, hold repair and
detailed routing, and run F1 put the whole sign-off except DRC and LVS on
the routed database of R2. The failures that F1 found were fixed in the RTL,
the constraints and the flow, and R3 was routed with the fixes.

Clock tree (R1)
---------------

The first tree hung each macro's clock pins on a buffer of its own, fed
from the tree net that arrives 1.0 ns ahead of the macro's leaf. The walk
up the tree ended on the root net for every macro, so the clock pad drove
ten long branches:

.. code-block:: text

   u_pad_s06_clk/p2c   sg13g2_IOPadIn  fanout 12  arr 0.756  slew 3.069
   clkbuf_0_clk_core/X sg13g2_buf_16   fanout  2  arr 3.772
   clk registers: 5.5 to 6.6 ns at slow

The root net is now left out of the candidates, and each branch is fed
from the net that arrives nearest a target (0.8 ns ahead of the registers'
mean) and lies nearest the pins. The same step hangs the test inputs of the
three clock muxes on the tree. The registers then arrive at 2.0 to 4.0 ns
(mean 3.45 ns), the macros at about 2.3 ns.

Routing (R2)
------------

Global route had no overflow. Detailed routing converged in five
iterations (16,481, 2,881, 2,176, 8 and 0 violations) in 45 minutes on
eight threads. R1 was stopped in its first iteration when R2 started with
the supply pad straps.

Sign-off on R2 (F1)
-------------------

Setup missed at the slow corner in ``func`` and ``bist``: -1.997 ns on 39
endpoints in ``slot_binner`` (``entry_time`` to ``entry_reference``), where
the global-route estimate had shown -0.82 ns elsewhere (``mode_control``).
Setup passed at typical and fast and in the test modes. The other results:

.. list-table::
   :header-rows: 1

   * - check
     - F1
     - cause
     - fix for R3
   * - crossings
     - 7 of 15
     - ``release_next`` of the core reset came from the first synchronizer
       stage; entries named registers that synthesis had renamed after the
       synchronizer inputs; the SPI reset comes from the core reset, not
       from ``rst_n``
     - third flop in ``reset_sync``; entries renamed; the SPI entry names
       ``u_clk_reset.rst_stage2``
   * - rtl
     - 5 of 6
     - 258 of 8,179 registers' next states differ from the RTL, all in
       ``inner_app`` (``e1_lam``); 46 RTL registers (``s0_lam``) and 59
       netlist registers (``e1_lam[0][14]`` and up) have no partner. Not
       diagnosed; ``equiv`` (final against synthesized) and ``gatesim``
       (all runs on the final netlist) pass
     - open
   * - slack
     - 68 of 84
     - hold in ``shift`` and ``capture`` from the tester inputs to the
       chain heads (-2.80 ns at slow), removal at ``u_frames_enabled``
       from ``spi_cs_n`` (-0.53 ns), hold -0.0001 ns at fast on one macro
       input
     - hold repair in the ``shift`` mode at slow and fast; the set of
       ``u_frames_enabled`` is held off in test mode; setup repair on
       global routes
   * - electrical
     - 13 of 37
     - 230 pins over the slew limit at slow, on the BIST and metric buses
       into the macros, after global routing and the macro diodes
     - ``repair_design`` on global routes
   * - clocks
     - 28 of 32
     - 5 pins of one trunk net at 324 ps at typical (limit 150 ps)
     - ``repair_clock_nets`` on global routes
   * - grid, ir
     - 10 of 11, error
     - 1,045 spare cells with their supply pins on no net, because the
       global connection rules are not kept in the database
     - the rules are set again after every step that adds cells
   * - antenna
     - 0 of 1
     - 7 nets, ratios 201 to 515 against 200
     - repair margin 30% instead of 10%
   * - routing
     - 4 of 6
     - a VDD to VSS short where the north VDD pad strap (TopMetal1) met the
       pad's vss rail; 39 signal ports on their bond pads' TopMetal2
     - straps rebuilt on the pad rails' own layers; the bond pad item stays
       open (``signoff/pending``)

Passed in F1: size, placement, structure, equiv, parasitics, corners,
macros, power (94.4 mW on the workload), exceptions, constrained, sdc and
gatesim. The ``rtl`` check took 7,057 s. DRC and LVS were
not run on R2, because the GDS of R2 was not streamed.

Routing with the fixes (R3)
---------------------------

R3 repeated the flow from synthesis with the fixes above. After the repair
on global routes the estimate read -0.00 ns of setup; detailed routing
converged to no marker in 67 minutes (16,003 violations after the first
iteration). The final database has 65,538 standard cells of 1,027,500 um2
(3,293 antenna diodes, 1,677 clock buffers, 583 hold buffers, 1,155 spare
cells), and the GDS is streamed, sealed and filled (``make gds``, 7 minutes
of fill).

Hold ECO (E1)
-------------

``flow/eco.tcl`` repaired hold with the slow and fast corners in one session
on the routed database. The forwarded clock then took the slow latency at
the fast corner, the repair saw -4.673 ns on ``out_data[6]`` that sign-off
does not see, and legalisation with every old cell locked stopped:

.. code-block:: text

   [INFO RSZ-0046] Found 99 endpoints with hold violations.
   0 | ... | -4.673 | -110.480 | out_data[6]
   [ERROR DPL-0036] Detailed placement failed.

The ECO is not in the chain: ``final.tcl`` takes the routed database. A
working ECO needs one corner a session, as ``flow/hold.tcl`` does, and room
left by removing decap next to the new cells.

Sign-off on R3 (F3)
-------------------

Crossings now pass (15 of 15), and so do size, placement, structure, equiv,
parasitics, corners, macros, constrained, exceptions, sdc, power (94.3 mW)
and gatesim. Still open:

.. list-table::
   :header-rows: 1

   * - check
     - F1
     - F3
   * - setup, slow
     - -1.997 ns, 39 endpoints (slot_binner)
     - -1.156 ns, 32 endpoints (inner_app lane sums)
   * - hold, func and bist
     - -0.0001 ns, 1 endpoint
     - -0.067 ns, 1 to 6 endpoints (outer_bcjr scan inputs)
   * - hold, shift and capture
     - -2.804 ns, 35 endpoints
     - -2.759 ns, 14 endpoints
   * - removal, shift and capture
     - -0.528 ns
     - met
   * - electrical
     - 13 of 37 (230 pins over at slow)
     - 21 of 37 (114 pins over at slow, from the ``test_mode`` pad)
   * - clocks
     - 5 pins at 324 ps at typical
     - 5 pins at 292 ps at typical
   * - antenna
     - 7 nets, ratio up to 515
     - 11 nets, ratio up to 211

The spare cells' supply pins were still on no net in F3, because
``global_connect`` passes over ``dont_touch`` cells. ``final.tcl`` now lifts
the flag around it, and F4 was run on that database.

Macro clock arrival (R3)
------------------------

``flow/clock_report.tcl`` on the final database, one corner a session,
global-route parasitics:

.. code-block:: text

   slow corner, 6877 clk registers: min 1.714, mean 3.151, max 3.657 ns
   u_core.u_a0.u_macro/A_CLK           1.878  1.273
   u_core.u_out.u_macro/A_CLK          2.091  1.060
   typ corner, 6877 clk registers: min 1.135, mean 2.074, max 2.574 ns
   fast corner, 6877 clk registers: min 0.799, mean 1.463, max 1.962 ns
   u_core.u_out.u_macro/A_CLK          1.027  0.436

Every macro is clocked 1.06 to 1.30 ns ahead of the registers' mean at
slow, more than the 0.8 ns target, because the ungated tree nets near the
macros arrive earlier than the target. No macro pin misses hold in F3.

Sign-off on the final database (F4, F5)
---------------------------------------

F4 ran lock, design, bench, goals, placement, grid, routing, antenna,
power, IR, DRC and LVS on R3 with the spare supply fix; F5 ran LVS again
after ``final.tcl`` joined the three reserved pads to their bond pads.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - grid
     - pass, 11 of 11
   * - routing
     - 5 of 6: no short, open or router marker; the 39 signal ports sit on
       their bond pads' TopMetal2 (``top_layer``)
   * - power, IR
     - pass: 94.3 mW on the workload, 7.8 mV (0.65%) of static drop, fed at
       the ten supply pads (limit 1.6%)
   * - LVS
     - F4: 28 of 29, the reserved pads' bond pads shorted to unconnected
       pins; F5: 29 of 29
   * - bench, goals
     - pass: 3,745 cycles an iteration, 22,465 a codeword, 6 iterations

The project's IR script (``make check-ir``) reads 23.5 mV on VDD and 15.6
mV on VSS at 1.25 times the workload's core power, under the 24 mV target.
It is about twice sign-off's figure scaled by 1.25, because it takes the
technology LEF's 20 ohm a cut for every via and adds the pad ring's rail as
wires.

DRC (F4) took 5,574 s and fails 6 of its 9 items, all new in this pass:

.. code-block:: text

   rule/Slt.c.TM1: 3 of 'Max. TopMetal1 width without requiring a slit = 30.00'
   rule/Slt.c.TM2: 4 of 'Max. TopMetal2 width without requiring a slit = 30.00'
   rule/TV2.a: 178 of 'TV2.a : Min. and max. TopVia2 width: 0.9 um'
   rule/TV2.b: 626 of 'TV2.b : Min. TopVia2 space: 1.06 um'
   rule/M2.j: 1 of 'Min. global Metal2 density [%]: 35.00.'
   rule/M2Fil.h: 2 of 'Min. Metal2 and Metal2:filler coverage ratio ... 25.00'

The first four are the supply pad straps of ``flow/pdn.tcl``: straps of 40
to 65 um need slits or must be split under 30 um, and the cut arrays on the
east and west straps land on pdngen's own cuts. The last two ask the fill
for more Metal2. ``flow/fill.py`` now places its boxes to fit each gap; on
the routed database of R3 the kit's density deck then reads 37.7% Metal2
(31.3% with the grid fill of F4) and no failing 800 um window, but that GDS
has not been through the full deck. These are the next work, with the setup, hold and slew
misses above.
