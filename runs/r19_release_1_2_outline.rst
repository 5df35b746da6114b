Release 1.2 at its own outline
==============================

Runs R22 (``make gds views`` at the new outline), F33 (its sign-off), R23
(the ECO stages of 3756e8f on R22's routed database), F34 (sign-off of R23
with ``--record``) and lp2 (the latch paths of shift and capture on R23),
2026-12-30.

Release 1.2's logic grew on release 1.0's outline: on layout R21 the
standard cells filled 56.18% of the free core, against the 52% within one
point that the requirements ask for (Floorplan and modes). The locked
limits now hold the die at 7,290,000 to 7,385,000 um2.

Outline
-------

``flow/report.tcl`` with ``REPORT_STAGE=final`` on R21's final database
gave 1,119,120 um2 of standard cells (decap and fill aside) and
1,976,335 um2 of rows at 2,661.4 um. ``python3 flow/outline.py SUMMARY
2661.4``:

::

    standard-cell area               1119120 um2
    free core area needed            2152154 um2  (cell area / 0.52)
    macros, halos, cut rows          1514829 um2
    free core area at 2661.4 um      1976335 um2  (56.6% used)
    die edge from the rule            2710.6 um
    die area from the rule           7347238 um2

``die_size`` in ``flow/config.tcl`` became 2,710.6 um (7,347,352 um2, in
the locked band). ``flow/macros.tcl`` derives the macro places from the
core edges, the corner and the four gaps, so the rows and columns keep
1.0's order; the room the larger core adds goes to the decoder band (both
columns), the south arm between B1 and C0 and the east side of the A
rows ("Seafloor-PPMRX specification", section Floorplan). The supply feed
points of sign-off's ``[power]`` moved with the pads; ``flow/power_sources.tcl``
prints them from the power-grid database.

R22 and F33
-----------

R22 ran the flow from the floorplan on (synthesis unchanged), 5,100 s:
place 223 s, clock tree 251 s, routing 1,299 s with 0 violations, the four
hold sessions 688 s, sizing 1,079 s, slew 482 s, capacitance 379 s (four
C1 outputs buffered), fill 268 s. ``make check-util``: 51.55%.

F33 (``signoff run --record`` on R22) gave::

    SIGNOFF FAIL ppmrx_chip (not signed off): 25 passed; failed: slack, electrical; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_a2.u_macro/A_BIST_ADDR[7] 0.689 ns (at most 0.5952)
    fail hold/func/slow_1p08V_125C: -0.054941 ns (at least 0), u_core.u_decoder_core.c0_din[12]$_DFFE_PN0N_/Q to u_core.u_c1.u_macro/A_DIN[12]; 1 of 16965 endpoints miss, by 0.05494 ns in all
    fail output_hold/func/fast_1p32V_m40C: -0.024678 ns (at least 0), u_core.u_output_port.out_frame$_DFF_PN0_/Q to out_frame; 1 of 11 endpoints miss, by 0.02468 ns in all

(the same slew and hold lines in every mode). The three causes, read from
the slew session's log and sign-off's reports:

* The BIST address net runs to all ten macros; on the larger core the
  slew session sized its driver to the largest buffer and A2's pin still
  read 0.689 ns on the extraction (FLW-0103). Four more macro inputs were
  left over the 85% share the same way.
* The slew session sized the driver of C1's ``A_DIN[12]`` from 0.556 ns
  to 0.288 ns of slew, which made the path 0.055 ns too fast for the
  macro's hold at slow; no hold repair followed it.
* ``out_frame`` is timed against ``out_clk`` at its own pin. Its data path
  runs through a ``sg13g2_buf_8`` that repair put on the long wire to the
  pad; the fast hold session read 0.002 ns and left it (RSZ-0064), and
  sign-off read -0.025 ns.

ECO stages and R23
------------------

Three commits change the ECO stage (specification, section Routing and
ECO): the capacitance session (6b423c2, cff0600) also gives each macro
input pin over the slew share a ``sg13g2_buf_4`` of its own, repairs hold
at slow on the same extraction and repairs antennas in rounds; a session
at fast repairs hold (``ECO_CORNER=fast``); and ``flow/eco_out.tcl``
(3756e8f) steps the strongest buffer on an output port's data path down a
ladder of buffers and delay gates until the port has 0.08 ns of hold in
the flow.

R23 is R22's build folder run forward with ``make gds views``, which
reran the stages from the capacitance session on. The capacitance session
buffered the four C1 outputs and five input pins (``A_BIST_ADDR[7]`` of A1
and A2 at 0.514 and 0.689 ns, ``A_BIST_EN`` of A2 and C0 at 0.537 and
0.679 ns, ``A_ADDR[6]`` of A3 at 0.571 ns), added one hold buffer (hold at
slow -0.06 to +0.04 ns in the flow), rerouted 86 nets and needed one
antenna round (``u_core.c0_din[11]`` at a ratio of 265). Its first try
stopped on that net, before the antenna rounds were added, and it ran
1,447 s beside a clean-clone run that was stopped. The fast hold session
found nothing to change (worst 0.00 ns, RSZ-0064 on ``out_frame``). The
output-hold session took ``out_frame`` from 0.002 to 0.117 ns at fast by
stepping ``wire24618`` from ``sg13g2_buf_8`` to ``sg13g2_buf_1`` (505 s
with its route). Final netlist MD5 c253bcb8..., DEF 8033174e....

R23's summary (``flow/report.tcl``): 73,169 standard cells of
1,117,044 um2, 51.9% of 2,150,831 um2 of rows; ``flow/outline.py`` on it
gives 2,709.9 um, so the outline is the rule's.

Sign-off F34
------------

``signoff run signoff/ppmrx_chip.toml -D flow=build/flow --record`` on
R23, 64 min, with the project's checks beside it::

    SIGNOFF OPEN ppmrx_chip (not signed off): 27 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record

Every slack item passed (78 of 78) and every slew and capacitance item
(37 of 37). Worst paths::

    setup func slow   +0.147 ns  u_slot_binner.slot_end1[9] -> u_slot_binner.record_pending[5]
    hold  func fast   +0.013 ns  u_slot_metric.mw_din[0] -> u_a1.u_macro A_DIN[32]
    hold  func fast   +0.052 ns  u_output_port.out_data[6] -> out_data[6] (against out_clk at its pin)
    hold  func slow   +0.043 ns  u_slot_metric.mw_din[31] -> u_a1.u_macro A_DIN[63]

Further: ``rst_n`` to ``irq`` against the 8 ns bound +2.303 ns at slow;
port skew 0.093 ns (``clk`` in shift and capture), 0.077 ns (``evt_clk``);
clock-pin slew 69.1 ps at typical; power 97.04 mW at typical on the
workload (28.8 mW in the pads); static drop VDD 9.53 mV (0.794%), VSS
5.17 mV (0.431%); DRC clean 3,624 s in; LVS 29 of 29; equiv and rtl 6 of 6
each; coverage 99.2% of lines and 97.9% of branches; bench 22,448 codeword
and 3,742 iteration cycles, 6 iterations; mutants 25 of 30 (control 18 of
20). The 16 figures were written to ``runs/signoff.csv`` (hold 0.0126 ns,
cell area 1.117e6 um2, wire length 3.7597e6 um, power 97.043 mW). Routing's
top-layer item lists the same 39 signal ports at their bond pads.

Project checks on R23
---------------------

Every check passed and every refusal failed as required (``make -k
netsim netsim-bad check-physical check-physical-bad``): utilization 51.55%
(1,117,044 um2 over 2,166,737 um2; the refusal's 10% more cell area read
56.71%), spares 1,407 in 67 groups, 1.92%, farthest cell 181.6 um; 0 decap
gaps (79,636 decap cells); TopMetal2 spacing 0 places in 257 shapes; no
signal wire above Metal5; clk skew 0.251 ns at slow in every mode, worst
tree pin 86.7 ps at typical; views in order; ``rst_n`` to the four pads
5.343 to 5.741 ns at slow, 3.041 to 3.268 ns typical, 2.042 to 2.198 ns
fast; scan chains of 965 and 966 flops, 5,829 shifts and one capture
matched; ``BIST_STATUS`` 0x8000; no unknown output.

lp2: ``eco/latch_paths.tcl`` by hand on R23 at slow, in shift and in
capture: the worst latch, ``test_in_latch_evt_data5``, borrows 6.330 ns
of 20.342 ns; the stage after the latches has +31.592 ns
(``u_evt_intake.capture_data[5]``), and the worst ``path delay`` group
path, to the reset pins of ``u_spi_slave``'s registers, +1.727 ns.

Not run
-------

``make signoff`` on a clean clone was started three times (at 3c33571,
6b423c2 and cff0600) and stopped each time when the flow under it had to
change: F33 failed, the capacitance session stopped on an antenna, and the
fast hold session left ``out_frame`` as it was. It has not run to its end
on the flow of 3756e8f.
