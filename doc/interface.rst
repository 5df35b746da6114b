Seafloor-PPMRX interface
========================

This note gives what a user of the die sees at its pads and through its
registers. The decoding algorithm behind the ports is in "Seafloor-PPMRX
specification", and the pad positions are in "Seafloor-PPMRX integration
notes". Every figure that a testbench needs is stated here once.

Pads
----

All signal pads are 3.3 V I/O cells of the sg13g2 I/O library. Inputs use
``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - function
   * - south
     - ``clk``
     - in
     - core clock, 118 MHz (8.47 ns)
   * - west
     - ``evt_clk``
     - in
     - forwarded event clock, 100 MHz, free running
   * - west
     - ``evt_valid``
     - in
     - an event is on ``evt_data`` in this ``evt_clk`` cycle
   * - west
     - ``evt_data[15:0]``
     - in
     - bit 15 dead-time flag, bits 14:0 time stamp (250 ps units).
       Bits 7:0 are ``scan_in[7:0]`` in test mode
   * - north
     - ``out_clk``
     - out
     - forwarded output clock, ``clk`` divided by two
   * - north
     - ``out_valid``
     - out
     - a decoded byte is on ``out_data``
   * - north
     - ``out_frame``
     - out
     - the byte is the first of a codeword
   * - north
     - ``out_data[7:0]``
     - out
     - decoded byte, 0 while ``out_valid`` is low. ``scan_out[7:0]``
       whenever ``test_mode`` is high
   * - east
     - ``spi_sclk``
     - in
     - SPI clock, mode 0, up to 20 MHz
   * - east
     - ``spi_cs_n``
     - in
     - SPI chip select, active low
   * - east
     - ``spi_mosi``
     - in
     - SPI data in
   * - east
     - ``spi_miso``
     - out
     - SPI data out, driven low outside read data
   * - east
     - ``irq``
     - out
     - interrupt, active high, level
   * - east
     - ``lock``
     - out
     - codeword synchronization is locked
   * - east
     - ``rst_n``
     - in
     - chip reset, active low, asynchronous assertion
   * - east
     - ``scan_en``
     - in
     - scan shift enable (test mode only)
   * - east
     - ``test_mode``
     - in
     - test mode: all clocks from ``clk``, resets from ``rst_n``

``scan_en`` and ``test_mode`` must be low in functional use.

Event bus
---------

The event bus is sampled on the rising edge of ``evt_clk``. Each cycle with
``evt_valid`` high carries one event.

* ``evt_data[14:0]`` is the event's time stamp in 250 ps units, modulo 32,768.
  Stamps come from the front end's counter, which runs from the same reference
  as ``evt_clk`` and advances 40 units per ``evt_clk`` cycle.
* ``evt_data[15]`` is the dead-time flag. An event with the flag set is not a
  photon. It reports that the detector is blind from its time stamp for
  ``DEAD_TIME`` units.
* Events are sent in time order. The delay from an event's time stamp to the
  cycle in which it is presented may vary by at most 1,024 units (256 ns)
  between events.
* Nothing is sent on the bus while the front end has no event: there is no
  idle word.

The bus has no flow control. The intake accepts one event every cycle
while it runs. It ignores ``evt_valid`` while ``CONTROL.RUN`` is clear, while
``rst_n`` is low, during an intake soft reset or memory BIST, and for the
synchronizer delay after each of these ends. Within the bounds below, which
events near a start or an end are taken is not specified.

* A ``CONTROL`` write that sets ``RUN``: events are taken from 120 ns after
  the 24th rising edge of its frame at the latest.
* A ``SOFT_RESET`` write with bit 0 set: events are ignored from 9 ``clk``
  cycles after the 24th rising edge of its frame at the latest, and taken
  again from 280 ns after that edge at the latest.
* Memory BIST: events are taken again from 80 ns after ``BIST_STATUS`` bit 15
  is set at the latest.
* A chip reset clears ``RUN``, so events are taken only after it is written
  again.

Clearing ``RUN`` stops the intake within the same delay. The time base takes
a new reference only after a reset. From revision 1.1 a ``CONTROL`` write
that clears ``RUN`` while it is set also starts an intake soft reset,
exactly as a ``SOFT_RESET`` write of bit 0 does, so the host can set ``RUN``
again with no other write. A write that leaves ``RUN`` clear, or sets it,
starts none. A revision 1.0 die has no such reset: its host must write
``SOFT_RESET`` bit 0 after clearing ``RUN`` and before setting it again. The
1.0 sequence (clear ``RUN``, ``SOFT_RESET`` bit 0, set ``RUN``) works on
both revisions, since the second reset starts only after the first one has
ended. ``ID`` reads 0x5052 on both, so a host cannot tell them apart and
should keep that sequence.

Transmitted frame
-----------------

The transmitter sends frames back to back. A frame at PPM order M (4, 8, 16 or
32, m = log2 M bits a symbol) is:

* a sync marker of 16 PPM symbols, symbol k with its pulse in slot
  ``MARKER[k] mod M``, where
  ``MARKER = 0, 17, 5, 28, 11, 22, 3, 30, 14, 9, 25, 6, 19, 1, 26, 12``;
* S(M) = ceil(2048 / m) data symbols (410, 512, 683 and 1,024 for
  M = 32, 16, 8, 4), carrying the 2,048 code bits of one codeword.

A frame is F(M) = M x (16 + S(M)) slots long (13,632, 8,448, 5,592 and
4,160 slots). The encoding of 1,016 data bits into the code bits is given
in the specification.

Output port
-----------

``out_clk`` runs at half the core clock (16.94 ns). ``out_valid``,
``out_frame`` and ``out_data`` change just after a rising edge of
``out_clk``, and the host samples them at the next rising edge. One byte is
sent in every ``out_clk`` cycle with ``out_valid`` high. There is no flow
control.

* A decoded codeword is 127 bytes (1,016 data bits), sent in order, the first
  data bit in bit 7 of the first byte.
* ``out_frame`` is high with the first byte of each codeword only.
* A codeword is sent as 127 consecutive valid bytes. The port starts a
  codeword only when the whole codeword is in the output FIFO.
* ``out_valid`` is low while ``rst_n`` is low, during the output soft reset,
  during memory BIST, and whenever no complete codeword is waiting. A
  codeword on the port when one of these starts is cut off at the next
  ``out_clk`` rising edge, so the host sees fewer than 127 bytes.
* ``out_clk`` runs during resets and BIST. Its phase is set at the third
  ``clk`` rising edge after ``rst_n`` rises, once the core reset has passed
  its synchronizer, so the one ``out_clk`` period that starts at the first
  ``clk`` edge after ``rst_n`` rises can be three ``clk`` cycles long. Every
  other period is two ``clk`` cycles. No byte is sent in that period.

The output FIFO holds 8 codewords (256 words of 32 bits, 32 words a
codeword). When it has fewer than 32 free words at the start of a codeword's
last decoder iteration, the decoder waits, and a frame that starts while
the metric buffer next in turn is still held is then dropped and counted in
``DROPPED``. The port sends a codeword in 254 core cycles, far sooner than
the next one is decoded, so the FIFO never holds more than one codeword and
this wait cannot be reached from the pins.

SPI
---

SPI mode 0: ``spi_mosi`` and ``spi_cs_n`` are sampled on the rising edge of
``spi_sclk``; ``spi_miso`` changes just after a rising edge and the host
samples it at the next rising edge. Bits are sent most significant first.
Registers are 16 bits wide and addressed by 7 bits.

* Write frame, 24 clocks: command byte ``0, A[6:0]``, then ``D[15:8]``,
  ``D[7:0]``. The write takes effect after the 24th rising edge, within 8
  core clock cycles, provided ``spi_cs_n`` rises only after that edge.
* Read frame, 32 clocks: command byte ``1, A[6:0]``, one turnaround byte
  (``spi_mosi`` ignored, ``spi_miso`` low), then 16 data bits. The first data
  bit is valid on ``spi_miso`` after the rising edge that ends the turnaround
  byte (edge 16), so the host samples it at edge 17. The register is read
  once, during the turnaround byte.
* A frame with fewer clocks than its type needs has no effect. Clocks after
  the last data bit are ignored. Raising ``spi_cs_n`` ends a frame at any
  point, and the next frame starts from bit 0.
* ``spi_cs_n`` must be high for at least 50 ns between frames.
* While ``rst_n`` is low, and after ``rst_n`` rises until ``spi_cs_n`` has been
  high, the SPI logic is held clear. The hold ends at the first time that
  ``spi_cs_n`` is high once the core reset is released, two ``clk`` cycles
  after ``rst_n`` rises, so ``spi_cs_n`` must stay high for 25 ns after
  ``rst_n`` rises. A frame that is in progress when ``rst_n`` rises is
  ignored as a whole, and SPI frames sent while ``clk`` is stopped after a
  chip reset have no effect.
* In test mode ``spi_sclk`` is replaced by ``clk``, ``rst_n`` clears the
  frame logic directly and ``spi_cs_n`` clears nothing, so the frame logic
  counts ``clk`` edges from the release of ``rst_n``.
* A write to a read-only address or an unused address has no effect. A read
  of an unused address returns 0. A read has no side effect on any
  register.
* An SPI access during decoding is always allowed. A write to a mode or
  threshold register changes only the frames, codewords or windows that start
  after it, as stated for each register.

Registers
---------

Reset values are taken at ``rst_n``. Soft resets and BIST do not change the
RW and W1C registers. The RO registers show the state of the units, which
the resets change as given under "Resets". RW is read and write, RO read
only, W1C write one to clear. Bits not named read as 0.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - type
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5052
     - identification
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000
     - bit 0 ``RUN``: the intake accepts events. bit 1 ``OVERRIDE``: use
       ``SCALE_SET``, ``HIT_SET`` and ``ERASE_SET`` in place of the
       estimates. bit 2 ``FORCE_SEARCH``: write 1 to drop lock and search
       again (reads 0). Every write sets ``RUN`` and ``OVERRIDE``, so a
       forced search while running is written with ``RUN`` set. Revision
       1.1: a write that clears ``RUN`` while it is set starts an intake
       soft reset
   * - 0x02
     - ``SOFT_RESET``
     - RW
     - 0x0000
     - bit 0 intake, bit 1 decoder, bit 2 output. Writing 1 to a bit starts a
       reset of that unit 16 core cycles long, and the bit reads 1 until it
       ends. Writing 0 has no effect. A reset always ends before the next SPI
       frame can reach the register, so a host reads 0
   * - 0x03
     - ``MODE``
     - RO
     - 0x0C50
     - current mode. bits 11:10 order code (0: 4, 1: 8, 2: 16, 3: 32),
       bits 9:0 slot width in 250 ps units. Reset: order 32, 80 units
   * - 0x04
     - ``NEXT_MODE``
     - RW
     - 0x0C50
     - mode to apply, same fields as ``MODE``. A width outside 80 to 640 is
       stored and read back as the nearest limit
   * - 0x05
     - ``APPLY_AT``
     - RW
     - 0x0000
     - frame number at which ``NEXT_MODE`` applies
   * - 0x06
     - ``APPLY_ARM``
     - RW
     - 0x0000
     - bit 0: write 1 to arm, with the values of ``NEXT_MODE`` and
       ``APPLY_AT`` at that write. While locked, an armed mode applies at
       the first slot of frame ``APPLY_AT``, so an ``APPLY_AT`` already
       passed applies when ``FRAME`` next reaches it. It also applies at the
       first slot close that leaves lock low, which is the close whose
       missed marker drops lock, or, while unlocked, the next slot boundary
       unless that close gains lock. The bit reads 1 until the mode applies.
       Writing 0 has no effect
   * - 0x07
     - ``FRAME``
     - RO
     - 0x0000
     - number of the current frame, counted from 0 at lock, modulo 65,536
   * - 0x08
     - ``ITER_MAX``
     - RW
     - 0x0006
     - bits 3:0 most decoder iterations a codeword (0 is taken as 1 and
       reads back as 0)
   * - 0x09
     - ``DEAD_TIME``
     - RW
     - 0x0028
     - bits 9:0 blind time after a dead-time report, in 250 ps units
   * - 0x0A
     - ``SYNC``
     - RW
     - 0x020C
     - bits 4:0 marker score threshold (of 16). A host sets 14 at order 4,
       where random data (a hit in one slot of four) scores 12 or more, the
       reset value, once in 26,242 slots, so that the search locks on data
       in about 15% of the frames searched. Data scores 14 or more once in
       3.8 million slots (0.11% of frames). bits 9:8 ``MISS_LIMIT``,
       markers missed in a row that drop lock (0 is taken as 1 and reads back
       as 0)
   * - 0x0B
     - ``HIST_WINDOW``
     - RW
     - 0x0003
     - bits 2:0 ``HW``: the histogram window is 2^(10+HW) slots
   * - 0x0C
     - ``STATUS``
     - RO
     - 0x0000
     - bit 0 lock, bit 1 estimates valid, bit 2 decoder busy, bit 3 BIST
       busy, bit 4 event FIFO overflow seen (sticky until ``rst_n``, an
       intake reset or BIST), bit 8 owner flag of the ping buffer (A0, A1),
       bit 9 of the pong buffer (A2, A3), bit 10 mode armed (as
       ``APPLY_ARM``)
   * - 0x0D
     - ``IRQ_STATUS``
     - W1C
     - 0x0000
     - set by events, cleared by writing 1: bit 0 lock gained, bit 1 lock
       lost (drop, ``FORCE_SEARCH``, intake reset or BIST while locked), bit
       2 ``REC_MODE`` starts to differ from ``MODE`` while the estimates are
       valid, bit 3 a frame found no free metric buffer, bit 4 BIST done,
       bit 5 the last word of a codeword entered the output FIFO
   * - 0x0E
     - ``IRQ_MASK``
     - RW
     - 0x0000
     - bits 5:0. ``irq`` is high while any bit of ``IRQ_STATUS & IRQ_MASK``
       is set, one core cycle after the bit
   * - 0x0F
     - ``REC_MODE``
     - RO
     - 0x0C50
     - recommended mode, same fields as ``MODE``
   * - 0x10
     - ``SIGNAL``
     - RO
     - 0x0000
     - signal photons a pulse, Q8, saturated at 0xFFFF
   * - 0x11
     - ``BACKGROUND``
     - RO
     - 0x0000
     - background photons a slot, Q8, saturated at 0xFFFF
   * - 0x12
     - ``METRIC``
     - RO
     - 0x0014
     - bits 3:0 scale in use (Q2), bits 7:4 hit threshold, bits 11:8
       erasure metric
   * - 0x13
     - ``METRIC_SET``
     - RW
     - 0x0014
     - ``SCALE_SET`` bits 3:0, ``HIT_SET`` bits 7:4, ``ERASE_SET`` bits 11:8
   * - 0x14
     - ``PHASE``
     - RO
     - 0x0000
     - last phase correction applied, 250 ps units, two's complement
       (11 bits, sign-extended)
   * - 0x15
     - ``DROPPED``
     - RO
     - 0x0000
     - frames that found no free metric buffer, saturating at 0xFFFF,
       cleared by ``rst_n`` only. A frame cut by a loss of lock is not
       counted
   * - 0x16
     - ``DECODED``
     - RO
     - 0x0000
     - codewords whose last word entered the output FIFO (the events of
       ``IRQ_STATUS`` bit 5), wrapping, cleared by ``rst_n`` only
   * - 0x17
     - ``ITERATIONS``
     - RO
     - 0x0000
     - iterations planned for the last codeword handed to the decoder. Set
       within 32 core cycles of each hand-over. A decoder reset does not
       change it, and a hand-over that a decoder reset meets before then
       leaves it unchanged
   * - 0x18
     - ``BIST_CONTROL``
     - RW
     - 0x0000
     - bit 0: write 1 to start memory BIST (reads 1 while it runs). Writing
       0, or 1 while a test runs, has no effect
   * - 0x19
     - ``BIST_STATUS``
     - RO
     - 0x0000
     - bit 15 done, bits 9:0 fail flag of each macro (see below). All are
       cleared when a test starts and valid once bit 15 is set

BIST fail bits: 0 to 3 slot-metric macros A0 to A3, 4 and 5 extrinsic
macros B0 and B1, 6 and 7 forward-metric macros C0 and C1, 8 histogram,
9 output FIFO.

Memory BIST
-----------

A test runs March C- on all ten macros at once through their BIST ports,
then reads every word of the two-port macros through port B. It lasts
5,660 core cycles, with ``BIST_CONTROL`` bit 0 and ``STATUS`` bit 3 reading 1
throughout. It leaves every macro word at 0.

* The intake, decoder and output soft resets are held from the start of
  the test until one core cycle after ``BIST_STATUS`` bit 15 is set, so
  the codeword being decoded and the frame being received are lost, lock
  is lost, and the output port sends nothing.
* Every functional memory enable is low from one cycle before each macro's
  ``BIST_EN`` rises until one cycle after it falls, so no functional access
  meets a BIST access on a macro.
* After the test the intake searches for lock again. The RW registers keep
  their values, and ``IRQ_STATUS`` bit 4 is set when ``BIST_STATUS`` bit 15
  rises.

Outcomes where requests meet
----------------------------

Register requests
~~~~~~~~~~~~~~~~~

Every register is in the ``clk`` domain. An SPI write changes a register at
one ``clk`` edge, and a unit that samples the register in the same cycle
takes the old value. A read takes the value of the cycle in which its
request arrives, before that cycle's update.

.. list-table::
   :header-rows: 1

   * - requests in one cycle
     - outcome
   * - ``IRQ_STATUS`` write of 1 and an event of the same bit
     - the event wins, the bit stays set
   * - ``APPLY_ARM`` write while a mode is armed
     - the new mode and frame replace the armed ones, unless the write takes
       effect in the last two cycles of the slot close that applies the armed
       mode. The armed mode then applies and the new arm is lost
       (``APPLY_ARM`` reads 0). A host that arms again only after
       ``APPLY_ARM`` reads 0 never meets this case
   * - ``NEXT_MODE`` or ``APPLY_AT`` write while a mode is armed
     - no effect on the armed mode
   * - ``SOFT_RESET`` write of 1 while that unit's reset runs
     - the reset is not restarted. Two SPI writes are at least one frame
       (1.2 us) apart, so this cannot happen from the pins
   * - ``CONTROL`` write that clears ``RUN`` while an intake reset runs
       (revision 1.1)
     - the reset is not restarted, as for a ``SOFT_RESET`` write of bit 0.
       It cannot happen from the pins for the same reason
   * - ``CONTROL`` write that clears ``RUN`` during memory BIST (revision
       1.1)
     - the intake reset starts and runs its 16 cycles. BIST holds the
       intake in reset until the test ends in any case
   * - ``CONTROL`` write that clears ``RUN`` and an event FIFO overflow
       (revision 1.1)
     - the reset wins, ``STATUS`` bit 4 stays clear, as for an intake
       reset started by ``SOFT_RESET``
   * - ``CONTROL`` write that clears ``RUN`` and sets ``FORCE_SEARCH`` while
       a mode is armed (revision 1.1)
     - the intake reset takes effect, and the armed mode applies at the
       first slot close after ``RUN`` is set again
   * - ``BIST_CONTROL`` write of 1 while a test runs
     - no effect, the running test goes on
   * - ``FORCE_SEARCH`` and a marker found
     - the search wins, lock stays low, no lock-gained interrupt
   * - ``ITER_MAX`` write and a hand-over
     - the hand-over takes the old value
   * - event FIFO overflow and an intake reset
     - the reset wins, ``STATUS`` bit 4 stays clear

Memories and buffers
~~~~~~~~~~~~~~~~~~~~

* **Two-port same address.** The extrinsic and histogram macros have no
  collision logic, and a read and a write of one address in one cycle give an
  undefined read. The decoders never address one word from both ports in one
  cycle (the interleaver puts the two bits of an outer step in different
  words, and inner and outer passes never overlap). The histogram forwards:
  an update of a bin that is still being written reads the new value, so no
  event is lost.
* **Histogram read-modify-write.** Every photon event in a window adds one
  to its bin, saturating at 2^32 - 1. Events that arrive during the scan at
  the end of a window (NB + 160 core cycles, at most 416) are binned into
  slots as usual but not added to the histogram. After a chip reset, an intake reset or memory BIST, the histogram writes 0
  to all 256 bins before it counts again. This clear takes 261 core cycles
  from the end of the reset: the ``clk`` edge at which the core leaves a
  chip reset, the end of the 16 cycles of an intake reset, or one core
  cycle after ``BIST_STATUS`` bit 15 is set. No event is counted before the
  first window, which starts with the first slot that opens 264 core cycles
  or more after the end of the reset. A window whose scan a reset meets
  gives no results.
* **Metric buffers.** The writer and the decoder never use one macro in one
  cycle. A buffer whose owner flag is set is never written, and a frame
  whose turn falls on such a buffer is dropped (``DROPPED``).
* **Output FIFO.** The single-port macro takes one access a cycle. A pushed
  word waits in a one-word register and is written in a cycle without a
  pop, so a pop goes first. When that register is full and another push
  arrives, the held word is written first and the pop waits one cycle, so no
  push is lost. The port fetches each word before its first byte is due, so
  the wait never shows at the pins. When the FIFO has fewer than 32 free
  words, the decoder waits before the last iteration of a codeword.
* **Push and resets.** Pushes are refused during a decoder or output reset.
  After an output reset, pushes are discarded until the first word of the
  next codeword. A decoder reset removes the words of the codeword being
  pushed and keeps every codeword whose last word was already pushed. A
  codeword counts in ``DECODED`` when its last word is accepted, so one
  whose last word is refused or discarded is not counted, and one that an
  output reset later removes from the FIFO stays counted.
* **Hand-over and decoder reset.** A buffer handed over while the decoder is
  in reset is released at once. Its codeword is lost and counted nowhere.

SPI during decoding
~~~~~~~~~~~~~~~~~~~

An SPI access is allowed at any time. ``ITER_MAX`` is read at each
hand-over. ``METRIC_SET`` and ``OVERRIDE`` act on slots that close after the
write. ``SYNC`` acts on the next marker score. ``DEAD_TIME`` acts on the next
dead-time report. ``HIST_WINDOW`` acts on the next window.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - minimum length
   * - ``rst_n`` low
     - everything: registers to their reset values, all units, both FIFO
       sides, SPI logic, buffer owner flags. ``out_valid`` low, ``lock``
       low, ``irq`` low, ``spi_miso`` low, within 8 ns of the fall with
       5 pF on each pin (measured at most 5.741 ns at the slow corner,
       2.198 ns at the fast one, on release 1.2's layout, run R23,
       ``make check-reset-out``)
     - 50 ns. The clocks need not run while it is low. After it rises the
       core leaves reset at the second ``clk`` rising edge (third if ``rst_n``
       rises at an edge), and nothing is accepted before. The histogram
       is cleared after it (see Histogram read-modify-write)
   * - intake soft reset
     - event FIFO (both sides), time base, slot binner, histogram (cleared
       after the reset, see Histogram read-modify-write), sync
       (back to search, frame number 0), the frame being filled (its buffer
       is not handed over), estimates back to not valid, so ``METRIC`` reads
       its reset value unless ``OVERRIDE`` is set. ``SIGNAL``, ``BACKGROUND``,
       ``REC_MODE``, ``PHASE`` and ``MODE`` keep their values, as do the other
       registers and the owner flag of a buffer held by the decoder
     - fixed, 16 core cycles
   * - decoder soft reset
     - decoder control and both decoders. The buffers that the decoder holds
       are released and their codewords are not sent. Words of the codeword
       being pushed are removed from the output FIFO
     - fixed, 16 core cycles
   * - output soft reset
     - output FIFO pointers and the output port. Codewords in the FIFO are
       lost, and a codeword on the port is cut off. Words of a codeword that
       the decoder is still pushing are discarded up to the first word of the
       next codeword
     - fixed, 16 core cycles

After any reset ends, the first access (an event, an SPI frame, a byte on
the output port) is served normally. A chip reset and an intake reset also
clear the sync state, so the intake searches for lock after them.
