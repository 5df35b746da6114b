Verification plan
=================

The reference model (``model/ppmrx_model.py``) implements the specification
bit for bit, transmitter and channel included. ``tests/gen_cases.py`` runs it
for each bench run and writes the stimulus and the expected results into
``tests/cases/``. The top-level testbench (``tb/ppmrx_tb.sv``) drives the
pads of ``ppmrx_chip`` from those files, configures the die over SPI and
checks every decoded byte.

Case files
----------

Every file is read with ``$readmemh``, one hexadecimal word a line.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``RUN.cfg``
     - 32 words. 0 ``NEXT_MODE`` to apply before the stream starts, 1
       ``ITER_MAX``, 2 ``DEAD_TIME``, 3 ``SYNC``, 4 ``HIST_WINDOW``, 5
       ``CONTROL`` (written last, sets ``RUN``), 6 ``METRIC_SET``, 7 number of
       events, 8 number of expected bytes, 9 number of frames in ``RUN.frm``,
       10 number of mode changes N (at most 4), then N pairs from word 11:
       ``APPLY_AT``, ``NEXT_MODE``. Word 19 flags which estimate registers
       follow (bit 0 at the end of the stream, bit 1 the first estimates):
       ``SIGNAL``, ``BACKGROUND``, ``METRIC``, ``REC_MODE`` and ``PHASE`` at the
       end in words 20 to 24, and as the first estimates make them valid in
       words 25 to 29. The rest are 0
   * - ``RUN.evt``
     - one line an event: ``{gap[15:0], data[15:0]}``, where gap is the
       number of ``evt_clk`` cycles from the previous event (from the first
       ``evt_clk`` edge after ``RUN`` is written, for the first event), at
       least 1
   * - ``RUN.exp``
     - the bytes the model sends on the output port, in order, one a line,
       ``{frame, byte[7:0]}`` (bit 8 is ``out_frame``)
   * - ``RUN.frm``
     - the model's decoded 127 bytes of every transmitted frame, frame after
       frame, for runs in which a reset makes the set of sent codewords depend
       on timing
   * - ``RUN.est``
     - for the cases of release 1.2, the values that ``SIGNAL``,
       ``BACKGROUND`` and ``PHASE`` take in turn, from their reset value,
       one a window: ``{open, register, value[15:0]}`` with register 0, 1
       or 2 in bits 19:16 and bit 20 set for a window whose estimates the
       specification leaves open. cfg word 30 gives the number of lines

A mode change is armed by the testbench after ``lock`` rises and after the
previous change has applied: it writes ``NEXT_MODE``, ``APPLY_AT`` and
``APPLY_ARM``. The generator places the transmitter's mode change at the
same frame.

Testbench
---------

The testbench sees the die at its pads only. ``clk`` takes its period from
``+period_ns``. ``evt_clk`` starts at a random phase with a period of 10.001
to 10.005 ns, so its phase against ``clk`` drifts through every value in a
run. SPI frames run at 20 MHz with ``spi_sclk`` low at rest, start at a random
phase against ``clk`` and keep ``spi_cs_n`` high for at least 50 ns between
frames. ``spi_mosi`` carries random bits wherever the die must ignore it.

The stream follows these rules, which the generator shares:

* ``NEXT_MODE`` is written and armed before the other registers, and
  ``CONTROL`` last. The first gap counts from the first ``evt_clk`` edge after
  ``spi_cs_n`` rises at the end of the ``CONTROL`` write.
* Before that write, and while ``rst_n`` is low, the bus carries random
  events, which the die must ignore.
* ``RUN`` is cleared by a write whose last clock comes about 95 ``evt_clk``
  cycles after the last event. This stands for the model's 100 empty
  entries after the stream (``TAIL_CYCLES``), which close the last frame.
* The first access after ``rst_n`` is a frame whose ``spi_cs_n`` falls 25 ns
  after ``rst_n`` rises, with its first rising edge 25 ns later.

The output port is sampled on the falling edge of ``out_clk``, which gives
the values that a host takes at the next rising edge, since every change of
``out_valid``, ``out_frame`` or ``out_data`` must come at a rising edge of
``out_clk``. Every run checks, besides its own steps:

* ``out_clk`` is two ``clk`` cycles long, runs while ``rst_n`` is low and
  during soft resets and BIST, and the output pins change only at its rising
  edge. After each release of ``rst_n`` the one period that starts at the
  first ``clk`` edge may be three cycles long. If ``rst_n`` rises in the same
  time step as a ``clk`` edge, that period may start at either edge.
* A codeword is 127 consecutive valid bytes with ``out_frame`` on the first
  alone. Only a chip reset, an output soft reset or BIST may cut one.
* ``out_valid``, ``lock``, ``irq`` and ``spi_miso`` are low 1 ns after
  ``rst_n`` falls and stay low while it is low.
* ``spi_miso`` is low at every sample outside the 16 data bits of a read,
  and 20 ns after ``spi_cs_n`` rises.
* ``STATUS`` shows no event FIFO overflow at the end.

The workload, ``modestep``, ``lowlight``, ``late_clk``, ``spi`` and
``estimates`` runs compare every byte with ``RUN.exp``, and at the end read
the five estimate registers, which must equal the model's. The generator
checks that those values do not change if ``RUN`` clears 40 cycles earlier or
later. The runs with resets compare each
received codeword with ``RUN.frm``: it must equal a frame later than the
previous codeword's, and the next one unless a reset, BIST or lock gain came
between them. Where a step decides which frame comes next, the bench checks
that frame exactly. In these runs lock may fall only on a reset, BIST or a
forced search.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - steps and checks
     - frames
   * - ``test=workload``
     - order 32, 20 ns slots, an event in every ``evt_clk`` cycle, six
       iterations. Photons come from 6 signal photons a pulse and 0.5
       background photons a slot, every photon sent by the front end; every
       other cycle carries a dead-time report of zero length (``DEAD_TIME``
       0). Exact bytes, ``DROPPED`` 0, ``DECODED``
       equal to the codewords received. Prints the figures below and gives
       the activity for power
     - 5
   * - ``test=modestep``
     - order 32 to 16 to 4 at 20 ns slots through agreed frame numbers. Each
       change is armed after lock and after the previous one, with
       ``STATUS`` bit 10, ``APPLY_ARM``, ``FRAME`` and ``MODE`` checked. Exact
       bytes
     - as generated
   * - ``test=resets``
     - an output reset on a codeword on the port (lost), a decoder reset just
       after the next hand-over (lost, ``STATUS`` idle with no buffer owned),
       an intake reset while the decoder is busy (its codeword still sent,
       ``lock`` low within 12 cycles, estimates invalid, ``FRAME`` 0,
       ``MODE`` kept), then ``rst_n`` for 200 ns while decoding, with every
       reset value read in the first frames after it. Lock after each start
       no sooner than one histogram window and no later than a window, a
       frame and a marker
     - 11
   * - ``test=reset_min``
     - ``rst_n`` held with the clocks stopped and released 50 ns after both
       run; twelve 50 ns pulses in traffic, swept across the ``evt_clk``
       cycle; ``rst_n`` during the three soft resets and during BIST; all
       soft resets as the first access after ``rst_n``; twelve soft resets
       swept across the ``evt_clk`` cycle with the stream running; then lock
       and two codewords in sequence
     - 7
   * - ``test=late_clk``
     - ``clk`` starts 3 to 4 us after ``rst_n`` rises while random events
       stream. ``out_clk`` idle and outputs low meanwhile, SPI writes made
       while ``clk`` is stopped have no effect, the first frame 25 ns after
       the first ``clk`` edge is served. Exact bytes
     - as generated
   * - ``test=spi``
     - test mode first (see below): zeros shifted into the chains, then
       ``out_data`` 0, and ``ID`` read over SPI clocked by ``clk``. Then
       every reset value, unused addresses, write and read back of every
       field with the first data bit set, writes to read-only and unused
       addresses, frames cut after 0 to 23 clocks, frames with extra clocks,
       an armed mode held while no slot closes, ``irq`` within 9 core cycles
       of the 24th edge of an ``IRQ_MASK`` or W1C write (with ``spi_cs_n``
       rising 5 ns after that edge) and not after a 23-clock frame, ``rst_n``
       rising before the first clock, after the fifth and in the turnaround
       byte of a frame. Then the stream with reads during decoding, exact
       bytes
     - as generated
   * - ``test=output``
     - an output reset with an empty FIFO (nothing lost), one in the last
       forward pass (the codeword lost when the reset ends 60 to 900 cycles
       before it is decoded) and one just after a codeword is decoded (lost)
     - 9
   * - ``test=bist +sram_fault_b1=37:16:1:read_b
       +sram_fault_b0=300:8:1:write_a``
     - BIST started on a codeword on the port, started twice, and again
       while decoding, with a port B read fault planted in B1's SRAM model
       and a lost port A write in B0's (Mutants, below). ``BIST_CONTROL`` 1,
       ``STATUS`` busy, ``lock`` and ``out_valid`` low until done; ``irq`` at
       done, ``BIST_STATUS`` 0x8030 (B0 and B1 flagged, no other macro),
       W1C; the same length with the second start; lock and a codeword after
       each, decoded equal to the model in spite of the two faults
     - 10
   * - ``test=softreset``
     - an output reset on a codeword on the port, a decoder reset in the
       last forward pass of the next codeword (lost, no decoded interrupt)
       and an intake reset while decoding (that codeword sent)
     - 10
   * - ``test=sync``
     - lock no sooner than one window after the first event, ``IRQ_STATUS``
       lock gained; ``FORCE_SEARCH`` drops lock within 12 cycles, reads 0,
       sets lock lost, keeps the estimates and locks again within a frame;
       an intake reset at a random time, lock within its bounds
     - 9
   * - ``test=lowlight``
     - order 8 at 40 ns, low signal and background, dead-time reports,
       phase correction. Five frames at 2 photons a pulse decode without
       error; the sixth comes at 1.5 photons a pulse, below the decoding
       threshold, and is decoded with bit errors (229 of 1,016 in the
       model), which only a bit-exact decoder repeats in every iteration.
       Exact bytes, estimates valid at the end
     - as generated
   * - ``test=estimates``
     - order 4 at 80 ns, ``HIST_WINDOW`` 1, ``ITER_MAX`` 2, ``SYNC`` 0x010E.
       Events come without detector dead time, several to a pulse. The first
       estimates are read as soon as ``STATUS`` shows them valid. The first
       two codewords are decoded near the decoding threshold (17 and 13 bit
       errors against the transmitted data), the second after a decoder
       reset made while the decoder is idle. The third frame is filled under
       5.5 background photons a slot, which saturates the hit threshold, so
       its marker is missed and lock drops. Exact bytes, ``lock`` low and
       ``IRQ_STATUS`` lock gained and lost at the end
     - as generated

Cases of release 1.2
~~~~~~~~~~~~~~~~~~~~

The design check allows twelve runs, and the list above uses them all. The
cases of release 1.2 therefore follow an existing run: ``+then=NAME`` pulses
``rst_n`` low for 200 ns once the run has drained and then runs case NAME
with the output monitor started afresh. ``tests/bench_copy.py`` generates
these cases from the model into the bench copy (``tests/gen_cases.py
--later``), since ``tests/cases`` keeps the cases of release 1.0.

In ``fifo_dense`` and ``armed_drop`` the bench arms, after every lock, the mode that the case gives
for a frame that is never reached, so the mode can apply only where a
missed marker drops lock (``MISS_LIMIT`` 1, threshold 14). The transmitter
sends nothing for the length of that marker and starts its next frame in the
new mode where the marker ends. After each drop, ``APPLY_ARM`` must read 0
and ``MODE`` the armed mode. Throughout the stream the bench reads
``SIGNAL``, ``BACKGROUND`` and ``PHASE`` in turn, about one read every
2.2 us, and the sequence of values that each register takes must be the
model's, window by window (``RUN.est``). A window in which the slot width
changes before its last close may take any value, since the specification
leaves its estimates open. Exact bytes, ``DECODED``, the estimates at the end
and the overflow flag are checked as in the other runs.

In ``outer_reset`` the bench follows every hand-over and makes a decoder
reset in iteration 1 of the codewords that word 31 of ``RUN.cfg`` flags (bit
n for hand-over n), in the middle of the outer forward pass and of the outer
backward pass in turn. The offsets come from the decoder schedule
("Seafloor-PPMRX specification", section Decoder schedule: inner passes of
S(M) * max(1, M / 16) cycles, outer passes of 1,024), taken from the
bracketed hand-over, which is known to about 240
cycles either way. Those codewords push no word and are not sent; the
generator leaves them out of ``RUN.exp``, and ``STATUS`` must read the
decoder idle after each reset. Each reset codeword is followed by a frame
at 1.5 photons a pulse, below the decoding threshold, whose codeword,
decoded with bit errors, must equal the model's bit for bit, that is,
decode from the state that ``rst_n`` leaves. Exact bytes, ``DECODED`` and
the estimates at the end are checked as in the other runs; the case has no
estimate trace and no armed mode.

.. list-table::
   :header-rows: 1

   * - run
     - steps and checks
     - frames
   * - ``test=lowlight +then=fifo_dense``
     - order 4 at 20 ns, 5 photons a pulse and 0.5 background photons a
       slot, an event in 74% of the ``evt_clk`` cycles, so every frame end
       and marker end is a change close while locked. Two dark markers
       take the die to order 8 and back to order 4 at the same width, so
       every window is exact. Idle entries leave the grid 1,024 units
       behind during a dark marker, and the first pulse after it closes
       about 13 slots at once, so the marker-end close waits for the record
       queue. The first 800 units after each dark marker carry 1.0
       background photons a slot, which keeps the event FIFO full of events
       during that wait
     - 4 (3 codewords)
   * - ``test=modestep +then=armed_drop``
     - one frame at each order, 4 at 20 ns, 8 at 28 ns, 16 at 20 ns and
       32 at 28 ns, then order 4 at 20 ns, each after a dark marker, with 5
       photons a pulse and 0.05 background photons a slot. Each width
       changes by 32 units, so a mode applied one close late shifts the
       slot grid by 32 units against the transmitter
     - 6 (5 codewords)
   * - ``test=estimates +then=outer_reset``
     - order 8 at 40 ns, low background, dead-time reports. Transmitted
       frames 1 to 9 (frame 0 is the one in which the stream starts) come
       at 2 photons a pulse, except frames 3, 5, 7 and 9 at 1.5, which the
       model decodes with 115, 95, 207 and 176 bit errors of 1,016.
       Decoder resets in the outer forward pass of frame 2's codeword, the
       outer backward pass of frame 4's, the forward pass of frame 6's and
       the backward pass of frame 8's
     - 10 (9 codewords, 5 sent)

With its case, ``lowlight`` simulates 1.9 ms and ``modestep`` 2.1 ms, about
half of each in the added case, in 1.5 and 2.3 s of wall time on the RTL
(run h1, below). ``estimates`` with ``outer_reset`` simulates 3.8 ms, 2.3 ms
of it in the added case, in 3.1 s (run or1, below).

In test mode every clock is ``clk`` and every asynchronous reset comes
from ``rst_n``, so ``spi_cs_n`` clears nothing and the SPI frame logic counts
``clk`` edges from the release of ``rst_n``. The ``spi`` run therefore holds
``rst_n`` high with ``scan_en`` high for 1,100 cycles while ``evt_data[7:0]``
is 0, which flushes chains of up to 910 flops, and checks that ``out_data``
is 0 for 16 cycles. On the RTL the chain ends are tied low, and on the final
netlist the check assumes chains that do not invert. It then reads ``ID`` in
one frame that starts at the first ``clk`` rising edge after ``rst_n`` rises,
with ``spi_mosi`` set at falling edges. The bench checks on pins are off
during test mode.

The workload carries the highest background at which the model still locks
and decodes order 32 at the reset value of ``SYNC``: 0.5 photons a slot,
with every photon sent by the front end (34% of the events are photons).
Above it the hit threshold of 1 that applies before the first estimates
lets the search lock falsely. Its intake and binner toggle more than a
stream at 5.5 background photons a slot, as the section on static IR drop
shows; the phase histogram reaches 71% of that stream's activity.

The frames column is the number of transmitted frames that a run with
resets needs at order 16 (order 4 for ``output``), counting the frame in
which the stream starts.

A full output FIFO cannot be reached from the pins. The port sends a
codeword in 254 core cycles and the decoder needs several thousand for one,
so the FIFO never holds more than one codeword and the decoder never waits
for room. The bench tests instead the pushes that an output reset cuts; the wait
for room is tested in the decoder's unit testbench, which holds
``out_room`` low for 500 cycles. The soft
reset bits read 1 for only 16 core cycles, shorter than an SPI read, so that
is not checked either.

Figures
-------

The workload run measures the decoder at the pins. ``IRQ_MASK`` enables the
codeword-decoded interrupt. After each codeword leaves the port, the bench
reads ``STATUS`` back to back (one read every 1.7 us) until decoder busy is
set. The hand-over is taken halfway between the last read that saw the
decoder idle and the first that saw it busy, each read being dated to the
middle of its turnaround byte, so it is known to about 130 core cycles.
Decoding ends at the rising edge of ``irq``, when the last word of the
codeword is in the output FIFO.

.. list-table::
   :header-rows: 1

   * - figure
     - measurement
   * - ``codeword_cycles``
     - the longest time from hand-over to the decoded interrupt over the
       timed codewords, in ``clk`` cycles
   * - ``iterations``
     - ``ITERATIONS``, read after each hand-over
   * - ``iteration_cycles``
     - ``codeword_cycles`` divided by ``iterations``. Every pass of the
       codeword is counted, so the figure is an upper bound on one
       iteration

Mutants
-------

The sign-off ``mutants`` check draws 30 mutants of the RTL over all modules
and 20 more in control logic, and runs every bench run against each. A
mutant is caught when a run fails or hangs. The bars are 85% of the first
draw and 70% of the second (26 of 30 and 14 of 20).

.. list-table::
   :header-rows: 1

   * - run
     - all
     - control
   * - front3
     - 20 of 30 (66.7%)
     - 16 of 20 (80%)
   * - so1 (``signoff run signoff/ppmrx_chip.toml --only bench,mutants``)
     - 22 of 30 (73.3%), 1 equivalent, 1 set aside
     - 16 of 20 (80%), 4 equivalent
   * - so2 (``signoff run signoff/ppmrx_chip.toml --only mutants``)
     - 23 of 30 (76.7%)
     - 16 of 20 (80%)
   * - C1 and C2 (``make signoff``), F17 (``--release``)
     - 23 of 30 (76.7%)
     - 16 of 20 (80%)
   * - so3 (run r11mut3 at 0b38283: ``signoff run signoff/ppmrx_chip.toml
       -D flow=build/flow11 --only bench,coverage,mutants,gatesim``)
     - 24 of 30 (80%), 1 equivalent, 1 set aside
     - 16 of 20 (80%), 4 equivalent
   * - C4 (``make signoff`` at f41fb55, sign-off run F19)
     - 24 of 30 (80%)
     - 16 of 20 (80%)
   * - C5 (``make signoff`` at f123ac6, sign-off run F21) and F22
       (``--release`` on C5's build)
     - 24 of 30 (80%)
     - 16 of 20 (80%)
   * - fm2 (at 24b58fe: ``signoff run signoff/ppmrx_chip.toml --only
       lock,design,bench,mutants,coverage``)
     - 25 of 30 (83.3%), 1 equivalent, 1 set aside
     - 17 of 20 (85%), 4 equivalent
   * - C6 (``make signoff`` at 24b58fe, sign-off run F24) and F23
       (``--release`` at 24b58fe on C5's build, the same layout)
     - 25 of 30 (83.3%)
     - 17 of 20 (85%)
   * - F26 and F27 (release 1.1: ``signoff run
       signoff/ppmrx_chip_eco1.toml`` on the patched copy, the same draw
       as 1.0's; F27 inside the clean ``make signoff`` C8)
     - 25 of 30 (83.3%), 1 equivalent, 1 set aside
     - 17 of 20 (85%), 4 equivalent
   * - so4 (release 1.2 at 853b48c: ``signoff run signoff/ppmrx_chip.toml
       --only lock,design,bench,coverage,mutants``)
     - 25 of 30 (83.3%), 2 equivalent, 1 set aside; 23 of 30 before the
       cases of release 1.2
     - 18 of 20 (90%), 5 equivalent
   * - F32 (release 1.2 at 3ea9f97: the whole sign-off with ``--record``
       on layout R21)
     - 25 of 30 (83.3%), 2 equivalent, 1 set aside
     - 18 of 20 (90%), 5 equivalent
   * - F33 and F34 (release 1.2 at its own outline: the whole sign-off
       with ``--record`` on layouts R22 and R23)
     - 25 of 30 (83.3%), 2 equivalent, 1 set aside
     - 18 of 20 (90%), 5 equivalent

Run so1 was made with the group-select copies in ``inner_app``, so its
control numbers above 100 differ from those of front3. The ``all`` bar is
not met.

The two mutants that so1 adds are caught by a pin check that every run now
makes. After each release of ``rst_n``, the first rise of ``out_clk`` from
the third ``clk`` edge on must come at the fourth edge, because the phase is
set at the third (*Seafloor-PPMRX interface*, Output port). A release in the
same time step as a ``clk`` edge is not checked. In so1 both mutants fail
the ``spi`` run with ``out_clk rose at clk edge 3 after rst_n rose``.

So2 adds mutant 11, ``frame_dropped`` never reset. The ``spi`` run now
starts in test mode with ``clk`` stopped until ``rst_n`` has risen. In test
mode every register takes ``rst_n`` directly, so the first ``clk`` edge is
the first edge that any register sees, and ``IRQ_STATUS`` must read 0 in
that first frame. ``rst_n`` is pulsed high once before the reset, because
the simulator clears a flop only when its reset net falls. With mutant 11
the run ends with ``IRQ_STATUS reads 0x0008 in the first frame after rst_n
with clk started late in test mode``. A random start for every register
(``+verilator+rand+reset+2``) cannot go into the other runs: from such a
start the ``workload`` and ``estimates`` runs fail at about 0.16 us on the
unchanged design (``spi_miso rose outside read data``), for the same reason
of a reset net that never falls.

So3 adds mutant 28, in which the outer decoder keeps a stale forward metric
of state 1 at the first two trellis steps of every backward pass before the
last. Five error-free frames did not show it. The ``lowlight`` run now ends
with a sixth frame at 1.5 photons a pulse, below the decoding threshold,
whose codeword the model decodes with 229 bit errors; with mutant 28 the
decoded bytes differ from the first byte of that codeword on (``byte 508
(codeword 4 byte 0): got frame 1 data 0x80, expected frame 1 data 0xa1``).
The other runs and figures are unchanged (bench 17 of 17, coverage,
gatesim 24 of 24 in so3).

Fm2 adds mutant 6 of the ``all`` draw and mutant 110 of the control draw.
Both need a faulty memory, which the bench cannot make from the pads. Sign-off
simulates a macro with the model that ``[[macro]]`` names in
``signoff/ppmrx_chip.toml``, else the kit's. For the two-port 512x32 macro
(B0 and B1) the configuration now names the kit's model with a fault hook,
which ``tb/sram_fault_model.py`` writes into ``build/models`` at each build
(``make models``; ``make models-bad`` shows it refusing a kit core whose port
B reads it cannot find). The hook reads the plusarg
``+sram_fault_<macro>=ADDRESS:BIT:VALUE:KIND``. Without it the model behaves
as the kit's, and every other run is unchanged. The ``bist`` run now passes
``+sram_fault_b1=37:16:1:read_b +sram_fault_b0=300:8:1:write_a``: bit 16 of
B1's port B read data is stuck at 1 at address 37, with the cell itself
sound, and a B0 cell loses every port A write of 1 into bit 8 of address
300. Both are the least significant bit of an extrinsic (4 LLRs a word), and
both runs still decode every codeword equal to the model. The bench reads
the same plusargs and expects ``BIST_STATUS`` to flag exactly those macros
(0x8030) after each of the run's two BIST passes; the ``spi`` run's BIST
still expects a fault-free 0x8000. With mutant 6 the port B read pass
misses the B1 fault, and with mutant 110 every BIST read writes the
expected word over the lost write, so the run fails. The faulty ``bist``
run also passed on C5's final netlist from three random starts (run gt1, a
hand-built copy of sign-off's gate-level build with the new model), and
sign-off's gatesim ran it on the synthesis and final netlists from every
start in F23 and F24 (24 of 24 items).

Release 1.2 left three survivors in logic that it changed (all draw
numbers of run so4, below): 18, the second entry of the event FIFO
(``fifo_data2`` takes ``merged[3]`` in a cycle without a pop), 27, the marker
end on the change path (``marker_position`` read 32 slots early in
``to_marker_end``), and 28, the clear of ``touched`` at the end of the
histogram wipe. Run h1 made each change by hand in a copy of ``rtl/`` and
built the bench copy of commit c3bec11 with the Verilator command of
sign-off's bench:

.. list-table::
   :header-rows: 1

   * - h1
     - ``test=lowlight +then=fifo_dense``
     - ``test=modestep +then=armed_drop``
   * - unchanged RTL
     - pass
     - pass
   * - 18
     - fails, ``SIGNAL of window 6: read 0x03a2 after 0x0958, the model
       gives 0x03a4`` and ``BACKGROUND of window 11: read 0x00dc after
       0x0079, the model gives 0x00db``
     - pass
   * - 27
     - fails, ``SIGNAL of window 5: read 0x04ac after 0x038a, the model
       gives 0x0958``
     - fails, ``estimates at the end of the stream: register 0x10 reads
       0x03c0, expected 0x03bc`` and ``SIGNAL of window 32: read 0x03ba
       after 0x019d, the model gives 0x03be``
   * - 28
     - pass
     - pass

Mutant 18 needs a no-pop cycle while the FIFO holds events. Before the
background after each dark marker was added, the FIFO held only idle
entries during the wait at the marker end, and 18 passed ``fifo_dense``.
With mutant 27 the close that drops lock is a plain one, so the armed mode
applies a close or more later and the new grid starts 32 units off, which
the next windows' phase and signal show.

Mutant 28 is not visible at the pins. Without the clear, ``touched`` keeps
the point where the two ports of the last wipe met, so later wipes also
write 0 to bins above NB that already read 0. A wipe still ends within
(256 - 80) / 2 + 1 = 89 cycles of ``scan_done``, and counting restarts
only at the close that applies the estimates, at least 120 cycles after
``scan_done`` (``mode_control``), so no count and no scan read changes.
This was read from the RTL of ``phase_histogram`` and ``slot_binner``;
both new runs, which wipe bins at every width change, pass with it.

The other survivors change nothing that the pins show in specified use.
They stay listed. ``make bist-sim-mutants`` (Netlist simulations below)
keeps the same two faults on the project's Icarus BIST run, on the RTL and
on copies of it whose BIST collar is changed as mutants 6 and 110 change it.

.. list-table::
   :header-rows: 1

   * - so1
     - mutant
     - outcome
   * - 2
     - ``output_port``, ``release_next`` stuck at 0 where the divider takes
       its phase
     - caught, ``out_clk`` phase after ``rst_n``
   * - 12
     - ``reset_sync``, ``~released`` stuck at 0
     - caught, the same check
   * - 3
     - ``decoder_ctrl``, ``ho_mask[0]`` inverted in the release of a
       refused hand-over
     - not reachable. Outside a decoder reset a hand-over is refused only
       while another codeword is pending. That codeword is either being
       planned, for about 30 cycles after its own hand-over, or waits
       behind the one in decoding and holds the second buffer. A frame
       takes thousands of cycles, and with both owner flags set it is
       dropped, not handed over
   * - 6
     - ``mbist_collar`` of B1, ``op_valid`` inverted in the port B request
     - needs a port B read fault. With fault-free macros every read
       matches, so ``BIST_STATUS`` reads 0x8000 either way. Caught in fm2 by
       the ``bist`` run, with bit 16 of B1's port B read data stuck at
       address 37 in the SRAM model; also by ``make bist-sim-mutants``
   * - 110
     - ``mbist_collar`` of B0, ``a_bist_wen`` stuck at 1
     - needs a lost write. Every BIST read then also writes the expected
       word, which the read returns. Caught in fm2 by the ``bist`` run,
       with a B0 cell that loses port A writes of 1 in the SRAM model; also
       by ``make bist-sim-mutants``
   * - 10
     - ``sram_2p_512x32`` B0, ``b_macro_men`` stuck at 1
     - not visible. The decoder raises ``b_wen`` and ``b_ren`` only with
       ``b_men``, except in a decoder reset, where the held request
       rewrites the same word or reads the same data. Only the wrapper's
       assertion on the enables around ``BIST_EN`` sees it, and mutants run
       without assertions
   * - 11
     - ``slot_metric``, ``frame_dropped`` never reset
     - caught in so2, the test-mode first-edge check of the ``spi`` run
   * - 7, 100
     - ``a_read_pending`` of the histogram wrapper and ``e3_valid`` never
       reset
     - not visible in functional mode. Their inputs are 0 while the core
       reset is asserted, and the reset synchronizer holds the core in
       reset for two ``clk`` edges after ``rst_n`` rises, so each flop is 0
       when the reset ends. A four-state start gives the same, because the
       X is replaced by 0 at the first edge. In test mode ``rst_n`` clears the flops
       directly, and ``clk`` may stop while it is low, so a stale
       ``a_read_pending`` can take one ``a_dout`` into ``a_q`` at the first
       edge; the clear scan that follows every reset reads bin 0 and
       overwrites ``a_q`` before ``read_valid3`` lets the histogram use it
       (read from the RTL of the wrapper and ``phase_histogram``, not run)
   * - 18
     - ``phase_histogram``, ``hb_men`` set in an intake reset
     - idle macro pin. ``hb_wen`` and ``hb_ren`` stay low, and the
       forwarded copy that it leaves is gone before the clear scan after
       the reset reads a bin
   * - 20
     - ``clock_gate`` test pin of the outer decoder stuck at 0
     - not visible on the RTL. The pin only opens the gate in test mode,
       the RTL has no scan chains, and the interface note gives no other
       test-mode behaviour of the decoder. On the netlist it would stop the
       shift through the outer decoder's flops, which ``make scan-sim``
       compares at every flop. That fault was not run
   * - 28
     - ``outer_bcjr``, address bit 1 of the unreached-metric write of
       state 1
     - caught in so3 by the ``lowlight`` run's sixth frame. It gives a
       stale metric in place of an unreached one at the first two outer
       steps, in the passes before the last, which changes the decoded
       bytes only where the decode is marginal. An earlier ``lowlight`` run
       with the photons of the symbols that carry the code bits of the
       first 2, 4, 8 and 16 outer steps removed did not show it
   * - 97
     - ``mode_control``, ``hist_resume`` set in an intake reset
     - not specified. It starts the first histogram window after an intake
       reset in traffic before the clear scan ends (about 260 cycles
       early). The specification gives the window length but not that
       start (Phase histogram and estimates), and the lock bounds that the
       reset runs check hold either way
   * - 107
     - ``slot_binner``, bit 7 of ``window_length - 1`` stuck at 1
     - equivalent. A window is at least 1,024 slots, so that bit is always
       set

Outer decoder tags in a decoder reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fault: ``tag_d3`` of ``outer_bcjr`` left out of the decoder-reset clear
(line 159 of ``rtl/outer_bcjr.v``). A decoder reset that lands in an outer
pass can then leave a valid request tag in ``tag_d3``. The tag moves on when
the outer decoder's gated clock next runs, at the start of the next
codeword's first outer pass, a pass that stores metrics: the forward pass
of iteration 1, or the last backward pass where iteration 1 is the last.

* A stale request that is not its pass's last adds one add-compare-select
  step from stale data before step 0. From the start metrics that step
  gives the sum of the two stale code-bit LLRs to state 2 in a forward
  pass and to state 1 in a backward pass.
* A stale last request, whose end flag is set, ends the next codeword's
  first outer pass after that step, whatever the channel.

Two tests fail with the fault, on a copy of ``rtl/`` with line 159 emptied
and the rest unchanged:

* The decoder's unit testbench (``tests/unit/decoder``, in ``make unit``)
  makes a decoder reset 300 cycles into each outer pass in turn (forward,
  backward, last backward, last forward) and then decodes a codeword on
  the other buffer, whose B0 and B1 images after every iteration and
  whose 32 words must be the model's. Run ud1: the unchanged RTL passes
  12 of 12 runs; with the fault 10 of 12 fail, first on a B1 image of
  iteration 1 (``B1 iteration 1 word 0 is f8fb0ef7, expected f8fb0ef1``
  in ``dec_o32`` at LANES 16). The two that pass are the case with equal
  slot metrics, whose a-priori LLRs are all 0, at LANES 16 and 8.
* The bench's ``outer_reset`` case, at the pins. Run or1, with the
  Verilator command of sign-off's bench and ``+test=estimates
  +then=outer_reset`` from seeds 1 to 7: the unchanged RTL passes from
  every seed; with the fault every seed fails, from seeds 1 to 5 at the
  codeword after the first reset (``byte 127 (codeword 1 byte 0): got
  frame 1 data 0x4a, expected frame 1 data 0x08``) and from seeds 6 and 7
  only at the codeword after the fourth. One reset alone catches the
  fault after frame 2's or frame 8's codeword and misses it after frame
  4's or frame 6's (each run as the only reset of the case, seed 1), so
  the pin-level catch rests on the stale data and is not certain for
  other timings; the unit test does not depend on it.

Both tests reset in the middle of a pass, so they make only the first
case. No test resets at a pass's last request.

Netlist simulations
-------------------

Three short Icarus runs check the gate-level netlist of ``ppmrx_chip`` with
the kit's cell, pad and SRAM models (``-DFUNCTIONAL``, no timing). They take
the flow's ``build/flow/final.v`` unless ``NETLIST`` names another netlist, and
each prints one result line and exits non-zero on a failure.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
   * - ``make scan-sim``
     - ``test_mode`` and ``scan_en`` high, a 25 MHz ``clk``, chain i from the
       ``evt_data[i]`` pad to the ``out_data[i]`` pad. The eight chains shift
       together: zeros, a single one, then 0011 through twice the longest
       chain. Each chain's length is measured from the arrival of the one.
       At every shift, every flop is compared with a model of the chain in
       the order of the stitching report (``scan_chains.txt``), and the pad
       with the model's last stage. The chain inputs change a quarter period
       after the rising edge, as the tester drives them, since each chain
       head takes its pad through a latch open while ``clk`` is high. A
       random state is then loaded. The capture inputs and ``scan_en`` low
       are driven a quarter period after the last shift edge, one capture
       clock is given, and the capture is shifted out. The expected capture
       is computed in Python from the netlist's gates and the kit's Liberty
       functions (``tests/netlist/logic_model.py``), not by Icarus, with the
       macro outputs held at known values. The scan and test input latches
       pass their input in that computation, since the inputs are held from
       the high phase before the capture edge
   * - ``make bist-sim``
     - a 100 ns ``rst_n``, the ``ID`` read, then ``BIST_CONTROL`` written over
       SPI and ``BIST_STATUS`` polled every 10 us until done. It must read
       0x8000, with ``irq``, ``IRQ_STATUS`` bit 4, ``BIST_CONTROL`` and
       ``STATUS`` busy as the Registers section of the interface note gives
       them, and ``out_valid`` and ``lock`` low throughout. The macros are
       the kit's behavioural SRAM models
       (``RM_IHPSG13_1P_core_behavioral_bm_bist``,
       ``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal``), so the cycle count
       is an estimate
   * - ``make xsim``
     - four-state, on the RTL and on the netlist. ``rst_n`` falls at 0.5 ns
       and rises 50 ns later with both clocks running. Then come an ``ID``
       read, an ``IRQ_MASK`` write and read, and 3,000 cycles with ``RUN``
       set and random events on the bus. All 14 outputs are watched at
       every change and every falling ``clk`` edge. ``out_clk`` joins four
       ``clk`` cycles after ``rst_n`` rises, because its divider has no
       reset, and the others 1 ns after ``rst_n`` falls

A flop of the kit's models changes Q in the same time step as its clock, so
in a netlist with a buffered clock tree a flop can take its neighbour's new
value. The scripts therefore give every flop and latch output of the models
100 ps, in a copy in the build folder. Without it, six of the eight chains
lost bits in the shift run on the routed netlist.

The chain report is the reference order, since tester patterns would be
written against it. A swap of two flops leaves the pad-to-pad shift intact,
so only the check at every flop finds it. Spare scan flops, whose clock is
tied, are counted but are on no chain. Any other scan flop that is on no chain
fails the run.

``make netsim-bad`` runs each script on a broken input and fails if one of
them passes: two adjacent flops of chain 3 swapped (``--swap 3:400``), chain 5
cut at flop 600 (``--cut 5:600``), one captured bit forced
(``--force-capture 2:300``), three faults planted in a copy of one
macro's SRAM model, each of which must fail that macro alone, and an X
driven into the ``irq`` pad (``--force-x irq``). The faults are a memory
cell of A2 stuck at 1 (``--fault a2:37:17``), bit 17 of B1's port B read
data stuck at 1 at address 37 with the cell itself sound
(``--fault b1:37:17:1:read_b``), which only the port B read pass of march
element 6 can see, and a cell of B0 that loses every port A write of 1
(``--fault b0:300:5:1:write_a``), whose read in the same cycle as a write
returns the written word, as the kit's model does. ``make
bist-sim-mutants`` then runs the last two faults on the RTL
(``bist_sim.py --rtl``), where each must be flagged, and on two copies of
the RTL in the build folder with ``rtl/mbist_collar.v`` changed as the
sign-off mutants 6 and 110 change it, in every collar: ``op_valid``
inverted in the port B request, and ``a_bist_wen`` stuck at 1. Each fault
must then be missed (``BIST_STATUS`` 0x8000), which shows that these two
runs catch those mutants. For a netlist of an earlier stage, ``make netsim-netlist
STAGE=route`` writes ``build/netsim/route.v`` from ``build/flow/route.odb``.

Results
~~~~~~~

On the final netlist of release 1.2's layout, run R23 (``make -k netsim
netsim-bad check-physical check-physical-bad`` beside sign-off run F34). Its
``netsim-bad`` also flagged the port B read fault in B1 alone (0x8020) and
the lost write in B0 alone (0x8010), with both missed on the changed
collar copies of ``bist-sim-mutants`` (``BIST_STATUS flags no macro``).
``flow/final.tcl`` renames the nets that share a name with a spare tie
cell, which Verilog does not allow. Release 1.0's figures (run C1, and C4
to C6 on the same layout) follow in brackets.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``scan-sim``
     - pass. Chains of 965 and 966 flops (7,855 scan flops with 134
       spares; 1.0: 910 and 911, 7,410), lengths measured, 5,829 shifts at
       25 MHz (1.0: 5,499) matched at every flop and scan-out pad, and one
       capture clock matched the Liberty evaluation at all 7,721 chain
       flops (1.0: 7,286) and through the unload
   * - ``bist-sim``
     - pass. ``BIST_STATUS`` 0x8000 by core cycle 5,934, no failing macro
       (1.0 the same)
   * - ``xsim``
     - pass. No unknown output in 7,856 samples of the RTL and 7,857 of
       the netlist
   * - ``--swap 3:400``
     - fail as required. Chain 3 with 1,495 shift mismatches and two
       captured flops wrong
   * - ``--cut 5:600``
     - fail as required. Chain 5 measured 3,948 long with 4,191 shift
       mismatches; every other chain mismatches too
   * - ``--force-capture 2:300``
     - fail as required. Chain 2 captured one flop wrong (and 665 shift
       mismatches)
   * - ``--fault a2:37:17``
     - fail as required. ``BIST_STATUS`` 0x8004, A2 alone flagged
   * - ``--force-x irq``
     - fail as required. ``irq`` unknown in 7,844 of 7,858 samples

The runs are functional only. Timing is covered by static analysis, and
the SRAM models are the kit's behavioural ones, so the BIST run says
nothing about the macros' timing and its cycle count is an estimate. The
capture check compares one capture from a known state with a Python
evaluation of the netlist's gates; there are no ATPG patterns, since the
project has no ATPG tool. The BIST run covers a fault-free pass and one
stuck bit.

Physical checks
---------------

Targets of the requirements that the sign-off command does not measure are
checked by short scripts in ``tests/physical/`` on the final database and
GDS (``make check-physical``). ``make check-physical-bad`` breaks a copy for
each and fails if a check passes it.

.. list-table::
   :header-rows: 1

   * - check
     - rule
     - R23, release 1.2 (release 1.0: C6, make signoff on a clean clone)
     - refused input (R23)
   * - ``check-util``
     - standard cells, spares and diodes included, 52% of the core left by
       macros, halos and the corner, within 1 point
     - pass, 51.55% (1,117,044 um2 over 2,166,737 um2); 1.0: 52.46%
     - 10% more cell area: 56.71%
   * - ``check-spares``
     - 1.5 to 2.5% of the cells in spare groups with every kind, inputs
       tied; every cell within 200 um of every kind of one group
     - pass, 1,407 spares in 67 groups, 1.92%, farthest cell 181.6 um
       (1.0: 1.90%, 173.1 um)
     - spares within 350 um of a cell in the middle removed: 1.77%,
       381.6 um
   * - ``check-decap``
     - no empty gap that fits ``sg13g2_decap_4``
     - pass, 0 gaps, 79,636 decap cells (1.0: 71,773)
     - 10 decap cells removed: 3 gaps
   * - ``check-tm2``
     - TM2.bR on the GDS: 5 um beside a TopMetal2 line wider than 5 um over
       more than 50 um, rings and straps included
     - pass, 0 places in 257 shapes (1.0: 255)
     - a 2 um line added 3 um from a strap: 1 place
   * - ``check-top-layer``
     - no signal wire above Metal5 in the routed DEF (bond pads are cells)
     - pass (1.0 the same)
     - a segment moved to TopMetal1: net ``_00002_``
   * - ``check-clock``
     - at every corner and mode on the final database with the views'
       SPEF: clk skew at slow under 0.42 ns, macro branches 0.6 to 1.0 ns
       ahead of the clk mean at slow, every clock-tree pin at most 150 ps
       at typical, fanout at most 8
     - pass, clk skew 0.251 ns in every mode; worst tree pin 86.7 ps at
       typical (1.0: 0.227 ns, 86.5 ps)
     - one register moved onto the hub tap and A0's clock pin onto a
       register leaf: clk skew 5.062 ns, A0 -0.133 ns ahead
   * - ``check-views``
     - hand-off views: each corner's Liberty model carries its voltage and
       temperature, each SPEF its capacitance scale (1.12, 1.0, 0.88), and
       the 84 values of the clock-tree and clock-to-output arcs are ordered
       slow > typical > fast
     - pass (1.0 the same; C4's views failed it, with the nominal SPEF under
       every corner's name, run V1)
     - fast model with the typical delays and a nominal fast SPEF: the
       scale and the arc values flagged
   * - ``check-reset-out``
     - ``rst_n`` to the bond pads of ``out_valid``, ``lock``, ``irq`` and
       ``spi_miso`` through each pad's AND gate, with the clear arcs on, at
       most 8 ns at slow, typical and fast
     - pass: slow 5.343 to 5.741 ns, typical 3.041 to 3.268 ns, fast 2.042
       to 2.198 ns (through the registers' clears 9.534 to 10.922 ns at
       slow); not in 1.0
     - bound cut to 2 ns and the ``irq`` gate's ``rst_n`` input cut: every
       slow path flagged, and ``no path from rst_n through
       u_reset_gate_irq``

In run R3 the utilization read 57.76% at the trial outline and the
farthest cell 211.5 um from a spare group; both were fixed in later runs.
Release 1.2 is laid out at the outline that its own cell area gives
("Seafloor-PPMRX specification", section Die outline).

``check-clock`` times each corner on the SPEF of the hand-off views. Up to
run C4 those SPEFs were the nominal extraction at every corner, so its slow
and fast figures rested on nominal wires; from commit f123ac6 each corner
has its own capacitance scale (run V1 on C4's database: clk skew at slow
0.227 ns against 0.226, mean insertion 5.101 ns against 5.046).

Antennas beyond sign-off's check: the stricter copy of the kit's antenna
deck that the sign-off tool's closing help gives (protection diodes not
counted) was run once on C4's filled GDS (run AS1, 58 minutes). It marks
one net, the input of ``u_core.u_mbist.op_addr[4]``'s scan flop, at a
cumulative Metal1 to Metal3 ratio of 200.14 against 200; the help lets
ratios up to 220 stand, and the net is left as it is. The kit's unchanged
deck marks nothing on the same GDS. Neither run is part of ``make
signoff``.

Static IR drop
--------------

The target of 24 mV (2%) at 1.25 times the workload power is judged by the
sign-off ``ir`` check at the workload power itself, against 1.6%. It reads
7.8 mV (0.65%) on run F4 and 6.43 mV (0.54%) on run F15 (R11), and its VSS map is reproduced by the technology
LEF's resistances.

A second solver of the project (``check-ir``) read 2.3 to 2.4 times that
figure scaled by 1.25, because it took the resistances stored in the
database. Every stage after the floorplan sources the
platform's RC settings, and ``set_layer_rc`` writes its per-length figures
into the technology, so Metal1 becomes 1.367 ohm/sq instead of 0.135 and a
via cut 2 ohm instead of 20. With the LEF's values the script reads VDD
9.7 mV and VSS 6.8 mV at 1.25 times (run I8), which is sign-off's drop
scaled by 1.25 to within 4% on 90% of the VSS pins. The pad-ring rail
changes the worst drop by less than 0.1 mV. The script therefore added
nothing over the sign-off check, and it was removed with its make targets.
The hand-off figure per rail at 1.25 times is sign-off's drop scaled by
1.25, since static drop follows the load current. The runs are recorded in *IR drop: the two solvers*.

Sign-off takes its power from the workload run, which must be the peak
load: order 32, six iterations, an event in every ``evt_clk`` cycle and the
highest background at which the stream still locks and decodes. A detector
with a 10 ns dead time, as in the previous workload, passes one event a
pulse, and the model then decodes order 32 only up to 0.05 background
photons in 20 ns. The workload therefore takes its photons from a front end
that sends every photon as an event, as in ``estimates``, at 6 signal
photons a pulse and 0.5 background photons in 20 ns. Cycles without a
photon carry dead-time reports of zero length.

That level was found with the model alone (run S1). The workload's entry in
``tests/gen_cases.py`` was run at other backgrounds and seeds, and a stream
counted as good when every codeword from lock on equals its frame and lock
is gained once. The sweep script is not in the repository.

.. list-table::
   :header-rows: 1

   * - front end, background in 20 ns
     - seed 11
     - seeds 11, 31, 47 and nine more
   * - 10 ns dead time, 0.05
     - good
     - not run
   * - 10 ns dead time, 0.06 to 0.3
     - fails
     - not run
   * - every photon, 0.5
     - good
     - 11 of 12 good
   * - every photon, 0.55
     - good
     - 8 of 12 good
   * - every photon, 0.6
     - good
     - 3 of 12 good
   * - every photon, 0.65 to 1.5
     - fails
     - not run

Every failure seen is a false lock. Until the first estimates are valid the
hit threshold is 1, so any slot with a photon is a hit, and at 0.7 in 20 ns
seed 11 locks 18 slots after the estimates, when nearly all of the 512
slots that the search scores were closed under that threshold. Lock drops
after ``MISS_LIMIT`` markers, and the codewords received until then decode
wrong. The level taken is 0.5, the highest level at which nearly every seed is good,
rather than the 0.6 that seed 11 alone allows. With ``SYNC`` at 0x020E
(14 of 16) seed 11 is also good at 0.8 and 1.0, locking one frame later at
1.0. The workload keeps the reset value 0x020C.

``tests/activity.py`` (``make activity``) compares the activity of the
workload with other streams of the same frames and signal. It builds the
RTL bench under Verilator with a VCD trace of ``u_evt_intake``,
``u_slot_binner`` and ``u_phase_histogram``, runs it on each stream and
counts the bit toggles of every traced signal below each unit between 280
and 480 us, while the stream runs and before the first codeword leaves the
port. A VCD identifier shared by aliased signals counts once. W1 rebuilds
the previous workload, whose event file it matches exactly, and W3 the 5.5
stream of runs A1 to A3 (5.5 is the level of the last frame of
``estimates``). Both give the figures of A1 and A3 to within 0.05
toggles/ns, so the count is the same as before. Unit power is the sum over
the unit's cells in the F4 power run, which used the previous workload.

.. list-table::
   :header-rows: 1

   * - run
     - stream
     - photons of the events
     - ``u_evt_intake``
     - ``u_slot_binner``
     - ``u_phase_histogram``
   * - W1
     - previous workload, 10 ns dead time, 0.04 in 20 ns
     - 3.3%
     - 9.45 toggles/ns
     - 28.25
     - 0.80
   * - W2
     - workload, every photon, 0.5 in 20 ns
     - 34.3%
     - 11.20
     - 32.96
     - 2.33
   * - W3
     - 10 ns dead time, 5.5 in 20 ns
     - 47.5%
     - 10.51
     - 24.99
     - 3.28
   * - W4
     - every photon, 5.5 in 20 ns
     - 100%
     - 11.02
     - 24.29
     - 4.56
   * - F4 power
     -
     -
     - 2.01 mW
     - 7.92 mW
     - 1.13 mW

The workload now toggles the intake 7% more than W3 and 2% more than W4,
and the binner 32% and 36% more. The histogram reaches 71% of W3 and 51% of
W4, so the workload is still not the peak in that unit. Scaling each unit's
F4 power by its toggle ratio to W1 gives 14.9 mW for the three units under
W2, 13.9 mW under W3 and 15.6 mW under W4. W4 is therefore about 0.7 mW
(1.0% of the 65.2 mW core power) above the workload, which adds under 0.01
points to the sign-off drop of 0.65%, well inside 1.6%. Neither W3 nor W4
decodes, since their backgrounds are above the level found in S1.

These figures are estimates. Toggles were counted on RTL signals, not on
netlist nets, and no power or IR run has been made on the new workload, so
the F4 drop still rests on the previous one.

Release 1.1
-----------

Release 1.1 changed one rule (*Seafloor-PPMRX interface*, Event bus): a
``CONTROL`` write that clears ``RUN`` while it is set starts an intake soft
reset. The model and case generator carry it. ``tb/ppmrx_tb.sv`` and
``tests/cases`` stay 1.0's, and ``tests/bench_copy.py`` writes the bench
that sign-off runs to ``build/bench``: those files with the bench and case
sections of ``eco/patches`` and then the patches in ``tb/patches``.

* The model gains the register rule (``Registers``: which ``CONTROL`` and
  ``SOFT_RESET`` writes start the 16-cycle intake reset, for 1.0 and 1.1)
  and host writes in ``run_die``. Its tests show a paused 1.1 die relocking
  and decoding the transmitted bytes, and a 1.0 die losing lock for good
  after the same pause unless ``SOFT_RESET`` bit 0 is written. The cases of
  1.0 regenerate byte for byte, apart from ``softreset``, which grows from
  10 to 19 frames.
* ``test=softreset`` adds three steps after its intake reset. The host
  clears ``RUN`` while the decoder is busy, waits 5 to 50 us and sets it
  again with no other write. Lock must fall within 12 cycles, ``STATUS``,
  ``FRAME``, ``MODE`` and ``METRIC`` must read as after an intake reset, and
  the die must relock within the bounds of an intake reset and send the
  held codeword and the next one equal to the model. The same follows with
  the 1.0 sequence, then a ``CONTROL`` write that leaves ``RUN`` set (lock,
  ``FRAME`` and the estimates kept) and one with ``FORCE_SEARCH`` (lock
  drops, estimates kept, lock again at the next marker).
* Every run ends with a ``CONTROL`` write that clears ``RUN``, which on 1.1
  drops lock and clears the estimates. Runs that check the estimates or
  lock at the end now read ``METRIC`` and ``STATUS`` in the last 800 cycles
  of the stream and sample ``lock`` as that write starts. The case
  generator checks that those values are constant over that interval.
* ``SOFT_RESET`` bit 0 reads 1 only for 16 cycles, shorter than an SPI
  frame, so the bench checks that it reads 0 after the write.

The patched ``softreset`` run fails on 1.0's RTL (the copy with the model,
bench and case patches alone) with ``lock still high 12 core cycles after
RUN cleared with no SOFT_RESET write`` and, later, ``lock fell with no
reset, BIST or forced search``; the other eleven runs pass there. With
1.0's bench unchanged, all twelve runs fail on the 1.1 RTL, since each one
ends by clearing ``RUN``. The case for the change, 1.0's RTL through the
same sequence with the pins recorded, is in
``runs/r16_eco_run_without_soft_reset.rst``.

Intake throughput, window scan, dead time, DECODED and MISS_LIMIT
-----------------------------------------------------------------

Each case below failed on the RTL of release 1.1 and passes on the current
one. The front-end cases (``tests/unit/frontend``) check the behaviour
that the specification asks for before they compare every slot close with
the model, since the model shared two of the faults. Their streams are
built by hand and checked against the event bus rules (one event a cycle,
stamps in time order, delays within 1,024 units), and timed register
writes (``.wr``) are made in the bench and in the model after a given
event.

.. list-table::
   :header-rows: 1

   * - case
     - stream and check
     - on release 1.1
   * - ``pulse5_o4``
     - order 4, W 80, five photons a pulse in five consecutive cycles
       (0.63 events a cycle); no overflow, trace equal to the model
     - ``event FIFO overflow (STATUS bit 4) at close 192``
   * - ``spread_o32``
     - order 32, W 80, Poisson photons, first event 1,000 units late
     - overflow at close 36
   * - ``armed_o8``
     - order 8, W 80, four photons a pulse, ``NEXT_MODE`` equal to ``MODE``
       armed for ``FRAME`` + 50 while locked
     - overflow at close 7017
   * - ``burst4``, ``burst20``
     - 4 or 20 events with one stamp, stamps 160 or 800 units apart, an
       event in every cycle for 30 us
     - overflow at close 124 and 30
   * - ``scan_width``
     - order 4, W 494 to 131 at ``FRAME`` + 2 and back, with background;
       no overflow, no stalled close, estimates equal to the model after
       the change back
     - overflow at close 10568, 59 cycles of stalled closes
   * - ``dead_wrap``
     - order 4, W 600, one dead-time report 2^24 + 500 units before a
       marker pulse, ``SYNC`` threshold 16 with ``MISS_LIMIT`` 1; no slot
       erased outside the report's interval, lock kept
     - slot 28041 erased, lock lost 4.19 ms after the report
   * - ``miss_lowered``, ``miss_zero``
     - order 8, W 80, ``MISS_LIMIT`` 3, markers dark after lock,
       ``MISS_LIMIT`` written to 1 (or 0) after the first miss; lock must
       drop at the second miss
     - lock dropped at the fifth miss, or kept

``core_decoded`` (``tests/unit/periph``) drives ``ppmrx_core`` over SPI with
the ``output`` stream and ``ITER_MAX`` 1. Decoder resets land 1, 4 and 6
cycles before a codeword's first byte, and the codeword must leave whole
with ``DECODED`` one higher and ``IRQ_STATUS`` bit 5 set. An output reset
after 16 of 32 words are pushed must leave ``DECODED`` and bit 5 as they
were. On release 1.1, 6 of its 26 checks fail (``DECODED increase: got 0
want 1``). The top-level bench's ``output`` run expected the 1.1 behaviour
after an output reset in mid-push, so ``tb/patches/50_decoded_at_fifo.patch``
makes it count a codeword as kept only when bit 5 rises after the reset.

The rst_n-to-pad figure is timed on the final layout at every corner by
``make check-reset-out`` (see Physical checks).

