Mutant 28 caught, BIST fault runs, routing tried again, clean make signoff C4
============================================================================

Runs so3 (``r11mut3``), the BIST fault runs, ``r11route4`` and C4 with the
sign-off run F19 inside it.

so3: mutant 28 caught by a frame below the decoding threshold
-------------------------------------------------------------

Before: 23 of 30 caught in the ``all`` draw (so2, C1, C2, F17, F18).
Survivor 28 is the outer decoder's unreached-metric write of state 1 with
address bit 1 inverted, so that state 1 keeps the metric of the step before
at the first two trellis steps of each backward pass but the last.

Diagnosis. The reference model with that change in its extrinsics
(``alpha[t][1]`` for t = 0 and 1 replaced by the normalised ``alpha[2][1]``;
a one-off script, not kept) decodes the five ``lowlight`` frames at 2
photons a pulse without error and equal to the unchanged model, so no run
with error-free frames can see it. At 1.5 photons a pulse the last frame
decodes with 229 bit errors, and the changed model's bytes differ from the
model's in 103 of 127 bytes. The mutant's change only matters where the
decode is marginal, which no run had.

Fix (commit 0b38283). ``model/channel.py`` takes a signal level a frame,
and the ``lowlight`` run of ``tests/gen_cases.py`` gains a sixth frame at
1.5 photons a pulse (phase 0.45), whose codeword may carry bit errors
(``errors_from=5``) but is compared with the model's byte for byte like
every other. Only ``tests/cases/lowlight.*`` change; a full regeneration
left every other case as it was. The run keeps lock and still receives
every frame after the first (tx 1 to 5, six iterations each).

Check before the sign-off run: the mutants build of F18
(``build/signoff/r11full/mutants/bench0``) on the new case, from the
project's root: ``BENCH PASS`` with no mutant, and with
``+signoff_mutant=28``:

    BENCH FAIL: byte 508 (codeword 4 byte 0): got frame 1 data 0x80, expected frame 1 data 0xa1 (lowlight, at 1396.322 us)

so3 is ``signoff run signoff/ppmrx_chip.toml -D flow=build/flow11 -j 4
--only bench,coverage,mutants,gatesim --record --out
build/signoff/r11mut3`` at 0b38283:

    PASS  bench        17 of 17 items passed, 1745 s
    PASS  coverage     3 of 3 items passed, 2192 s
    PASS  gatesim      24 of 24 items passed, 2768 s
    OPEN  mutants      1 of 2 items passed, 3465 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
    N/A   record       3 figures were written to runs/signoff.csv, not compared

After: 24 of 30 in ``all`` (mutant 28 caught by ``test=lowlight``, every
other verdict as in F18), 16 of 20 in ``control``. The three workload
figures that ``--record`` wrote equal the committed ones, so
``runs/signoff.csv`` did not change.

BIST fault runs: mutants 6 and 110
----------------------------------

Survivor 6 (B1 collar, ``op_valid`` inverted in the port B request) drops
the port B read pass of march element 6, and control survivor 110 (B0
collar, ``a_bist_wen`` stuck at 1) makes every BIST read also write the
expected word. With fault-free macros both leave ``BIST_STATUS`` at 0x8000,
and the pad-level bench cannot plant a fault.

``tests/netlist/bist_sim.py`` (commit f41fb55) already planted a stuck
cell in a copy of the kit's behavioural SRAM core. It now plants two more
kinds: ``read_b``, one bit of port B's read data stuck at one address with
the cell sound, and ``write_a``, a cell that loses port A writes of one
value, whose read in the same cycle as a write returns the written word as
the kit's model does. ``--rtl ROOT`` runs the same bench on the RTL under
ROOT. Results (Icarus, behavioural SRAM models):

.. list-table::
   :header-rows: 1

   * - design
     - fault
     - ``BIST_STATUS``
   * - R11's final netlist
     - ``b1:37:17:1:read_b``
     - 0x8020, B1 alone
   * - R11's final netlist
     - ``b0:300:5:1:write_a``
     - 0x8010, B0 alone
   * - RTL
     - ``b1:37:17:1:read_b``
     - 0x8020, B1 alone
   * - RTL
     - ``b0:300:5:1:write_a``
     - 0x8010, B0 alone
   * - RTL, collar with ``~op_valid`` in the port B request
     - ``b1:37:17:1:read_b``
     - 0x8000, fault missed
   * - RTL, collar with ``a_bist_wen`` stuck at 1
     - ``b0:300:5:1:write_a``
     - 0x8000, fault missed

``make bist-sim-port-b`` and ``make bist-sim-write`` (part of
``netsim-bad``) run the first two; ``make bist-sim-mutants`` runs the last
four in 24 s. The changed collar copies apply the change to every collar,
where sign-off's mutants change one instance; the fault sits in the
mutated instance's macro in both. Sign-off's mutant count does not include
these runs: its bench uses the kit's unchanged model.

r11route4: routing's top-layer item tried again
-----------------------------------------------

``signoff run signoff/ppmrx_chip.toml -D flow=build/flow11 -j 2 --only
routing --out build/signoff/r11route4`` (signoff 1.6d, the version of every
earlier try):

    OPEN  routing      5 of 6 items passed, 2579 s
            fail top_layer: 39 nets above Metal5: clk on TopMetal2 at 1259.000 105.000 um, evt_clk on TopMetal2 at 105.000 1377.000 um, ... and 34 more

The same 39 signal ports at their bond pads; the 'tool:' row stands.

C4: make signoff on a clean clone of f41fb55
--------------------------------------------

``git clone /work/main /work/c4`` at f41fb55, ``build`` a link to an empty
folder, then ``make signoff`` with an empty ``HOME``, from 12:15. A clone
of 69f9208 started at 12:06 (C3) was stopped in its clock-tree stage when
the test changes above were committed, so that the clean run carries them.
