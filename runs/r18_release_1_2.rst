Release 1.2: intake throughput, window scan, dead time, DECODED, MISS_LIMIT and the reset pins
==============================================================================================

Runs st (throwaway stress streams on the front-end bench), P18a to P18c
(``make place`` at three steps of the RTL), R18 (the flow to the filled GDS
and views at d9d3c76, then the capacitance session of 3e80821), F28 and F29
(sign-off of R18), 2026-12-28; R19 and R20 (the flow on a new machine,
before and after the clock tree's test-mode pass), F30 and F31 (sign-off of
R20), mut, h1 and so4 (the mutant score, and the bench cases that catch
mutants 18 and 27), ci25 (CI on a clean clone), R21 and F32 (the layout
rebuilt from an empty build folder and its whole sign-off), ci26, lp1
(the latch paths of shift and capture on R21) and C9 (``make signoff`` on
a clean clone), 2026-12-29.

Release 1.1 driven at its pins with legal input lost events, overran the
window scan, erased slots again 2^24 units after a dead-time report, counted
codewords at the decoder rather than at the output FIFO, kept lock past a
lowered ``MISS_LIMIT`` and promised ``rst_n``-to-pin figures that no path
met. These change the RTL and the constraints, so release 1.2 is a new
layout from the current RTL (release 1.1's RTL and model, folded into
``rtl/`` and ``model/`` at f32c387, with the mends below).

Event FIFO overflow
-------------------

The binner closed one slot a cycle and took an entry in the same cycle only
when it lay in the next slot. An entry without an event stands for
``R - 1024``, so after a dark gap an event closes 13 to 26 slots at 20 ns
one a cycle while the photons behind it wait, and with a mode armed every
close near a frame or marker end took three cycles. On the worst legal
stream at ``W = 80``, bursts of b events with one stamp and a jump of b/2
slots, that mechanism needs ``1.5 b - 1`` cycles against the ``1.18 b``
that arrive, so no FIFO depth holds them.

The binner now keeps the ends of the next five slots, closes up to four
slots a cycle and takes the entry into the slot after them. Each close
cycle writes one entry (the first slot and the erasure of up to three
empty ones) to a queue of eight, from which the frame position takes one
slot a cycle. A change close waits for that queue only while unlocked or
when a marker end is queued, and with a mode armed only the exact
frame-end and marker-end closes take the change path. The FIFO grows from
16 to 32 entries, read from even and odd halves. The specification
(Binner throughput) derives the margin, ``1.125 N + 7`` cycles for N
entries against ``1.181 N``, and the 21 entries that the longest wait
needs.

Stress streams on the front-end bench, peak entries held between the FIFO
and the binner (a monitor in a throwaway copy of the bench), slot trace
against the model:

.. list-table::
   :header-rows: 1

   * - stream
     - events a cycle
     - release 1.1
     - release 1.2
   * - order 4, W 80, 5 photons a pulse (case A)
     - 0.63
     - overflow, peak 24
     - peak 6, trace equal
   * - order 32, W 80 and 90, first event 900 units late (case B)
     - 0.02
     - overflow
     - peak 9 and 8
   * - order 8, W 80, 4 photons, mode armed while locked (case C)
     - 0.25
     - overflow, peak 22
     - peak 9
   * - order 8, W 80 to 160 at an armed frame
     - 0.19
     - not run
     - peak 9
   * - bursts of 4, 20 and 26 events with one stamp
     - 1.00
     - overflow
     - peak 5, 7 and 7
   * - order 32, 6 photons, delays swinging 1,024 units, armed
     - 0.09
     - overflow
     - peak 16

The lasting cases are in ``tests/unit/frontend`` (``pulse5_o4``,
``spread_o32``, ``armed_o8``, ``burst4``, ``burst20``), each failing on
release 1.1 with ``event FIFO overflow (STATUS bit 4)`` and passing now.

Window scan after a width change
--------------------------------

``phase_histogram`` scanned the larger of NB and the bins touched since the
last clear, while ``mode_control`` set the deadline from the new NB, so the
close at the deadline waited for the results. The scan now reads the NB
bins of the window's width and then clears the bins above them from both
ports, two a cycle, while the estimates are computed: read and clear end
within NB + 100 cycles. ``mode_control`` takes the order and width of the
window's last slot, also when a mode applies at that close. ``scan_width``
(494 to 131 units and back) failed on 1.1 with an overflow and 59 cycles
of stalled closes.

Dead time, DECODED, MISS_LIMIT
------------------------------

* The blind interval now ends at the first close whose middle is past it,
  in the RTL and in the model, so it cannot match 2^24 units later.
  ``dead_wrap`` (order 4, W 600, one report) lost lock 4.19 ms after the
  report on 1.1.
* ``DECODED`` and ``IRQ_STATUS`` bit 5 count ``output_port``'s acceptance of
  a codeword's last word (``codeword_pushed``) instead of the decoder's last
  pass. ``core_decoded`` failed 6 of 26 checks on 1.1. The top-level
  bench's ``output`` run had the 1.1 behaviour built in (``codeword of frame
  4 received, expected frame 3`` on the new RTL);
  ``tb/patches/50_decoded_at_fifo.patch`` follows the interface.
* The miss count drops lock at or above ``MISS_LIMIT - 1``.
  ``miss_lowered`` and ``miss_zero`` kept lock to the fifth miss on 1.1.

The reset pins
--------------

The route from ``rst_n`` through the reset synchronizer's clear, the reset
tree and each output register's clear measured 9.3 to 12.6 ns at the slow
corner on the placed database, the 16 mA pad about 3.5 ns of it. An
``sg13g2_and2_1`` at each of the four pads now takes ``rst_n`` from its
input pad, and ``constraints/common.sdc`` bounds ``rst_n`` to their bond
pads at 8 ns, the ceiling for an asynchronous path. A first form turned
OpenSTA's clear arcs on in the mode constraints and cut every other
register's clear with false paths. Its early sign-off run failed:

    fail crossings/func: clk to evt_clk: no bound on the paths to u_core.u_evt_intake.capture_data[3]$_DFF_PN0_/SCD, ... and 600 more

``make check-reset-out`` turns the arcs on in a session of its own and
times each gate's path against the bound, with the register's route beside
it. On the placed database (P18c):

.. list-table::
   :header-rows: 1

   * - corner
     - through the gates
     - through the registers' clears
   * - slow
     - 5.756 to 6.156 ns
     - 9.264 to 12.577 ns
   * - typical
     - 3.508 to 3.726 ns
     - 5.566 to 7.664 ns
   * - fast
     - 2.436 to 2.574 ns
     - 3.734 to 5.177 ns

Placement
---------

``make place`` (slow corner, placement parasitics, ideal clocks):

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - setup WNS
     - cell area
     - worst endpoint
   * - P18a
     - 3fb71ca, 24-bit close tests
     - -0.108 ns
     - 998,771 um2 (50.5%)
     - ``slot_end1`` to ``blind_end`` through the take
   * - P18b
     - scan and DECODED merged, 18-bit close tests, banked FIFO read
     - +0.035 ns
     - 974,445 um2 (49.3%)
     - the binner's timed queue
   * - P18c
     - d9d3c76, reset gates and bound
     - +0.198 ns
     - 972,972 um2 (49.2%)
     -

The binner's close tests use 18-bit differences (an entry's time lies
within 2^14 units of R and the grid within a slot of an earlier entry, so
the order is exact for any stream) and its erasure tests 13-bit ones (an
open interval lies within 4,096 units of every middle tested). Sign-off's
size check counts 52,094 logic cells, buffers and ties aside, in the
synthesis of release 1.2 (F32) against 49,140 in 1.1's (F27), 2,954 more.
The synthesis unit table (``synth_units.txt``, buffers aside, 52,456 in
all) gives the binner 10,776 (1.1: about 7,700) and the intake 3,724
(1.1: about 1,850).

Layout R18 and the capacitance session
--------------------------------------

``make gds views`` from P18c's placement took 73.5 min; detailed routing
1,096 s with 0 violations. Sign-off F28 (``--record``) on it was stopped
after ``ir``, since ``electrical`` had failed on one pin:

    fail capacitance: u_core.u_c1.u_macro/A_DOUT[19] 77.4 fF (at most 64 fF)

The slew session resizes drivers, but a macro output pin cannot be
resized. ``flow/eco_cap.tcl`` (3e80821) is a new session after it: on the
slow extraction of the slew session's database it puts a buffer at each
macro output pin over its Liberty capacitance limit, next to the pin, and
routes the changed nets. On R18 it buffered that one pin in 350 s, with 0
routing violations and 0 antenna nets. F29, the whole sign-off with
``--record`` on the result, ended with its session after ``lvs``, and
everything it had judged passed but the two open rows (mutants, routing's
'tool:' row): setup +0.033 ns at slow, hold +0.013 ns at fast,
``electrical`` 37 of 37, ``lvs`` 29 of 29. Beside it, ``make
check-physical`` failed twice:

    FAIL utilization: 56.18% (73260 cells, 1119055 um2 over 1991965 um2 ...), rule 52% within 1 point
    shift slow: FAIL clk skew 0.482 ns over 7722 registers, limit 0.42 ns

Clock skew in test mode
-----------------------

The new machine had an empty build folder, so the flow ran again from
synthesis at 3e80821 (R19). Its tree stage showed where the test-mode skew
came from, with the registers behind each clock mux timed in shift mode at
slow on placement parasitics:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - earliest
     - mean
     - latest
   * - on ``clk``
     - 7,044
     - 6.529 ns
     - 6.615 ns
     - 6.712 ns
   * - behind the ``evt_clk`` mux
     - 590
     - 6.495 ns
     - 6.575 ns
     - 6.641 ns
   * - behind the ``spi_sclk`` mux
     - 78
     - 6.376 ns
     - 6.443 ns
     - 6.543 ns
   * - behind the ``out_clk`` mux
     - 10
     - 6.596 ns
     - 6.599 ns
     - 6.602 ns

The balancing sets each mux's test input from its functional input's
depth (A0 to X standing in for A1 to X), and the SPI domain came out one
delay step (0.17 ns) early. R19 was stopped in detailed routing. c913be3
adds a last pass to ``flow/cts.tcl`` that times test mode itself and puts
whole delay steps in front of a mux test input while its domain is half a
step or more ahead of the ``clk`` mean. On the same placement it put one
buffer in front of the SPI mux:

    [INFO FLW-0078] test mode: u_core.u_spi_clk_mux.u_mux 78 registers at 6.443 ns against clk's 7044 at 6.615 ns, 1 delay buffers
    [INFO FLW-0069] test mode after: u_core.u_spi_clk_mux.u_mux at 6.573 ns

R20 is ``make gds views`` at b2856fa, with synthesis to spares taken from
R19 (the same inputs) and the tree onward run again: cts 205 s, detailed
routing 1,213 s with 0 violations, the hold sessions 657 s, sizing
1,343 s, slew 515 s and capacitance 484 s (two ``u_c1`` output pins
buffered, ``A_DOUT[19]`` and ``[21]``, 0 antenna nets), 86 min from the
tree to the views. Final netlist MD5 ``09a195c2...``, final DEF
``fd8b206a...``.

Layout R21 on an empty build folder
-----------------------------------

The machine was replaced once more, and the build folder came back empty.
R21 is ``make gds views`` at 3ea9f97, whose flow inputs are those of
b2856fa, from synthesis on: 4,990 s in all, of which placement 222 s, the
tree 193 s, detailed routing 1,249 s (0 violations, 9 nets over the
antenna ratio left to the last session, as the flow intends), the hold
sessions 612 s, sizing 1,132 s, slew 423 s and capacitance 417 s. Its final
netlist (``09a195c2...``) and final DEF (``fd8b206a...``) have R20's
MD5, and its tree stage printed R20's
test-mode lines. R21 is therefore R20's layout, and figures of either
stand for both.

Sign-off F32
------------

F31, the whole sign-off with ``--record`` on R20, was still running when
the previous session ended; its verdict was not read, and its report went
with the machine. It had written ``runs/signoff.csv``. F32 is the same run
on R21 (``signoff run signoff/ppmrx_chip.toml -D flow=build/flow
--record``), with ``make -k netsim netsim-bad check-physical
check-physical-bad`` beside it, as ``make signoff`` runs them. It took
55 min (DRC clean 3,294 s in) and wrote the same 16 figures as F31:

    SIGNOFF OPEN ppmrx_chip (not signed off): 27 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record
    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    top_layer: 39 nets above Metal5: clk on TopMetal2 at 1259.000 105.000 um, evt_clk on TopMetal2 at 105.000 1377.000 um, ...

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, F32 on R21
     - release 1.1, F27
   * - setup, slow (func)
     - +0.055 ns, ``record_pending[0]`` to ``scan_begin[12]``
     - +0.184 ns
   * - hold, fast
     - +0.016 ns (``out_frame`` at its pin), +0.018 ns inside
     - +0.004 ns
   * - ``rst_n`` to ``irq`` against the 8 ns bound, slow
     - +2.187 ns
     - not bounded
   * - clock-pin slew at typical
     - 65.6 ps
     - 67 ps
   * - power on the workload, typical
     - 97.6 mW
     - 91.6 mW
   * - static drop, VDD and VSS
     - 6.97 and 5.14 mV
     - 6.39 and 4.47 mV
   * - logic cells (size check)
     - 52,094
     - 49,140
   * - codeword and iteration cycles (bench)
     - 22,448 and 3,742
     - 22,452 and 3,742
   * - coverage, lines and branches
     - 99.2% and 97.9%
     - 99.2% and 97.9%
   * - mutants, all and control
     - 25 of 30, 18 of 20
     - 25 of 30, 17 of 20

The five survivors are the hand-over mask (4), the histogram wrapper's
read flag never reset (8), the B0 port-B macro enable (11), the outer
decoder clock gate's test pin (20) and the window wipe's clear of its
touched-bin count (28), with the reasons in ``signoff/pending``. The
routing item lists the 39 signal ports at their bond pads, as in every
run since R6; the project's ``make check-top-layer`` passes on R21 and
refuses a segment moved to TopMetal1.

Every project check passed on R21 but utilization, and every refusal
failed as it should (``build/flow/logs/own_checks.log``):

    FAIL utilization: 56.18% (73244 cells, 1119120 um2 over 1991965 um2 left by macros, 20 um halos and the corner; 56.63% of the rows), rule 52% within 1 point
    shift slow: PASS clk skew 0.360 ns over 7722 registers, limit 0.42 ns
    PASS reset_out slow spi_miso  5.876 ns through u_reset_gate_spi_miso, bound 8.000 ns, slack  2.124 ns; through the register's clear 11.551 ns

Utilization is a miss, listed in ``signoff/pending`` as the project's row
``check-util``. Release 1.2's synthesis has 2,954 logic cells more than
1.1's, for the binner and FIFO that legal streams need, and the die
outline is held by the locked limits at 7,068,000 to 7,098,000 um2, so
the rows are those that 1.0 filled to 52.46%. Neither the function nor the
outline was changed to meet the figure.

Mutants and CI
--------------

Run mut (``signoff run --only mutants`` at b2856fa) caught 23 of 30
mutants and 18 of 20 in control logic: three survivors lay in logic that
release 1.2 changed, mutants 18 (the event FIFO's second entry), 27 (the
marker end on the binner's change path) and 28 (the window wipe's clear of
its touched-bin count). The bench's cases ``fifo_dense`` and
``armed_drop`` (c3bec11) catch 18 and 27 (run h1 on hand-made copies;
"Verification plan", section Mutants, quotes the failing lines), and so4
then read 25 of 30, as F32 did. Mutant 28 changes nothing at the pins: a
later wipe zeroes bins that already read 0 and ends before counting
starts again.

ci25, ``.ci/run`` on a clean clone of 3ea9f97 with an empty ``HOME``,
printed ``ci: 31 passed, 0 failed`` in 579 s.

ci26, the same on a clean clone of 1a18860 (R21 and F32's records and
documents), printed ``ci: 31 passed, 0 failed`` in 350 s.

Latch paths in shift and capture
--------------------------------

Sign-off reads 0 ns of setup at the scan and test input latches in shift
and capture, since their D pins borrow through the open latch. Run lp1
ran release 1.1's report script on R21 by hand (``env FLOW_DIR=build/flow
REPORT_MODE=shift openroad -no_init -exit eco/latch_paths.tcl``, then
``capture``), with the same figures in both modes:

    shift slow: 27 latches
    Endpoint: scan_in_latch_3 (positive level-sensitive latch clocked by clk)
    max time borrow                        20.102
    actual time borrow                      6.580
    u_core.u_evt_intake.capture_data[4]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   45.346   14.375   30.971 (MET)
    u_core.u_spi_slave.shift_out[0]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    7.670    6.991    0.679 (MET)

The stage after the latches has 30.971 ns of slack, and the worst path of
the ``rst_n`` bound 0.679 ns (1.1: 7.998 ns borrowed, 30.453 ns and
1.830 ns, run C8).

C9: make signoff on a clean clone
---------------------------------

``make signoff`` on a clean clone of fad618a (the flow inputs of 3ea9f97)
with an empty build folder and an empty ``HOME`` took 8,521 s: the flow
5,275 s, then sign-off with the project's checks beside it (DRC clean
3,231 s in). The final netlist and DEF have R21's MD5, every project
check gave R21's figures with every refusal failing, and ``record``
compared F32's figures:

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN ppmrx_chip (not signed off): 28 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults
    FAIL utilization: 56.18% (73244 cells, 1119120 um2 over 1991965 um2 left by macros, 20 um halos and the corner; 56.63% of the rows), rule 52% within 1 point

``make signoff`` exits 2, from ``make check-util``.

