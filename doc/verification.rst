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
       ``APPLY_AT``, ``NEXT_MODE``. The rest are 0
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

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``test=workload``
     - order 32, 20 ns slots, an event in every ``evt_clk`` cycle, high
       background, six iterations. Exact bytes. Prints
       ``FIGURE iteration_cycles``, ``FIGURE codeword_cycles`` and
       ``FIGURE iterations``; gives the activity for power
   * - ``test=modestep``
     - order 32 to 16 to 4 at 20 ns slots through agreed frame numbers,
       every codeword against the model, no buffer written while decoded
   * - ``test=resets``
     - each reset alone in mid-traffic, the first access after each
   * - ``test=reset_min``
     - resets at their minimum length, alone and together, from a random
       state and in each cycle of a transfer between clocks
   * - ``test=late_clk``
     - ``clk`` starts after ``rst_n`` rises while events stream
   * - ``test=spi``
     - registers, a read at 20 MHz from its first bit, the first frame
       after ``rst_n``, an aborted frame then a good one, ``rst_n`` rising
       inside a frame
   * - ``test=output``
     - output framing and timing, a full output FIFO, output reset in
       mid-push
   * - ``test=bist``
     - memory BIST started and ended with events streaming
   * - ``test=softreset``
     - each soft reset alone in mid-codeword, output against the model
   * - ``test=sync``
     - start and intake reset in mid-stream, lock at the next marker, no
       codeword from a misaligned buffer
   * - ``test=lowlight``
     - order 8 at 40 ns, low signal and background, dead-time reports,
       phase correction
