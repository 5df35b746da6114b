Unit interfaces
===============

These are the ports between the units of ``ppmrx_core``. All signals are in
the ``clk`` domain unless named otherwise, active high unless they end in
``_n``, and registered at their source unless stated.

Resets and clocks
-----------------

* ``rst_n``: ``clk`` reset from ``reset_sync`` (asynchronous assertion,
  synchronous release). Every ``clk`` flop with a reset uses it.
* ``intake_rst``, ``decoder_rst``, ``output_rst``: synchronous soft resets,
  each high for 16 cycles from ``reg_file`` (also held high by ``mbist``
  during a test). A unit clears its state in every cycle in which its soft
  reset is high.
* ``evt_clk``, ``evt_rst_n``: event domain; ``evt_rst_n`` is ``rst_n`` or
  the intake reset, through a ``reset_sync`` in ``evt_clk``.

SRAM wrappers
-------------

``sram_1p_512x64``, ``sram_1p_512x32``, ``sram_1p_256x32``, ``sram_2p_512x32``
and ``sram_2p_256x32`` wrap the kit macros. Each port has

``men, wen, ren, addr, din, bm`` (functional, from flops of the user),
``q`` (from the wrapper's capture flop), and
``bist_en, bist_men, bist_wen, bist_ren, bist_addr, bist_din, bist_bm``
(from the ``mbist`` collar), and ``func_en``, which ``mbist`` holds low
around each change of ``bist_en`` and ANDs into ``men``.

Inputs presented in cycle c are taken by the macro at the end of c. ``q``
holds the read data in cycle c + 2 and keeps it until the next read.
A write with ``ren`` high also reads (write-through). Two-port wrappers
have ports ``a_*`` and ``b_*`` with the same timing.

Intake to binner
----------------

``evt_intake`` gives ``fifo_valid``, ``fifo_data[16:0]`` ({valid, dead,
stamp}) and takes ``fifo_pop``; ``evt_ready`` into the evt side is
``RUN`` and not ``intake_rst`` (synchronized there). ``fifo_overflow`` is a
one-cycle pulse in ``clk`` when a dropped entry is seen.

Binner, histogram and mode control
----------------------------------

* ``slot_binner`` to ``phase_histogram``: ``hist_valid``, ``hist_bin[7:0]``.
* ``phase_histogram`` to ``mode_control``: ``scan_start`` (from
  ``mode_control``), ``scan_valid``, ``scan_bin[7:0]``, ``scan_count[31:0]``,
  ``scan_done``; the histogram ignores ``hist_valid`` from ``scan_start``
  until it has cleared the bins at or above NB after ``scan_done``.
* ``slot_binner`` to ``mode_control``: ``slot_close`` (one cycle each slot
  close), ``window_end``, ``order[1:0]`` and ``width[9:0]`` of the slot that
  just opened. ``mode_control`` returns ``phase_corr[10:0]`` with
  ``phase_corr_valid`` (applied at the next close), ``mode_apply`` with
  ``apply_order[1:0]``, ``apply_width[9:0]`` (applied at the next close),
  ``scale[3:0]``, ``hit_thr[3:0]``, ``erase_metric[3:0]``, ``est_valid``.
* ``slot_binner`` to ``slot_metric``: ``slot_valid``, ``slot_count[3:0]``,
  ``slot_erased``, ``slot_data``, ``slot_index[13:0]`` (data slot d),
  ``frame_start`` (first data slot), ``frame_end`` (last data slot),
  ``frame_order[1:0]``, ``frame_width[9:0]``, ``frame_number[15:0]``,
  ``frame_abort`` (lock lost or intake reset during a frame).
* ``slot_binner`` status: ``lock``, ``frame_number``, pulses
  ``lock_gained``, ``lock_lost``.

Metric buffers
--------------

``slot_metric`` writes one macro at a time: ``mw_en``, ``mw_buf`` (0 ping,
1 pong), ``mw_macro`` (0 lanes 0 to 7, 1 lanes 8 to 15), ``mw_addr[8:0]``,
``mw_din[63:0]``, ``mw_bm[63:0]``. It gives the hand-over ``ho_valid`` (one
cycle), ``ho_buf``, ``ho_order``, ``ho_width``, ``ho_frame``, and the mode of
the frame that starts right after it, ``ho_next_order``, ``ho_next_width``.
It keeps ``owner[1:0]``, set at hand-over, cleared by ``owner_clear[1:0]``
from ``decoder_ctrl`` and by ``rst_n`` alone. ``frame_dropped`` is a pulse.

The decoder reads both macros of a buffer at once: ``mr_en``, ``mr_buf``,
``mr_addr[8:0]``; ``mr_q[127:0]`` is ``{second macro q, first macro q}``
two cycles later, which holds the 32 metrics of words 2a and 2a + 1 in
slot order. ``ppmrx_core`` steers each macro's port to the writer or the
reader by ``mw_buf`` and ``mr_buf``, which never name the same buffer.

Decoder
-------

``decoder_ctrl`` takes the hand-over, ``iter_max[3:0]``, and the output
FIFO's ``out_room`` (at least 32 free words). It gives ``owner_clear``,
``dec_busy``, ``iterations[3:0]`` (of the last hand-over), and pushes
``push_valid``, ``push_data[31:0]``, ``push_first``, ``push_last``. Inside
the decoder, ``inner_app``, ``outer_bcjr`` and ``interleaver`` drive the
ports of B0, B1, C0 and C1.

Output port
-----------

``output_port`` takes the pushes and ``decoder_rst`` (roll the write pointer
back to the last complete codeword), drives the output FIFO macro and the
pads' signals ``out_clk``, ``out_valid``, ``out_frame``, ``out_data[7:0]``.
It gives ``reg_file`` a ``codeword_pushed`` pulse, registered one cycle after
it accepts the last word of a codeword, which counts in ``DECODED`` and sets
``IRQ_STATUS`` bit 5.

Registers and test
------------------

``spi_slave`` gives ``wr_valid`` (pulse in ``clk``), ``wr_addr[6:0]``,
``wr_data[15:0]``, ``rd_req`` (pulse), ``rd_addr[6:0]`` and takes
``rd_data[15:0]``, which must be valid within 8 cycles of ``rd_req``.
``reg_file`` holds the registers of ``interface.rst`` and their fields as
outputs: ``run``, ``override``, ``force_search`` (pulse), ``next_order``,
``next_width``, ``apply_at``, ``apply_arm`` (pulse), ``iter_max``,
``dead_time``, ``sync_thr[4:0]``, ``miss_limit[1:0]``, ``hist_hw[2:0]``,
``scale_set``, ``hit_set``, ``erase_set``, ``bist_start`` (pulse), the soft
resets, and ``irq``. ``mbist`` runs March C- on all ten macros at once
through their collars, asserts the soft resets while it runs, and returns
``bist_busy``, ``bist_done``, ``bist_fail[9:0]``.
