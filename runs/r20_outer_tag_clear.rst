Decoder reset in an outer pass
==============================

Runs ud1 (decoder unit testbench), or1 (bench case ``outer_reset``), pm1
(model analysis of a stale outer start), sf1 (``signoff run --only
lock,design,bench``) and ci29 (CI on a clean clone), 2026-12-30, at commit 232f505 and its working tree
before the commit.

The fault: ``tag_d3`` of ``outer_bcjr`` left out of the decoder-reset clear
(``rtl/outer_bcjr.v`` line 159, ``tag_d3 <= {TW{1'b0}};`` made an empty
statement), in a hand-made copy of ``rtl/`` with every other line as it is.
At be24a29 it passed every test of ``make ci``. What the fault does is in
the verification plan, section Outer decoder tags in a decoder reset: a
stale request that is not its pass's last adds one step from stale data,
and a stale last request ends the next codeword's first outer pass after
that step, whatever the channel. Run pm1 models only the first case, in a
forward pass; there its figures change decoded bits only in codewords
decoded with errors. They say nothing of a stale last request, which no
run of this record made.

ud1
---

``make -C tests/unit/decoder BUILD=...`` on the RTL, and with
``RTLDIR=`` the copy with the fault. The testbench now makes a decoder
reset 300 cycles into each outer pass (forward, backward, last backward,
last forward) and decodes a codeword on the other buffer after each.

::

    RTL:    12 passed, 0 failed
    fault:  2 passed, 10 failed
    ERROR 1357428000: B1 iteration 1 word 0 is f8fb0ef7, expected f8fb0ef1
    RESULT .../dec_o32 LANES 16: 134 checks, 6 errors

The two runs that pass with the fault are the case with equal slot
metrics (``dec_tie_o8``) at LANES 16 and 8.

or1
---

The bench copy of ``tests/bench_copy.py``, built with the Verilator command
of sign-off's bench (taken from its ``build.log.cmd``), on the RTL and on
the copy with the fault, ``+test=estimates +then=outer_reset
+period_ns=8.47`` with ``+verilator+seed+N +seed=N``:

.. list-table::
   :header-rows: 1

   * - seed
     - RTL
     - fault
   * - 1 to 5
     - pass, four resets
     - fails at the codeword after the first reset, ``byte 127 (codeword 1
       byte 0): got frame 1 data 0x4a, expected frame 1 data 0x08`` (0x41
       from seeds 3 and 5)
   * - 6
     - pass, four resets
     - fails after the fourth, ``byte 512 (codeword 4 byte 4): got frame
       0 data 0xde, expected frame 0 data 0xdf``
   * - 7
     - pass, four resets
     - fails after the fourth, ``byte 510 (codeword 4 byte 2): got frame
       0 data 0x4a, expected frame 0 data 0x5a``

The resets land 1,876 and 2,899 to 2,900 cycles after the bracketed
hand-over (seed 1). Each reset alone, as the case's only reset in its
outer forward pass (seed 1, ``+test=outer_reset``): frame 2's and frame
8's catch the fault, frame 4's and frame 6's do not; the RTL passes all
four. The run with seed 1 simulates 3.8 ms in 3.1 s of wall time.

A probe on the decoder control (a bench copy with a ``$display`` of the
control state at each decoder reset, seed 1) placed the decoder reset of
``resets`` in the inner forward pass of iteration 1 and that of
``softreset`` in the last forward pass of iteration 6; every codeword
after either reset decodes without error in those cases.

pm1
---

``python3 tests/stale_start.py outer_reset lowlight estimates`` (16 s),
bits changed for starts of state 2 at -240, -120, -60, -20, 0, 20, 60, 120
and 240:

::

    outer_reset  hand-over 2 (frame 3, 6 iterations,  115 bit errors): bits changed   0   0   0   0 180 161 161 161 161
    outer_reset  hand-over 4 (frame 5, 6 iterations,   95 bit errors): bits changed   0   0   0   0   0 134 134 134 134
    outer_reset  hand-over 6 (frame 7, 6 iterations,  207 bit errors): bits changed   0   0   0   0   0 221 221 221 221
    outer_reset  hand-over 8 (frame 9, 6 iterations,  176 bit errors): bits changed   0   0   0   0 192 184 184 184 184
    lowlight     hand-over 4 (frame 5, 6 iterations,  229 bit errors): bits changed   0   0   0   0   0 267 267 267 267
    estimates    hand-over 0 (frame 1, 2 iterations,   17 bit errors): bits changed   0   0   0   0   0   3   3   3   3
    estimates    hand-over 1 (frame 2, 2 iterations,   13 bit errors): bits changed   0   0   0   0   0   1   1   1   1
    estimates    hand-over 2 (frame 3, 2 iterations,  466 bit errors): bits changed   0   0   0   0   0   0   0   0   0

Every error-free codeword of the three cases is unchanged at every start.
The script starts state 2 of iteration 1's forward pass, as a stale
request that is not its pass's last does in a forward pass; it does not
model a backward first pass, whose stale step gives the sum to state 1,
nor a stale last request.

sf1
---

``signoff run signoff/ppmrx_chip.toml --only lock,design,bench`` on the
working tree with the case (before a comment and a message of the bench
patch took their last form): lock 3 of 3, design 14 of 14, bench 17 of 17
in 410 s (351 s before the case, same machine); ``estimates`` with
``outer_reset``: ``summary: 5 codewords, 0 cut by resets, 3776.0 us
simulated``.

ci29
----

``.ci/run`` on a clean clone of 232f505 with an empty ``HOME``: ``ci: 31
passed, 0 failed``, 404 s, the decoder unit test and sign-off's bench (17
of 17) with the new test and case included.

Open
----

Both tests reset in the middle of a pass; no test resets at a pass's last
request, where the fault ends the next codeword's first outer pass.

The pin-level catch rests on the sign of stale a-priori data at the reset,
so another bench timing may miss it; the unit testbench's B0 and B1
images do not depend on it. Whether sign-off's mutant draws contain this
fault was not looked up, and sign-off's ``mutants`` check was not run
again.
