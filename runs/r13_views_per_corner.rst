Hand-off views per corner, strict antenna probe, clean make signoff C5
======================================================================

Runs V1, AS1, ci13 and C5, and the sign-off runs F21 and F22 on C5's build.

V1: the views' parasitics were nominal at every corner
------------------------------------------------------

Cause. The sign-off tool's closing help was corrected to say that a
partition's timing views must each be written with one corner loaded. The
views of ``make views`` already were (``flow/views_timing.tcl``, one
session a corner), but reading them again showed a fault of their own: the
session extracted with the platform's rules and wrote the same nominal SPEF
under each corner's name. In C4's ``build/flow/views`` the three SPEFs
differ only in their ``*DATE`` line, all with ``*C_UNIT 1 PF``, while
sign-off's own extractions of that run carry 1.12 PF at slow (maximum RC)
and 0.88 PF at fast (minimum RC). The slow and fast Liberty models, and
``make check-clock``, which times each corner on the views' SPEF, therefore
used nominal wires at every corner.

Fix (commit f123ac6). ``flow/parasitics.tcl`` holds the extraction that the
ECO already used (``flow/extract.tcl``): the kit's cut resistances, the
kit's rules and the corner's capacitance scale in ``*C_UNIT``.
``flow/views_timing.tcl`` now calls it for its corner. ``make check-views``
(``tests/physical/check_views.py``) reads the views folder and fails unless
each Liberty model has its corner's name, voltage and temperature, each SPEF
its corner's scale, and each of the 84 values of the clock-tree and
clock-to-output arcs from ``clk``, ``evt_clk`` and ``spi_sclk`` is larger
at slow than at typical, and at typical than at fast.
``tests/physical/bad_views.py`` writes a copy whose fast model carries the
typical delays and whose fast SPEF is nominal; the check refuses it
(``check-views-bad``, in ``check-physical-bad``).

V1 ran the new ``views_timing.tcl`` for each corner on C4's final database
into a scratch folder, then ``flow/clock_skew.tcl`` at slow and fast in the
four modes on it, and ``flow/extract.tcl`` for ``route_slow.spef``:

* ``route_slow.spef`` from the refactored ``extract.tcl`` equals C4's,
  the ``*DATE`` line aside, so the ECO's inputs and the layout stay as
  they were.
* The typical model equals C4's; the slow model's ``clk`` insertion reads
  3.792 to 5.370 ns against 3.742 to 5.312 ns before, the fast model's
  about 20 ps less than before (``clk`` maximum rise 1.643 against
  1.664 ns).
* ``make check-clock`` at slow, func: ``clk`` mean insertion 5.101 ns
  against 5.046 ns, skew 0.227 ns against 0.226 ns (limit 0.42 ns); macro
  branches 0.673 to 0.811 ns ahead (window 0.6 to 1.0 ns; C4: 0.679 to 0.811); worst clock-tree
  pin 136.8 ps at slow against 136.1 ps (limited at typical only). Every
  item passes at slow and fast in every mode.
* ``check_views.py``: C4's views fail (``SPEF capacitance scale 1 PF,
  corner's 1.12 PF`` at slow, and 0.88 at fast); V1's pass.

Sign-off's timing reads its own extraction, so its slack figures do not
depend on the views; the fault lay in what integration would receive and in
the project's clock check.

AS1: the stricter antenna deck on C4's GDS
------------------------------------------

The sign-off tool's closing help gives a stricter copy of the kit's
``antenna.drc`` (protection diodes not counted, and a driver that only a
higher metal joins not taken as protection), for nets that the router's
``check_antennas`` and the kit's deck can both pass. AS1 ran that copy,
made by the help's ``sed`` line into a scratch folder, on C4's filled GDS
(``klayout -b -r strict.drc``, top cell ``ppmrx_chip``; 58 min on one
thread, 3.8 GB).

It marks one net: two gate polygons at (2111.9, 1949.2) and
(2112.8, 1947.4) um, inside ``u_core.u_mbist.op_addr[4]``'s scan flop
(``sg13g2_sdfrbpq_2`` at (2110.08, 1946.70) um), with a Metal3 ratio of
197.0 and a cumulative Metal1 to Metal3 ratio of 200.14 against 200. The
same net is listed again under Metal4, Metal5, TopMetal1 and TopMetal2,
since the deck carries the cumulative sum upward with nothing added
(10 items, one net). The help allows such ratios up to 220 to stand; the
net is left as it is and listed in the verification notes. Sign-off's
``antenna`` check (the router's ``check_antennas`` on the routed
database) passes, and the kit's unchanged ``antenna.drc`` on the same GDS
marks nothing (52 min).

ci13: CI on a clean clone of f123ac6
------------------------------------

``.ci/run`` in a fresh clone with an empty ``HOME``, beside C5's first
quarter hour: ``ci: 31 passed, 0 failed``, exit 0.

C5: make signoff on a clean clone of f123ac6
--------------------------------------------

``git clone /work/main /work/c5`` at f123ac6, ``build`` a link to an empty
folder, then ``make signoff`` with an empty ``HOME``, from 18:13. Beside
it ran ci13 (its first quarter hour), V1's scratch runs and the two
one-thread antenna deck runs of AS1 (its first hour and three quarters).

The flow and views ended at 20:19 (2 h 6 min): place 352 s, cts 409 s,
route 2,262 s, eco_fast_test 815 s, eco_size 1,871 s, eco_slew 708 s, fill
379 s, each corner's Liberty model 47 to 48 s. C5's final netlist and its
final DEF (comment lines aside) have the MD5 of C4's, R11's and C2's
(``db0dcad2...`` for the netlist): the change of f123ac6 touches only the
views and the project's checks, and the flow repeats exactly. The pad
table from C5's DEF equals the committed one, the source path aside, and
``tests/check_floorplan.tcl`` on C5's final database finds no instance or
row in the empty corner.

At 20:19 the ``--release`` run F22 was started beside ``make signoff``'s
sign-off step on the same build, with its own ``--out``. 51 minutes later
the kernel's out-of-memory killer ended C5's sign-off process (8.1 GB
resident; the two sign-off processes and their DRC and LVS jobs had filled
the 47 GB), and ``make signoff`` ended with exit 2 at 21:27 once the
project's checks were done. The killed run's DRC and LVS jobs were stopped
by hand; F22 ran on.

Every project check of C5 passed, and each refused its bad input
(``build/flow/logs/own_checks.log`` of the clone, no make error)::

    scan-sim PASS: chains of 910 911 911 911 910 911 911 911 flops, 7410 scan flops with 124 spares, lengths measured, 5499 shifts at 25 MHz (zeros, a single one, 0011, a random load and its unload) matched at every flop and scan-out pad; one capture clock ... matched at all 7286 chain flops
    bist-sim PASS: BIST_STATUS 0x8000 by core cycle 5934 (estimate, behavioural SRAM models), failing macros: none, all 10 macros pass
    xsim PASS: rtl 0 unknown in 7857 samples; netlist 0 unknown in 7857 samples (14 outputs, 50 ns reset, 3000 cycles with SPI and random events)
    PASS utilization: 52.46% (68481 cells, 1045022 um2 over 1991965 um2 left by macros, 20 um halos and the corner; 52.88% of the rows), rule 52% within 1 point
    PASS spare_cells: 62 groups up to 81 um across, 1302 spares, 1.90% of 68481 cells (1.5% to 2.5%), farthest cell 173.1 um from every kind of a group (scan_en_tree_377 at 1321.0 1079.2), at most 200 um
    PASS decap: 0 empty gaps of 1.92 um or more (sg13g2_decap_4), 52854 sites empty or under fill, 71770 decap cells of 834417 um2, 35949 fill cells
    PASS tm2_spacing: 0 places under 5 um beside a line wider than 5 um over more than 50 um (255 TopMetal2 shapes, 191 wide) in build/flow/final.gds
    PASS top layer: no signal wire above Metal5
    func slow: PASS clk skew 0.227 ns over 6885 registers, limit 0.42 ns
    capture slow: PASS clk skew 0.227 ns over 7287 registers, limit 0.42 ns
    PASS clock tree at slow typ fast in func bist shift capture
    PASS views: three corners with their own voltage, temperature and SPEF capacitance scale, delays ordered slow > typical > fast

Refusals (same log): scan-sim fails on swapped flops, a cut chain and a
forced capture bit; bist-sim reads 0x8004 (A2 alone), 0x8020 (B1 alone)
and 0x8010 (B0 alone) with the three planted faults, and the two changed
collar copies of ``bist-sim-mutants`` miss their faults; xsim fails with
``irq`` forced unknown; and the physical checks fail on their broken
copies (57.71% utilization, 384.0 um to a spare group, 5 decap gaps, one
TM2.bR place, net ``_00002_`` above Metal5, clk skew 3.358 ns, and the
fast view with typical delays and a nominal SPEF).

F22: the release bars on C5's build
-----------------------------------

``signoff run signoff/ppmrx_chip.toml --release -D flow=build/flow --out
build/signoff/release`` in C5's clone at f123ac6, from 20:19 to 22:04
(1 h 45 min, beside C5's sign-off step and then beside F21), item by item::

    PASS  lock         2 of 2, 0 s
    PASS  design       14 of 14, 4 s
    PASS  size         2 of 2, 20 s
    PASS  structure    7 of 7, 64 s
    PASS  antenna      1 of 1, 100 s
    PASS  placement    3 of 3, 384 s
    PASS  equiv        6 of 6, 523 s
    PASS  bench        17 of 17, 691 s
    PASS  parasitics   3 of 3, 905 s
    PASS  grid         11 of 11, 911 s
    PASS  electrical   37 of 37, 916 s
    PASS  slack        78 of 78, 942 s
    PASS  corners      18 of 18, 953 s
    PASS  crossings    15 of 15, 1007 s
    PASS  coverage     3 of 3, 1091 s
    PASS  clocks       32 of 32, 1292 s
    PASS  constrained  33 of 33, 1293 s
    PASS  exceptions   3 of 3, 1291 s
    PASS  sdc          44 of 44, 1294 s
    PASS  power        5 of 5, 2277 s
    PASS  gatesim      24 of 24, 2312 s
    PASS  macros       23 of 23, 2547 s
    FAIL  routing      5 of 6, 2842 s
            fail top_layer: 39 nets above Metal5: clk on TopMetal2 at 1259.000 105.000 um, evt_clk on TopMetal2 at 105.000 1377.000 um, ... and 34 more
    PASS  ir           2 of 2, 2990 s
    FAIL  mutants      1 of 2, 3112 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  lvs          29 of 29, 3214 s
    PASS  drc          3 of 3, 4169 s
    PASS  rtl          6 of 6, 6274 s
    PASS  goals        5 of 5
    PASS  record       18 of 18
    N/A   frozen, rebuilt, levels, faults
    SIGNOFF FAIL ppmrx_chip (not signed off): 28 passed; failed: mutants, routing; not applicable: frozen, rebuilt, levels, faults

Figures: setup +0.184 ns (func and bist, slow;
``u_slot_binner.slot_end[1]`` to ``scan_begin[18]``), hold +0.004 ns
(fast, B0 ``A_BIST_ADDR[8]``) and +0.038 ns (slow), port skew 0.049 ns,
clock-pin slew 67 ps at typical, power 91.6 mW (clock 26.8 mW, pads
28.8 mW), drop VDD 6.43 mV and VSS 4.46 mV (0.54% and 0.37% against
1.6%), die 7,083,050 um2, cell area 1,045,022 um2, 49,182 logic cells,
coverage 99.1% of lines and 97.8% of branches, bench 3,742 cycles an
iteration and 22,452 a codeword with 6 iterations: those of F19 on C4,
VSS drop 0.01 mV aside. The routing item was tried again for the
'tool:' row with the same 39 signal ports at their bond pads, and the
mutant draw gave the same 24 of 30 (16 of 20 in control).

F21: C5's sign-off step, run again
----------------------------------

``signoff run signoff/ppmrx_chip.toml -D flow=build/flow -j 8`` in C5's
clone, the command of ``make signoff`` with the cores pinned, from 21:10
to 23:17 (2 h 7 min; F22 beside it until 22:04), on the build that C5's
flow wrote::

    PASS  lock         2 of 2, 0 s
    PASS  design       14 of 14, 5 s
    PASS  size         2 of 2, 25 s
    PASS  structure    7 of 7, 61 s
    PASS  placement    3 of 3, 512 s
    PASS  antenna      1 of 1, 598 s
    PASS  equiv        6 of 6, 1042 s
    PASS  grid         11 of 11, 1734 s
    PASS  bench        17 of 17, 1734 s
    PASS  crossings    15 of 15, 1748 s
    PASS  coverage     3 of 3, 3294 s
    PASS  lvs          29 of 29, 3143 s
    OPEN  routing      5 of 6, 3220 s
    PASS  parasitics   3 of 3, 3449 s
    PASS  electrical   37 of 37, 3451 s
    PASS  slack        78 of 78, 3460 s
    PASS  corners      18 of 18, 3462 s
    PASS  power        5 of 5, 3580 s
    PASS  clocks       32 of 32, 4048 s
    PASS  constrained  33 of 33, 4048 s
    PASS  exceptions   3 of 3, 4048 s
    PASS  sdc          44 of 44, 4048 s
    PASS  macros       23 of 23, 4386 s
    PASS  ir           2 of 2, 4393 s
    PASS  gatesim      24 of 24, 4461 s
    OPEN  mutants      1 of 2, 5697 s
    PASS  drc          3 of 3, 6983 s
    PASS  rtl          6 of 6, 7601 s
    PASS  goals        5 of 5
    PASS  record       18 of 18
    N/A   frozen, rebuilt, levels, faults
    SIGNOFF OPEN ppmrx_chip (not signed off): 28 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults

Its figures equal F22's: setup +0.184 ns, hold +0.004 ns (fast) and
+0.038 ns (slow), port skew 0.049 ns, clock-pin slew 67 ps, power
91.6 mW, drop VDD 6.43 mV and VSS 4.46 mV (8.0 and 5.6 mV at 1.25 times),
mutants 24 of 30 and 16 of 20, the routing item with the same 39 signal
ports at their bond pads. The record check compared its figures with
``runs/signoff.csv`` within 2% (18 of 18), so the file is unchanged.

Still open: the two rows of ``signoff/pending``. Left alone: the one net
at 200.14 in the stricter antenna deck (AS1).
