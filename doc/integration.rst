Seafloor-PPMRX integration notes
================================

Seafloor-PPMRX (``ppmrx_chip``) is a die of 68 pads with seal ring. It sits between the SPAD time-to-digital front end, which drives the
event bus on the west edge, and the host MCU, which takes the decoded bytes
on the north edge and configures the die over SPI on the east edge. The core
clock enters on the south edge. The southeast corner of the die is kept
empty for the SPAD bias regulator of the next revision.

These notes give what chip integration needs to place, bond, supply and test
the die. The behaviour at the ports and the registers is in "Seafloor-PPMRX
interface", and the function and floorplan are in "Seafloor-PPMRX
specification".

Pads
----

The pad table is generated from the final DEF of the flow by
``make pad-table`` (``flow/pad_table.py``), so every coordinate follows the
outline of the layout it was made from. The table below comes from run R22
at the 2,710.6 um outline that the utilization rule gives for release 1.2
("Die outline" in the specification). It must be generated again from the
database that is taped out.

Pad instances are named ``u_pad_<edge><order>_<function>``, and the script
refuses a DEF in which a pad sits elsewhere than its name says. The bond
pads are 70 x 70 um on TopMetal2, and the port pins of the DEF are drawn on
them.

.. include:: pads.rst
   :start-after: .. pad-table-start
   :end-before: .. pad-table-end

Pads by edge and kind:

.. include:: pads.rst
   :start-after: .. pad-count-start
   :end-before: .. pad-count-end

Supply
------

* The core supply is 1.2 V on five ``VDD`` and five ``VSS`` pads
  (``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``). Each has its own strap into the
  core ring, so every one of them must be bonded. The IR figures below
  assume all ten.
* The I/O supply is 3.3 V on eight ``IOVDD`` and eight ``IOVSS`` pads. They
  feed the pad ring only.
* The three reserved pads (``sg13g2_IOPadAnalog``) next to the empty corner
  are joined to their bond pads and to nothing else. They are left unbonded
  in this revision.
* ``scan_en`` and ``test_mode`` must be tied low on the board. They are for
  the production tester only.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pad
     - frequency
     - notes
   * - ``clk``
     - south
     - 118 MHz (8.47 ns)
     - core clock. Must run whenever the die is used. 25 MHz (40 ns) in
       scan shift and capture
   * - ``evt_clk``
     - west
     - 100 MHz (10 ns)
     - forwarded by the front end with the event bus, free running, the
       reference of the time stamps (40 units of 250 ps a cycle).
       Asynchronous to ``clk``
   * - ``spi_sclk``
     - east
     - up to 20 MHz (50 ns)
     - SPI mode 0, low at rest, runs only during frames. Asynchronous to
       ``clk``
   * - ``out_clk``
     - north
     - 59 MHz (16.94 ns)
     - forwarded by the die, ``clk`` divided by two. The host samples the
       output port on its rising edge

``evt_clk`` and ``clk`` may start in either order. The intake accepts
events only after the core side is out of reset and ``CONTROL.RUN`` is set.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - started by
     - minimum length
   * - chip reset
     - ``rst_n`` low (asynchronous assertion, released through a
       synchronizer in each of ``clk`` and ``evt_clk``)
     - 50 ns. The clocks need not run while it is low. After ``rst_n``
       rises, the core leaves reset after two ``clk`` cycles, and the event
       side one ``clk`` cycle and two ``evt_clk`` cycles later
   * - intake, decoder and output soft resets
     - a write of ``SOFT_RESET``
     - fixed by the die, 16 ``clk`` cycles
   * - memory BIST
     - a write of ``BIST_CONTROL``
     - fixed by the die, 5,660 ``clk`` cycles (48 us), with the three soft
       resets held for the whole test
   * - SPI frame logic
     - ``spi_cs_n`` high
     - 50 ns between frames. After ``rst_n`` rises, ``spi_cs_n`` must stay
       high for 25 ns before the first frame

Bring-up
~~~~~~~~

1. Hold ``rst_n`` low for at least 50 ns.
2. Keep ``spi_cs_n`` high for at least 25 ns after ``rst_n`` rises, so the
   SPI logic leaves its clear state before the first frame.
3. Read ``ID`` (0x5052) to check the SPI connection.
4. Write ``NEXT_MODE`` with the transmitter's starting mode and arm it with
   ``APPLY_ARM``. While unlocked it applies at the next slot boundary.
5. Set ``ITER_MAX``, ``DEAD_TIME``, ``SYNC`` (threshold 14 at order 4),
   ``HIST_WINDOW`` and ``IRQ_MASK`` as needed, then write ``CONTROL`` with
   ``RUN`` set.
6. After one histogram window the estimates are valid and the marker search
   starts. ``lock`` rises at the end of the first slot whose marker score
   reaches the ``SYNC`` threshold. At order 4 the reset threshold can lock
   on data, and the misaligned frame is then decoded and sent (rates under
   ``SYNC`` in "Seafloor-PPMRX interface", section Registers).

A ``CONTROL`` write sets ``RUN`` and ``OVERRIDE`` every time, so a forced
search while receiving is written as 0x0005 (with ``RUN``), not 0x0004.

Changing mode
~~~~~~~~~~~~~

The die never changes order or slot width by itself, because the
transmitter would not follow. When ``REC_MODE`` starts to differ from
``MODE``, the die raises the recommended-mode interrupt. The firmware agrees
a frame number with the far end over the uplink, then writes ``NEXT_MODE``,
``APPLY_AT`` (in the numbering of ``FRAME``) and ``APPLY_ARM``. Both ends
switch at the first slot of that frame. Before a change to order 4, the
firmware sets the ``SYNC`` threshold to 14.

Port budgets by mode
--------------------

The port timing is set in ``constraints/common.sdc``, which every mode file
(``func.sdc``, ``bist.sdc``, ``shift.sdc``, ``capture.sdc``) sources. The
``bist`` mode is timed exactly as ``func``. Delays are at the pads, in ns,
maximum and minimum.

.. list-table::
   :header-rows: 1

   * - ports
     - func and bist
     - shift and capture
   * - ``evt_valid``, ``evt_data[15:0]``
     - input 5.0 and 0.0 against ``evt_clk`` (10 ns), rising edge
     - input 10.0 and 0.0 against ``clk`` (40 ns)
   * - ``out_valid``, ``out_frame``, ``out_data[7:0]``
     - output 8.0 and 0.0 against ``out_clk`` at its pad (16.94 ns). Data
       is launched at a rising edge of ``out_clk`` and sampled at the next
     - output 10.0 and 0.0 against ``clk``
   * - ``spi_cs_n``, ``spi_mosi``
     - input 22.0 and 0.0 against ``spi_sclk`` (50 ns), rising edge
     - input 10.0 and 0.0 against ``clk``
   * - ``spi_miso``
     - output 22.0 and 0.0 against ``spi_sclk``. Launched after the rising
       edge at which the host sampled the previous bit
     - output 10.0 and 0.0 against ``clk``
   * - ``scan_en``
     - case 0
     - input 10.0 and 0.0 against ``clk``; case 1 in shift, 0 in capture
   * - ``test_mode``
     - case 0
     - case 1
   * - ``rst_n``
     - at most 8.0 from the pad to every register it reaches, no hold
       relation
     - the same
   * - ``irq``, ``lock``
     - at most 8.0 from their registers to the pad, no hold relation. They
       are levels with no clock from the die
     - the same

Every input is driven by an ``sg13g2_buf_4`` and every output drives 5 pF.
A board whose loads or drivers differ must be timed again with its own
figures. Every mode is timed with 0.25 ns setup and 0.05 ns hold
uncertainty and 5% derate on cells and nets.

Test mode
---------

In ``shift`` and ``capture`` the tester drives ``test_mode`` high. Every
domain clock is then ``clk``, the clock gates are enabled through their test
pins, and ``rst_n`` drives every asynchronous reset directly.

.. list-table::
   :header-rows: 1

   * - pins
     - use in test mode
   * - ``clk``
     - scan clock, 25 MHz
   * - ``test_mode``
     - high for the whole test
   * - ``scan_en``
     - high to shift, low to capture
   * - ``evt_data[7:0]``
     - ``scan_in[7:0]``, the heads of chains 0 to 7
   * - ``out_data[7:0]``
     - ``scan_out[7:0]``, the tails of chains 0 to 7, selected by
       ``test_mode`` alone
   * - ``rst_n``
     - held high while shifting, since it clears the flops directly
   * - ``evt_clk``, ``spi_sclk``
     - not used, both replaced by ``clk``
   * - ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - the SPI frame logic runs on ``clk`` and counts its edges from the
       release of ``rst_n``. ``spi_cs_n`` clears nothing

There are eight chains, balanced within one flop and stitched by location
after placement. In release 1.2's layout (run R22) they hold 965 and 966
flops (7,721 in all). The
flop order of each chain is written by the flow to
``build/flow/reports/scan_chains.txt``, and the tester patterns must be
built from that file of the database that is taped out. Each chain enters
through a latch that is open while ``clk`` is high, so the tester drives
``evt_data[i]`` within 10 ns after a rising edge of ``clk`` and holds it
through the high phase; the bit is taken by the first flop at the next
rising edge, as without the latch.

The functional loads of ``evt_valid``, ``evt_data[15:0]``, ``spi_cs_n`` and
``spi_mosi`` see the same timing in test mode. Each of these pads reaches
its registers through a multiplexer that ``test_mode`` switches to a latch
(``test_in_latch_*``), open while the registers' clock is high. The clock
tree is about 4.3 ns deep at the slow corner, and without the latch a
register behind one of these pads would take the tester's next bit in the
same edge. In functional use the multiplexer passes the pad directly and
the latch input is held low. The flow writes the latches and their clocks
to ``build/flow/reports/test_input_latches.txt``.

Memory BIST over SPI
--------------------

Every macro is tested with March C- through its BIST ports, all ten at once,
with a last read pass through port B of the two-port macros.

1. Optionally set ``IRQ_MASK`` bit 4 (BIST done).
2. Write 0x0001 to ``BIST_CONTROL``. ``BIST_CONTROL`` bit 0 and ``STATUS``
   bit 3 read 1 while the test runs.
3. Wait for ``irq`` or poll ``BIST_STATUS`` until bit 15 (done) is set,
   about 48 us later.
4. Read the fail flags in ``BIST_STATUS`` bits 9:0. A set bit is a failing
   macro. Clear the interrupt by writing 0x0010 to ``IRQ_STATUS``.

.. list-table::
   :header-rows: 1

   * - bit
     - macro
     - instance
   * - 0 to 3
     - slot metrics A0 to A3 (1P 512x64)
     - ``u_core.u_a0`` to ``u_core.u_a3``
   * - 4, 5
     - extrinsics B0, B1 (2P 512x32)
     - ``u_core.u_b0``, ``u_core.u_b1``
   * - 6, 7
     - forward metrics C0, C1 (1P 512x32)
     - ``u_core.u_c0``, ``u_core.u_c1``
   * - 8
     - slot-phase histogram (2P 256x32)
     - ``u_core.u_hist``
   * - 9
     - output FIFO (1P 256x32)
     - ``u_core.u_out``

The test stops reception for its length. The frame being received and the
codeword being decoded are lost, the output port sends nothing, and lock is
lost. Reception starts again by itself with a new search for lock, and the
RW registers keep their values. On the final netlist of run R22 the test
read ``BIST_STATUS`` 0x8000 (``make bist-sim``). With one
memory cell of A2 stuck in its SRAM model it read 0x8004, with one bit of
B1's port B read data stuck 0x8020, and with a B0 cell that loses port A
writes 0x8010 (``make netsim-bad``). These runs use the kit's behavioural
SRAM models (``-DFUNCTIONAL``, no timing), so their cycle counts are
estimates. Sign-off's bench and gate-level runs use the same kit models,
except that B0 and B1 take the kit's two-port 512x32 model with a fault
hook (``tb/sram_fault_model.py``), which behaves as the kit's unless a run
plants a fault. Its ``bist`` run plants a port B read fault in B1 and a
lost port A write in B0 and reads 0x8030, on the RTL and on the synthesis
and final netlists (runs F23 and F24).

Empty corner
------------

The southeast third of the die each way is kept for the SPAD bias regulator
of the next revision. The core is an L around it. The figures below come
from the same DEF as the pad table.

.. include:: pads.rst
   :start-after: .. corner-start
   :end-before: .. corner-end

What may be in the core part of the corner:

* No standard cell, macro, spare group or row. The floorplan removes the
  rows and sets a placement blockage, and the floorplan check of CI fails a
  macro placed there.
* No signal wire. The floorplan sets routing blockages on Metal1 to Metal5
  over the core part, and the pads in front of the corner reach the core
  through the margin between the core and the pad ring.
* No core strap. The power grid's rails and straps are cut back to the
  corner's edges. Only the core ring runs along its south and east sides,
  outside the core.

The last rows of the table give what the final DEF of run R22 holds there:
no row, cell, supply wire or signal wire.

IR drop
-------

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
     - limit
     - source
   * - static drop at the workload power (97.0 mW at typical, 28.8 mW of
       it in the pads)
     - 9.53 mV (0.79%)
     - 5.17 mV (0.43%)
     - 1.6%
     - ``signoff`` ir check, run F34 on release 1.2's layout R23
       (release 1.0: 6.43 and 4.46 mV at 91.6 mW, F24)
   * - static drop at 1.25 times the workload power
     - 11.9 mV (0.99%)
     - 6.5 mV (0.54%)
     - 24 mV (2%)
     - run F34 scaled by 1.25

Both figures run from the ten core supply pads to the cells. Static drop
follows the load current, so the second row is the first scaled by 1.25.
The package, bond wires and board are not included, and the die takes only
the figures above of the 24 mV. The I/O supply was not analysed, and the
pads' own current is left out.

Hand-off views
--------------

``make views`` writes the views of the final database to
``build/flow/views`` (none of them is committed):

* ``ppmrx_chip.gds``: the filled GDS with seal ring and pads;
* ``ppmrx_chip.lef``: the abstract, its occupied layers bloated;
* ``ppmrx_chip.v`` and ``ppmrx_chip_pg.v``: the final netlist without and
  with supplies (the first leaves out bond pads, pad fillers and corners,
  which have no Liberty view);
* ``ppmrx_chip_CORNER.lib`` and ``ppmrx_chip_CORNER.spef`` for the corners
  ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``;
* ``ppmrx_chip_MODE.sdc`` for ``func``, ``bist``, ``shift`` and
  ``capture``.

Each corner's Liberty model is written in an OpenROAD session of its own
(``flow/views_timing.tcl``), from the functional constraints without the
board's driving cell, so that no other corner's delays enter it. Its SPEF is
that corner's extraction: the kit's extraction rules and cut resistances,
with the capacitance scaled as sign-off scales it, 1.12 at slow (maximum
RC), 1.0 at typical and 0.88 at fast (minimum RC), written in the SPEF's
``*C_UNIT`` line (``flow/parasitics.tcl``). ``make check-views``
reads the folder and fails unless each model carries its corner's voltage
and temperature, each SPEF its corner's scale, and every clock-tree and
clock-to-output value is ordered slow, typical, fast.

Known limits
------------

* The output port has no flow control. The host must take every byte at the
  ``out_clk`` rate while ``out_valid`` is high, 127 bytes a codeword.
* A full output FIFO cannot be reached from the pins. The port sends a
  codeword in 254 core cycles and the decoder needs several thousand for
  one, so the FIFO never holds more than one codeword and the decoder never
  waits for room at the pins. The wait is tested only in the decoder's unit
  testbench.
* The ``SOFT_RESET`` bits read 1 for 16 core cycles, shorter than any SPI
  frame, so a host always reads them as 0.
* Revision 1.0 only: clearing ``CONTROL.RUN`` stops the event intake, but
  the time base keeps its reference, so the intake must be reset with
  ``SOFT_RESET`` bit 0 before ``RUN`` is set again. Later revisions start
  that reset themselves on the ``CONTROL`` write that clears ``RUN`` (see
  "Seafloor-PPMRX interface", section Event bus). ``ID`` reads 0x5052 on
  every revision, so a host written for all of them keeps the 1.0 sequence.
* The die is not signed off. Sign-off of release 1.2 (run F34 on layout
  R23) gives OPEN with two rows of ``signoff/pending``: the mutant score of
  the benches, 25 of 30 caught where 26 are needed, and routing's
  top-layer item, which lists the 39 signal ports because their bond pads
  are TopMetal2 (a 'tool:' row; no signal wire lies above Metal5). Timing,
  drop, DRC and LVS pass, and so do the project's checks. ``make
  signoff`` has not yet been run on a clean checkout of this layout.
  Releases 1.0 and 1.1 gave OPEN with the same two rows (runs F24 and
  F27).
