Seafloor-PPMRX interface
========================

This note gives what a user of the die sees at its pads and through its
registers. The decoding algorithm behind the ports is in the specification
(``plan.rst``). Every figure that a testbench needs is stated here once.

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
     - decoded byte. ``scan_out[7:0]`` in test mode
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

The bus has no flow control. The intake accepts one event every cycle. The
die ignores ``evt_valid`` while ``rst_n`` is low, while the core clock side of
the intake is in reset (chip reset, intake soft reset, memory BIST), and
for the synchronizer delay after that, at most 4 ``evt_clk`` cycles.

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
  during memory BIST, and whenever no complete codeword is waiting.
* ``out_clk`` runs during resets and BIST. Its phase is set at the third
  ``clk`` rising edge after ``rst_n`` rises, once the core reset has passed
  its synchronizer, so the one ``out_clk`` period that starts at the first
  ``clk`` edge after ``rst_n`` rises can be three ``clk`` cycles long. Every
  other period is two ``clk`` cycles. No byte is sent in that period.

The output FIFO holds 8 codewords (256 words of 32 bits, 32 words a
codeword). When it has fewer than 32 free words at the start of a codeword's
last decoder iteration, the decoder waits. If a frame ends meanwhile and no
metric buffer is free, that frame is dropped and counted in ``DROPPED``.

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
  high, the SPI logic is held clear.
  A frame that is in progress when ``rst_n`` rises is therefore ignored as a
  whole.
* A write to a read-only address or an unused address has no effect. A read
  of an unused address returns 0.
* An SPI access during decoding is always allowed. A write to a mode or
  threshold register changes only the frames, codewords or windows that start
  after it, as stated for each register.

Registers
---------

Reset values are taken at ``rst_n``. Soft resets do not change registers.
RW is read and write, RO read only, W1C write one to clear. Bits not named
read as 0.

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
       again (reads 0)
   * - 0x02
     - ``SOFT_RESET``
     - RW
     - 0x0000
     - bit 0 intake, bit 1 decoder, bit 2 output. Writing 1 to a bit starts a
       reset of that unit 16 core cycles long; the bit reads 1 until it ends.
       Writing 0 has no effect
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
       taken as the nearest limit
   * - 0x05
     - ``APPLY_AT``
     - RW
     - 0x0000
     - frame number at which ``NEXT_MODE`` applies
   * - 0x06
     - ``APPLY_ARM``
     - RW
     - 0x0000
     - bit 0: write 1 to arm. While unlocked, an armed mode applies at the
       next slot boundary. While locked, it applies at the first slot of
       frame ``APPLY_AT``. The bit clears when the mode applies
   * - 0x07
     - ``FRAME``
     - RO
     - 0x0000
     - number of the current frame, counted from 0 at lock
   * - 0x08
     - ``ITER_MAX``
     - RW
     - 0x0006
     - bits 3:0 most decoder iterations a codeword (0 is taken as 1)
   * - 0x09
     - ``DEAD_TIME``
     - RW
     - 0x0028
     - bits 9:0 blind time after a dead-time report, in 250 ps units
   * - 0x0A
     - ``SYNC``
     - RW
     - 0x020C
     - bits 4:0 marker score threshold (of 16), bits 9:8 ``MISS_LIMIT``,
       markers missed in a row that drop lock (0 is taken as 1)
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
       busy, bit 4 FIFO overflow seen (sticky until rst_n or intake reset),
       bits 9:8 buffer owner flags, bit 10 mode armed
   * - 0x0D
     - ``IRQ_STATUS``
     - W1C
     - 0x0000
     - bit 0 lock gained, bit 1 lock lost, bit 2 recommended mode differs
       from the current one, bit 3 frame dropped, bit 4 BIST done, bit 5
       codeword decoded
   * - 0x0E
     - ``IRQ_MASK``
     - RW
     - 0x0000
     - ``irq`` is high while any bit of ``IRQ_STATUS & IRQ_MASK`` is set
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
     - last phase correction applied, signed, 250 ps units
   * - 0x15
     - ``DROPPED``
     - RO
     - 0x0000
     - frames dropped, saturating; cleared by rst_n
   * - 0x16
     - ``DECODED``
     - RO
     - 0x0000
     - codewords decoded, wrapping; cleared by rst_n
   * - 0x17
     - ``ITERATIONS``
     - RO
     - 0x0000
     - iterations planned for the last codeword handed to the decoder
   * - 0x18
     - ``BIST_CONTROL``
     - RW
     - 0x0000
     - bit 0: write 1 to start memory BIST (reads 1 while it runs)
   * - 0x19
     - ``BIST_STATUS``
     - RO
     - 0x0000
     - bit 15 done, bits 9:0 fail flag of each macro (see below)

BIST fail bits: 0 to 3 slot-metric macros A0 to A3, 4 and 5 extrinsic
macros B0 and B1, 6 and 7 forward-metric macros C0 and C1, 8 histogram,
9 output FIFO.

Outcomes where requests meet
----------------------------

* **Two-port same address.** The extrinsic and histogram macros have no
  collision logic, and a read and a write of one address in one cycle give an
  undefined read. The decoders never address one word from both ports in one
  cycle (the interleaver puts the two bits of an outer step in different
  words, and inner and outer passes never overlap). The histogram forwards:
  an update of a bin that is still being written reads the new value, so no
  event is lost.
* **Histogram read-modify-write.** Every photon event adds one to its bin,
  saturating at 2^32 - 1. Events that arrive during the scan at the end of a
  window (NB + 160 core cycles, at most 416) are binned into slots as usual but not
  added to the histogram.
* **Output FIFO.** The single-port macro serves a pop before a push in the
  same cycle. A pushed word waits in a one-word register. When the FIFO
  has fewer than 32 free words, the decoder waits before its last
  iteration, as above.
* **SPI during decoding.** Allowed at any time. ``ITER_MAX`` is read at each
  hand-over. ``METRIC_SET`` and ``OVERRIDE`` act on slots that close after
  the write. ``SYNC`` acts on the next marker score. ``DEAD_TIME`` acts on the
  next dead-time report. ``HIST_WINDOW`` acts on the next window.
* **BIST entry.** Writing ``BIST_CONTROL`` bit 0 asserts the intake, decoder
  and output soft resets for the whole test. The codeword being decoded and
  the frame being received are lost, and the output port sends nothing more
  until the test ends. Every functional memory enable is low from one cycle
  before each macro's ``BIST_EN`` rises until one cycle after it falls.
  After the test, the intake searches for lock again. A second start while
  BIST runs has no effect.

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
       low, ``irq`` low
     - 50 ns, with ``clk`` and ``evt_clk`` running; any length without them,
       as long as it lasts 50 ns after both clocks start
   * - intake soft reset
     - event FIFO (both sides), time base, slot binner, histogram, mode
       control estimates (back to not valid), sync (back to search, frame
       number 0), the frame being filled (its buffer is not handed over).
       Registers and the owner flag of a buffer held by the decoder are kept
     - fixed, 16 core cycles
   * - decoder soft reset
     - decoder control and both decoders. The buffer being decoded is
       released and its codeword is not sent. Words of that codeword already
       in the output FIFO are removed
     - fixed, 16 core cycles
   * - output soft reset
     - output FIFO pointers and the output port. Codewords in the FIFO are
       lost; words of a codeword that the decoder is still pushing are
       discarded up to the first word of the next codeword
     - fixed, 16 core cycles

After any reset ends, the first access (an event, an SPI frame, a byte on
the output port) is served normally. A chip reset also clears the sync
state, so the intake searches for lock after it.
