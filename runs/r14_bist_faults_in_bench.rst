Memory faults planted in the bench's BIST run, clean make signoff C6
===================================================================

Runs fm1, fm2, gt1, ci15, C6 and ci16, with the sign-off runs F23 and F24.

Cause
-----

Survivor 6 of the ``all`` draw (B1's BIST collar, ``op_valid`` inverted in
the port B request) drops the port B read pass of march element 6, and
survivor 110 of the control draw (B0's collar, ``a_bist_wen`` stuck at 1)
makes every BIST read also write the expected word. With fault-free macros
``BIST_STATUS`` reads 0x8000 either way. The project's Icarus BIST run
(``make bist-sim-mutants``) already planted the faults that show them, but
in a copy of the kit's model that sign-off's bench does not use, so
sign-off's count stayed at 24 of 30.

Sign-off simulates each macro with the model that its ``[[macro]]`` entry
names, else the kit's ('signoff help function', gatesim). The bench drives
the pads alone and cannot reach into the die, but a model can read a
plusarg of the run.

Fix (commit 24b58fe)
--------------------

* ``tb/sram_fault_model.py`` reads the kit's model of
  ``RM_IHPSG13_2P_512x32_c2_bm_bist`` and its behavioural two-port core
  (``-DFUNCTIONAL``) from ``$PDK_ROOT`` and writes them into
  ``build/models/sram_2p_512x32_fault.v`` with the core renamed, its four
  array reads and two array writes passed through two functions, and an
  initial block that reads ``+sram_fault_<macro>=ADDRESS:BIT:VALUE:KIND``
  (``<macro>`` from the instance path, ``b0`` or ``b1``). With no such
  plusarg the functions return their input, and the model is the kit's.
  Nothing of the kit is committed. The script stops if the kit's text lacks
  the places it edits; ``make models-bad`` feeds it a core without port B
  reads and fails unless it refuses (``sram-fault-model: FAIL found 0
  places for ... dr_b_r ... expected 2``).
* ``signoff/ppmrx_chip.toml`` names that file as the macro's model.
  ``make models`` writes it; ``make ci`` (through ``signoff-front``) and
  ``make signoff`` run it first.
* ``design.json``: the ``bist`` run becomes ``+test=bist
  +sram_fault_b1=37:16:1:read_b +sram_fault_b0=300:8:1:write_a``. Bit 16 of
  B1's port B read data is stuck at 1 at address 37 with the cell sound, and
  a B0 cell loses every port A write of 1 into bit 8 of address 300. Both
  bits are the least significant bit of an extrinsic, so the decoder's
  output stays equal to the model's.
* ``tb/ppmrx_tb.sv`` reads the same plusargs and expects ``BIST_STATUS``
  0x8000 with the fail bit of each planted macro set (0x8030 here) after
  each BIST pass. The ``spi`` run's BIST has no fault and still expects
  0x8000.

Runs
----

fm1, ``signoff run signoff/ppmrx_chip.toml --only design,bench -j 8 --out
build/signoff/fm1`` before the commit:

    PASS  bench        17 of 17 items passed, 491 s

The ``bist`` run's log:

    note: SRAM fault planted in ppmrx_tb.dut.u_core.u_b0.u_macro.i_SRAM_2P_behavioral_bm_bist.fault_setup: write_a at address 300 bit 8, value 1
    note: SRAM fault planted in ppmrx_tb.dut.u_core.u_b1.u_macro.i_SRAM_2P_behavioral_bm_bist.fault_setup: read_b at address 37 bit 16, value 1
    note: BIST took 5666 clk cycles (at 604.987 us)
    note: BIST took 5666 clk cycles (at 1125.198 us)
    BENCH PASS

fm2, ``--only lock,design,bench,mutants,coverage -j 8 --out
build/signoff/fm2`` at 24b58fe (before: F21 and F22, 24 of 30 and 16 of
20):

    PASS  coverage     3 of 3 items passed, 426 s
    OPEN  mutants      1 of 2 items passed, 1102 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

``mutants.csv``: 6 and 110 caught by the ``bist`` run, every other verdict
as in F21; the control draw 17 of 20 (85%), 4 equivalent.

gt1: the gate-level build of C5's sign-off (``gatesim/final``, the flattened
final netlist) repeated by hand with the kit's 2P 512x32 module swapped for
the generated one, then the ``bist`` run with the two faults from
``+verilator+rand+reset+1`` and from ``+verilator+rand+reset+2`` with seeds
1 and 2: ``BENCH PASS`` three times, the faults found in
``ppmrx_tb.dut.u_u_core.u_b0.u_macro`` and ``u_b1.u_macro`` (the flat
netlist's names), both BIST passes 5,666 cycles.

ci15, ``.ci/run`` on a clean clone of 24b58fe with ``HOME`` set to a
folder that does not exist: ``ci: 31 passed, 0 failed`` in 13 min 1 s, its mutants
item 25 of 30 as in fm2.

F23: the release bars at 24b58fe
--------------------------------

``signoff run signoff/ppmrx_chip.toml --release -D flow=build/flow -j 6
--out build/signoff/release2`` in C5's clone, checked out at 24b58fe, on
C5's build (its layout is that of every make signoff since C2), beside C6's
flow, from 00:36 to 03:06 (2 h 30 min):

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 10 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 722 s
    PASS  placement    3 of 3 items passed, 742 s
    PASS  antenna      1 of 1 items passed, 940 s
    PASS  crossings    15 of 15 items passed, 983 s
    PASS  bench        17 of 17 items passed, 1020 s
    FAIL  routing      5 of 6 items passed, 2651 s
    PASS  coverage     3 of 3 items passed, 3222 s
    PASS  lvs          29 of 29 items passed, 4022 s
    PASS  grid         11 of 11 items passed, 4417 s
    PASS  parasitics   3 of 3 items passed, 4769 s
    PASS  electrical   37 of 37 items passed, 4771 s
    PASS  slack        78 of 78 items passed, 4782 s
    PASS  corners      18 of 18 items passed, 4787 s
    PASS  power        5 of 5 items passed, 5071 s
    PASS  exceptions   3 of 3 items passed, 5396 s
    PASS  clocks       32 of 32 items passed, 5398 s
    PASS  constrained  33 of 33 items passed, 5398 s
    PASS  sdc          44 of 44 items passed, 5398 s
    PASS  ir           2 of 2 items passed, 5669 s
    PASS  macros       23 of 23 items passed, 5852 s
    PASS  gatesim      24 of 24 items passed, 5970 s
    FAIL  mutants      1 of 2 items passed, 6893 s
    PASS  drc          3 of 3 items passed, 7029 s
    PASS  rtl          6 of 6 items passed, 8392 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL ppmrx_chip (not signed off): 28 passed; failed: mutants, routing; not applicable: frozen, rebuilt, levels, faults

The two failed items are the two rows of ``signoff/pending``: mutants 25 of
30 (the control draw 17 of 20 passes) and routing's top-layer item with
the same 39 signal ports at their bond pads. Against F22 (f123ac6, the same
build) the figures differ only in the mutant scores and in coverage, 99.2%
of lines and 97.9% of branches against 99.1% and 97.8%: the BIST fail path
of the collars and controller now runs. Gatesim's ``bist`` run with the two
faults passed on the synthesis and final netlists from every start
(``note: SRAM fault planted in ppmrx_tb.dut.u_u_core.u_b1.u_macro...``,
``BENCH PASS``).

C6: make signoff on a clean clone of 24b58fe
--------------------------------------------

``git clone /work/main /work/c6`` at 24b58fe, ``build`` a link to an empty
folder, then ``make signoff`` with an empty ``HOME``, from 00:35. The flow
ran to the hand-off views by 03:21 (2 h 46 min; F23 and ci15 beside it).
Stage times from ``build/flow/stage_times.txt``: place 322 s, cts 442 s,
route 2,877 s, eco_fast_test 1,274 s, eco_size 2,412 s, eco_slew 1,047 s,
fill 579 s. ``make models`` wrote the fault model and ``make models-bad``
refused its bad core:

    sram-fault-model: FAIL found 0 places for '^(\\s*)(dr_b_r\\s*<=\\s*)(.*\\bmem_arr\\[B_ADDR_MUX\\].*);' in build/models/bad/core_no_port_b_read.v, expected 2

C6's final netlist and final DEF (comment lines aside) have the MD5 of
C5's, C4's and R11's (``db0dcad2...`` and ``0d6f07bf...``). Its hand-off
views equal C5's with their date lines aside (LEF, the three Liberty models
and SPEFs, both netlists, the four SDCs; the GDS was not compared).

F24, the sign-off run inside C6's ``make signoff``, alone on the machine
from 03:21 to 04:53 (1 h 33 min):

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  antenna      1 of 1 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 287 s
    PASS  placement    3 of 3 items passed, 354 s
    PASS  grid         11 of 11 items passed, 421 s
    PASS  parasitics   3 of 3 items passed, 846 s
    PASS  bench        17 of 17 items passed, 848 s
    PASS  electrical   37 of 37 items passed, 853 s
    PASS  slack        78 of 78 items passed, 877 s
    PASS  corners      18 of 18 items passed, 892 s
    PASS  crossings    15 of 15 items passed, 974 s
    PASS  coverage     3 of 3 items passed, 1167 s
    PASS  constrained  33 of 33 items passed, 1302 s
    PASS  exceptions   3 of 3 items passed, 1302 s
    PASS  clocks       32 of 32 items passed, 1302 s
    PASS  sdc          44 of 44 items passed, 1302 s
    PASS  gatesim      24 of 24 items passed, 1310 s
    PASS  power        5 of 5 items passed, 1368 s
    PASS  macros       23 of 23 items passed, 1372 s
    PASS  ir           2 of 2 items passed, 1713 s
    OPEN  routing      5 of 6 items passed, 1809 s
    OPEN  mutants      1 of 2 items passed, 1881 s
    PASS  lvs          29 of 29 items passed, 2140 s
    PASS  rtl          6 of 6 items passed, 4588 s
    PASS  drc          3 of 3 items passed, 5554 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN ppmrx_chip (not signed off): 28 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults

Every figure equals F23's, the simulation time aside: setup +0.184 ns, hold
+0.004 ns, power 91.6 mW, IR drop 6.43 mV (VDD) and 4.46 mV (VSS), coverage
99.2% and 97.9%, mutants 25 of 30 and 17 of 20. ``make signoff`` ended with
exit 0.

The project's checks beside it, each passing on the final database and
failing on its bad input (``build/flow/logs/own_checks.log`` of the clone):

    scan-sim PASS: chains of 910 911 911 911 910 911 911 911 flops, 7410 scan flops with 124 spares, lengths measured, 5499 shifts at 25 MHz (zeros, a single one, 0
    bist-sim PASS: BIST_STATUS 0x8000 by core cycle 5934 (estimate, behavioural SRAM models), failing macros: none, all 10 macros pass
    xsim PASS: rtl 0 unknown in 7857 samples; netlist 0 unknown in 7857 samples (14 outputs, 50 ns reset, 3000 cycles with SPI and random events)
    PASS utilization: 52.46% (68481 cells, 1045022 um2 over 1991965 um2 left by macros, 20 um halos and the corner; 52.88% of the rows), rule 52% within 1 point
    PASS spare_cells: 62 groups up to 81 um across, 1302 spares, 1.90% of 68481 cells (1.5% to 2.5%), farthest cell 173.1 um from every kind of a group (scan_en_tre
    PASS decap: 0 empty gaps of 1.92 um or more (sg13g2_decap_4), 52854 sites empty or under fill, 71770 decap cells of 834417 um2, 35949 fill cells
    PASS tm2_spacing: 0 places under 5 um beside a line wider than 5 um over more than 50 um (255 TopMetal2 shapes, 191 wide) in build/flow/final.gds
    PASS top layer: no signal wire above Metal5
    func slow: PASS clk skew 0.227 ns over 6885 registers, limit 0.42 ns
    bist slow: PASS clk skew 0.227 ns over 6885 registers, limit 0.42 ns
    shift slow: PASS clk skew 0.227 ns over 7287 registers, limit 0.42 ns
    capture slow: PASS clk skew 0.227 ns over 7287 registers, limit 0.42 ns
    PASS clock tree at slow typ fast in func bist shift capture
    PASS views: three corners with their own voltage, temperature and SPEF capacitance scale, delays ordered slow > typical > fast

Refusals:

    scan-sim FAIL: chain 3 of 911 flops measured 911 long with 1390 shift mismatches; chains of 910 911 911 911 910 911 911 911 flops, 7410 scan flops with 124 spar
    scan-sim FAIL: chain 4 of 910 flops measured 910 long with 778 shift mismatches; chain 5 of 911 flops measured 3765 long with 3812 shift mismatches; chain 6 of 
    scan-sim FAIL: chain 2 of 911 flops measured 911 long with 611 shift mismatches; chain 2 captured 1 flops wrong; chains of 910 911 911 911 910 911 911 911 flops
    bist-sim FAIL: BIST_STATUS 0x8004 by core cycle 5934 (estimate, behavioural SRAM models), failing macros: a2; see build/netsim/bad_fault/bist/bist.log
    bist-sim FAIL: BIST_STATUS 0x8020 by core cycle 5934 (estimate, behavioural SRAM models), failing macros: b1; see build/netsim/bad_port_b/bist/bist.log
    bist-sim FAIL: BIST_STATUS 0x8010 by core cycle 5934 (estimate, behavioural SRAM models), failing macros: b0; see build/netsim/bad_write/bist/bist.log
    bist-sim FAIL: BIST_STATUS 0x8020 by core cycle 5934 (estimate, behavioural SRAM models), failing macros: b1; see build/netsim/bist_mutants/rtl/bad_port_b/bist/
    bist-sim FAIL: BIST_STATUS 0x8010 by core cycle 5934 (estimate, behavioural SRAM models), failing macros: b0; see build/netsim/bist_mutants/rtl/bad_write/bist/b
    xsim FAIL: rtl 7844 unknown in 7858 samples; netlist 7844 unknown in 7858 samples
    FAIL utilization: 57.71% (70127 cells, 1149549 um2 over 1991965 um2 left by macros, 20 um halos and the corner; 58.17% of the rows), rule 52% within 1 point
    FAIL spare_cells: 57 groups up to 81 um across, 1195 spares, 1.75% of 68374 cells (1.5% to 2.5%), farthest cell 384.0 um from every kind of a group (u_core.u_de
    FAIL decap: 5 empty gaps of 1.92 um or more (sg13g2_decap_4), 52924 sites empty or under fill, 71760 decap cells of 834290 um2, 35949 fill cells, first {16.80 u
    FAIL tm2_spacing: 1 places under 5 um beside a line wider than 5 um over more than 50 um (255 TopMetal2 shapes, 191 wide) in build/flow/physical/bad_tm2.gds
    FAIL top layer: 1 signal nets are wired above Metal5: _00002_
    FAIL clk skew 3.358 ns over 6885 registers, limit 0.42 ns
    FAIL u_core.u_a0.u_macro/A_CLK -0.066 ns ahead of the clk mean, window 0.6 to 1.0 ns
    FAIL fast_1p32V_m40C: SPEF capacitance scale 1 PF, corner's 0.88 PF
    FAIL arc clk from None (max_clock_tree_path) value 0: slow 4.69944, typical 2.96809, fast 2.96809 not in order
    FAIL arc clk from None (max_clock_tree_path) value 1: slow 5.37025, typical 3.46143, fast 3.46143 not in order
    bist-sim-mutants: port_b changed: bist-sim fault NOT located in b1 alone: BIST_STATUS flags no macro
    bist-sim-mutants: write changed: bist-sim fault NOT located in b0 alone: BIST_STATUS flags no macro

ci16, ``.ci/run`` on a clean clone of 391bead (this record's first
commit) the same way: ``ci: 31 passed, 0 failed`` in 12 min 32 s.
