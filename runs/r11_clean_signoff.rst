Clean make signoff with the slew session (C2), the release run and the record
==============================================================================

Runs C2 (flow), F16 (sign-off inside C2's ``make signoff``), F17 (the
``--release`` run on R11), r11rec2 (recording) and F18 (a whole sign-off run
on R11 after the record was completed).

C2: make signoff on a clean clone of 6b009a3
--------------------------------------------

``git clone /work/main /var/cache/ppmrx/clean2`` at 6b009a3, an empty
build folder, then ``make signoff`` with an empty ``HOME``. This is the
first clean ``make signoff`` that includes the ECO slew session (commit
e2bc7ab). F17 ran beside it from the start, so the flow took longer than
C1's (1 h 52 min):

.. list-table::
   :header-rows: 1

   * - stage
     - C1 (s)
     - C2 (s)
   * - place
     - 213
     - 351
   * - cts
     - 218
     - 272
   * - route
     - 2,232
     - 2,709
   * - eco_fast_test
     - 986
     - 1,060
   * - eco_size
     - 1,727
     - 2,095
   * - eco_slew
     - 
     - 855
   * - fill
     - 452
     - 513

The flow ran from 06:17 to 08:42 (2 h 24 min, views included); sign-off
and the project's checks then ran side by side.

The slew session in C2 resized the same 5 drivers as in R11 (``FLW-0105 5
drivers resized, 3 macro pins left over 0.506 ns``, ``FLW-0070 18 nets
changed``, ``FLW-0074 0 nets over the antenna ratio``). C2's final DEF
(comment lines aside) and final netlist have the same MD5 as R11's
(``0d6f07bf...`` and ``db0dcad2...``), and the two filled GDS files are
equal record for record once the dates of BGNLIB and BGNSTR are left out
(``905b5b78...`` over 879 date records; a one-off Python reader that
hashes every GDS record with the dates cleared, not kept in the
repository). R11 and C2 are therefore one layout, and the routing threads
pinned at 12 make the flow repeat exactly.

F16: sign-off inside C2
-----------------------

The ``signoff run signoff/ppmrx_chip.toml -D flow=build/flow`` of C2's
``make signoff`` (08:42 to 10:18, DRC the last at 5,778 s):

    SIGNOFF FAIL ppmrx_chip (not signed off): 26 passed; failed: record; open: mutants, routing; not applicable: lock, frozen, rebuilt, levels, faults

Lock is not applicable in a clone outside the project's folder, as in CI.
Every other group passed with R11's figures (F15), to the last digit:

.. list-table::
   :header-rows: 1

   * - figure
     - F16 (C2)
   * - setup, func and bist, slow
     - +0.184 ns
   * - hold, fast and slow
     - +0.004 ns and +0.038 ns
   * - clk skew and port skew (sign-off's figures)
     - 0.216 ns and 0.049 ns
   * - clock-pin slew at the sinks, typical
     - 67.3 ps
   * - slew and capacitance
     - pass, 37 of 37 items
   * - power on the workload, typical
     - 91.6 mW (clock 26.8 mW)
   * - IR drop, worst rail
     - 6.43 mV (0.54%)
   * - DRC
     - clean, 3 of 3 items (5,778 s)
   * - LVS and rtl
     - 29 of 29 and 6 of 6 items
   * - gatesim
     - 24 of 24 items
   * - coverage
     - 99.1% of lines, 97.8% of branches
   * - mutants
     - 23 of 30 (76.7%), control 16 of 20 (open row)
   * - routing
     - 5 of 6 items; top-layer 'tool:' row (the 39 signal ports at their
       bond pads)

The record item failed because ``runs/signoff.csv`` of 6b009a3 holds only
the figures of the groups that run r11rec recorded; routing,
constrained and exceptions give five more (wire length, timed endpoints,
exceptions, excepted endpoints, max delays). They were recorded in run
r11rec2 below.

The project's checks beside it (``build/flow/logs/own_checks.log``) all
passed, and each refused its bad input:

    scan-sim PASS: chains of 910 911 911 911 910 911 911 911 flops, 7410 scan flops with 124 spares, lengths measured, 5499 shifts at 25 MHz (zeros, a single one, 0011, a random load and its unload) matched at every flop and scan-out pad; one capture clock matched the Liberty evaluation at all 7286 chain flops and through the unload
    bist-sim PASS: BIST_STATUS 0x8000 by core cycle 5934 (estimate, behavioural SRAM models), failing macros: none, all 10 macros pass
    xsim PASS: rtl 0 unknown in 7857 samples; netlist 0 unknown in 7857 samples (14 outputs, 50 ns reset, 3000 cycles with SPI and random events)
    PASS utilization: 52.46% (68481 cells, 1045022 um2 over 1991965 um2 left by macros, 20 um halos and the corner; 52.88% of the rows), rule 52% within 1 point
    PASS spare_cells: 62 groups up to 81 um across, 1302 spares, 1.90% of 68481 cells (1.5% to 2.5%), farthest cell 173.1 um from every kind of a group
    PASS decap: 0 empty gaps of 1.92 um or more (sg13g2_decap_4)
    PASS tm2_spacing: 0 places under 5 um beside a line wider than 5 um over more than 50 um
    PASS top layer: no signal wire above Metal5
    func slow: PASS clk skew 0.226 ns over 6885 registers, limit 0.42 ns (bist, shift and capture the same)
    PASS clock tree at slow typ fast in func bist shift capture

Refusals: the scan simulation failed with two flops of chain 3 swapped,
chain 5 cut and a wrong bit captured in chain 2; the BIST run with a cell
stuck in A2's SRAM model read ``BIST_STATUS`` 0x8004 (A2 alone failing);
the four-state run with an X driven into the ``irq`` pad read 7,844 unknown
samples; and each physical check failed on
its bad database or GDS (utilization 57.71%, a spare 384.0 um away, 5
decap gaps, a TopMetal2 gap, a signal net on TopMetal1, clk skew 3.358
ns).

F17: the release run on R11
---------------------------

``signoff run signoff/ppmrx_chip.toml --release -D flow=build/flow11 -j 4``
(``nice -n 10``, ``build/signoff/r11release``), started at 06:20 beside
C2's flow, on the layout that C2 repeated:

    SIGNOFF FAIL ppmrx_chip (not signed off): 27 passed; failed: mutants, routing, record; not applicable: frozen, rebuilt, levels, faults

Under the release bars an open row fails: mutants (23 of 30) and routing's
top-layer 'tool:' row. Its record item failed for the five figures named
above, the first time that every group ran against the committed
``runs/signoff.csv``.

r11rec2: the five figures
-------------------------

``signoff run signoff/ppmrx_chip.toml -D flow=build/flow11 --only
routing,constrained,exceptions --record --out build/signoff/r11rec2``
wrote ``wire_length_um`` 3.69645e+06, ``timed_endpoints`` 84418,
``exceptions`` 20, ``excepted_endpoints`` 20484 and ``max_delays_ns`` 8 to
``runs/signoff.csv`` beside the figures already there (commit be516be).

F18: whole sign-off on R11 at be516be
-------------------------------------

``signoff run signoff/ppmrx_chip.toml -D flow=build/flow11 -j 12 --out
build/signoff/r11full``, every group, from 10:01 to 11:50 beside C2's
sign-off and a CI run:

    SIGNOFF OPEN ppmrx_chip (not signed off): 28 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults

Record passes with 18 of 18 items, lock with 2 of 2, DRC is clean (6499 s),
and every other group passes with the figures of F16. Only the two rows of
``signoff/pending`` stay open. This is the best verdict of the project; it
rests on R11, whose layout C2 repeated from a clean clone, and not on a
``make signoff`` of be516be, which was not run (it differs from 6b009a3 in
``runs/signoff.csv``, records and docs alone).
