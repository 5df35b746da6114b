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

Setup passed in every mode at every corner. The other results:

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
   * - slack
     - 68 of 84
     - hold in ``shift`` and ``capture`` from the tester inputs to the
       chain heads (-2.80 ns at slow), removal at ``u_frames_enabled``
       from ``spi_cs_n`` (-0.53 ns), hold -0.0001 ns at fast on one macro
       input
     - hold repair in the ``shift`` mode at slow and fast; the set of
       ``u_frames_enabled`` is held off in test mode; hold ECO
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
macros, power, exceptions, constrained, sdc and gatesim. DRC and LVS were
not run on R2, because the GDS of R2 was not streamed.
