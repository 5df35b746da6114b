Runs
====

One line a run. Slack is setup at the slow corner (1.08 V, 125 C) with 5%
OCV derates and 0.25 ns uncertainty: on placement parasitics with ideal
clocks up to P4, from sign-off's extraction with propagated clocks in the
F runs. Hold is the worst hold slack over every mode and corner. Area is
standard-cell area without decap and fill. Runs R1 to R3 are flow runs on
``build/flow2`` and ``build/flow3``; F runs are sign-off runs on them.

``runs/signoff.csv`` is generated: it holds the figures that sign-off's
``record`` check compares within 2%. The rows of ``ppmrx_chip`` (release
1.2) were written by ``signoff run signoff/ppmrx_chip.toml -D
flow=build/flow --record`` on R23 (run F34), and those of
``ppmrx_chip_eco1`` (release 1.1) by ``signoff run
signoff/ppmrx_chip_eco1.toml --record`` on E1 (run F26).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - S1
     - dc4ec42
     - synthesis, LANES 16 and 8
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r01_first_synthesis.rst``
   * - P1
     - ba444e2
     - detailed placement
     - -15.533 (clk group -1.979)
     - -322.0
     - not run
     - not routed
     - not run
     - 850,870
     - ``r02_placement_timing.rst``
   * - P2
     - 35dad2c
     - detailed placement
     - -3.283
     - -937.1
     - not run
     - not routed
     - not run
     - 882,203
     - ``r02_placement_timing.rst``
   * - P3C
     - 83c80e8
     - detailed placement
     - -0.727
     - -19.9
     - not run
     - not routed
     - not run
     - 909,762
     - ``r02_placement_timing.rst``
   * - P3A
     - 83c80e8, timing-driven placement
     - detailed placement
     - +0.041
     - 0.0
     - not run
     - not routed
     - not run
     - 905,377
     - ``r02_placement_timing.rst``
   * - P3B
     - 83c80e8, timing-driven, density 0.70, buffering in repair
     - detailed placement
     - +0.088
     - 0.0
     - not run
     - not routed
     - not run
     - 904,703
     - ``r02_placement_timing.rst``
   * - P4
     - fb830ca
     - detailed placement
     - -15.464 (clk group +0.098)
     - -15.5
     - not run
     - not routed
     - not run
     - 905,729
     - ``r02_placement_timing.rst``
   * - B1
     - ba444e2
     - testbench, 7 of 16 items
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r03_bench.rst``
   * - B2
     - c07c5ee
     - testbench, 16 of 16 items
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r03_bench.rst``
   * - R1
     - f55ad94
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r04_first_full_pass.rst``
   * - R2
     - f55ad94
     - detailed route
     - -0.72 at global route
     - 
     - 
     - 0
     - 0 router markers
     - 1,025,051
     - ``r04_first_full_pass.rst``
   * - F1
     - f55ad94, on R2
     - sign-off without DRC and LVS
     - -1.997
     - -18.96
     - -2.804 (shift)
     - 0
     - not run
     - 1,025,051
     - ``r04_first_full_pass.rst``
   * - R3
     - 248d98b
     - detailed route, final database, filled GDS
     - -0.00 at global route
     - 
     - 
     - 0
     - 0 router markers
     - 1,027,500
     - ``r04_first_full_pass.rst``
   * - E1
     - 248d98b, on R3
     - hold ECO, stopped on DPL-0036
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r04_first_full_pass.rst``
   * - F3
     - 248d98b, on R3
     - sign-off without DRC, LVS, rtl and the RTL checks
     - -1.156
     - -19.74
     - -2.759 (shift)
     - 0
     - see F4
     - 1,027,500
     - ``r04_first_full_pass.rst``
   * - F4
     - c88c8bf, on R3 with the spare supply fix
     - lock, design, bench, goals, placement, grid, routing, antenna, power, IR, DRC, LVS
     - 
     - 
     - 
     - 0
     - 6 rules, 817 markers
     - 1,027,500
     - ``r04_first_full_pass.rst``
   * - F5
     - 842869d, on R3 with the reserved pads joined
     - LVS, 29 of 29
     - 
     - 
     - 
     - 
     - 
     - 1,027,500
     - ``r04_first_full_pass.rst``
   * - R4
     - 0730572, with the clock tree script of e384739
     - filled GDS at the 2,661.4 um outline (``build/flow4``)
     - see F6
     - 
     - 
     - 0
     - stopped
     - 1,046,345
     - ``r06_frozen_outline.rst``
   * - R5
     - bd02536, ECO of this record
     - filled GDS and views (``build/flow5``)
     - see F7
     - 
     - 
     - 0
     - see F7
     - 1,071,416
     - ``r06_frozen_outline.rst``
   * - E2
     - d397136, on a copy of R3's routed database
     - hold ECO without detailed routing
     - 
     - 
     - -2.09 to +0.02 (estimate)
     - 
     - 
     - 
     - ``r06_frozen_outline.rst``
   * - E3
     - 0730572, on R4
     - ECO with two SDCs in one session
     - -2.37 (not in any single mode)
     - 
     - 
     - 
     - 
     - 
     - ``r06_frozen_outline.rst``
   * - F6
     - on R4
     - sign-off without DRC, LVS, rtl, bench and gatesim
     - -0.577
     - -4.796
     - -1.490 (shift, capture)
     - 0
     - not run
     - 1,046,345
     - ``r06_frozen_outline.rst``
   * - F7
     - on R5
     - sign-off: main groups, DRC, LVS and rtl in runs of their own
     - -0.651
     - -5.759
     - -0.700 (shift, capture)
     - 0
     - see record
     - 1,071,416
     - ``r06_frozen_outline.rst``
   * - S4, S4B
     - on copies of R4's final database
     - power with the analog pad model; constrained with special bond nets
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r06_frozen_outline.rst``
   * - F7B
     - on R5 with the reserved bond nets special
     - constrained and routing: both pass but for the top-layer item
     - 
     - 
     - 
     - 
     - 
     - 1,071,416
     - ``r06_frozen_outline.rst``
   * - R6
     - c052e30, final stage of 66547d4
     - filled GDS and views (``build/flow6``), port budgets from the mean arrival
     - see F8
     - 
     - 
     - 0
     - not run
     - 1,060,250
     - ``r07_pin_budgets.rst``
   * - R7
     - bb6b1e4
     - filled GDS and views (``build/flow7``), R6 with the ``scan_en`` tree
     - see F9, F10
     - 
     - 
     - 0
     - see F9
     - 1,060,950
     - ``r07_pin_budgets.rst``
   * - R7E
     - R7's routed database, constraints of 819c246
     - ECO with the budgets at the pins; stopped in its last session (DRT-0352)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r07_pin_budgets.rst``
   * - F8
     - on R6
     - sign-off without DRC, LVS and rtl; sdc fails (budgets from the mean)
     - +0.114
     - 0
     - +0.007
     - 0
     - not run
     - 1,060,250
     - ``r07_pin_budgets.rst``
   * - F9
     - on R7
     - sign-off: main groups, rtl, DRC and LVS in runs of their own; sdc fails (budgets from the mean)
     - +0.062
     - 0
     - -0.002 (func, fast)
     - 0
     - see record
     - 1,060,950
     - ``r07_pin_budgets.rst``
   * - F10
     - on R7, constraints of 171e331
     - timing groups with the budgets at the pins
     - +0.062
     - 0
     - -3.829 (shift, capture, slow); -1.229 (func, slow)
     - 0
     - 
     - 1,060,950
     - ``r07_pin_budgets.rst``
   * - R8
     - 8abf1d4 to 9540a3f
     - filled GDS and views (``build/flow8``), test input latches, from placement on
     - see F11
     - 
     - 
     - 0
     - see F11
     - 1,064,567
     - ``r08_test_input_latches.rst``
   * - F11
     - on R8
     - sign-off: main groups, rtl, DRC and LVS in runs of their own
     - -0.038
     - -0.110
     - -0.004 (fast, one pin)
     - 0
     - 0 (clean)
     - 1,064,567
     - ``r08_test_input_latches.rst``
   * - X9a
     - R8's placement
     - tree stage, ``sg13g2_buf_1`` delay chains; rejected
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r08_test_input_latches.rst``
   * - X9b
     - R8's placement
     - tree stage, ``sg13g2_buf_4`` leaves; taken
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r08_test_input_latches.rst``
   * - X9c
     - R8's placement
     - tree stage, tree buffers every 200 um; rejected
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r08_test_input_latches.rst``
   * - R9
     - edbf8d5
     - ECO (``build/flow9``), R8 with ``sg13g2_buf_4`` leaves, from the tree on
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``r08_test_input_latches.rst``
   * - R8S
     - a540791, on R8's ECO database
     - ECO sizing session; stopped in its second detailed route
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r08_test_input_latches.rst``
   * - R9S
     - a540791 and e9ebfd2, on R9's ECO database
     - ECO sizing session, final stage, filled GDS and views (``build/flow9``)
     - see F12
     - 
     - 
     - 0
     - not run
     - 1,032,573
     - ``r08_test_input_latches.rst``
   * - F12
     - on R9S
     - sign-off without DRC, LVS and rtl
     - +0.165
     - 0
     - +0.006 (fast)
     - 0
     - not run
     - 1,032,573
     - ``r08_test_input_latches.rst``
   * - F13
     - on R9S
     - LVS and rtl (DRC stopped after 20 minutes for C1)
     - 
     - 
     - 
     - 
     - not run
     - 
     - ``r10_clock_detours.rst``
   * - R10
     - 2111d57 (working tree)
     - tree stage with detour buffers to global routes (``build/flow10``), stopped in detailed routing
     - -0.14 (global routes)
     - 
     - 
     - 0
     - 
     - 
     - ``r10_clock_detours.rst``
   * - C1
     - 2111d57
     - ``make signoff`` on a clean clone, empty build folder; flow 1 h 52 min
     - see F14
     - 
     - 
     - 0
     - see F14
     - 1,045,022
     - ``r10_clock_detours.rst``
   * - F14
     - on C1
     - whole sign-off inside C1's ``make signoff``
     - +0.123
     - 0
     - +0.004 (fast)
     - 0
     - clean
     - 1,045,022
     - ``r10_clock_detours.rst``
   * - R11
     - e2bc7ab, on C1's sizing database
     - ECO slew session, final stage, filled GDS and views (``build/flow11``)
     - see F15
     - 
     - 
     - 0
     - see F15
     - 1,045,022
     - ``r10_clock_detours.rst``
   * - F15
     - on R11
     - sign-off in runs of its own (main, gatesim, power and IR, LVS, rtl, DRC)
     - +0.184
     - 0
     - +0.004 (fast)
     - 0
     - clean
     - 1,045,022
     - ``r10_clock_detours.rst``
   * - C2
     - 6b009a3
     - ``make signoff`` on a clean clone, empty build folder and ``HOME``; flow 2 h 24 min beside F17; layout equal to R11's
     - see F16
     - 
     - 
     - 0
     - see F16
     - 1,045,022
     - ``r11_clean_signoff.rst``
   * - F16
     - on C2
     - whole sign-off inside C2's ``make signoff``: FAIL for record alone, open mutants and routing
     - +0.184
     - 0
     - +0.004 (fast)
     - 0
     - clean
     - 1,045,022
     - ``r11_clean_signoff.rst``
   * - F17
     - 6b009a3, on R11
     - ``--release`` run: FAIL for mutants, routing and record
     - +0.184
     - 0
     - +0.004 (fast)
     - 0
     - clean
     - 1,045,022
     - ``r11_clean_signoff.rst``
   * - r11rec2
     - 6b009a3, on R11
     - ``--only routing,constrained,exceptions --record``: the five figures missing from ``runs/signoff.csv``
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``r11_clean_signoff.rst``
   * - F18
     - be516be, on R11
     - whole sign-off run: OPEN, only mutants and routing's 'tool:' row
     - +0.184
     - 0
     - +0.004 (fast)
     - 0
     - clean
     - 1,045,022
     - ``r11_clean_signoff.rst``
   * - r11mut3 (so3)
     - 0b38283, on R11
     - ``--only bench,coverage,mutants,gatesim``: mutants 24 of 30 (28 caught by the lowlight run's sixth frame)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r12_mutants_and_faults.rst``
   * - r11route4
     - 0b38283, on R11
     - ``--only routing``: top_layer still lists the 39 ports at their bond pads
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``r12_mutants_and_faults.rst``
   * - C4
     - f41fb55
     - ``make signoff`` on a clean clone: flow 2 h 28 min, layout equal to R11's
     - +0.184
     - 0
     - +0.004 (fast)
     - 0
     - clean
     - 1,045,022
     - ``r12_mutants_and_faults.rst``
   * - F19
     - on C4
     - whole sign-off inside C4's ``make signoff``: OPEN, only mutants (24 of 30) and routing's 'tool:' row
     - +0.184
     - 0
     - +0.004 (fast)
     - 0
     - clean
     - 1,045,022
     - ``r12_mutants_and_faults.rst``
   * - F20
     - f41fb55, on C4
     - ``--release`` run: FAIL for mutants and routing alone
     - +0.184
     - 0
     - +0.004 (fast)
     - 0
     - clean
     - 1,045,022
     - ``r12_mutants_and_faults.rst``
   * - V1
     - f123ac6, on C4
     - views of C4's database with each corner's extraction; ``check-clock`` at slow and fast on them: clk skew 0.227 ns at slow
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r13_views_per_corner.rst``
   * - AS1
     - on C4's GDS
     - the closing help's stricter antenna deck: one net at 200.14 against 200 (kit deck: none)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r13_views_per_corner.rst``
   * - ci13
     - f123ac6
     - ``.ci/run`` on a clean clone: 31 passed, 0 failed
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r13_views_per_corner.rst``
   * - C5
     - f123ac6
     - ``make signoff`` on a clean clone: flow 2 h 6 min, layout equal to C4's; own checks pass; sign-off step killed for want of memory beside F22
     - 
     - 
     - 
     - 0
     - 
     - 1,045,022
     - ``r13_views_per_corner.rst``
   * - F21
     - f123ac6, on C5
     - C5's sign-off step run again after the kill: OPEN, only mutants (24 of 30) and routing's 'tool:' row
     - +0.184
     - 0
     - +0.004 (fast)
     - 0
     - clean
     - 1,045,022
     - ``r13_views_per_corner.rst``
   * - F22
     - f123ac6, on C5
     - ``--release`` run: FAIL for mutants and routing alone
     - +0.184
     - 0
     - +0.004 (fast)
     - 0
     - clean
     - 1,045,022
     - ``r13_views_per_corner.rst``
   * - fm1
     - 24b58fe, before its commit
     - ``--only design,bench``: the ``bist`` run with faults planted in B0 and B1, 17 of 17
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r14_bist_faults_in_bench.rst``
   * - fm2
     - 24b58fe
     - ``--only lock,design,bench,mutants,coverage``: mutants 25 of 30 (6 caught) and 17 of 20 (110 caught)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r14_bist_faults_in_bench.rst``
   * - gt1
     - 24b58fe, on C5's netlist
     - the faulty ``bist`` run on sign-off's gate-level build of C5's final netlist, by hand, from three starts: pass
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r14_bist_faults_in_bench.rst``
   * - ci15
     - 24b58fe
     - ``.ci/run`` on a clean clone: 31 passed, 0 failed, 13 min
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r14_bist_faults_in_bench.rst``
   * - F23
     - 24b58fe, on C5
     - ``--release`` run: FAIL for mutants (25 of 30) and routing's 'tool:' row alone, 28 passed
     - +0.184
     - 0
     - +0.004 (fast)
     - 0
     - clean
     - 1,045,022
     - ``r14_bist_faults_in_bench.rst``
   * - C6
     - 24b58fe
     - ``make signoff`` on a clean clone: flow 2 h 46 min, layout equal to C5's; own checks pass with their refusals; exit 0
     - 
     - 
     - 
     - 0
     - 
     - 1,045,022
     - ``r14_bist_faults_in_bench.rst``
   * - F24
     - 24b58fe, in C6
     - sign-off inside C6: OPEN, only mutants (25 of 30) and routing's 'tool:' row; 1 h 33 min
     - +0.184
     - 0
     - +0.004 (fast)
     - 0
     - clean
     - 1,045,022
     - ``r14_bist_faults_in_bench.rst``
   * - ci16
     - 391bead
     - ``.ci/run`` on a clean clone: 31 passed, 0 failed, 12 min 32 s; mutants 25 of 30 as in F24
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r14_bist_faults_in_bench.rst``
   * - rt1
     - 24b58fe, on C6
     - ``--only routing`` with signoff 1.6d, the 'tool:' row tried again: top_layer still lists the 39 signal ports at their bond pads (TopMetal2); the other 5 items pass, 1,271 s
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``r15_tool_row_again.rst``
   * - ci17
     - ab73963
     - ``.ci/run`` on a clean clone: 31 passed, 0 failed, 15 min (beside C7's first stages)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r15_tool_row_again.rst``
   * - C7
     - ab73963
     - ``make signoff`` on a clean clone: flow 2 h 34 min, layout equal to C6's (final netlist and DEF of the same MD5); every own check passing with its refusal
     - +0.184
     - 0
     - +0.004 (fast)
     - 0
     - clean
     - 1,045,022
     - ``r15_tool_row_again.rst``
   * - F25
     - on C7
     - sign-off in C7's ``make signoff``, 1 h 24 min: SIGNOFF OPEN, 28 passed, open mutants (25 of 30, 17 of 20) and routing; figures equal F24's but the bench's simulation time, timing reports byte for byte F24's
     - +0.184
     - 0
     - +0.004 (fast)
     - 0
     - clean
     - 1,045,022
     - ``r15_tool_row_again.rst``
   * - hb
     - d511390
     - release 1.1 bench and model: ``--only design,bench`` on the patched copy, 17 of 17 (25.7 s of simulation); on 1.0's RTL with the 1.1 bench, ``softreset`` fails (lock still high 12 cycles after ``RUN`` is cleared) and the other runs pass; coverage 99.2% and 97.9%
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r16_eco_run_without_soft_reset.rst``
   * - E1
     - d511390, on C7's build
     - metal-only ECO (``eco/eco1.tcl``) on 1.0's final database: spare group 60's inverter, NAND2 and multiplexer, 9 nets routed on Metal2 to Metal4 (20 min on 8 threads), no antenna; stream, seal ring and fill; only Metal2 to Metal4 and Via1 to Via3 differ from 1.0's GDS
     - +0.184
     - 0
     - +0.004 (fast)
     - 0
     - 
     - 1,045,022
     - ``r16_eco_run_without_soft_reset.rst``
   * - F26
     - d511390, on E1
     - sign-off of the ECO'd die, ``signoff/ppmrx_chip_eco1.toml --record``, 1 h 38 min: SIGNOFF OPEN, 28 passed, open mutants (25 of 30, 17 of 20, 1.0's draw and verdicts) and routing's 'tool:' row; frozen 13 of 13, goals (0 cells added, removed, moved or resized; 10 nets rerouted), equiv and rtl on the patched RTL, gatesim, LVS 29 of 29 pass
     - +0.184
     - 0
     - +0.004 (fast)
     - 0
     - clean
     - 1,045,022
     - ``r16_eco_run_without_soft_reset.rst``
   * - ci19
     - 89f2a88
     - ``.ci/run`` on a clean clone with an empty ``HOME``: 31 passed, 0 failed, 17 min beside F26; the ECO's front groups OPEN for mutants alone (25 of 30), 1.0's lock, design and bench pass
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r16_eco_run_without_soft_reset.rst``
   * - E2
     - 22011d1
     - ``make signoff`` on a clean clone whose ``build/flow`` is a copy of C7's 1.0 build: the ECO stage (1,181 s; netlist and DEF of E1's MD5), GDS, patched synthesis, views, sign-off and project checks in 2 h 7 min; sign-off FAIL for ``record`` alone (no ``ppmrx_chip_eco1`` row at 22011d1), figures equal F26's but the bench's time; every project check passing with its refusal
     - +0.184
     - 0
     - +0.004 (fast)
     - 0
     - clean
     - 1,045,022
     - ``r16_eco_run_without_soft_reset.rst``
   * - ci20
     - 2a64a9c
     - ``.ci/run`` on a clean clone with an empty ``HOME``: 31 passed, 0 failed, 19 min beside E2's sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r16_eco_run_without_soft_reset.rst``
   * - ci21
     - 9a6c78c
     - ``.ci/run`` on a clean clone with an empty ``HOME``: 31 passed, 0 failed, 12 min, alone on the machine
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r16_eco_run_without_soft_reset.rst``
   * - ci22
     - 002432b
     - ``.ci/run`` on a clean clone with an empty ``HOME``: 31 passed, 0 failed, 15 min, beside the first stages of C8
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r16_eco_run_without_soft_reset.rst``
   * - C8
     - 002432b
     - ``make signoff`` on a clean clone with an empty build folder and an empty ``HOME``: 1.0's flow to its filled GDS (2 h 8 min; final netlist, DEF and GDS of C7's MD5), the ECO stage (1,183 s), the ECO'd GDS, patched synthesis, views, sign-off F27 and the project's checks, 4 h 22 min in all; ECO'd netlist, DEF and GDS of E1's MD5; every project check passed and every refusal failed. Release 1.1 rests on it
     - +0.184
     - 0
     - +0.004 (fast)
     - 0
     - clean
     - 1,045,022
     - ``r17_release_1_1_clean_run.rst``
   * - F27
     - 002432b, in C8
     - sign-off of the ECO'd die, ``signoff/ppmrx_chip_eco1.toml``, 1 h 41 min: SIGNOFF OPEN, 29 passed (record 18 of 18), open mutants (25 of 30, 17 of 20) and routing's 'tool:' row (the 39 signal ports at their bond pads); 129 figures equal F26's but the bench's time
     - +0.184
     - 0
     - +0.004 (fast)
     - 0
     - clean
     - 1,045,022
     - ``r17_release_1_1_clean_run.rst``
   * - ci23
     - 92e0909
     - ``.ci/run`` on a clean clone with an empty ``HOME``: 31 passed, 0 failed, 16 min, alone on the machine
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r17_release_1_1_clean_run.rst``
   * - st
     - f32c387 (1.1) and 3fb71ca
     - stress streams on the front-end bench, a throwaway copy with a monitor of the entries held: cases A, B and C of the throughput defect, bursts of 4 to 26 events with one stamp, order 32 with delays swinging 1,024 units; every one overflowed on 1.1, peaks of 5 to 16 entries on 1.2 with the slot trace equal to the model's
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r18_release_1_2.rst``
   * - P18a
     - 3fb71ca
     - ``make place``, 24-bit close tests
     - -0.108
     - 
     - not run
     - not routed
     - not run
     - 998,771
     - ``r18_release_1_2.rst``
   * - P18b
     - after 39e04b2 and 9805e6d
     - ``make place``: window scan and DECODED mends merged, 18-bit close tests, the FIFO read from even and odd halves
     - +0.035
     - 
     - not run
     - not routed
     - not run
     - 974,445
     - ``r18_release_1_2.rst``
   * - P18c
     - d9d3c76
     - ``make place`` with the reset gates and their bound; ``make check-reset-out`` on it: 5.756 to 6.156 ns at slow through the gates
     - +0.198
     - 
     - not run
     - not routed
     - not run
     - 972,972
     - ``r18_release_1_2.rst``
   * - R18
     - d9d3c76, 3e80821
     - ``make gds views`` from P18c (73.5 min, detailed routing 0 violations), then the capacitance session of 3e80821 (one ``u_c1`` output pin buffered, 350 s)
     - +0.033
     - 0
     - +0.013 (fast)
     - 0
     - 
     - 
     - ``r18_release_1_2.rst``
   * - F28
     - d9d3c76
     - sign-off with ``--record`` on R18 before the capacitance session, stopped after ``ir``: ``electrical`` failed on ``u_c1`` ``A_DOUT[19]``, 77.4 fF where 64 fF is allowed
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r18_release_1_2.rst``
   * - F29
     - 3e80821
     - sign-off with ``--record`` on R18 with the capacitance session; ended with the session after ``lvs``: every group judged passed but the two open rows, ``electrical`` 37 of 37, ``lvs`` 29 of 29. ``make check-physical`` beside it failed utilization (56.18%) and shift-mode clk skew (0.482 ns)
     - +0.033
     - 0
     - +0.013 (fast)
     - 0
     - 
     - 
     - ``r18_release_1_2.rst``
   * - R19
     - 3e80821
     - the flow from synthesis on a new machine with an empty build folder; stopped in detailed routing once its tree stage had shown the SPI domain 0.17 ns early in shift mode
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r18_release_1_2.rst``
   * - mut
     - b2856fa
     - ``signoff run --only mutants``: 23 of 30 caught, 18 of 20 in control
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r18_release_1_2.rst``
   * - R20
     - b2856fa
     - ``make gds views``, synthesis to spares from R19 and the tree onward again with its test-mode pass: detailed routing 0 violations, two ``u_c1`` output pins buffered by the capacitance session; 86 min from the tree to the views; final netlist MD5 ``09a195c2...``, DEF ``fd8b206a...``
     - +0.055
     - 0
     - +0.016 (fast)
     - 0
     - 
     - 
     - ``r18_release_1_2.rst``
   * - F30
     - b2856fa
     - ``signoff run --only slack,electrical,clocks,corners,parasitics`` on R20: 5 of 5 passed; setup +0.055 ns at slow, hold +0.018 ns (func) and output hold +0.016 ns (``out_frame``) at fast
     - +0.055
     - 0
     - +0.016 (fast)
     - 
     - 
     - 
     - ``r18_release_1_2.rst``
   * - h1
     - 853b48c
     - the bench's new cases ``fifo_dense`` and ``armed_drop`` on hand-made copies of the RTL with sign-off mutants 18 and 27: both fail; mutant 28 changes nothing at the pins
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r18_release_1_2.rst``
   * - so4
     - e606fff
     - ``signoff run --only mutants`` with the new cases: 25 of 30 caught (18 and 27 now caught), 18 of 20 in control
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r18_release_1_2.rst``
   * - F31
     - ad04e98
     - the whole sign-off with ``--record`` on R20. When last read, 22 groups had passed and routing had failed only on its 'tool:' row, with mutants, ir, drc, lvs, rtl, record and goals still running; its verdict was not read before the session ended, and its report was lost with the machine. ``runs/signoff.csv`` holds the figures it recorded
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r18_release_1_2.rst``
   * - ci25
     - 3ea9f97
     - ``.ci/run`` on a clean clone with an empty ``HOME``: 31 passed, 0 failed, 579 s
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r18_release_1_2.rst``
   * - R21
     - 3ea9f97
     - ``make gds views`` from synthesis with an empty build folder on a new machine, 4,990 s: detailed routing 1,249 s with 0 violations, two ``u_c1`` output pins buffered by the capacitance session, 0 antenna nets; final netlist and DEF of R20's MD5. Own checks beside F32: all pass but utilization (56.18%), every refusal fails
     - +0.055
     - 0
     - +0.016 (fast)
     - 0
     - clean
     - 1,119,120
     - ``r18_release_1_2.rst``
   * - F32
     - 3ea9f97
     - the whole sign-off with ``--record`` on R21, 55 min: SIGNOFF OPEN, 27 passed, open mutants (25 of 30; 18 of 20 in control) and routing's 'tool:' row (the 39 signal ports at their bond pads); the same 16 recorded figures as F31
     - +0.055
     - 0
     - +0.016 (fast)
     - 0
     - clean
     - 1,119,120
     - ``r18_release_1_2.rst``
   * - ci26
     - 1a18860
     - ``.ci/run`` on a clean clone with an empty ``HOME``: 31 passed, 0 failed, 350 s
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r18_release_1_2.rst``
   * - lp1
     - fad618a
     - ``eco/latch_paths.tcl`` on R21 by hand, shift and capture at slow: the latches borrow at most 6.580 ns of 20.102 ns, the stage after them +30.971 ns, the ``rst_n`` bound +0.679 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r18_release_1_2.rst``
   * - C9
     - fad618a
     - ``make signoff`` on a clean clone with an empty build folder and an empty ``HOME``, 8,521 s (flow 5,275 s): final netlist and DEF of R21's MD5; sign-off SIGNOFF OPEN, 28 passed (record 18 of 18), open mutants (25 of 30) and routing's 'tool:' row; project checks as on R21, utilization 56.18% the one failure
     - +0.055
     - 0
     - +0.016 (fast)
     - 0
     - clean
     - 1,119,120
     - ``r18_release_1_2.rst``
   * - R22
     - 3c33571
     - ``make gds views`` at the 2,710.6 um outline from the floorplan on (synthesis of R21's RTL kept), 5,100 s: routing 1,299 s with 0 violations; ``make check-util`` 51.55%
     - not kept
     - 0
     - -0.055 (slow)
     - 0
     - clean
     - 1,116,966
     - ``r19_release_1_2_outline.rst``
   * - F33
     - 3c33571
     - the whole sign-off with ``--record`` on R22: SIGNOFF FAIL, 25 passed, failed slack (C1 ``A_DIN[12]`` hold -0.055 ns at slow, ``out_frame`` output hold -0.025 ns at fast) and electrical (A2 ``A_BIST_ADDR[7]`` 0.689 ns at slow); open mutants and routing
     - not kept
     - 0
     - -0.055 (slow)
     - 0
     - clean
     - 1,116,966
     - ``r19_release_1_2_outline.rst``
   * - R23
     - 3756e8f
     - R22's build folder brought forward by ``make gds views``: the capacitance session with five input-pin buffers, one hold buffer at slow and one antenna round; the fast hold session (no change); the output-hold session (``out_frame`` 0.002 to 0.117 ns at fast in the flow). Own checks beside F34: all pass, utilization 51.55%, every refusal fails
     - +0.147
     - 0
     - +0.013 (fast)
     - 0
     - clean
     - 1,117,044
     - ``r19_release_1_2_outline.rst``
   * - F34
     - 3756e8f
     - the whole sign-off with ``--record`` on R23, 64 min: SIGNOFF OPEN, 27 passed, open mutants (25 of 30; 18 of 20 in control) and routing's 'tool:' row; 16 figures written
     - +0.147
     - 0
     - +0.013 (fast)
     - 0
     - clean
     - 1,117,044
     - ``r19_release_1_2_outline.rst``
   * - lp2
     - 3756e8f
     - ``eco/latch_paths.tcl`` by hand on R23, shift and capture at slow: borrow at most 6.330 of 20.342 ns, stage after the latches +31.592 ns, worst path delay group path +1.727 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r19_release_1_2_outline.rst``
   * - ci27
     - 3756e8f
     - ``.ci/run`` on a clean clone with an empty ``HOME``: 31 passed, 0 failed, 457 s
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r19_release_1_2_outline.rst``
   * - ci28
     - f9b3cb9
     - ``.ci/run`` on a clean clone with an empty ``HOME``: 31 passed, 0 failed, 448 s
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r19_release_1_2_outline.rst``
   * - ud1
     - 232f505
     - ``make -C tests/unit/decoder`` with a decoder reset in each outer pass: 12 of 12 pass on the RTL, 10 of 12 fail with ``tag_d3`` left out of the decoder-reset clear
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r20_outer_tag_clear.rst``
   * - or1
     - 232f505
     - bench ``+test=estimates +then=outer_reset``, seeds 1 to 7, Verilator command of sign-off's bench: the RTL passes from every seed, the copy with the ``tag_d3`` fault fails from every seed
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r20_outer_tag_clear.rst``
   * - pm1
     - 232f505
     - ``python3 tests/stale_start.py outer_reset lowlight estimates``: a stale start above 0 for state 2 changes 1 to 267 bits of codewords decoded with errors, none below 0
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r20_outer_tag_clear.rst``
   * - sf1
     - 232f505
     - ``signoff run --only lock,design,bench`` with the case ``outer_reset``: 3 passed, bench 17 of 17 in 410 s
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r20_outer_tag_clear.rst``
   * - ci29
     - 232f505
     - ``.ci/run`` on a clean clone with an empty ``HOME``: 31 passed, 0 failed, 404 s; unit tests and bench 17 of 17 with the case ``outer_reset``
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r20_outer_tag_clear.rst``
