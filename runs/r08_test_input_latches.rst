Test input latches, clock-tree leaves and the ECO sizing session
================================================================

Runs after R7 (``r07_pin_budgets.rst``), all at the frozen outline with the
port budgets at the pins:

* R8 (``build/flow8``, commits 8abf1d4 to 9540a3f): the test input latches
  and the ECO's antenna round with congestion allowed. Synthesis to the
  power grid were taken from R7, whose inputs these commits do not change;
  the flow ran from placement on. F11 is sign-off on R8: the main groups,
  rtl, DRC and LVS in runs of their own.
* X9a, X9b, X9c: the tree stage again on R8's placement, one setting
  changed each (below).
* R9 (``build/flow9``, commit edbf8d5): R8 with ``sg13g2_buf_4`` tree
  leaves (X9b), from the tree stage on.
* R8S and R9S: the ECO sizing session (a540791) on R8's and R9's ECO
  databases, run by the stage commands of the Makefile. R8S was stopped in
  its second detailed route to give the machine to R9S. R9S went on with
  the final stage, GDS and views (make, with the ECO stamps brought up to
  date by hand, since the four earlier ECO sessions are the same at both
  commits). F12 is sign-off on R9S, without DRC, LVS and rtl, which did
  not fit in the session.

R8 and R9 ran side by side with eight routing threads each. A make of the
own checks on R8, started from a checkout that had moved on to the leaf
setting, began to rebuild ``build/flow8`` from the tree stage and was
stopped in the hold stages: R8's tree and hold databases are R9's setting
now, while its routed, ECO and final databases, GDS and views are R8's.

Hold at the pads
----------------

With the budgets at the pins, F10 had every register behind an event or SPI
pad missing hold by about the insertion delay of its clock: -1.229 ns in
the functional modes (``evt_clk`` tree), -3.829 ns in shift and capture,
where every domain runs on ``clk`` and its tree is 4.3 ns deep at slow, and
removal -0.699 ns from ``spi_cs_n``. An early test branch had met the test
modes in R5 but broke the port skew limit (F7).

Each of ``evt_valid``, ``evt_data[15:0]``, ``spi_cs_n`` and ``spi_mosi`` now
reaches its loads through a ``sg13g2_mux2_1`` that ``test_mode`` switches to
a ``sg13g2_dlhq_1`` latch, open while the loads' clock is high, whose input
is gated by ``test_mode`` (``flow/stitch.tcl``, after the chains). The
latch holds the tester's bit from the falling edge to the next rising edge
at the registers, so in test mode the bit that the tester drove after edge
k is taken at edge k+1, as without the latch, and hold is a register-to-
register check on one leaf net. In functional use the multiplexer passes the
pad, the latch input is 0, and the function is the RTL's (the rtl and equiv
checks hold ``test_mode`` at 0). The functional hold misses are met by the
flow's hold stages, since these now read the budgets at the pins.

.. list-table::
   :header-rows: 1

   * - figure
     - F10 (R7)
     - F11 (R8)
   * - hold, func and bist, slow
     - -1.229 ns, 21 endpoints
     - +0.066 ns
   * - hold, shift and capture, slow
     - -3.829 ns, 21 endpoints
     - +0.066 ns
   * - hold, every mode, fast
     - -1.714 ns
     - -0.004 ns, one pin (``b1_a_addr[1]`` to B1 ``A_ADDR[1]``)
   * - removal, func and bist, slow
     - -0.699 ns (``spi_cs_n``)
     - pass
   * - setup, func and bist, slow
     - +0.062 ns
     - -0.038 ns, 6 endpoints in ``u_phase_histogram`` (``hb_din``)
   * - port skew
     - 0.141 ns
     - pass

The latches cost 19 of each cell. ``build/flow8/reports/test_input_latches.txt``
lists their clocks: ``u_core.evt_clock`` for the event inputs and
``u_core.spi_clock`` for the SPI inputs, the clock-mux outputs that carry
``clk`` in test mode.

The testbench's test-mode SPI frame drove ``spi_mosi`` at the falling edge
of ``clk``, 20 ns after the rising one at the 40 ns test period and outside
the tester budget of 10 ns. On R8's netlist that bit now reached the
registers one edge late: sign-off's gatesim failed the ``spi`` run with
``ID reads 0x0000 over SPI clocked by clk in test mode`` (F11, run r8gs).
The bench drives each bit a quarter period after the rising edge now, and
gatesim on R8 passes every run (r8gs2, 24 of 24 items); the RTL bench
passes (17 of 17). The scan test applies its capture inputs in the same
way (``tests/netlist/scan_tb.v``), and its Python capture reference passes
the scan and test input latches.

ECO antenna round
-----------------

R7E's last ECO session had stopped in its second detailed route with

    [ERROR DRT-0352] Input route guides are congested.

after ``repair_antennas`` had routed the new diodes' nets without
``-allow_congestion``, while the session's own global route allows it. With
the flag (9540a3f), R8's last session found 17 nets over the ratio after
its first detailed route, inserted 34 diodes and ended with none
(``eco_fast_test`` 3,594 s).

Slew and capacitance after the ECO
----------------------------------

F11 found the repair of the first ECO session at fault, as F8 had: after
``read_spef`` the resizer warns EST-0027 and sees pin loads only. It left
``fanout23896``, a ``sg13g2_buf_1`` of its own, on the BIST address bit 8
net to five collars, at 482.5 fF against 300 fF at slow, and A3
``A_DIN[34]`` and ``A_DIN[2]`` at 1.58 ns against 0.595 ns (12 pins over at
slow, 2 at typical and fast).

A sizing session now follows the four ECO sessions (``ECO_STAGE=size`` of
``flow/eco.tcl``): slew and capacitance are repaired on placement estimates
of every net, setup is then resized on the extraction of the routed
database with no new buffers, and the changed nets are routed again. Its
first version used the stored global routes, which lack guides for nets
that earlier sessions changed:

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'place20096/X' and net 'net20095' at grid (1350000, 1537200): found
    route to 1 pins, expected 2

On R8S the session found 126 slew violations on placement estimates,
inserted 94 buffers and resized 45 cells; setup on the extraction went from
-0.04 to +0.06 ns by pin swaps. On R9S: 127 violations, 91 buffers, setup
+0.17 ns before and after.

Clock-tree leaves and utilization
---------------------------------

R8's final database reads 53.44% in ``tests/physical/check_util.tcl``
(R7 53.26%, rule 52% within 1 point). By name on R8's tree database, the
clock cells were 97,627 um2, of which 52,436 um2 were the 1,156 leaf
buffers: the tree builder made every cluster buffer a ``sg13g2_buf_16``,
though each drives at most eight sinks within 60 um. Three tree-stage runs
on R8's placement, judged with ``flow/clock_skew.tcl`` at the tree stage
(placement parasitics):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clock cells (um2)
     - clk skew, slow
     - tree pins over 150 ps, typical
     - verdict
   * - R8
     - 
     - 97,627
     - 0.178 ns, mean 4.662 ns
     - 0
     - 
   * - X9a
     - ``sg13g2_buf_1`` delay chains
     - not taken (736 delay cells, 5,343 um2)
     - 0.355 ns, mean 4.834 ns
     - 0
     - rejected: three balancing passes added 295, 218 and 223 buffers
       without settling
   * - X9c
     - buffers every 200 um in the tree
     - 92,063
     - 0.208 ns, mean 4.427 ns
     - 10 (171.4 ps), and a net of fanout 16
     - rejected
   * - X9b
     - leaves ``sg13g2_buf_4`` (``-sink_clustering_buffer``)
     - 63,245
     - 0.181 ns, mean 4.687 ns
     - 0
     - taken into R9

R9's hold stages read 50.28% before routing (R8 51.99%). Macro diodes add
3,078 ``sg13g2_antennanp`` (16,744 um2) at routing, one beside each macro
input and each gate that a macro drives.

Clock-tree slew across the macro rows
-------------------------------------

On R8's global routes three tree pins read over 150 ps at typical, the
worst 300.9 ps at ``wire22641/A``. Each is a repeater of the long-wire
repair whose driver sits below a macro row and whose load sits above it,
for example 283 um apart across A0 (785 um wide, 191 um tall). The macro
blocks Metal2 to Metal4, Metal5 runs across it, so the wire goes round the
row through the corridor, and no repeater can stand over the macro. A
buffer placed beside the macro (a script on R8's global routes) is not a
fix, since the detour stays; the tree must feed the band above a macro row
from its own tap. That was not built.

Mutants
-------

Run so2 (``signoff run signoff/ppmrx_chip.toml --only mutants``, with the
bench of e9ebfd2): 23 of 30 caught (so1 22), control 16 of 20. The new
catch is ``frame_dropped`` never reset, by a test-mode first-edge check in
the ``spi`` run (``doc/verification.rst``, Mutants).

Sign-off on R9S (F12)
---------------------

F12 ran in four sign-off runs side by side (``build/signoff/r9main``,
``r9gs``, ``r9ir``, ``r9mac``): the layout, timing and electrical groups,
gatesim, power and IR, and macros with the bench. DRC, LVS and rtl were not
run on R9S; on R8 all three pass (F11: DRC 7,673 s, clean, with the 935
markers inside the kit's pad cells that sign-off does not count; LVS 29 of
29 items; rtl 6 of 6 items). The goals group of r9main reports errors only
because that run had no bench to give its cycle figures; the bench of r9mac
gives 6 iterations, 22,452 codeword cycles and 3,742 iteration cycles, as
in every run since so1.

.. list-table::
   :header-rows: 1

   * - figure
     - F11 (R8)
     - F12 (R9S)
   * - setup, func and bist, slow
     - -0.038 ns, 6 endpoints
     - +0.165 ns (``slot_end[1]`` to ``scan_begin[18]``)
   * - hold, every mode, fast
     - -0.004 ns, one pin
     - +0.006 ns (``mw_din[31]`` to A3)
   * - hold, every mode, slow
     - +0.066 ns
     - +0.028 ns
   * - slew and capacitance
     - 12 pins over at slow, one buffer at 482.5 fF
     - pass
   * - port skew
     - pass
     - 0.144 ns
   * - power on the workload, typical
     - 100.8 mW (clock 35.8 mW)
     - 88.4 mW (clock 23.7 mW)
   * - IR drop, VDD and VSS
     - 7.43 mV
     - 5.66 and 4.37 mV
   * - gatesim
     - fails the old test-mode SPI timing; passes with the new bench (r8gs2)
     - pass, 24 of 24 items
   * - utilization (``make check-util``)
     - 53.44%
     - 51.84%
   * - clk skew at slow (``make check-clock``)
     - 
     - 0.300 ns (func), 0.318 ns (shift)
   * - clock-tree pins over 150 ps, typical
     - 
     - 7, worst 216.5 ps

The project's checks on R9S (``make netsim check-physical``): scan 5,499
shifts and a capture matched at every flop, BIST 0x8000 with every macro
passing, no unknown output in the four-state run, spares 173.1 um, decap,
TopMetal2 spacing and the top layer pass. The first scan run on R9S found
no chain report, because ``build/flow9`` began at R8's tree stage and its
reports folder lacked the placement's ``scan_chains.txt``; with R8's copy
(the same placement) it passed. ``make netsim-bad`` ran on R8 and
refused each bad input (swapped flops, a cut chain, a forced capture bit,
a stuck cell in A2 giving 0x8004, unknown outputs); ``check-physical-bad``
was not run in this session, and neither refusal set ran on R9S.

Still open: the clock-tree pins above, the mutant score, the top-layer
'tool:' row, and DRC, LVS and rtl on R9S. The whole ``make signoff`` on a
clean checkout has not been run.
