Release 1.1: RUN set again without an intake soft reset, as a metal-only ECO
============================================================================

Runs hb (bench and model on 1.0's RTL and on the patched RTL), E1 (the ECO
stage on release 1.0's final database, the build of C7 at ab73963, whose
netlist and DEF have C6's MD5) and F26 (sign-off of the ECO'd die with
``--record``), 2026-12-27, at d511390 and the commit of this record.

The case for the change
-----------------------

Release 1.0's integration notes list as a known limit that clearing
``CONTROL.RUN`` stops the intake while the time base keeps its reference,
so the host must write ``SOFT_RESET`` bit 0 before it sets ``RUN`` again.
We ran 1.0's RTL through the sequence that the notes leave out, with 1.0's
``softreset`` case (order 16, 20 ns slots, a clean channel) and an
observation run in a scratch copy of 1.0's bench (not kept): lock, take two
codewords, clear ``RUN`` in frame 3, wait, set ``RUN`` with no other write,
then read ``STATUS``, ``FRAME``, ``DECODED``, ``DROPPED`` and ``METRIC``
every 35 us and compare every codeword with the transmitted frames.

.. list-table::
   :header-rows: 1

   * - pause
     - codewords after the pause
     - lock
     - relock
   * - 2.18 us
     - all right
     - held; ``STATUS`` bit 4 (FIFO overflow) set and kept, ``METRIC`` drifts
       from 0x001f to 0x0011
     - not lost
   * - 6.18 us
     - codewords 3 and 4 match no frame (481 of 1,016 bits wrong)
     - high for 310 us, then falls
     - never, to the end of the stream 1.19 ms later
   * - 10.18 us
     - codewords 3 and 4 wrong (490 and 472 bits)
     - falls after 312 us
     - 469 us after ``RUN`` is set
   * - 30.18 us
     - codewords 3 and 4 wrong (481 bits each)
     - falls after 310 us
     - never
   * - 6.18 us, with ``SOFT_RESET`` bit 0
     - all right
     - falls at the write
     - 135 us after ``RUN`` is set

While the die decodes wrong codewords, ``lock`` stays high, ``FRAME`` and
``STATUS`` read as if nothing had happened, ``DECODED`` counts the wrong
codewords and ``DROPPED`` stays 0, so a host sees nothing for up to two
frames. The cause is the time base. Its reference advances 40 units for
each FIFO entry, and no entry is written while ``RUN`` is clear, so the
reference stops while the front end's stamps go on. Once ``RUN`` is set,
each event's offset is the pause modulo 32,768 units (8.192 us). Below
4.1 us the slots stay right but the offset is far beyond the 1,024-unit
spread that the intake is built for. Above it the events fall behind the
open slot, or the frame position is off by whole periods, and lock is lost.

The change
----------

A ``CONTROL`` write that clears ``RUN`` while it is set starts an intake
soft reset exactly as a ``SOFT_RESET`` write of bit 0 does (16 core cycles,
not restarted by a second request). In ``reg_file`` the start of the
intake pulse becomes
``(write_soft_reset & wr_data[0]) | (write_control & run & ~wr_data[0])``
(``eco/patches/10_rtl_reg_file.patch``). The model, bench and case patches
are described in ``doc/verification.rst`` (Release 1.1), and the behaviour
in "Seafloor-PPMRX interface", sections Event bus and Outcomes where
requests meet.

The logic patch as gates
------------------------

In 1.0's netlist the active-low start is the output of ``_82_`` (an
inverter after ``_81_``, a NOR2 of ``~wr_data[0]`` and
``~write_soft_reset``), read by two cells: ``_242_`` (A2, the load of
``intake_count[4]``) and ``_85_`` (A, the D input of ``intake_rst``). The
ECO builds the new start from two nets that 1.0 already has, ``_92_``'s
output (``~write_control``) and ``_74_``'s (``~write_soft_reset``)::

    eco1_write_control  = INV(~write_control)                       spare_60_sg13g2_inv_1_0
    eco1_clear_run_n    = NAND2(eco1_write_control, run)            spare_60_sg13g2_nand2_1_0
    eco1_intake_start_n = MUX2(S = wr_data[0],                      spare_60_sg13g2_mux2_1_0
                               A0 = eco1_clear_run_n, A1 = ~write_soft_reset)

``_242_``/A2 and ``_85_``/A move to ``eco1_intake_start_n``. With
``wr_data[0]`` set the multiplexer gives 1.0's start, and with it clear the
start is ``write_control & run``. ``_82_``'s old output net had no load
left and was removed, so ``_82_`` drives nothing and ``_81_`` feeds only
``_82_``. Both stay in place, as every cell does. ``eco/eco1.tcl`` checks
each of these cells and connections in the start database before it edits
anything, and stops if one differs; these guards have not been tried on a
database that differs.

Spare cells and routing
-----------------------

The stage takes the group nearest to the centre of the seven cells that the
patch joins, among the groups whose inverter, NAND2 and multiplexer are all
unused: group 60, 63.7 um from that centre.

.. list-table::
   :header-rows: 1

   * - spare
     - place (um, centre)
     - pins
   * - ``spare_60_sg13g2_inv_1_0``
     - 2277.84, 1789.83
     - A ``_35160_``, Y ``eco1_write_control``
   * - ``spare_60_sg13g2_nand2_1_0``
     - 2273.28, 1797.39
     - A ``eco1_write_control``, B ``u_core.run``, Y ``eco1_clear_run_n``
   * - ``spare_60_sg13g2_mux2_1_0``
     - 2289.12, 1793.61
     - S ``u_core.wr_data[0]``, A0 ``eco1_clear_run_n``, A1 ``_35147_``,
       X ``eco1_intake_start_n``

Their inputs left the tie nets ``spare_60_tie_0_net`` and
``spare_60_tie_2_net``, which keep 5 loads each. Nine nets lost their wires
and were routed again: ``_35147_``, ``_35160_``, ``u_core.run``,
``u_core.wr_data[0]``, the two tie nets and the three new nets. The
incremental global route kept them on Metal2 to Metal4, and the detailed
router took them with 1.0's layer range, which it needs to read the Metal5
guides of the nets that kept their wires; it placed no wire above Metal4.
The detailed route took 20 min on 8 threads (a pass over the chip, as in
1.0's ECO sessions), ending with no violation, and ``check_antennas`` found
none. Stream, seal ring and fill are 1.0's scripts on the ECO'd DEF.

Masks
-----

``eco/compare_masks.py`` compares every GDS layer of the ECO'd die with
1.0's, after fill (472 s):

.. list-table::
   :header-rows: 1

   * - layer
     - shapes that differ
   * - Metal2, drawn and fill
     - 402 and 1,275
   * - Via1
     - 19
   * - Via2
     - 103
   * - Metal3, drawn and fill
     - 220 and 1,230
   * - Via3
     - 8
   * - Metal4, drawn and fill
     - 12 and 782
   * - Metal1, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2,
       Activ, GatPoly, Cont and every other layer (51 in all)
     - none

The fill differs only near the new wires and where a layer's coarse squares
followed its new density. Metal5 and the top metals get 1.0's fill again,
since fill on each layer follows only that layer's shapes. A copy with one
added Metal5 square fails the comparison.

Sign-off F26
------------

``signoff run signoff/ppmrx_chip_eco1.toml --record`` on E1, 1 h 38 min
with the project's checks and E2's ECO stage beside it::

    PASS  frozen       13 of 13 items passed, 453 s
    PASS  equiv        6 of 6 items passed, 241 s
    PASS  rtl          6 of 6 items passed, 5597 s
    PASS  gatesim      24 of 24 items passed, 1548 s
    PASS  lvs          29 of 29 items passed, 2787 s
    PASS  drc          3 of 3 items passed, 5895 s
    PASS  goals        9 of 9 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 2148 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    SIGNOFF OPEN ppmrx_chip_eco1 (not signed off): 28 passed; open: mutants, routing; not applicable: rebuilt, levels, faults, record

The goals give ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` at 0 and ``nets_rerouted`` at 10 (the nine routed nets
and ``_82_``'s removed one). Every frozen item passes: ports, pins, pin
order, outline, placement, base layers, clock tree, and Via4, Metal5,
TopVia1, TopMetal1, TopVia2 and TopMetal2 with 0 changes. The two open
rows are 1.0's, with 1.0's figures: the mutants draw and every verdict
equal F25's (only the first run to catch a mutant differs), and routing's
top-layer item lists the same 39 signal ports at their bond pads. Power
(91.6 mW), IR drop (VDD 6.39 mV, VSS 4.47 mV; 1.0 6.43 and 4.46 mV),
electrical (37 of 37) and antennas (none) pass. ``--record`` wrote the
``ppmrx_chip_eco1`` rows of ``runs/signoff.csv``.

Worst slack per mode, 1.0 against 1.1 (ns, from the slack items of F25 and
F26):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.0 (F25)
     - setup 1.1 (F26)
     - hold 1.0 (F25)
     - hold 1.1 (F26)
   * - func and bist, slow
     - +0.184
     - +0.184
     - +0.038
     - +0.038
   * - func and bist, typical
     - +3.133
     - +3.133
     - +0.014
     - +0.014
   * - func and bist, fast
     - +3.735
     - +3.735
     - +0.004
     - +0.004
   * - shift, slow / typical / fast
     - 0 (latch borrow)
     - 0 (latch borrow)
     - +0.038 / +0.014 / +0.005
     - +0.038 / +0.014 / +0.005
   * - capture, slow / typical / fast
     - 0 (latch borrow)
     - 0 (latch borrow)
     - +0.038 / +0.014 / +0.004
     - +0.038 / +0.014 / +0.004

Every worst path is 1.0's, since the patched endpoints are far from
critical. On sign-off's extraction the patched endpoints
(``intake_count[0]`` to ``[4]`` and ``intake_rst``) have at least 4.427 ns
of setup at slow and 0.243 ns of hold at fast (a ``report_checks`` session
on F26's database and SPEF, not kept as a script).

In shift and capture, sign-off reads 0 ns of setup at the D pins of the
scan and test input latches, which lend the tester's input time through
the open latch. ``make eco-latch-paths`` (``eco/latch_paths.tcl``, on the
ECO'd database with its slow views SPEF) gives the borrow and the stage
after the latches, the same in both modes::

    latch paths shift slow: borrow 7.998 ns of 20.498 ns at the worst latch; stage after the latches: u_core.u_evt_intake.capture_data[3]$_DFF_PN0_/D 30.453 ns
    latch paths capture slow: borrow 7.998 ns of 20.498 ns at the worst latch; stage after the latches: u_core.u_evt_intake.capture_data[3]$_DFF_PN0_/D 30.453 ns

The worst latch is ``test_in_latch_evt_data3``.

Project checks on the ECO'd database
------------------------------------

``make -k eco-checks eco-checks-bad`` on E1, beside F26: scan shift and
capture through the eight chains (910 and 911 flops, lengths unchanged),
BIST over SPI (``BIST_STATUS`` 0x8000) and the three planted faults each
flagged in its macro alone, the BIST collar changes missing them, the
four-state run (0 unknown), utilization 52.46%, decap, TopMetal2 spacing,
no signal wire above Metal5, the clock tree at every corner and mode (clk
skew 0.227 ns, worst tree pin 86.5 ps) and the views' corners. Each
refusal failed. The spares::

    PASS spare_cells: 3 used, tie cells without loads 0, 1299 spare cells left, 1.90% of 68481 cells (1.5% to 2.5%, 1.0 1.90%); 62 of 62 groups complete, farthest cell 173.1 um from every kind of a complete group (scan_en_tree_377 at 1321.0 1079.2), at most 200 um (1.0 173.1 um)
    FAIL spare_cells: 4 used, ... (refusal: a NAND2 of group 26 with one input on a signal net and the other on its tie)

The mask comparison and the latch report were run by hand with the same
commands before they joined ``make eco-checks``.

E2: the ECO part of make signoff
--------------------------------

To try the make path before a clean run, E2 is ``make signoff`` on a
clean clone of 22011d1 whose ``build/flow`` holds a copy of C7's 1.0 build,
dated after the checkout so that no 1.0 stage reruns. It ran the ECO stage
(1,181 s), stream, seal ring and fill, the patched copy, its synthesis, the
views and sign-off with the project's checks. Its ECO'd netlist and DEF
have E1's MD5 (``21739f11...`` and, for the whole DEF, ``a93de9c9...``;
this record first gave ``b147d8ba...`` for the DEF, which no hash tried
in ``r17_release_1_1_clean_run.rst`` reproduces), and
it chose the same spare cells.

E2 ran from 15:32 to 17:39 (2 h 7 min: the ECO stage, GDS, synthesis and
views in 33 min, then sign-off with the project's checks beside it, part of
it beside F26's last half hour and ci20)::

    SIGNOFF FAIL ppmrx_chip_eco1 (not signed off): 28 passed; failed: record; open: mutants, routing; not applicable: rebuilt, levels, faults

The one failure is ``record``: ``runs/signoff.csv has no row for
ppmrx_chip_eco1``, since F26's rows were committed after 22011d1. E2's 129
figures equal F26's but the bench's simulation time, so the record check
will pass on them. Every project check passed and every refusal failed, as
in E1, now with ``make eco-masks`` (``PASS masks: only Metal2, Metal3,
Metal4, Via1, Via2, Via3 changed``), its refusal (``FAIL masks: Metal5 67/0
changed``) and ``make eco-latch-paths`` inside ``make signoff``.

The clean run
-------------

E1, F26 and E2 started from the build of C7 (1.0's layout). The
``make signoff`` on a clean checkout of the ECO, which rebuilds 1.0 first,
is run C8 (4 h 22 min, sign-off F27), recorded in
``r17_release_1_1_clean_run.rst``.
