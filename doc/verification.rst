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
       iterations. Photons come from 6 signal photons a pulse and 0.04
       background photons a slot; every other cycle carries a dead-time
       report of zero length (``DEAD_TIME`` 0). Exact bytes, ``DROPPED`` 0, ``DECODED``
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
   * - ``test=bist``
     - BIST started on a codeword on the port, started twice, and again
       while decoding. ``BIST_CONTROL`` 1, ``STATUS`` busy, ``lock`` and
       ``out_valid`` low until done; ``irq`` at done, ``BIST_STATUS`` 0x8000,
       W1C; the same length with the second start; lock and a codeword after
       each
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
       phase correction. Exact bytes, estimates valid at the end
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

The workload is not a high-background case. With one
event a cycle and a 10 ns detector dead time, a background that fills every
cycle leaves about 0.5 signal photons a pulse visible, and the model then
locks falsely and decodes about half of the bits wrong. The model decodes
order 32 up to about 0.05 to 0.1 background photons a slot, so the workload
uses that background and fills the bus with dead-time reports, which toggle
the intake, FIFO and time base as events do but count no photon. Its power
is therefore that of a full bus and a decoding die, with little histogram
activity from background photons.

The frames column is the number of transmitted frames that a run with
resets needs at order 16 (order 4 for ``output``), counting the frame in
which the stream starts.

A full output FIFO cannot be reached from the pins. The port sends a
codeword in 254 core cycles and the decoder needs several thousand for one,
so the FIFO never holds more than one codeword and the decoder never waits
for room. We test instead the pushes that an output reset cuts; the wait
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
       with the model's last stage
   * - ``make bist-sim``
     - a 100 ns ``rst_n``, the ``ID`` read, then ``BIST_CONTROL`` written over
       SPI and ``BIST_STATUS`` polled every 10 us until done. It must read
       0x8000, with ``irq``, ``IRQ_STATUS`` bit 4, ``BIST_CONTROL`` and
       ``STATUS`` busy as the Registers section of the interface note gives
       them, and ``out_valid`` and ``lock`` low throughout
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
cut at flop 600 (``--cut 5:600``), bit 17 of macro A2 held at 1
(``--fault a2:17``) and an X driven into the ``irq`` pad (``--force-x
irq``). For a netlist of an earlier stage, ``make netsim-netlist
STAGE=route`` writes ``build/netsim/route.v`` from ``build/flow/route.odb``.

Results
~~~~~~~

On the final netlist of run R3 (``make netsim netsim-bad FLOW=build/flow3``).
``flow/final.tcl`` renames the nets that share a name with a spare tie cell,
which Verilog does not allow.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``scan-sim``
     - pass. Chains of 909 and 910 flops (7,276 on chains, 110 spare scan
       flops), 3,664 shifts matched at every flop and scan-out pad
   * - ``bist-sim``
     - pass. ``BIST_STATUS`` 0x8000 by core cycle 5,934, no failing macro
   * - ``xsim``
     - pass. No unknown output in 7,857 samples, RTL and netlist
   * - ``--swap 3:400``
     - fail as required. Flop 400 of chain 3 wrong in 716 shifts
   * - ``--cut 5:600``
     - fail as required. Chain 5 never delivers the one, 2,443 mismatches
   * - ``--fault a2:17``
     - fail as required. ``BIST_STATUS`` 0x8004 (A2)
   * - ``--force-x irq``
     - fail as required. ``irq`` unknown in 7,844 of 7,858 samples

The refusal runs went four at a time, which slows each a little. The runs
are functional only. Timing is covered by static analysis, and the
SRAM models are the kit's behavioural ones, so the BIST run says nothing
about the macros' timing. The shift run does not check capture, because
that needs patterns from an ATPG tool, which the project does not have. The
BIST run covers only a fault-free pass and one stuck bit.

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
     - R3
     - refused input
   * - ``check-util``
     - standard cells, spares and diodes included, 52% of the core left by
       macros, halos and the corner, within 1 point
     - fail, 57.76% at the trial outline
     - 10% more cell area
   * - ``check-spares``
     - 1.5 to 2.5% of the cells in spare groups with every kind, inputs
       tied; every cell within 200 um of every kind of one group
     - fail, 1.76%, farthest cell 211.5 um
     - groups near the middle removed
   * - ``check-decap``
     - no empty gap that fits ``sg13g2_decap_4``
     - pass, 0 gaps, 56,291 decap cells
     - 10 decap cells removed
   * - ``check-tm2``
     - TM2.bR on the GDS: 5 um beside a TopMetal2 line wider than 5 um over
       more than 50 um, rings and straps included
     - pass, 0 places in 247 shapes
     - a 2 um line added 3 um from a strap
   * - ``check-ir``
     - static drop under 24 mV on VDD and VSS at 1.25 times each
       instance's workload power, fed at the ten supply pads
     - pass, VDD 23.5 mV, VSS 15.6 mV (81.6 mW at 1.25 times)
     - layer resistances times ten

The SDC sets no clock-path slew limit, so there is no script for it.
