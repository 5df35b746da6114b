Design review
=============

The plan was reviewed twice against the requirements before design work,
each time by working concrete cases through it. Each finding below has its
failing case, its severity, the fix now in the specification, and the test
or run that covers it. Runs named ``test=...`` are runs of the top-level
testbench. The results of those runs and the open items are in
``runs/`` and ``signoff/pending``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A codeword at order 32 is given six iterations, then the next frame
       switches to order 16 or 4 and fills its buffer before six iterations
       end, so a later frame has no buffer.
     - serious
     - Each buffer carries its own order, width and frame number. The
       iteration count is taken at hand-over from the fill time of the frame
       that starts right after it.
     - ``test=modestep``: order 32 to 16 to 4 at 20 ns, every codeword
       against the model; RTL assertion that no buffer is written while its
       owner flag is set.
   * - R2
     - Max-log decisions appear on the outer backward pass, so bytes would
       leave last first.
     - serious
     - In the last iteration the outer decoder runs backward first and
       decides on the forward pass.
     - Every run compares the output bytes and their order with the model.
   * - R3
     - Output data launched by ``clk`` has 0.22 ns of setup against
       ``out_clk`` and fails hold at the fast corner.
     - serious
     - Output registers are clocked by the divided clock and placed at
       their pads.
     - ``out_*`` timing in ``func`` and ``bist`` at slow, typical and fast:
       met in sign-off run F3 on the routed database of run R3, and in the
       closing runs F21 and F22 on C5's database (``runs/``).
   * - R4
     - MISO changing on the falling edge leaves 2.75 ns for the whole output
       path, and a read has no time to cross to ``clk`` and back.
     - serious
     - MISO is launched after the rising edge, and read frames have a
       turnaround byte.
     - ``test=spi`` reads at 20 MHz from the first bit; ``spi_miso`` output
       budget met in sign-off run F3 at every corner, and in F21 and F22.
   * - R5
     - A reset released through an SCLK synchronizer holds the SPI logic for
       the first edges of the first frame, and an aborted frame leaves the
       bit counter set.
     - serious
     - The shift register and bit counter are cleared asynchronously by
       ``spi_cs_n`` high or ``rst_n``. The write toggle is reset by
       ``rst_n`` only.
     - ``test=spi``: first frame after ``rst_n``, an aborted frame followed
       by a good one.
   * - R6
     - A decoder soft reset returns the buffer order to ping while the
       intake fills ping.
     - serious
     - One owner flag a buffer, reset by ``rst_n`` only. Each soft reset
       releases only its own buffer.
     - ``test=softreset``: each soft reset alone in mid-codeword, output
       checked against the model.
   * - R7
     - BIST started with events streaming accesses macros next to a change of
       ``BIST_EN`` and leaves stale words in the output FIFO.
     - moderate
     - BIST asserts the soft resets and holds every functional MEN low from
       one cycle before to one cycle after each ``BIST_EN`` change.
     - ``test=bist`` with events streaming; assertion on MEN in every SRAM
       wrapper.
   * - R8
     - The macro column above the empty corner does not fit at a 2.5 mm die.
     - serious
     - B1 and C0 on the south edge of the south arm, C1 on the corner's top
       edge, single-port output FIFO; row and column checks in the die
       derivation.
     - First placement at the trial outline; floorplan check in CI; run R3
       routed with no global-route overflow and no router marker, and the
       ``placement`` and ``macros`` checks pass in F3, F21 and F22.
   * - R9
     - SRAM input hold (1.0 ns at slow) exceeds a flop's clock-to-output, so
       thousands of delay cells would be needed.
     - serious
     - Macro clock pins are clocked about 0.8 ns early on a short branch of
       the tree.
     - Hold on every macro pin met at slow, typical and fast in F3 (the
       remaining hold misses are on flop inputs). Macro clock pins arrive
       1.06 to 1.30 ns ahead of the registers' mean at slow, 0.65 to 0.85
       ns at typical and 0.44 to 0.61 ns at fast (``flow/clock_report.tcl``
       on R3); 583 hold buffers in R3. On R11 the macro clock pins arrive
       0.679 to 0.810 ns ahead at slow (``make check-clock``, window 0.6 to
       1.0 ns), and every hold check passes (F15: worst +0.004 ns at fast,
       B0 ``A_BIST_ADDR[8]``). C5 gives 0.673 to 0.811 ns ahead at slow on
       its corner's extraction, and F22 the same worst hold, +0.004 ns.
   * - R10
     - The size limit of 64,000 cells lets a netlist of 96,000 pass.
     - moderate
     - None to the limit, which is a ceiling. The planned size is set by
       ``LANES`` from the first synthesis.
     - Cells by unit at the first synthesis in ``runs/``.
   * - R11
     - The cycle goals can be met by running fewer iterations.
     - moderate
     - The workload also prints the iteration count, held to at least six.
     - ``test=workload`` figures, judged as sign-off goals.
   * - R12
     - With ``clk`` started after ``rst_n`` rises, the event side fills the
       FIFO with stale events.
     - moderate
     - The intake ignores ``evt_valid`` until the ``clk`` side is out of
       reset.
     - ``test=late_clk``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A word interleaver keeps each outer step's bits inside words whose
       even weight returns the accumulator to its state, so two codewords
       can differ in three PPM symbols and erasures cannot be resolved.
     - serious
     - Bit-level QPP interleaver on the outer side. The two bits of a step
       land in different words and are read through the two ports of the
       extrinsic macro.
     - Model decoding-gain record with 10% of symbols erased
       (``runs/interleaver_gain.rst``); decoder vectors for every order.
   * - S2
     - Nothing finds the start of a codeword, so after an intake reset or a
       start in mid-stream every buffer holds parts of two codewords.
     - serious
     - A 16-symbol sync marker leads every frame. The binner searches for it
       and fills no buffer until it locks.
     - ``test=sync``: start and intake reset in mid-stream.
   * - S3
     - The receiver changes order by itself and the transmitter does not
       follow.
     - serious
     - The die only recommends a mode. The host applies it at an agreed frame
       number (``APPLY_AT``).
     - ``test=modestep`` drives every change through ``APPLY_AT``.
   * - S4
     - A decoder or output reset in mid-push shifts ``out_frame`` for all
       later codewords.
     - serious
     - The port sends only complete codewords. A decoder reset rolls the write
       pointer back; an output reset discards pushes up to the next first
       word.
     - ``test=softreset`` and ``test=output``.
   * - S5
     - ``rst_n`` rising inside an SPI frame restarts the bit counter and
       filler bits can be taken as a write.
     - serious
     - After ``rst_n`` the SPI clear is held until ``spi_cs_n`` has been
       high, by a flop that ``rst_n`` resets and a high ``spi_cs_n`` sets
       asynchronously. An earlier version sampled ``spi_cs_n`` in ``clk``,
       which put the 22 ns SPI input budget inside the 8 ns crossing bound
       (-15.464 ns at placement, run P4).
     - ``test=spi``: ``rst_n`` rising inside a frame.
