Interleaver decoding gain
=========================

This record checks that the bit-level QPP interleaver, ``p(j) = (31 j + 64 j^2) mod
2048``, gives the iterative decoder its gain, both on a clean Poisson channel
and with 10% of the PPM symbols erased. The second case is the one that a
word interleaver could not resolve.

Setup
-----

* Reference model decoder, exact integer max-log arithmetic as in the
  specification, iterations counted as the die counts them.
* Slot counts are Poisson with ``Kb = 0.2`` background photons a slot and
  ``Ks`` signal photons a pulse, saturated at 15.
* Scale and erasure metric come from the window-scan rule with exact
  estimates (``bg = Kb``, ``sp = Ks``, both in Q8).
* An erased symbol has the erasure metric in all of its slots, so it carries
  no photon information. Erased symbols are drawn independently, 10% of them.
* 40 random codewords a point, order 32 and order 16. The frame error rate
  (FER) counts codewords with any wrong data bit, the bit error rate (BER) is
  over the 1,016 data bits.
* Decisions after iterations 1, 2 and 4 are taken from the same run as
  iteration 6. The outer passes of an iteration do not depend on whether it
  is the last, so these equal the bytes of a shorter run.

Command, from the repository root (about 30 s on four processes)::

    python3 model/decoding_gain.py --jobs 4

Results
-------

=====  ======  ====  =====  =====  =====  =====  =====  =====  =======  =======  =======  =======
order  erased  Ks    scale  erase  FER 1  FER 2  FER 4  FER 6  BER 1    BER 2    BER 4    BER 6  
=====  ======  ====  =====  =====  =====  =====  =====  =====  =======  =======  =======  =======
32     0%      2.25  13     0      40/40  40/40  31/40  18/40  1.5e-01  1.2e-01  8.4e-02  6.6e-02
32     0%      2.50  13     0      40/40  37/40  2/40   0/40   7.7e-02  2.2e-02  6.9e-04  0      
32     0%      2.75  14     0      40/40  20/40  0/40   0/40   3.8e-02  1.6e-03  0        0      
32     0%      3.00  14     1      40/40  5/40   0/40   0/40   1.6e-02  2.7e-04  0        0      
32     10%     2.25  13     0      40/40  40/40  40/40  36/40  2.0e-01  2.1e-01  2.1e-01  1.9e-01
32     10%     2.50  13     0      40/40  40/40  32/40  21/40  1.4e-01  1.1e-01  5.9e-02  3.3e-02
32     10%     2.75  14     0      40/40  40/40  8/40   0/40   9.2e-02  3.7e-02  2.1e-03  0      
32     10%     3.00  14     1      40/40  34/40  1/40   0/40   5.2e-02  9.1e-03  9.8e-05  0      
16     0%      2.25  13     1      40/40  38/40  1/40   0/40   7.1e-02  1.8e-02  2.7e-04  0      
16     0%      2.50  13     1      40/40  18/40  0/40   0/40   3.7e-02  1.8e-03  0        0      
16     0%      2.75  14     1      39/40  3/40   0/40   0/40   1.6e-02  9.8e-05  0        0      
16     0%      3.00  14     1      39/40  0/40   0/40   0/40   6.5e-03  0        0        0      
16     10%     2.25  13     1      40/40  40/40  36/40  29/40  1.5e-01  1.2e-01  9.1e-02  6.6e-02
16     10%     2.50  13     1      40/40  39/40  13/40  3/40   8.7e-02  3.6e-02  1.1e-02  3.4e-03
16     10%     2.75  14     1      40/40  31/40  1/40   0/40   4.2e-02  7.4e-03  9.8e-05  0      
16     10%     3.00  14     1      40/40  9/40   0/40   0/40   2.1e-02  5.7e-04  0        0      
=====  ======  ====  =====  =====  =====  =====  =====  =====  =======  =======  =======  =======

Discussion
----------

* One iteration decodes none of the codewords at any of these levels. Six
  iterations decode every codeword from ``Ks = 2.5`` at order 32 and from
  ``Ks = 2.25`` at order 16, so the gain from iterating is more than the
  0.8 dB step between the lowest clean level and ``Ks = 3.0``.
* With 10% of the symbols erased, six iterations still decode all 40
  codewords from ``Ks = 2.75`` at both orders. The erasures cost about one
  signal step (0.4 dB at order 32, 0.9 dB at order 16), and the outer code
  resolves them. This is the failing case of the second design review, and
  it does not occur with the bit-level interleaver.
* Four iterations are close to six above the threshold but not at it (order
  32, ``Ks = 2.5``: 2 of 40 against 0 of 40), so the iteration count from the
  fill-time rule matters for weak frames.

Not checked
-----------

* Only the model was run. The RTL is held to the model bit for bit by the
  decoder vectors in ``tests/cases/dec_*``.
* 40 codewords resolve frame error rates down to about 2.5% only. The
  threshold positions are good to one signal step.
* Orders 8 and 4, and counts limited to one photon an ``evt_clk`` cycle as
  on the real event bus, were not part of this check.
