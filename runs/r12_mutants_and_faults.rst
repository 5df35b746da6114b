Mutant 28 caught, BIST fault runs, routing tried again, clean make signoff C4
============================================================================

Runs so3 (``r11mut3``), the BIST fault runs, ``r11route4`` and C4 with the
sign-off run F19 inside it.

so3: mutant 28 caught by a frame below the decoding threshold
-------------------------------------------------------------

Before: 23 of 30 caught in the ``all`` draw (so2, C1, C2, F17, F18).
Survivor 28 is the outer decoder's unreached-metric write of state 1 with
address bit 1 inverted, so that state 1 keeps the metric of the step before
at the first two trellis steps of each backward pass but the last.

Diagnosis. The reference model with that change in its extrinsics
(``alpha[t][1]`` for t = 0 and 1 replaced by the normalised ``alpha[2][1]``;
a one-off script, not kept) decodes the five ``lowlight`` frames at 2
photons a pulse without error and equal to the unchanged model, so no run
with error-free frames can see it. At 1.5 photons a pulse the last frame
decodes with 229 bit errors, and the changed model's bytes differ from the
model's in 103 of 127 bytes. The mutant's change only matters where the
decode is marginal, which no run had.

Fix (commit 0b38283). ``model/channel.py`` takes a signal level a frame,
and the ``lowlight`` run of ``tests/gen_cases.py`` gains a sixth frame at
1.5 photons a pulse (phase 0.45), whose codeword may carry bit errors
(``errors_from=5``) but is compared with the model's byte for byte like
every other. Only ``tests/cases/lowlight.*`` change; a full regeneration
left every other case as it was. The run keeps lock and still receives
every frame after the first (tx 1 to 5, six iterations each).

Check before the sign-off run: the mutants build of F18
(``build/signoff/r11full/mutants/bench0``) on the new case, from the
project's root: ``BENCH PASS`` with no mutant, and with
``+signoff_mutant=28``:

    BENCH FAIL: byte 508 (codeword 4 byte 0): got frame 1 data 0x80, expected frame 1 data 0xa1 (lowlight, at 1396.322 us)

so3 is ``signoff run signoff/ppmrx_chip.toml -D flow=build/flow11 -j 4
--only bench,coverage,mutants,gatesim --record --out
build/signoff/r11mut3`` at 0b38283:

    PASS  bench        17 of 17 items passed, 1745 s
    PASS  coverage     3 of 3 items passed, 2192 s
    PASS  gatesim      24 of 24 items passed, 2768 s
    OPEN  mutants      1 of 2 items passed, 3465 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
    N/A   record       3 figures were written to runs/signoff.csv, not compared

After: 24 of 30 in ``all`` (mutant 28 caught by ``test=lowlight``, every
other verdict as in F18), 16 of 20 in ``control``. The three workload
figures that ``--record`` wrote equal the committed ones, so
``runs/signoff.csv`` did not change.

BIST fault runs: mutants 6 and 110
----------------------------------

Survivor 6 (B1 collar, ``op_valid`` inverted in the port B request) drops
the port B read pass of march element 6, and control survivor 110 (B0
collar, ``a_bist_wen`` stuck at 1) makes every BIST read also write the
expected word. With fault-free macros both leave ``BIST_STATUS`` at 0x8000,
and the pad-level bench cannot plant a fault.

``tests/netlist/bist_sim.py`` (commit f41fb55) already planted a stuck
cell in a copy of the kit's behavioural SRAM core. It now plants two more
kinds: ``read_b``, one bit of port B's read data stuck at one address with
the cell sound, and ``write_a``, a cell that loses port A writes of one
value, whose read in the same cycle as a write returns the written word as
the kit's model does. ``--rtl ROOT`` runs the same bench on the RTL under
ROOT. Results (Icarus, behavioural SRAM models):

.. list-table::
   :header-rows: 1

   * - design
     - fault
     - ``BIST_STATUS``
   * - R11's final netlist
     - ``b1:37:17:1:read_b``
     - 0x8020, B1 alone
   * - R11's final netlist
     - ``b0:300:5:1:write_a``
     - 0x8010, B0 alone
   * - RTL
     - ``b1:37:17:1:read_b``
     - 0x8020, B1 alone
   * - RTL
     - ``b0:300:5:1:write_a``
     - 0x8010, B0 alone
   * - RTL, collar with ``~op_valid`` in the port B request
     - ``b1:37:17:1:read_b``
     - 0x8000, fault missed
   * - RTL, collar with ``a_bist_wen`` stuck at 1
     - ``b0:300:5:1:write_a``
     - 0x8000, fault missed

``make bist-sim-port-b`` and ``make bist-sim-write`` (part of
``netsim-bad``) run the first two; ``make bist-sim-mutants`` runs the last
four in 24 s. The changed collar copies apply the change to every collar,
where sign-off's mutants change one instance; the fault sits in the
mutated instance's macro in both. Sign-off's mutant count does not include
these runs: its bench uses the kit's unchanged model.

r11route4: routing's top-layer item tried again
-----------------------------------------------

``signoff run signoff/ppmrx_chip.toml -D flow=build/flow11 -j 2 --only
routing --out build/signoff/r11route4`` (signoff 1.6d, the version of every
earlier try):

    OPEN  routing      5 of 6 items passed, 2579 s
            fail top_layer: 39 nets above Metal5: clk on TopMetal2 at 1259.000 105.000 um, evt_clk on TopMetal2 at 105.000 1377.000 um, ... and 34 more

The same 39 signal ports at their bond pads; the 'tool:' row stands.

C4: make signoff on a clean clone of f41fb55
--------------------------------------------

``git clone /work/main /work/c4`` at f41fb55, ``build`` a link to an empty
folder, then ``make signoff`` with an empty ``HOME``, from 12:15. A clone
of 69f9208 started at 12:06 (C3) was stopped in its clock-tree stage when
the test changes above were committed, so that the clean run carries them.

Stage times (``build/flow/stage_times.txt`` of the clone) agree with C2's
within the load of the runs beside it: place 335 s, cts 294 s, route
2,684 s, eco_fast_test 1,099 s, eco_size 2,069 s, eco_slew 978 s, fill
529 s. The flow and views ended at 14:43 (2 h 28 min; so3 and a CI run
of c2af369 ran beside its first 1 h 30 min), and sign-off with the
project's checks beside it at 16:25 (1 h 43 min; 245 min in all).

C4's final netlist and its final DEF (comment lines aside) have the MD5 of
R11's and C2's (``db0dcad2...`` and ``0d6f07bf...``): the test changes
leave the flow's inputs as they were, and the flow repeats exactly.

F19, the sign-off run inside C4's ``make signoff``, item by item:

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  placement    3 of 3 items passed, 68 s
    PASS  structure    7 of 7 items passed, 77 s
    PASS  antenna      1 of 1 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 465 s
    PASS  grid         11 of 11 items passed, 556 s
    PASS  bench        17 of 17 items passed, 610 s
    PASS  parasitics   3 of 3 items passed, 751 s
    PASS  electrical   37 of 37 items passed, 903 s
    PASS  slack        78 of 78 items passed, 924 s
    PASS  corners      18 of 18 items passed, 966 s
    PASS  crossings    15 of 15 items passed, 1091 s
    PASS  power        5 of 5 items passed, 1254 s
    PASS  constrained  33 of 33 items passed, 1344 s
    PASS  exceptions   3 of 3 items passed, 1344 s
    PASS  clocks       32 of 32 items passed, 1345 s
    PASS  sdc          44 of 44 items passed, 1346 s
    PASS  coverage     3 of 3 items passed, 1389 s
    PASS  gatesim      24 of 24 items passed, 1457 s
    PASS  macros       23 of 23 items passed, 1503 s
    PASS  ir           2 of 2 items passed, 1817 s
    OPEN  routing      5 of 6 items passed, 1901 s
    OPEN  mutants      1 of 2 items passed, 1984 s
    PASS  lvs          29 of 29 items passed, 2276 s
    PASS  rtl          6 of 6 items passed, 5154 s
    PASS  drc          3 of 3 items passed, 5864 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s

    SIGNOFF OPEN ppmrx_chip (not signed off): 28 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults

The clone sits at ``/work/c4``, beside the project's folder, so the lock
item ran and passed (in C2's clone it was not applicable). Figures equal
F18's: setup +0.184 ns (func and bist, slow), hold +0.004 ns (fast) and
+0.038 ns (slow), port skew 0.049 ns, power 91.6 mW, static IR drop VDD
6.43 mV and VSS 4.47 mV at the workload (8.0 and 5.6 mV at 1.25 times),
coverage 99.1% of lines and 97.8% of branches, mutants 24 of 30 and 16 of
20 (as in so3), DRC clean in 5,864 s, LVS 29 of 29, record 18 of 18.

The project's checks beside it (``build/flow/logs/own_checks.log`` of the
clone), each followed in the log by its refusal of a bad input:

    scan-sim PASS: chains of 910 911 911 911 910 911 911 911 flops, 7410 scan flops with 124 spares, lengths measured, 5499 shifts at 25 MHz ...
    bist-sim PASS: BIST_STATUS 0x8000 by core cycle 5934 (estimate, behavioural SRAM models), failing macros: none, all 10 macros pass
    xsim PASS: rtl 0 unknown in 7857 samples; netlist 0 unknown in 7857 samples (14 outputs, 50 ns reset, 3000 cycles with SPI and random events)
    bist-sim fault located in a2 alone: BIST_STATUS flags a2
    bist-sim fault located in b1 alone: BIST_STATUS flags b1
    bist-sim fault located in b0 alone: BIST_STATUS flags b0
    bist-sim-mutants: port_b changed: bist-sim fault NOT located in b1 alone: BIST_STATUS flags no macro
    bist-sim-mutants: write changed: bist-sim fault NOT located in b0 alone: BIST_STATUS flags no macro
    PASS utilization: 52.46% (68481 cells, 1045022 um2 over 1991965 um2 left by macros, 20 um halos and the corner; 52.88% of the rows), rule 52% within 1 point
    PASS spare_cells: 62 groups up to 81 um across, 1302 spares, 1.90% of 68481 cells (1.5% to 2.5%), farthest cell 173.1 um ...
    PASS decap: 0 empty gaps of 1.92 um or more (sg13g2_decap_4), ...
    PASS tm2_spacing: 0 places under 5 um beside a line wider than 5 um over more than 50 um (255 TopMetal2 shapes, 191 wide) in build/flow/final.gds
    PASS top layer: no signal wire above Metal5
    func slow: PASS clk skew 0.226 ns over 6885 registers, limit 0.42 ns
    PASS clock tree at slow typ fast in func bist shift capture

``make signoff`` exited 0.

F20: the release run at f41fb55
-------------------------------

``signoff run signoff/ppmrx_chip.toml -D flow=build/flow --release -j 15
--out build/signoff/release`` in C4's clone, on C4's build, from 16:28 to
17:48:

    FAIL  routing      5 of 6 items passed, 2236 s
    FAIL  mutants      1 of 2 items passed, 2295 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  lvs          29 of 29 items passed, 2437 s
    PASS  drc          3 of 3 items passed, 3255 s
    PASS  rtl          6 of 6 items passed, 4696 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL ppmrx_chip (not signed off): 28 passed; failed: mutants, routing; not applicable: frozen, rebuilt, levels, faults

The two pending rows fail under the release bars, as in F17; the record
item, which F17 failed, passes.
