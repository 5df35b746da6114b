Testbench on the integrated RTL
===============================

The top-level testbench was first run on the whole RTL with
``signoff run signoff/ppmrx_chip.toml --only lock,design,bench`` at commit
``ba444e2``. Seven of sixteen items passed.

.. code-block:: text

   fail run/test=workload: BENCH FAIL: 381 of 508 expected bytes received
   fail run/test=resets: BENCH FAIL: the event stream ended before lock after
        an intake reset in mid-traffic

Two causes, neither in the RTL:

* Every exact-byte run lost its last codeword. A probe of the binner showed
  the last data slot of the last frame never closing: the testbench cleared
  ``CONTROL.RUN`` about 5 cycles after the last event, while the model closes
  that frame with 100 empty FIFO entries after it. The bench now clears
  ``RUN`` about 95 cycles after the last event.
* The reset runs (``resets``, ``softreset``, ``bist``, ``sync``) reset the
  intake late in a seven-frame stream. After an intake reset the die needs a
  histogram window and then the next marker, and at order 16 a frame is
  169 us, so the stream ended first. The generator now gives these runs ten
  frames, and ``resets`` twelve.

One register reset value (``METRIC_SET``) disagreed between the interface
table and its field text. The table was corrected to the field text
(0x0014: scale 4, hit 1, erasure 0), as the RTL had it.

=========================  ==========  ============
run set                    items pass  bench time
=========================  ==========  ============
first run                  7 of 16     320 s
after both fixes           16 of 16    411 s
=========================  ==========  ============

The bench time includes the Verilator build of about 5 minutes; the eleven
runs together take about 20 s of simulation. The workload run gives
``FIGURE iterations 6``, ``FIGURE codeword_cycles 22453`` and
``FIGURE iteration_cycles 3743``.

Not run yet: coverage, gate-level simulation, and mutants in CI.
