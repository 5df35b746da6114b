Routing's 'tool:' row tried again, closing guide read again, C7
================================================================

Run rt1, on C6's final database (commit 24b58fe, build folder of C6's
clone), 2026-12-27; then ci17, and C7 with its sign-off F25 at ab73963.

Why
---

The tool notes ask for every 'tool:' row to be tried again, and say that
'signoff help closing' was corrected after version 1.2. The installed
command still reports ``signoff 1.6d``, the version of every earlier try.

Run
---

``signoff run signoff/ppmrx_chip.toml --only routing --out
build/signoff/rt1`` in C6's clone, alone on the machine, 21 min 14 s
(1,271 s for the routing group). Tool lines:

    OPEN  routing      5 of 6 items passed, 1271 s
            fail top_layer: 39 nets above Metal5: clk on TopMetal2 at 1259.000 105.000 um, evt_clk on TopMetal2 at 105.000 1377.000 um, evt_data[0] on TopMetal2 at 105.000 366.000 um, evt_data[10] on TopMetal2 at 105.000 1744.000 um, evt_data[11] on TopMetal2 at 105.000 1836.000 um and 34 more [open: tool: ...]
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
    figures: wire_length_um=3.6964e+06

The list is the same 39 signal ports, each at its bond pad on TopMetal2,
as in r11route4, F19 and F21 to F24. C6's ``make check-top-layer`` found
no signal wire above Metal5 on the same database. The row stays a 'tool:'
row in ``signoff/pending``, its reason extended by rt1.

Closing guide
-------------

The corrected guide says to write each corner's timing view in a session
of its own, since with several corners loaded the fast view gets the slow
delays. The project's ``make views`` already runs ``flow/views_timing.tcl``
once per corner (``VIEWS_CORNER``, one OpenROAD session each, since
f123ac6), and ``make check-views`` refuses a fast view whose delays are not
below the typical ones; C6 passed it ("delays ordered slow > typical >
fast"). No flow input changed in this round.

Mutant 7 in test mode
---------------------

Survivor 7 was read a second time, for test mode (``a_read_pending`` of the histogram's macro wrapper never
reset). In test mode ``rst_n`` clears the flops directly, and ``clk`` need
not run while it is low, so the stale flop can load one ``a_dout`` into
``a_q`` at the first edge. The clear scan that starts after every reset
reads bin 0 two edges later and overwrites ``a_q`` before ``read_valid3``
lets ``phase_histogram`` use it. This was read from the RTL, not run; the
survivor stays listed in ``doc/verification.rst``.

C7: make signoff on a clean clone of ab73963
--------------------------------------------

``git clone /work/main /work/c7`` at ab73963 (rt1's record commit, which
changes only records, docs and pending reasons against 24b58fe), ``build``
a link to an empty folder, ``make signoff`` with ``HOME`` set to an empty
folder, from 05:55 to 09:53 (3 h 58 min, ``rc 0``), alone on the machine but
for ci17 (``.ci/run`` on a clean clone of ab73963 with an empty ``HOME``:
``ci: 31 passed, 0 failed``, 15 min) in its first stages. Stage times from
``build/flow/stage_times.txt``: place 445 s, cts 388 s, route 2,955 s,
eco_fast_test 1,099 s, eco_size 2,097 s, eco_slew 938 s, fill 379 s; the
flow reached the views after 2 h 34 min.

The final netlist and the final DEF (comment lines aside) have the MD5 of
C6's (``db0dcad2...`` and ``0d6f07bf...``). F25, the sign-off inside C7:

    PASS  drc          3 of 3 items passed, 5019 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN ppmrx_chip (not signed off): 28 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults

Of the 124 figures in ``report.json``, F25 and F24 differ only in
``rtl_simulation_s`` (25.4 s and 21.1 s); every timing report under
``timing/`` is byte for byte F24's. The project's checks in
``build/flow/logs/own_checks.log`` pass as in C6 (scan-sim, bist-sim,
xsim, utilization 52.46%, spares 173.1 um, decap, TopMetal2 spacing, top
layer, clk skew 0.227 ns in every mode, clock tree, views), and each
refusal fails its bad input as in C6.
