Release 1.1: make signoff on a clean checkout
=============================================

Runs C8 (``make signoff`` on a clean clone of 002432b, with an empty build
folder and an empty ``HOME``) and F27 (the sign-off of the ECO'd die inside
it), 2026-12-27, 18:11 to 22:34 UTC, alone on the machine but for ci22 in
its first 15 minutes.

A first try at c156358 stopped at once: ``No rule to make target
'build/flow/final.def', needed by 'build/flow/stream.gds'``.
``flow/final.tcl`` writes ``final.def`` beside ``final.odb``, and the 1.1
target names ``final.gds`` before anything that builds ``final.odb``.
Release 1.0's ``make signoff`` named ``final.odb`` first, and E2 started
with a filled ``build/flow``, so neither met it. 002432b gives
``final.def`` its own rule after ``final.odb`` (a recipe that fails if
the file is missing). ``make -n signoff`` on an empty build folder then
resolved the whole chain, and C8 ran at that commit.

What ran
--------

One ``make signoff``: release 1.0's flow from synthesis to its filled GDS,
then the patched copy, the patched RTL's synthesis, the ECO stage on 1.0's
final database, the ECO'd die's GDS and views, ``signoff run
signoff/ppmrx_chip_eco1.toml`` (F27) and, beside it, ``make -k eco-checks
eco-checks-bad``. Stage times from ``build/flow/stage_times.txt`` and
``build/eco1/flow/stage_times.txt``:

.. list-table::
   :header-rows: 1

   * - part
     - C8
     - earlier
   * - 1.0 flow to filled GDS (place 313 s, cts 422 s, route 2,524 s,
       eco_fast_test 883 s, eco_size 1,798 s, eco_slew 794 s, fill 473 s)
     - 2 h 8 min (to 20:20)
     - 2 h 34 min to the views in C7
   * - ECO stage (``eco1``), stream, seal ring, fill
     - 1,183 s, 15 s, 8 s, 449 s
     - 1,181 s for the ECO stage in E2
   * - patched synthesis and views
     - 77 s and 3 min
     -
   * - sign-off F27 with the project's checks beside it
     - 1 h 41 min (from about 20:52, when the views were written, to 22:34; DRC clean 6,086 s in)
     - 1 h 38 min in F26
   * - whole ``make signoff``
     - 4 h 22 min
     - estimated 4 h 40 min from C7's and E2's times

Identity with the earlier builds
--------------------------------

.. list-table::
   :header-rows: 1

   * - file
     - C8
     - against
   * - ``build/flow/final.v`` (1.0)
     - MD5 ``db0dcad2...``
     - C6's and C7's
   * - ``build/flow/final.def`` (1.0, comment lines aside)
     - MD5 ``0d6f07bf...``
     - C6's and C7's
   * - ``build/flow/final.gds`` (1.0, the date fields of the library and
       structure records zeroed)
     - MD5 ``94ac3eb6...``
     - C7's
   * - ``build/eco1/flow/final.v`` (1.1)
     - MD5 ``21739f11...``
     - E1's and E2's
   * - ``build/eco1/flow/final.def`` (1.1, whole file; it has no date line)
     - MD5 ``a93de9c9...``
     - E1's and E2's
   * - ``build/eco1/flow/final.gds`` (1.1, dates zeroed as above)
     - MD5 ``02891c68...``
     - E1's

Without the date fields zeroed, the GDS files differ only in their
SHA-256, which sign-off records under ``inputs``. Of F27's 38 inputs, only
the ECO'd GDS differs from F26's. ``runs/r16_eco_run_without_soft_reset.rst``
quoted ``b147d8ba...`` as the DEF's MD5 in E1 and E2. No hash of the file
that was tried here gives that value (whole file, or without comment or
date lines). E1's, E2's and C8's DEFs all read ``a93de9c9...`` as whole
files, and they are equal byte for byte (``diff``).

Sign-off F27
------------

::

    PASS  frozen       13 of 13 items passed, 448 s
    PASS  equiv        6 of 6 items passed, 681 s
    PASS  bench        17 of 17 items passed, 777 s
    OPEN  routing      5 of 6 items passed, 1657 s
    PASS  gatesim      24 of 24 items passed, 1677 s
    OPEN  mutants      1 of 2 items passed, 1978 s
    PASS  lvs          29 of 29 items passed, 2378 s
    PASS  rtl          6 of 6 items passed, 5442 s
    PASS  drc          3 of 3 items passed, 6086 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN ppmrx_chip_eco1 (not signed off): 29 passed; open: mutants, routing; not applicable: rebuilt, levels, faults

Its 129 figures in ``report.json`` equal F26's, except
``rtl_simulation_s`` (25.0 s, F26 28.1 s). Record passes here, where it
was not applicable in F26 (``--record``) and failed in E2 (no row then). Setup
is +0.184 ns at slow in func and bist. Hold is +0.004 ns at fast and
+0.038 ns at slow. No cell was added, removed, moved or resized, and 10
nets were rerouted. Power is 91.6 mW and IR drop is 6.39 mV on VDD and
4.47 mV on VSS. Mutants: 25 of 30 and 17 of 20. The routing item lists the
same 39 signal ports at their TopMetal2 bond pads, so the 'tool:' row
stands after this further try with signoff 1.6d. The two open items are the
two rows of ``signoff/pending`` under ``ppmrx_chip_eco1``, each with its
figures.

The project's checks
--------------------

``build/eco1/flow/logs/own_checks.log``, printed at the end of ``make
signoff``::

    scan-sim PASS: chains of 910 911 911 911 910 911 911 911 flops, 7410 scan flops with 124 spares, lengths measured, 5499 shifts at 25 MHz ... matched at every flop and scan-out pad; one capture clock matched the Liberty evaluation at all 7286 chain flops and through the unload
    bist-sim PASS: BIST_STATUS 0x8000 by core cycle 5934 (estimate, behavioural SRAM models), failing macros: none, all 10 macros pass
    xsim PASS: rtl 0 unknown in 7857 samples; netlist 0 unknown in 7857 samples
    PASS utilization: 52.46% (68481 cells, 1045022 um2 over 1991965 um2 ...), rule 52% within 1 point
    PASS decap: 0 empty gaps of 1.92 um or more (sg13g2_decap_4), ... 71770 decap cells ...
    PASS tm2_spacing: 0 places under 5 um beside a line wider than 5 um over more than 50 um
    PASS top layer: no signal wire above Metal5
    func slow: PASS clk skew 0.227 ns over 6885 registers, limit 0.42 ns (bist, shift and capture the same)
    PASS clock tree at slow typ fast in func bist shift capture
    PASS views: three corners with their own voltage, temperature and SPEF capacitance scale, delays ordered slow > typical > fast
    PASS spare_cells: 3 used, tie cells without loads 0, 1299 spare cells left, 1.90% of 68481 cells (1.5% to 2.5%, 1.0 1.90%); 62 of 62 groups complete, farthest cell 173.1 um ... (1.0 173.1 um)
    PASS masks: only Metal2, Metal3, Metal4, Via1, Via2, Via3 changed; 9 layers changed, 51 unchanged, 371 s
    latch paths shift slow: borrow 7.998 ns of 20.498 ns at the worst latch; stage after the latches: u_core.u_evt_intake.capture_data[3]$_DFF_PN0_/D 30.453 ns

Every refusal failed its bad input as in E1 and E2. Among them: scan-sim
on broken chains and a planted capture fault, bist-sim with the three
planted SRAM faults, each located in its own macro (0x8004, 0x8020,
0x8010), the BIST runs on the RTL with each fault hook changed, and xsim with an unknown
``irq``. The physical refusals failed too: utilization 57.71%, 5 decap
gaps, a TopMetal2 spacing, a net on TopMetal1, clk skew 3.358 ns, a macro
clock pin outside its window, a wrong SPEF scale, unordered view arcs,
``FAIL spare_cells: 4 used`` for a spare left half tied, and ``FAIL masks:
Metal5 67/0 changed``. ``make`` ended without an error line.

Not run
-------

No ``signoff run signoff/ppmrx_chip_eco1.toml --release`` was made. Under
the release bars the two open rows would fail, as F23's did for 1.0.
``make eco-image`` is outside ``make signoff``. The committed picture was
drawn from E1's final DEF, which is equal to C8's.
