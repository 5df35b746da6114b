# Seafloor-PPMRX

Seafloor-PPMRX is the photon-counting receiver and decoder die of an
underwater optical modem. Photon events from a SPAD time-to-digital front
end are binned into PPM slots (order 4 to 32, 20 to 160 ns), turned into
4-bit slot metrics and decoded by an iterative SCPPM decoder: an APP decoder
on the inner accumulate-PPM code and a max-log BCJR decoder on the outer
4-state rate-1/2 code, with a bit-level QPP interleaver. A 16-symbol marker
leads every frame, so the die finds codeword starts by itself. Decoded bytes
leave on a forwarded-clock byte port, and a host MCU configures the die over
SPI. The die is built in IHP SG13G2 with a 118 MHz core clock, ten SRAM
macros and 68 pads, as one flat level `ppmrx_chip`.

![routed die](runs/routed.png)

The picture is the ECO'd die of release 1.1 (run E1 on release 1.0's final
database, whose final DEF is equal to that of the clean run C8; see
`runs/runs.rst`), 2,661.4 um square, drawn by `make eco-image`
from the final DEF: the macro rows facing their logic channels, the centre
corridor with the clock trunk, the pad ring with its bond pads, and the
empty southeast corner kept for the SPAD bias regulator. The ring marks
spare group 60, whose inverter, NAND2 and multiplexer the ECO connected.

## Status

The design is not signed off: sign-off gives OPEN, with two rows of
`signoff/pending` for each release, the mutant score and routing's
top-layer 'tool:' row. The RTL of release 1.0 is frozen (see "RTL freeze
outline" in `doc/plan.rst`), and release 1.1 changes it by a metal-only ECO.

Release 1.1 makes a `CONTROL` write that clears `RUN` while it is set start
an intake soft reset, so that a host can set `RUN` again with no
`SOFT_RESET` write ("Seafloor-PPMRX interface", section Event bus). The
frozen sources stay 1.0's. The RTL, model, bench and case changes are
patches in `eco/patches`, applied by `eco/make_copy.py` to a copy under
`build/eco1/src`. `eco/eco1.tcl` connects an inverter, a NAND2 and a
multiplexer of spare group 60 on 1.0's final database and routes the nine
changed nets on Metal2 to Metal4. No cell is added, moved, resized or
removed. `signoff/ppmrx_chip_eco1.toml` signs off the ECO'd die against the
patched RTL and its resynthesised netlist, with a `[frozen]` table that
keeps 1.0's ports, pins, outline, placement, base layers and clock tree, and
Via4 to TopMetal2. The record is `runs/r16_eco_run_without_soft_reset.rst`.

Release 1.1 rests on run C8: `make signoff` on a clean clone of 002432b
with an empty build folder and an empty `HOME`, which rebuilt release
1.0's layout (final netlist, DEF and GDS equal to C7's), applied the ECO
and signed off the ECO'd die (sign-off run F27), with the project's checks
beside it, in 4 h 22 min (`runs/r17_release_1_1_clean_run.rst`):

    SIGNOFF OPEN ppmrx_chip_eco1 (not signed off): 29 passed; open: mutants, routing; not applicable: rebuilt, levels, faults

C8's project checks (`make eco-checks`, and `make eco-checks-bad`, each
refusing its bad input), from `build/eco1/flow/logs/own_checks.log`:

    scan-sim PASS: chains of 910 911 911 911 910 911 911 911 flops, 7410 scan flops with 124 spares, ... 5499 shifts at 25 MHz ... matched at every flop and scan-out pad; one capture clock matched the Liberty evaluation at all 7286 chain flops
    bist-sim PASS: BIST_STATUS 0x8000 by core cycle 5934 (estimate, behavioural SRAM models), failing macros: none, all 10 macros pass
    xsim PASS: rtl 0 unknown in 7857 samples; netlist 0 unknown in 7857 samples
    PASS utilization: 52.46% ..., rule 52% within 1 point
    PASS decap: 0 empty gaps of 1.92 um or more (sg13g2_decap_4)
    PASS tm2_spacing: 0 places under 5 um beside a line wider than 5 um over more than 50 um
    PASS top layer: no signal wire above Metal5
    func slow: PASS clk skew 0.227 ns over 6885 registers, limit 0.42 ns
    PASS clock tree at slow typ fast in func bist shift capture
    PASS views: three corners with their own voltage, temperature and SPEF capacitance scale, delays ordered slow > typical > fast
    PASS spare_cells: 3 used, tie cells without loads 0, 1299 spare cells left, 1.90% of 68481 cells (1.5% to 2.5%, 1.0 1.90%); 62 of 62 groups complete, farthest cell 173.1 um ... (1.0 173.1 um)
    PASS masks: only Metal2, Metal3, Metal4, Via1, Via2, Via3 changed; 9 layers changed, 51 unchanged
    latch paths shift slow: borrow 7.998 ns of 20.498 ns at the worst latch; stage after the latches: u_core.u_evt_intake.capture_data[3]$_DFF_PN0_/D 30.453 ns

Every refusal failed as it should, among them `FAIL spare_cells: 4 used`
for a spare left half tied and `FAIL masks: Metal5 67/0 changed` for one
added Metal5 square. F27's 129 figures equal those of F26, the sign-off
with `--record` on run E1 (the ECO on C7's build), except the bench's
simulation time. C8's ECO'd netlist, DEF and GDS are E1's and E2's (E2:
`make signoff` on a clone whose `build/flow` held C7's build).

The release 1.1 bench's `softreset` run clears `RUN` in mid-traffic, sets
it again after 5 to 50 us with no other write, and checks the intake reset
at the pins, the relock and the decoded bytes against the model. It fails on
1.0's RTL (`lock still high 12 core cycles after RUN cleared with no
SOFT_RESET write`) and passes on the patched RTL and, in F27's gatesim, on
the ECO'd netlist.

Open:

- the mutant score, for both releases: 25 of 30 caught, where 26 are
  needed (F25 for 1.0, F26 and F27 for 1.1, with the same draw and verdicts); 17 of
  20 in control logic. The five survivors are listed with their reasons in
  `doc/verification.rst` (Mutants);
- routing's top-layer item, which lists the 39 signal ports at their bond
  pads (a 'tool:' row, tried again with signoff 1.6d in r11route4,
  F19, F21 to F27 and rt1; the project's check `make check-top-layer` finds
  no signal wire above Metal5 and refuses a wire moved to TopMetal1).

Figures name their run; the runs are listed in `runs/runs.rst`, with
records of the ones that decided something.

The table gives release 1.1, the ECO'd die: sign-off run F27 and the
project's checks in C8, whose timing reports are byte for byte F26's.
Where 1.0 (F25 and C7) differs, its figure follows in brackets.

| target | required | measured | run |
|---|---|---|---|
| iteration at order 32, 16 lanes | at most 4,000 cycles | 3,742 | F27 (C8), bench |
| codeword, hand-over to last byte pushed | at most 30,963 cycles | 22,452 | F27 (C8), bench |
| iterations at order 32, 20 ns slots | at least 6 | 6 | F27 (C8), bench |
| decoder and front end against the model | bit-exact | equal in every unit case | `make unit` |
| logic cells, buffers and ties aside | planned 46,184 (first synthesis, LANES 16) | 49,140 in the patched RTL's synthesis (1.0: 49,182) | F27 (C8) |
| die area | 7,068,000 to 7,098,000 um2 | 7,083,050 um2 (2,661.4 um) | F27 (C8) |
| cells added, removed, moved or resized by the ECO | 0 | 0 of each; 10 nets rerouted | F27 (C8), goals and frozen |
| 1.0's ports, pins, outline, placement, base layers, clock tree, Via4 to TopMetal2 | unchanged | unchanged, 13 of 13 items | F27 (C8), frozen |
| GDS layers against 1.0's | only Metal1 to Metal4 and Via1 to Via3 | Metal2 to Metal4 and Via1 to Via3 differ; 51 layers unchanged | C8, `make eco-masks` |
| setup, slow corner, with OCV | 0 ns or better | +0.184 ns (func, bist) | F27 (C8) |
| setup in shift and capture, slow | 0 ns or better | sign-off reads 0 ns at the test input latches' D pins, which borrow 7.998 ns of 20.498 ns (`test_in_latch_evt_data3`); the stage after the latches has +30.453 ns, the worst `path delay` group (rst_n) +1.830 ns | F27 (C8); C8, `make eco-latch-paths` |
| hold, every mode and corner, budgets at the pins | 0 ns or better | +0.004 ns (fast), +0.038 ns (slow); removal +0.243 ns (1.0: +0.244 ns) | F27 (C8) |
| port skew | at most 1.2 ns | 0.049 ns | F27 (C8) |
| clk skew at slow, final database | under 0.42 ns | 0.227 ns (every mode) | C8, `make check-clock` |
| clock-pin slew at typical | at most 150 ps | 67 ps at the sinks (sign-off); 86.5 ps at the worst tree pin (`make check-clock`) | F27 (C8); C8 |
| slew and capacitance | Liberty limits | pass, 37 of 37 items | F27 (C8) |
| utilization of the free core | 52% within 1 point | 52.46% | C8, `make check-util` |
| scan | 8 chains within one flop | 910 and 911 flops, 5,499 shifts and a capture matched | C8, `make scan-sim` |
| memory BIST over SPI on the final netlist | all macros pass | `BIST_STATUS` 0x8000, no failing macro (behavioural SRAM models: an estimate); sign-off's `bist` run flags the faults planted in B0 and B1 (0x8030) on the final netlist | C8, `make bist-sim`; F27 (C8), gatesim |
| spare groups | about 2%, every cell within 200 um | 3 used (group 60), 1,299 left: 1.90% (1.0: 1.90%), farthest cell 173.1 um from a complete group (1.0: 173.1 um), 62 of 62 groups complete | C8, `eco/check_spares.tcl` |
| decap in every gap that fits one | no gap left | 0 gaps | C8, `make check-decap` |
| signal wires above Metal5 | none | none | C8, `make check-top-layer` |
| power on the workload | | 91.6 mW, clock 26.8 mW | F27 (C8) |
| static IR drop at 1.25 times the workload power | under 24 mV per rail | VDD 8.0 mV, VSS 5.6 mV (sign-off's 6.39 and 4.47 mV times 1.25; 1.0: 6.43 and 4.46 mV) | F27 (C8) |
| antennas | none | none | F27 (C8) |
| LVS on the filled GDS with seal ring and pads | clean | 29 of 29 items | F27 (C8) |
| ECO'd netlist against the patched RTL's synthesis (equiv) | every register and output | 6 of 6 items | F27 (C8) |
| netlists against the patched RTL (rtl check) | every register and output | 6 of 6 items | F27 (C8) |
| DRC on the filled GDS | clean | clean, 3 of 3 items (reported 6,086 s into the sign-off run) | F27 (C8) |
| coverage | 90% of lines and branches | 99.2% and 97.9% | F27 (C8) |
| mutants caught | 26 of 30, and 14 of 20 in control | 25 of 30 (83.3%) and 17 of 20 (85%): open, the same draw and verdicts as 1.0's | F27 (C8) |

Worst paths of F27, the same as F26's, and F25's and F24's on 1.0 (from
`timing/MODE/CORNER/setup.rpt` and the slack items):

    setup func slow   +0.184 ns  u_slot_binner.slot_end[1] -> u_slot_binner.scan_begin[18]
    hold  func fast   +0.004 ns  u_b0_collar.a_bist_addr[8] -> u_b0.u_macro A_BIST_ADDR[8]
    hold  func fast   +0.014 ns  u_output_port.out_valid -> out_valid (against out_clk at its pin)
    hold  func slow   +0.038 ns  u_decoder_core.b1_a_addr[2] -> u_b1.u_macro A_ADDR[2]

The patched endpoints (`intake_count[0]` to `[4]` and `intake_rst`) keep at
least 4.427 ns of setup at slow and 0.243 ns of hold at fast.

The IR figure per rail comes from sign-off's `ir` check at the workload's
own power, scaled by 1.25, since static drop follows the load current; the
project's second solver was removed (`runs/r05_ir_solvers.rst`).

## Release

### Release 1.1

Release 1.1 is commit 002432b, and it rests on run C8, the `make signoff`
of that commit on a clean checkout (sign-off F27, the project's checks
beside it; `runs/r17_release_1_1_clean_run.rst`). Later commits change
only the README, `runs/`, the documents' run names and the reasons in
`signoff/pending`. It is the ECO'd die
on 1.0's base masks. The GDS to build is `build/eco1/flow/final.gds`, which
`make signoff` writes after it has rebuilt 1.0's database. Its Activ,
GatPoly, Cont, Metal1, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
TopMetal2 are 1.0's (C8, `make eco-masks`: only Metal2 to Metal4 and Via1
to Via3 differ). It is not signed off. Sign-off gives OPEN, not PASS, and
the two rows of `signoff/pending` under `ppmrx_chip_eco1` stand with their
figures: the mutant score, 25 of 30 caught where 26 are needed (1.0's
draw and verdicts), and routing's top-layer 'tool:' row for the 39 signal
ports at their bond pads. Every project check passed in C8. No `--release`
run was made for 1.1; its two open rows would fail under the release
bars, as F23's did for 1.0. `make eco-views` writes the ECO'd die's
hand-off views to `build/eco1/flow/views`, as `make views` does for 1.0.

### Release 1.0

Release 1.0 is commit 24b58fe, and it rests on run C6, the `make signoff`
of that commit on a clean checkout (flow and project checks in C6, sign-off
verdict F24, the same as F25's; C7 repeated the run at ab73963 with the
same layout and figures). Since release 1.1, its sign-off is `make
signoff-1.0`. It is not signed off: sign-off gives OPEN, not PASS, and the
two rows of `signoff/pending` stand with their figures, the mutant score at
25 of 30 caught where 26 are needed, and routing's top-layer 'tool:' row
for the 39 signal ports at their bond pads. Every own check passed in C6.
Release 1.0 was named at f41fb55 (run C4) and at f123ac6 (run C5) before;
f123ac6 replaced f41fb55 because C4's hand-off views had the nominal
extraction at every corner, and 24b58fe replaces f123ac6 because its bench
plants the memory faults that catch mutants 6 and 110. The layout,
netlists and GDS of the three are the same.

Run C7 is `make signoff` (now `make signoff-1.0`) on a clean clone of
ab73963 with an empty build folder and an empty `HOME`: the flow from
synthesis to the hand-off views (2 h 34 min), then sign-off (run F25) with
the project's checks beside it, 3 h 58 min in all. F25's verdict:

    SIGNOFF OPEN ppmrx_chip (not signed off): 28 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults

C7's final netlist and DEF have C6's MD5 (`db0dcad2...` and
`0d6f07bf...`), F25's figures equal F24's in every entry but the bench's
simulation time, and every project check passed and refused its bad input
(quoted in `runs/r14_bist_faults_in_bench.rst` and
`runs/r15_tool_row_again.rst`). 1.0's figures, where they differ from
1.1's in the table above, are given there in brackets.

`signoff run signoff/ppmrx_chip.toml --release`, run in C5's clone checked
out at 24b58fe on C5's build (`-D flow=build/flow -j 6`, run F23, DRC clean
in 7,029 s with C6's flow beside it), gives:

    SIGNOFF FAIL ppmrx_chip (not signed off): 28 passed; failed: mutants, routing; not applicable: frozen, rebuilt, levels, faults

Under the release bars the two open rows fail: mutants 25 of 30 and 17 of
20 caught, and routing's top-layer item with the 39 signal ports at their
bond pads. Every other item passed, lock and record included. C5's build
is C6's layout (final DEF and netlist of the same MD5). F22 and F20, the
same run at f123ac6 and f41fb55, gave the same verdict with 24 of 30.

The best routed database is run R11 (`build/flow11`); C6's `build/flow`
is the same layout. `make views` writes the hand-off views to
`build/flow/views`: the filled GDS with seal ring and pads, the abstract
LEF, Liberty and SPEF at the slow, typical and fast corners (each corner's
Liberty written in a session of its own, from that corner's extraction),
the netlist with and without supplies, and the SDC of the four modes; C6
wrote them so. None of them is committed; "Hand-off views" in
`doc/integration.rst` describes them.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), unit ports, integration notes, verification plan, design review table |
| `rtl/` | Verilog, one module per file; `ppmrx_chip` is the top |
| `model/` | bit-accurate Python reference model, transmitter and channel |
| `tests/` | case generator and generated cases, model tests, unit testbenches, floorplan and design checks |
| `tb/` | top-level self-checking testbench |
| `constraints/` | SDC for the modes `func`, `bist`, `shift` and `capture` |
| `flow/` | Tcl flow library for yosys and OpenROAD, one script a stage |
| `eco/` | release 1.1: the ECO stage on 1.0's final database, the patches of the RTL, model, bench and cases, and the ECO's own checks |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | table of runs and records of the runs that decided something |

## Tools

The build needs yosys (with its built-in `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the IHP SG13G2
PDK at `$PDK_ROOT` and the platform files of the OpenROAD flow scripts at
`$FLOW_HOME`. Sign-off is the installed `signoff` command, which the
project needs and does not contain.

## Commands

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the model and unit tests, `make models` (the kit's two-port
512x32 SRAM model with a fault hook, written into `build/models` by
`tb/sram_fault_model.py`, which both sign-off configurations name for B0
and B1 so that the bench's `bist` run can plant memory faults) with its
refusal `make models-bad`, `signoff run signoff/ppmrx_chip.toml --only
lock,design,bench` on release 1.0's sources, `make eco-front` (the patched
copy and `signoff run signoff/ppmrx_chip_eco1.toml --only
lock,design,bench,mutants,coverage` on it), the flow through placement, the
floorplan and design checks with their refusal of a broken database, and
`signoff run --early` on the placed database. Run ci19 took 17 min.

`make signoff` signs off release 1.1. It builds release 1.0's layout from
the committed files (synthesis, floorplan, pads, macros, scan, power grid,
placement, spares, clock tree, hold repair, routing, four ECO sessions, a
sizing session and a slew session on the routed database, the final
database, GDS with seal ring and fill), then the patched copy
(`make eco-copy`), the patched RTL's synthesis with 1.0's script (`make
eco-synth`), the ECO on 1.0's final database (`make eco1`), its GDS with
1.0's stream, seal ring and fill scripts (`make eco-gds`) and its hand-off
views (`make eco-views`, in `build/eco1/flow/views`). It then runs `signoff
run signoff/ppmrx_chip_eco1.toml` and, beside it, the project's checks on
the ECO'd die: `make eco-checks` (scan shift and capture, memory BIST, the
four-state output check, utilization, decap, TopMetal2 spacing, signal
wiring above Metal5, the clock tree at every corner and mode and the views'
corners, as for 1.0, then `eco/check_spares.tcl` with the spares used and
left, `eco/compare_masks.py` against 1.0's GDS and the latch paths of shift
and capture) and `make eco-checks-bad`, which refuses a bad input for each.
`make signoff-1.0` is release 1.0's sign-off, as `make signoff` was before
release 1.1.

Release 1.0's `make signoff` took, in run C1, 1 h 52 min for the flow on 12
routing threads and about two hours more for sign-off; in C2, with another
sign-off run beside the flow, 2 h 24 min and 1 h 36 min; in C4, with other
runs beside the flow's first hour and a half, 2 h 28 min and 1 h 43 min;
in C5, 2 h 6 min for the flow, and 2 h 7 min for sign-off in F21 (`-j 8`,
beside F22 for its first hour); in C6, 2 h 46 min for the flow beside the
`--release` run F23, and 1 h 33 min (DRC clean in 5,554 s) for sign-off
alone; in C7, alone on the machine, 2 h 34 min and 1 h 24 min (DRC's group
reported clean 5,019 s into the sign-off run). The ECO adds 20 min for its
route, about 6 min for the GDS and 5 min for the views (E1), and its
sign-off took 1 h 38 min in F26, with the project's checks and E2's ECO stage beside it.
In C8, alone on the machine, the whole `make signoff` of release 1.1 took
4 h 22 min: 2 h 8 min for 1.0's flow, 32 min for the ECO, its GDS,
synthesis and views, and 1 h 41 min for sign-off (DRC clean 6,086 s in). Two sign-off runs side by side on this 47 GB
machine ran it out of memory in C5: run them one at a time. The flow
writes to `build/flow`, or to the folder that `FLOW=` names, and the ECO to
`build/eco1`.

Single stages are `make synth`, `make place`, `make cts`, `make route`,
`make eco` (1.0's ECO sessions), `make final`, `make gds` and `make views`,
and for release 1.1 `make eco1`, `make eco-gds`, `make eco-views` and
`make eco-image` (the layout picture). `make pad-table`
writes the pad list of the integration notes from the final DEF, and
`make activity` compares the workload's toggle rates with high-background
streams. `make cases` regenerates the test
cases from the reference model (`python3 tests/gen_cases.py`).
