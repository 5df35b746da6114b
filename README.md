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

The picture is the routed die of run R11 (see `runs/runs.rst`), 2,661.4 um
square: the macro rows facing their logic channels, the centre corridor
with the clock trunk, the pad ring with its bond pads, and the empty
southeast corner kept for the SPAD bias regulator.

## Status

The design is not signed off. The RTL is frozen (see "RTL freeze outline"
in `doc/plan.rst`), and the layout is built at the outline that the
utilization rule gives.

Run C1 is the first `make signoff` on a clean clone with an empty build
folder (commit 2111d57): the flow from synthesis to the hand-off views took
1 h 52 min, then sign-off and the project's checks ran side by side. Its
verdict is SIGNOFF FAIL (25 groups passed), for one miss and two open
rows: four A3 bit-mask pins (`A_BM[0]` to `A_BM[3]`) at 0.763 ns of slew against 0.595 ns at slow,
the mutant score, and routing's top-layer 'tool:' row; its record item
failed as well, since `runs/signoff.csv` had no row yet. Every other group
passed, DRC clean among them, and every project check passed with its
refusal of a bad input, the clock check among them: no clock-tree pin over 150 ps at
typical, where R9S had 7 (the tree now buffers the turns of the wires that
go round macro rows, `runs/r10_clock_detours.rst`).

The slew miss sat behind a `sg13g2_buf_2` on a 600 um net that the sizing
session's placement estimate read at 0.578 ns. A last ECO session now
reads the extraction of the routed database and enlarges the driver of
every macro input over 85% of the macros' limit (commit e2bc7ab). Run R11
is that session on C1's database, run by hand with the final stage, GDS and
views by make; F15 is sign-off on R11 in runs of its own: every group that
ran passes, electrical with 37 of 37 items, DRC, LVS (29 of 29) and rtl
(6 of 6) among them, except routing, whose top-layer 'tool:' row stands on
R11 too. Mutants and coverage, which read only the sources, ran in C1 and
not on R11. R11 is the best routed database (`build/flow11`). A `make
signoff` on a clean checkout of e2bc7ab has not been run.

Open:

- no clean `make signoff` of the commit with the slew session;
- the mutant score (23 of 30 in run so2 and again in C1);
- routing's top-layer item, which lists the 39 signal ports at their bond
  pads (a 'tool:' row; the project's check finds no signal wire above
  Metal5).

Figures name their run; the runs are listed in `runs/runs.rst`, with
records of the ones that decided something.

| target | required | measured | run |
|---|---|---|---|
| iteration at order 32, 16 lanes | at most 4,000 cycles | 3,742 | F15 (bench) |
| codeword, hand-over to last byte pushed | at most 30,963 cycles | 22,452 | F15 (bench) |
| iterations at order 32, 20 ns slots | at least 6 | 6 | F15 (bench) |
| decoder and front end against the model | bit-exact | equal in every unit case | `make unit` |
| logic cells, buffers and ties aside | planned 46,184 (first synthesis, LANES 16) | 49,182 | F15 |
| die area | 7,068,000 to 7,098,000 um2 | 7,083,050 um2 (2,661.4 um) | F15 |
| setup, slow corner, with OCV | 0 ns or better | +0.184 ns (func, bist) | F15 |
| hold, every mode and corner, budgets at the pins | 0 ns or better | +0.004 ns (fast), +0.038 ns (slow); removal +0.244 ns | F15 |
| port skew | at most 1.2 ns | 0.049 ns | F15 |
| clk skew at slow, final database | under 0.42 ns | 0.226 ns (every mode) | R11, `make check-clock` |
| clock-pin slew at typical | at most 150 ps | 67 ps at the sinks (sign-off); 86.5 ps at the worst tree pin (`make check-clock`) | F15, R11 |
| slew and capacitance | Liberty limits | pass (C1: 4 A3 pins at 0.763 ns against 0.595 ns) | F15 |
| utilization of the free core | 52% within 1 point | 52.46% | R11, `make check-util` |
| scan | 8 chains within one flop | 910 and 911 flops, 5,499 shifts and a capture matched | R11, `make scan-sim` |
| memory BIST over SPI on the final netlist | all macros pass | `BIST_STATUS` 0x8000, no failing macro | R11, `make bist-sim` |
| spare groups | about 2%, every cell within 200 um | 1.90%, farthest cell 173.1 um | R11, `make check-spares` |
| decap in every gap that fits one | no gap left | 0 gaps | R11, `make check-decap` |
| signal wires above Metal5 | none | none | R11, `make check-top-layer` |
| power on the workload | | 91.6 mW (R9S: 88.4 mW) | F15 |
| static IR drop at 1.25 times the workload power | under 24 mV per rail | VDD 8.0 mV, VSS 5.6 mV (sign-off's 6.43 and 4.46 mV times 1.25) | F15 |
| antennas | none | none | F15 |
| LVS on the filled GDS with seal ring and pads | clean | 29 of 29 items (F15 and C1) | F15, C1 |
| netlists against the RTL (rtl check) | every register and output | 6 of 6 items (F15 and C1) | F15, C1 |
| DRC on the filled GDS | clean | clean in F15 (4,874 s) and C1 (863 KLayout rules and density) | F15, C1 |
| coverage | 90% of lines and branches | 99.1% and 97.8% | C1 |
| mutants caught | 85% of 30, 70% of 20 in control | 77% and 80% | so2, C1 |

Worst paths of F15 (from `timing/MODE/CORNER/setup.rpt` and the slack items):

    setup func slow   +0.184 ns  u_slot_binner.slot_end[1] -> u_slot_binner.scan_begin[18]
    hold  func fast   +0.004 ns  u_b0_collar.a_bist_addr[8] -> u_b0.u_macro A_BIST_ADDR[8]
    hold  func fast   +0.014 ns  u_output_port.out_valid -> out_valid (against out_clk at its pin)
    hold  func slow   +0.038 ns  u_decoder_core.b1_a_addr[2] -> u_b1.u_macro A_ADDR[2]

The IR figure per rail comes from sign-off's `ir` check at the workload's
own power, scaled by 1.25, since static drop follows the load current; the
project's second solver was removed (`runs/r05_ir_solvers.rst`).

## Release

No release has been made. Release 1.0 needs a `make signoff` on a clean
checkout that gives SIGNOFF PASS with every own check passing, and the
`--release` run on it; neither exists, and the open rows above stand. The
best routed database is run R11 (`build/flow11`), whose hand-off views are
in `build/flow11/views` (filled GDS with seal ring and pads, abstract LEF,
Liberty and SPEF at the slow, typical and fast corners, the netlist with
and without supplies, and the SDC of the four modes); none of them is
committed.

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

It runs the model and unit tests, `signoff run signoff/ppmrx_chip.toml
--only lock,design,bench,mutants,coverage`, the flow through placement, the
floorplan and design checks with their refusal of a broken database, and
`signoff run --early` on the placed database.

`make signoff` builds the whole layout from the committed files (synthesis,
floorplan, pads, macros, scan, power grid, placement, spares, clock tree,
hold repair, routing, four ECO sessions, a sizing session and a slew
session on the routed database, the final database, GDS with seal ring and
fill, and the hand-off views), then runs `signoff run
signoff/ppmrx_chip.toml` on it and, beside it, the project's own checks: `make netsim` (scan shift and capture,
memory BIST with a planted memory fault, and the four-state output check
on the final netlist) and `make check-physical` (utilization, spare
distance, decap, TopMetal2 spacing, signal wiring above Metal5, and the
clock tree at every corner and mode), each with its refusal of a bad input
(`netsim-bad`, `check-physical-bad`). In run C1 the flow took 1 h 52 min
on 12 routing threads, and sign-off about two hours more. The hand-off
views (filled GDS, LEF, Liberty and SPEF at three corners, the final
netlists and the SDC of every mode) are written to `build/flow/views`. The flow
writes to `build/flow`, or to the folder that `FLOW=` names.

Single stages are `make synth`, `make place`, `make cts`, `make route`,
`make eco`, `make final`, `make gds` and `make views`. `make pad-table`
writes the pad list of the integration notes from the final DEF, and
`make activity` compares the workload's toggle rates with high-background
streams. `make cases` regenerates the test
cases from the reference model (`python3 tests/gen_cases.py`).
