Seafloor-PPMRX specification
============================

Seafloor-PPMRX is the receiver and decoder die of an underwater optical
modem. Photon events from a SPAD time-to-digital front end are binned into
PPM slots, turned into 4-bit slot log-likelihoods and decoded by an iterative
SCPPM decoder: an APP decoder on the inner accumulate-PPM code and a max-log
BCJR decoder on the outer 4-state rate-1/2 convolutional code. Decoded bytes
leave on a forwarded-clock byte port, and a host MCU configures the die over
SPI. The die is built in IHP SG13G2 with a 118 MHz core clock, about 46,000
logic cells (50,000 standard cells before layout), ten SRAM macros and 68
pads.

The pins, registers and protocols are in ``interface.rst``. This document
gives the function in enough detail to build the bit-accurate reference model
(``model/ppmrx_model.py``) and the RTL from it, then the clocking, memories,
floorplan and budgets.

Data flow
---------

The die is one flat level, ``ppmrx_chip``, which holds the pad ring and
``ppmrx_core``.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``evt_intake``
     - pad capture on ``evt_clk``, 32-entry asynchronous FIFO to ``clk``
   * - ``slot_binner``
     - time base, dead-time correction, slot boundaries, per-slot photon
       counts, marker search and frame position
   * - ``phase_histogram``
     - slot-phase histogram in the 256x32 two-port macro
   * - ``mode_control``
     - window scan, signal and background estimates, metric scale, hit
       threshold, erasure metric, phase correction, recommended mode, mode
       changes at agreed frame numbers
   * - ``slot_metric``
     - 4-bit slot metrics, packing and writes into the metric buffer being
       filled, buffer owner flags
   * - ``inner_app``
     - ``LANES`` lane slices, 2-state forward and backward recursions,
       per-bit max trees, inner extrinsics
   * - ``outer_bcjr``
     - 4-state max-log BCJR, outer extrinsics, hard decisions
   * - ``interleaver``
     - QPP addresses for the outer decoder
   * - ``decoder_ctrl``
     - hand-over, iteration count, pass sequence, output pushes
   * - ``output_port``
     - output FIFO control, ``out_clk`` divider, byte framing, output
       registers on the divided clock
   * - ``spi_slave``, ``reg_file``
     - SPI mode 0 target, registers, interrupt, soft resets
   * - ``mbist``
     - March C- controller and one collar at every macro
   * - ``clock_gate``, ``clock_mux``, ``sync_bit``, ``reset_sync``, ``sram_*``
     - wrappers of cells, synchronizers and macros

Events enter ``evt_intake``, cross to ``clk`` and reach ``slot_binner``. Closed
slots go to ``slot_metric`` and to the marker search. Photon phases go to
``phase_histogram``, which ``mode_control`` scans at the end of each window.
The decoder works on the metric buffer that is not being filled. Its hard
decisions go through the output FIFO to ``output_port``.

Time base
---------

All times are in 250 ps units and kept modulo 2^24. Comparisons use the
signed 24-bit difference.

The evt side writes one FIFO entry in every ``evt_clk`` cycle while the
intake runs (``CONTROL.RUN`` set and no intake reset): ``{valid, dead,
stamp[14:0]}``, with valid low in cycles without an event. The clk side
pops entries in order and keeps a reference R:

* Entries before the first valid event after a reset are discarded. At the
  first valid event, R = stamp (zero-extended).
* At every later entry R = R + 40. For a valid entry, the event time is
  ``t = R + d``, where ``d`` is ``(stamp - R[14:0]) mod 32768`` taken as a
  signed 15-bit number.
* An entry without an event carries the time ``t = R - 1024``. No later event
  can have an earlier time.

The FIFO holds 32 entries. If it was full when the evt side wrote, the
entry is lost and the sticky overflow flag is set. The time base then slips
by 40 units. No legal stream fills it (see "Binner throughput").

Slot binning
------------

The binner holds the start time ``T`` of the current slot, its width ``W``
(80 to 640 units), a 4-bit saturating photon count, and the blind interval
``[B0, B1)`` of the latest dead-time report with a flag that says whether
it is open. When it starts (first event after a reset), ``T`` is the first
event's time, the count is 0 and no interval is open.

For each entry with time ``t``, in order:

1. While ``t - T >= W``, the slot closes: it is erased if the interval is
   open and ``B0 <= T + W/2 < B1`` (integer ``W/2``), and the interval
   closes if ``T + W/2 >= B1``. The count and erasure flag go to the marker
   search and ``slot_metric``, ``T = T + W``, the count returns to 0. A
   pending mode change or phase correction is applied at this point (see
   below).
2. A valid entry with ``t - T < 0`` is late and dropped.
3. A photon event (dead flag 0) adds one to the count (saturating at 15) and
   its phase ``t - T`` goes to the histogram.
4. A dead-time report sets ``B0 = t`` and ``B1 = t + DEAD_TIME`` and opens
   the interval.

An open interval lasts at most ``DEAD_TIME + W`` units, so the signed
comparisons never see it again when the time base wraps.

Binner throughput
~~~~~~~~~~~~~~~~~

The intake writes one entry every ``evt_clk`` cycle, 0.847 entries a core
cycle. The binner takes one entry a cycle. In that cycle it can also close
up to four slots, and it takes the entry into the slot after them. Entries
without an event that can close no slot are dropped, two a cycle, and cost
no binner cycle. Each close cycle writes one entry into a record queue of
eight: the first slot's count, hit and erasure, and the erasure of up to
three empty slots closed with it. The frame position and ``slot_metric``
take one closed slot a cycle from the queue.

A close that may change the grid takes three cycles (set-up, decision,
close). These are the close that applies a window's results and, while a
mode is armed, the frame-end close, the marker-end close and every close
while unlocked. The decision must know whether this close gains or drops
lock, so while unlocked, or when a marker end is still queued or is this
close, it first waits until the queue is empty. The three closes before a
frame end or a marker end go one a cycle while a mode is armed, as does
every close across a window end or a counting restart.

The binner is sized for the worst legal stream at ``W = 80``:

* An entry that lies ``J`` slots past the open slot costs ``ceil(J / 4)``
  cycles, at most ``J / 4`` more than one.
* Stamps follow real time within the 1,024-unit delay spread, so over N
  entries at most ``N * 40 / W + 27`` slots close, N/2 at 20 ns. The extra
  cycles are then at most N/8, and N entries need at most ``1.125 N + 7``
  cycles against the ``1.181 N`` that arrive with them. The binner keeps up
  with a margin of 4.7% of the core cycles.
* An entry without an event stands for ``R - 1024`` and an event may be
  1,024 units after R, so one entry closes at most ``(2048 + W) / W`` slots,
  27 at 20 ns. Stamps are in time order, so the next jump of that size comes
  at least 2,048 units (51 entries) later.
* The longest wait is such a jump that ends at a close that must wait for
  the queue: a marker end with a mode armed, or a window's results while
  unlocked. The frame position takes the 27 queued closes one a cycle and
  the change close takes three more. No entry is taken for 30 cycles, in
  which 26 entries arrive. The core side holds 8 entries (the intake's read
  queue and the binner's timed queue), and the pointer crossing hides up to
  3 more from the evt side, so the FIFO needs 21 entries. It has 32. Such
  waits come at most once a frame or once a window, so they never stack.

A jump of 13 slots, the most that follows an event in every cycle at
20 ns, fills four of the eight record queue entries.

Phase histogram and estimates
-----------------------------

The histogram has 256 bins of 32 bits. An event's bin is its phase shifted
right by k, with k = 0 for W up to 256, 1 for W up to 512 and 2 above. The
bins in use are NB = ceil(W / 2^k). A window is 2^(10+HW) closed slots. At
the end of a window the histogram stops counting, ``mode_control`` reads the
NB bins in order and clears them, and counting restarts with the next slot
that opens after the scan. The scan is given NB + 160 core cycles: its
results take effect at the first slot close whose entry reference R is at
least ``(NB + 160) * 8470 / 250`` units (truncated) after the R of the entry that
ended the window. Fixing this time, rather than using the results as soon as
they are ready, keeps the model free of cycle timing. The scan gives, with all divisions truncating:

* ``H`` = sum of the bins, ``b*`` = the first bin with the largest count;
* ``Sw`` = sum of the five bins b*-2 to b*+2, taken modulo NB;
* ``Bw = (H - Sw) * NB / (NB - 5)``, background photons of the window;
* ``bg = (Bw << 8) >> (10 + HW)``, background photons a slot, Q8;
* ``sig = max(0, Sw - Bw * 5 / NB)``, signal photons of the window;
* ``sp = (sig << (8 + m)) >> (10 + HW)``, signal photons a pulse, Q8, where
  m is log2 of the current order;
* the metric scale ``scale = 1 + #{i : r >= SCALE_T[i]}``, where
  ``r = min(1023, (sp << 4) / max(bg, 1))`` and
  ``SCALE_T = 5, 10, 17, 24, 34, 45, 58, 73, 92, 114, 141, 173, 211, 258``;
* the hit threshold ``hit = min(15, 1 + ((3 * bg) >> 8))``;
* the erasure metric
  ``erase = min(15, ((bg + (sp >> m)) * scale) >> 10)``;
* the phase correction ``c = (b* << k) + 2^k / 2 - W / 2``. It is applied
  by ``T = T + c`` at the close where the results take effect, clamped to
  ``[-W/8, W/8]`` if lock is held after the score of the slot that closes
  there and whole otherwise. The slot after that close starts at the
  corrected time;
* the recommended order: 4 if ``sp >= 4096``, else 8 if ``sp >= 2048``,
  else 16 if ``sp >= 1024``, else 32; the recommended width: W / 2 if
  ``bg >= 256`` and ``W >= 160``, 2W if ``bg < 26`` and ``sp < 512`` and
  ``W <= 320``, else W.

The scan uses the order and width of the window's last slot, also when a
mode change applies at that slot's close. A window that spans a width change
can leave counts in bins at or above the NB of its scan. The scan reads only
the NB bins, then clears those above them, two a cycle through both ports of
the macro, while the estimates are computed. Read and clear end within
NB + 100 core cycles of the window end, so every bin is zero before counting
restarts.

``SIGNAL`` and ``BACKGROUND`` show sp and bg. The estimates become valid at
the end of the first window. Until then, scale is 4, hit is 1 and erase is
0. With ``CONTROL.OVERRIDE`` set, the three values come from ``METRIC_SET``.
The slot that closes where a window's results take effect already uses its
scale, hit threshold and erasure metric, and after the first window it is
the first slot searched.

A window in which the slot width changes before its last slot close gives
estimates and a phase correction that are not specified. The windows after
it are exact.

Slot metrics
------------

A slot's metric is ``erase`` if it is erased, else
``min(15, (count * scale) >> 2)``.

Codeword sync
-------------

The marker search keeps the hit bits of the last 512 closed slots. A slot is
a hit if it is not erased and its count is at least ``hit``. When a slot
closes, the score is the number of hits among the slots at offsets
``k * M + MARKER[k] mod M``, k = 0 to 15, from a marker that would start
16M - 1 slots before the slot just closed.

* In search (after the estimates are valid), a score at or above the
  threshold in ``SYNC`` means that the slot just closed ends a marker. Lock
  is gained, the frame number is 0, and the next slot is data slot 0.
  Before the estimates are valid, no search is made.
* While locked, the frame position counts slots from 0 (first marker slot)
  to F(M) - 1. At position 16M - 1 the score is taken: below the threshold
  counts a miss, and ``MISS_LIMIT`` misses in a row drop lock. The count is
  compared as at or above the limit, so a limit written below the misses
  already counted drops lock at the next miss. A frame whose marker was
  missed is still received.
* Data slot d of a frame (position 16M + d) has its metric stored at slot d
  of the buffer being filled.

Lock is lost by a drop, by ``FORCE_SEARCH``, by an intake reset or by BIST.
The frame being filled is then dropped.

Mode changes
------------

The receiver never changes mode by itself, because the transmitter must
change at the same frame. ``mode_control`` reports its recommendation in
``REC_MODE``, with an interrupt when it differs from ``MODE``. The host
agrees a frame number with the transmitter, writes ``NEXT_MODE`` and
``APPLY_AT`` and arms. The mode applies at the slot close that starts that
frame, so the whole frame, marker included, uses it. While unlocked, an
armed mode applies at the next slot close.

Metric buffers
--------------

There are two buffers (ping: macros A0 and A1, pong: A2 and A3), each 1,024
words of 16 four-bit metrics. Slot d is in word d / 16, lane d mod 16.
Lanes 0 to 7 are in the first macro of the pair and lanes 8 to 15 in the
second, at macro address word / 2, bits ``32 * (word mod 2) + 4 * (lane mod
8)`` upward.

Each buffer has an owner flag, cleared by ``rst_n`` alone. At the first
data slot of a frame, ``slot_metric`` takes the next buffer in turn if its
flag is clear, else it drops the frame (``DROPPED``, interrupt). When the
last data slot is written, the flag is set and the buffer, with the frame's
order, width and number, is handed to the decoder. The decoder clears the
flag at the end of the codeword's last forward pass, after its last word is
pushed, or on a decoder reset. An intake reset drops only the buffer being
filled and keeps the turn, which has already passed to the other buffer.

Code and mapping
----------------

The model encodes as the transmitter does.

* Data: 1,016 bits, u_0 to u_1015, then six zero bits u_1016 to u_1021
  and two zero tail bits, 1,024 outer steps.
* Outer code: 4 states, (5, 7) octal. State (s1, s2) = (u_{t-1}, u_{t-2}),
  starting at 0. Step t gives code bits ``c_{2t} = u_t ^ s2`` and
  ``c_{2t+1} = u_t ^ s1 ^ s2``. The two tail bits bring the state to 0.
* Interleaver: code bit j goes to inner position
  ``p(j) = (31 j + 64 j^2) mod 2048``. The two bits of an outer step land in
  different four-bit words.
* Inner code: the bits v_i (v_{p(j)} = c_j) are padded with zeros to
  ``m * S(M)`` and accumulated, ``a_i = a_{i-1} ^ v_i`` with a_{-1} = 0.
  Symbol n has its pulse in slot ``sum over i of a_{nm+i} * 2^(m-1-i)``:
  the first accumulator output of the symbol is the slot's most significant
  bit.

Decoder arithmetic
------------------

All decoding is max-log with exact integer arithmetic. LLRs are 8-bit
signed and positive for a one. Branch metrics add an a priori LLR for each
input bit that is 1. Extrinsics are saturated to [-127, 127]. The reference
model uses unbounded integers; the RTL must give identical results, for
example with modulo state metrics at least 14 bits wide.

Inner decoder, symbol n, slots j = 0 to M - 1 with metrics ``lam_j``, a
priori ``La_i`` for the m bits of the symbol (0 in the first iteration, and
-128 treated as -infinity for padding bits, which are known zero):

* From state s, slot j has accumulator outputs given by the bits of j (most
  significant first), inputs ``u_1 = j_1 ^ s``, ``u_i = j_i ^ j_{i-1}``, and
  next state ``j mod 2``. ``g(s, j) = lam_j + sum of La_i over u_i = 1``.
* Forward: ``A_0 = (0, -inf)``.
  ``A_{n+1}(s') = max over s, j with j mod 2 = s' of A_n(s) + g(s, j)``.
* Backward: ``B_S = (0, 0)`` (open end).
  ``B_n(s) = max over j of g(s, j) + B_{n+1}(j mod 2)``.
* Extrinsic for bit i: ``max over (s, j) with u_i = 1`` of
  ``A_n(s) + g(s, j) + B_{n+1}(j mod 2)``, less the same over u_i = 0, less
  ``La_i``, saturated. Padding bits give no extrinsic.

Outer decoder, steps t = 0 to 1023, a priori ``Lc`` for the code bits (the
inner extrinsics, deinterleaved):

* The branch from state s with input u has the metric ``g(t, s, u)``, the
  sum of ``Lc_{2t}`` if c_{2t} = 1 and ``Lc_{2t+1}`` if c_{2t+1} = 1.
* Forward from state 0, backward from state 0 at t = 1024 (terminated).
* Extrinsic for each code bit as for the inner code, saturated. Outer
  extrinsics of the steps 1022 and 1023 (tail) are computed like the others.
* Decision: u_t = 1 if the best path with u_t = 1 is strictly better than
  the best with u_t = 0.

Both extrinsic macros are indexed by inner position i: word i / 4, bits
``8 * (i mod 4)`` upward. B0 holds the inner extrinsics of v_i, which the
outer decoder reads as ``Lc_j`` at i = p(j). B1 holds the outer extrinsics of
c_j, written at i = p(j), which the inner decoder reads as ``La`` of v_i.

One iteration is: inner forward, inner backward with extrinsics, outer
forward, outer backward with extrinsics. In the last iteration the outer
decoder runs backward first, storing its backward metrics, and decides
u_0 to u_1015 in order on the forward pass, so the bytes leave in order.

Decoder schedule
----------------

The inner passes take ``S(M) * max(1, M / LANES)`` cycles and the outer
passes 1,024 cycles each. For planning, an iteration is
``I(M) = 2 * S(M) * max(1, M / LANES) + 2048 + 128`` cycles; no pass of the
RTL may take more than its share plus 32 cycles.

At hand-over the decoder takes the iteration count
``min(ITER_MAX, max(1, floor(Tf / I(M))))``, where M is the order of the
buffer handed over and ``Tf = (F(Mn) * Wn * 120) >> 12`` is the fill time,
in core cycles, of the frame that starts right after the hand-over, with
that frame's order Mn and width Wn. This keeps the decoder ahead of the
filling buffer after an order or width change.

Decoded bits are packed into 32-bit words, four bytes a word, the first
byte in bits 31:24. Word 31 holds bytes 124 to 126 and a zero byte.
A codeword's 32 words are pushed during its last forward pass.

Clocks, resets and crossings
----------------------------

* ``clk`` enters on the south edge and runs up the centre corridor.
  ``clock_gate`` cells (sg13g2_slgcp_1 with its test enable) stop idle
  decoder passes.
* ``evt_clk`` clocks only the pad capture flops and the FIFO write side.
* ``spi_sclk`` clocks only the SPI shift logic. The shift register and bit
  counter are cleared asynchronously while ``spi_cs_n`` is high, while
  ``rst_n`` is low, and after ``rst_n`` rises until ``spi_cs_n`` has been
  high. The last condition is a flop (``frames_enabled``) that ``rst_n``
  resets and a high ``spi_cs_n`` sets asynchronously, so ``spi_cs_n`` is
  timed against ``spi_sclk`` only and never enters a ``clk`` flop.
* ``out_clk`` is a divide-by-two flop on ``clk``. The output registers are
  clocked by the divided clock and placed at their pads.
* Crossings: evt to clk through the Gray-pointer FIFO; SPI to clk by a
  synchronized toggle with held data; clk to SPI read data, held stable from
  the request until the turnaround byte ends; ``rst_n`` through a
  ``reset_sync`` in each of ``clk`` and ``evt_clk``. Every crossing has a
  ``set_max_delay`` bound within 8 ns and a ``set_false_path -hold``.
* In ``test_mode`` every domain clock is switched to ``clk`` by
  ``clock_mux``, clock gates are enabled through their test pin and
  asynchronous resets come straight from ``rst_n``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - name
     - macro
     - use
   * - A0 to A3
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - slot metrics, ping (A0, A1) and pong (A2, A3)
   * - B0, B1
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - extrinsics inner to outer (B0) and outer to inner (B1), 4 LLRs a word
   * - C0, C1
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - forward metrics, 1,024 words, shared in time by the passes
   * - H_hist
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - slot-phase histogram
   * - H_out
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - output FIFO

Every macro output goes straight into a flop, and every macro input comes
from a flop. ``A_DLY`` and ``B_DLY`` are tied to 1. The clock pins of the
macros are clocked about 0.8 ns early at the slow corner, on a short branch
of the tree, to cover their input hold time.

Timing budgets
--------------

* ``clk``: 8.47 ns less 0.25 ns of setup uncertainty leaves 8.22 ns. With
  the 5% late derate on cells and nets, about 7.8 ns remain for
  clock-to-output, logic and setup. The SRAM read (about 6.5 ns at the slow
  corner) therefore ends in a flop at the macro's pins with no logic.
* Output port: the host samples one ``out_clk`` period (16.94 ns) after the
  launch, and the 8.0 ns output budget leaves 8.94 ns for the output
  register's clock-to-output, the pad and the clock skew between the
  divided clock and the forwarded ``out_clk``.
* SPI: ``spi_miso`` is launched by the rising edge after the one at which the
  host sampled, so it has a whole 50 ns period less the 22 ns budget.
  ``spi_mosi`` and ``spi_cs_n`` have 50 - 22 = 28 ns to their flops.
* Crossings: every path between clocks and from ``rst_n`` is bounded at
  8 ns, under one core period.

Size
----

The first plan gave about 32,000 standard cells. The first synthesis (run S1
in ``runs/``, "First synthesis and the lane count") measured 46,184 logic
cells and 6,780 flops at ``LANES = 16``, with 3,793 buffers on top, and
42,794 logic cells at 8 lanes. ``LANES`` stays 16, because 8 lanes miss the
iteration and throughput goals for 7% fewer cells, so the planned size is
the measured one. Nothing was padded or cut to reach it.

==========================================  ===========  =====
unit (first synthesis, ``LANES = 16``)      logic cells  flops
==========================================  ===========  =====
``inner_app``                               15,194       1,903
``slot_binner``                             7,665        1,191
``outer_bcjr``                              5,742        653
``mode_control``                            5,484        537
``evt_intake``                              1,848        372
core glue and SRAM wrappers                 1,807        564
``phase_histogram``                         1,567        224
``decoder_ctrl``                            1,197        182
``reg_file``                                900          150
``output_port``                             879          206
``slot_metric``                             694          166
``decoder_core`` own logic                  622          202
``interleaver`` (two)                       458          52
``spi_slave``                               354          118
``mbist`` and ten collars                   1,696        260
chip top (pads, scan multiplexers)          77           0
total                                       46,184       6,780
==========================================  ===========  =====

Floorplan
---------

The die is 2,710.6 um square, the outline that the utilization rule gives
for release 1.2 (section Die outline below). Each edge holds the seal ring
(70 um), the bond pads (70 um), the pad cells (180 um) and a 40 um margin
for the core ring, so the core starts 360 um in and is 1,990.56 x
1,984.50 um (rows on their grid). The southeast corner, one third of the
die each way, holds no rows, cells, signal wires or core straps: in die
coordinates x from 1,807.1 um and y up to 903.5 um, which is 543.5 x
540.7 um of the core. The core is therefore an L.

Macro rows run east to west with their pin edges facing logic channels
(R0: pins down, MX: pins up). ``flow/macros.tcl`` places them from the core
edges, the corner and the macro sizes, with four gaps in
``flow/config.tcl``: 40 um from the west core edge to the left column, a
120 um corridor between the columns, a 155 um north channel and a 300 um
lane channel. H_hist and H_out sit on the north edge, B1 and C0 on the south
edge, H_out and C1 on the east edge, C0 against the corner's west side and
C1 on top of it. The order follows the data flow: the slot-phase
histogram and the output FIFO at the north edge, the latter beside the
output pads; the slot-metric memories, ping (A0, A1) and pong (A2, A3), on
both sides of the lane channel that holds the inner decoder; the extrinsic
memories (B0, B1) and the forward-metric memories (C0, C1) round the
decoder band. The positions below are the lower left corners in
die coordinates, from runs R22 and R23.

========  =======  ======  ==================  ===============================
macro     x (um)   y (um)  orientation         faces
========  =======  ======  ==================  ===============================
H_hist    399.8    2207.5  R0                  north channel
H_out     1933.9   2226.4  R0                  north channel, output pads
A0        399.8    1863.5  R0                  lane channel
A1        1304.2   1863.5  R0                  lane channel
A2        399.8    1372.1  MX                  lane channel
A3        1304.2   1372.1  MX                  lane channel
B0        399.8    1130.2  R0                  decoder band
B1        399.8    362.9   MX                  decoder band, south arm
C0        1370.4   362.9   MX                  decoder band, south arm
C1        1933.9   922.3   MX                  decoder band, above the corner
========  =======  ======  ==================  ===============================

Rows and columns, with the 20 um halo as clearance:

* A rows: 39.8 + 784.5 + 119.8 (corridor) + 784.5 + 261.9 = 1,990.6 um, the
  core width.
* Right column above the corner (903.5 to 2,347.4 um, 1,443.9 um): C1
  191.3, decoder band 258.5, A3 191.3, lane channel 300.1, A1 191.3, north
  channel 171.5, H_out 118.8, clearances 21.0.
* Left column (362.9 to 2,347.4 um, 1,984.5 um): B1 219.8, decoder band
  547.6, B0 219.8, gap 22.2, A2 191.3, lane channel 300.1, A0 191.3, north
  channel 152.6, H_hist 137.0, clearance 2.9.
* South arm: B1 ends at 1,085.3 um and C0 starts at 1,370.4 um, which leaves
  285.1 um of the decoder band between them; C0 ends 20.0 um short of the
  corner.
* The lane channel (300 um) carries the lane slices, max trees and
  recursions between the ping and pong rows. The decoder band carries the
  intake, binner and metric writer at its west end, the outer decoder and
  interleaver in the middle, and SPI, registers and the BIST controller in
  the east arm. The corridor carries the clock trunk and the buses between
  the lane channel and the B and C macros.

The rows that macros, halos and the corner leave come to 2,150,831 um2 in
runs R22 and R23, and the free core (the core less the macros with their halos and
the corner) to 2,166,737 um2.

Area and utilization at the trial outline (run P4 in ``runs/``): the core is
3.524 mm2, the empty corner 0.255 mm2 and the macros with their halos take
the rest down to 1.762 mm2 of rows. Standard cells take 0.906 mm2 after
placement and timing repair, 51.4% of those rows, against the 52% rule.

Die outline
~~~~~~~~~~~

The outline follows from the utilization rule: the rows left by the
macros, their halos and the empty corner must be the standard-cell area
divided by 0.52. The cell area is measured on a routed database of release
1.2's RTL, run R21, and counts every standard cell but decap and fill,
including the clock tree, hold and repair buffers, spare groups and
antenna diodes (``flow/report.tcl`` with ``REPORT_STAGE=final``). The die
edge is then solved by ``flow/outline.py``, which keeps the 360 um edge,
the corner at one third of the die each way, and the area that macros,
halos and cut rows take on the outline that R21 was laid out at
(2,661.4 um):

==================================  =============
standard-cell area (R21)            1,119,120 um2
free rows needed (area / 0.52)      2,152,154 um2
macros, halos and cut rows          1,514,829 um2
free rows at 2,661.4 um             1,976,335 um2 (56.6% used)
die edge from the rule              2,710.6 um
die area from the rule              7,347,238 um2
==================================  =============

The command is ``python3 flow/outline.py SUMMARY 2661.4`` on the summary
that ``flow/report.tcl`` writes for the final stage. Run R22 and later are
built at this outline, with the macro rows and columns above in the same
order as at the trial outline. On R23, release 1.2's layout, the standard
cells come to 1,117,044 um2, 51.55% of the free core by ``make
check-util`` and 51.9% of the rows; ``flow/outline.py`` on R23's own
summary gives 2,709.9 um.

Power grid
----------

The core supply enters through five VDD and five VSS pads. Each of them has
its own strap from its inner pin to the core ring: TopMetal1 on the north
and south edges, TopMetal2 on the east and west edges, split where the
other net's core straps end at the ring. A strap is laid as fingers of at
most 28 um with 5 um gaps, since top metal wider than 30 um needs slits
(Slt.c), and its cut arrays leave out the places where pdngen's own cuts
already join the same net. On the east and west edges the fingers also
keep 5 um from the same net's lines on TopMetal2 (pdngen's pad
connections and the core straps' ends), since a finger that half overlaps
such a line or stops just short of it leaves a slot under 5 um (TM2.b and
TM2.bR, run F7). The east VSS pad has no room left for a finger and keeps
pdngen's connection alone (run R6). Finger widths, the corner cut and the
Metal1 rail ends lie on the 5 nm grid, and the stage stops on any supply
shape off it (run F7 found 160 off-grid edges). The ring (TopMetal1 and
TopMetal2, 10 um wide, 5 um apart) also meets the rails of the pad ring in
the east and west pad cells, which every pad cell needs for its own core
supply.

* Metal1 rails follow the rows (0.44 um).
* TopMetal1 and TopMetal2 straps cross the core at a 75.6 um pitch, 2.2 um
  wide. They stop at the ring, and at the edges of the empty corner, which
  keeps no core supply shape. The ring passes the corner's south and east
  sides outside the core.
* The SRAM supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are upright
  Metal4 stripes, which the core grid does not reach. Metal5 stripes, 2 um
  wide at a 40 um pitch, cross them over each macro and join the TopMetal1
  straps.
* Every line on TopMetal2 that is wider than 5 um keeps 5 um to its
  neighbours (TM2.bR), which sets the 5 um ring spacing.

Clock tree
----------

The first full pass built ``clk`` as one tree from its pad with the gates
and muxes as sinks where the placer left them. Registers then arrived from
1.7 to 3.7 ns at slow, and that skew set both the setup and the hold misses
(run F3). The tree is now built in a fixed shape (``flow/cts.tcl``):

* A buffer at each clock pad, then a trunk of ``sg13g2_buf_16`` every
  200 um from the ``clk`` pad north along the corridor to a hub at the mean
  height of the ``clk`` registers.
* Both clock gates move to the hub and hang on the trunk's last net. Every
  other ``clk`` sink (registers, macro clock pins, the test inputs of the
  ``out_clk`` mux) hangs on one tap at the hub.
* One tree-builder call grows every net below the hub with the same
  settings: clusters of at most eight sinks (the Liberty fanout limit),
  macros in clusters of their own. Clock wires over 250 um are repeated
  with ``sg13g2_buf_16`` only.
* The macros block Metal2 to Metal4, so a tree wire whose driver and load
  stand on two sides of a macro row is routed round it. Where both
  L-shaped paths of such a wire cross a macro, a ``sg13g2_buf_16`` goes at
  each turn of the cheapest detour through a free channel (the corridor,
  the gap beside a macro, or inside a core edge), and the new straight
  segments are repeated like the others. Until run R9 the tree and its
  balancing saw these wires straight; routed round the rows they left 7
  tree pins over 150 ps at typical (R9S, worst 216.5 ps). Since run R10 19
  such wires get 38 buffers, and the insertion delay at slow rose from
  4.69 to 5.21 ns (``runs/r10_clock_detours.rst``).
* Latency is then balanced at slow by chains of ``sg13g2_buf_4`` in front of
  each branch that arrives early. Registers aim at the latest register,
  macro clock pins 0.8 ns ahead of it, because the SRAM input hold (about
  1 ns at slow) is longer than a flop's clock-to-output, and the ``out_clk``
  mux test input early by the depth of its own tree, so that in test mode
  the output registers arrive with the rest.
* The test inputs of the ``evt_clk`` and ``spi_sclk`` muxes hang on the
  tap with the other sinks, and their domains arrive with the trunk's
  registers in test mode. Until run R6 they hung on the ``clk`` pad buffer,
  ahead of the trunk, so that the registers that take the event and SPI
  pads, whose tester budgets count from ``clk`` at its pin, would meet hold
  without the whole insertion delay in delay cells. That branch broke the
  sign-off port skew limit (1.778 ns against 1.2 ns in shift and capture,
  run F7): port registers must arrive within 1.2 ns of the mean. Runs R6
  and R7 counted the port budgets from the mean register arrival instead;
  sign-off's ``sdc`` check refused that (F8, F9), because the locked limits
  set pin timing at the pads, and the constraints were put back (see
  ``runs/r07_pin_budgets.rst``). Since run R8 those pads reach their
  registers in test mode through a latch open while the registers' clock
  is high, selected by ``test_mode`` (see the integration notes, Test
  mode), so their hold is a check between two cells on one leaf net.
* The balancing above takes a mux's test-mode depth from its functional
  input. A last pass then times test mode itself (``test_mode`` set, each
  mux's test input joined) and puts whole delay steps in front of a mux
  test input while its domain's mean register arrival is half a step or
  more ahead of the ``clk`` registers' mean. Without it the SPI domain
  arrived 0.17 ns early at the tree stage (run R19), and ``clk`` skew in
  shift and capture read 0.482 ns at slow on the final database (R18).
* The leaf buffers, each driving one cluster of at most eight sinks, are
  ``sg13g2_buf_4``. Left to choose, the tree builder made all 1,156 of them
  ``sg13g2_buf_16`` (52,436 um2, run R8). With the smaller leaves the clock
  cells at the tree stage fell from 97,627 to 63,245 um2 at the same skew,
  and the workload's clock power from 35.8 to 23.7 mW (F11, F12).

``flow/clock_skew.tcl`` reports each clock's insertion and skew, the macro
branches and the slew at every clock-tree pin, for one corner and mode a
session; ``make check-clock`` runs it on the final database at every corner
and mode and fails on a ``clk`` skew over 0.42 ns at slow (5% of the period)
apart from any early input branch (none since R6), a macro branch outside 0.6 to 1.0 ns ahead,
or a clock-pin slew over 150 ps.

Hold is repaired after the tree in sessions of one corner each, fast corner
first, because with both corners loaded the forwarded ``out_clk`` takes the
slow latency at the fast corner too. Test mode has sessions of its own with
``scan_en`` free, so that shift and capture paths are both repaired.

Scan enable
-----------

The timing-driven placer buffers the ``scan_en`` net (7,286 scan enable
pins) as a chain of ``sg13g2_buf_1``, each driving the next and seven
loads: 69 deep in run R6, 28 ns at slow, which missed the 40 ns test clock
by 0.25 ns once the tester's budget counted from the mean clock arrival.
Since run R7, ``flow/place.tcl`` removes that chain after global placement
and ``flow/fanout_tree.tcl`` builds a tree: the loads are cut across the
longer side into at most eight groups of near equal size, each behind a
buffer at its centre, down to eight loads a buffer. On R6's placed database
this gave 1,160 buffers in four levels and the farthest scan enable 15.1 ns
after the ``clk`` edge at slow (the 10 ns input budget included), for 684
um2 more cell area after ``repair_design``. ``test_mode`` (four levels) and
``rst_n`` (three) came out as trees from the placer already.

Spare cells
-----------

Spare groups of four ``sg13g2_inv_1``, four ``sg13g2_nand2_1``, four
``sg13g2_nor2_1``, two ``sg13g2_mux2_1`` and two ``sg13g2_sdfrbpq_1``, with
their inputs on ``sg13g2_tielo`` cells (at most eight inputs a tie), stand
on a 240 um grid over the core, moved to the nearest row where a grid point
falls on a macro or the empty corner. Where a cell is then still over
170 um from every group, it gets a group of its own, until none is left.
The measured distance is in ``runs/``. The spare gates are kept out of timing repair; the spare flops are
not, because the tree builder stops on a fixed flop.

Decap and fill
--------------

Before detailed routing every gap in the rows that takes a
``sg13g2_decap_4`` gets ``sg13g2_decap_8`` or ``sg13g2_decap_4`` cells, and
the rest gets ``sg13g2_fill_2`` and ``sg13g2_fill_1``. Each SRAM input and
each gate that an SRAM output drives gets an ``sg13g2_antennanp`` diode,
because the SRAM abstracts carry no antenna data and the router's antenna
repair cannot see those nets.

Routing and ECO
---------------

Global routing is followed by repair on the global routes: long clock
wires, slew and capacitance with 20% margins, and setup with a 0.3 ns
margin, since the first full pass lost about 1.2 ns from global to
detailed routes on nets that weak cells drove across a channel. Antennas
are repaired at a 50% ratio margin before detailed routing and again on the
routed nets, where the fill makes room for the diodes and the changed nets
are routed again.

Until run R6 the repair on global routes ran with ideal clocks, because
only the tree, hold and ECO scripts read the constraints again with the
tree built; every stage after the tree now propagates clocks when it loads.

Misses left after routing are mended by ``flow/eco.tcl`` on the routed
database, in four sessions of one corner and one mode each (slow and fast,
functional and test constraints). The first session reads the routed
database's parasitics, extracted in a session of its own by
``flow/extract.tcl`` with the kit's extraction rules and cut resistances
and the slow corner's capacitance scale, as sign-off extracts them, and
repairs slew, capacitance and setup (0.05 ns margin) before hold: run F7
lost about 0.5 ns of setup from global-route estimates to extraction. The
later sessions repair hold on global-route estimates, since the nets that
an earlier session unrouted have no wires until the last. New buffers take
the place of decap and fill and start at the cell they drive. Nets whose
pins changed or whose cells moved lose their wires, and one detailed
routing pass in the last hold session routes them. The routing stage only
counts antenna violations; the sizing and slew sessions below repair them
in up to three rounds of diodes and detailed routing each, since every
round routes the chip again (run C1: 9 nets after routing, 26 after the
hold sessions, 29 after sizing, none after one round).

A sizing session follows on the extraction of that routed database. The
first session's repair, which sees pin loads only once the SPEF is read,
left a buffer of its own at 0.48 pF in run R8. The sizing session repairs
slew and capacitance on placement estimates of every net, resizes for
setup on the extraction without new buffers, and routes the changed nets
again (F12: every slew, capacitance, setup and hold check passes).

The placement estimate can still read low where a route runs long: in run
C1 four A3 bit-mask pins came out at 0.763 ns against 0.595 ns at slow,
behind a ``sg13g2_buf_2`` whose net the estimate read at 0.578 ns. A slew
session therefore reads the extraction of the routed sizing database and
gives the driver of each macro input over 85% of the macros' slew limit
the next larger buffer until the pin is under it, then routes the changed
nets (run R11: 5 drivers, 18 nets; F15 passes every slew and capacitance
item). Macro inputs are the only pins whose Liberty slew limit (0.5952 ns
at slow) lies far below the cells' (2.5074 ns).

A capacitance session then reads the slow extraction of the slew
database. Each macro output pin over its Liberty capacitance limit gets a
``sg13g2_buf_2`` beside it that takes the net's loads, and each macro input
pin that sizing left over 85% of the slew limit gets a ``sg13g2_buf_4``
beside it that drives that pin alone (run R23: four C1 data outputs, and
the inputs ``A_BIST_ADDR[7]`` of A1 and A2, ``A_BIST_EN`` of A2 and C0 and
``A_ADDR[6]`` of A3; the BIST address net of all ten macros reached A2 at
0.689 ns behind its largest driver). The slew session's faster drivers can break hold at slow
(R22: C1's ``A_DIN[12]`` at -0.055 ns), so the same session repairs hold
at slow on that extraction. The changed nets are routed again, with
antenna rounds as above.

Two sessions at fast close the ECO stage. The first repairs hold at fast on
global-route estimates (``flow/eco_cap.tcl`` with ``ECO_CORNER=fast``),
since sizing, slew and the slow hold repair come after the four hold
sessions. The second (``flow/eco_out.tcl``) serves the output ports, which
are timed against ``out_clk`` at its own pin: where a port's data path runs
through a repair buffer, ``repair_timing -hold`` adds nothing there
(RSZ-0064), so the session steps that buffer down through weaker buffers and
delay gates until the port has 0.08 ns of hold in the flow. The margin
covers the 0.027 ns by which sign-off read ``out_frame`` worse than the flow
in R22; the output ports have over 6 ns of setup slack at slow.
