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

The picture is the routed die of run R7 (see `runs/runs.rst`), 2,661.4 um
square: the macro rows facing their logic channels, the centre corridor
with the clock trunk, the pad ring with its bond pads, and the empty
southeast corner kept for the SPAD bias regulator.

## Status

The design is not signed off. The RTL is frozen (see "RTL freeze outline"
in `doc/plan.rst`), and the layout is built at the outline that the
utilization rule gives. The latest routed database is run R7
(`build/flow7`, commit bb6b1e4); runs F9 and F10 are sign-off on it. R6 and
R7 were built and repaired with port budgets counted from the mean clock
arrival, which sign-off's `sdc` check refuses, because the locked limits
set pin timing at the pads; the constraints are back at the pins (commit
171e331), and F10 times R7 with them. The flow as committed (budgets at the
pins, no early test branch, the `scan_en` tree) has not been run; the
records are `runs/r07_pin_budgets.rst` and, for R4 and R5,
`runs/r06_frozen_outline.rst`. Every miss stands in `signoff/pending` with
its figure and cause. The whole `make signoff` was not run in one
invocation on a clean checkout, and the release run
(`signoff run signoff/ppmrx_chip.toml --release`) was not run.

Open, with the figures of F9 and F10 on R7:

- hold at the pads: registers that take `evt_data`, `evt_valid` and the SPI
  inputs miss by 1.229 ns at slow in the functional modes and by 3.829 ns
  in shift and capture, since R7 was repaired against the mean budgets;
  removal from `spi_cs_n` misses by 0.699 ns (F10);
- slew on one macro pin, A2 `A_DIN[18]`, 0.602 ns against 0.595 ns;
- utilization 53.26% against 52% within 1 point;
- the clock check's slew at 5 clock-tree pins at typical, worst 203.9 ps
  against 150 ps;
- the mutant score (22 of 30);
- routing's top-layer item, which lists the 39 signal ports at their bond
  pads (a 'tool:' row; the project's check finds no signal wire above
  Metal5).

Setup passes at every corner and mode (+0.062 ns at slow, F9 and F10; F7
missed by 0.651 ns), as do port skew (0.141 ns against 1.2 ns), antennas,
and, on R7, DRC on the filled GDS (clean, F9), LVS (29 of 29 items), the rtl check, the bench, gatesim,
equivalence, crossings, power, IR, grid, macros, goals, the constraint and
exception checks, and the project's scan, BIST, four-state, spare, decap,
TopMetal2 spacing and top-layer checks.

Figures name their run; the runs are listed in `runs/runs.rst`, with
records of the ones that decided something.

| target | required | measured | run |
|---|---|---|---|
| iteration at order 32, 16 lanes | at most 4,000 cycles | 3,742 | F9 (bench) |
| codeword, hand-over to last byte pushed | at most 30,963 cycles | 22,452 | F9 (bench) |
| iterations at order 32, 20 ns slots | at least 6 | 6 | F9 (bench) |
| decoder and front end against the model | bit-exact | equal in every unit case | `make unit` |
| logic cells, buffers and ties aside | planned 46,184 (first synthesis, LANES 16) | 49,182 | F9 |
| die area | 7,068,000 to 7,098,000 um2 | 7,083,050 um2 (2,661.4 um) | F9 |
| setup, slow corner, with OCV | 0 ns or better | +0.062 ns (func, bist) | F10 |
| hold, every mode and corner, budgets at the pins | 0 ns or better | -1.229 ns (func, slow), -3.829 ns (shift, capture, slow) | F10 |
| port skew | at most 1.2 ns | 0.141 ns | F10 |
| clk skew at slow, final database | under 0.42 ns | 0.355 ns (func), 0.378 ns (shift), macros 0.67 to 0.82 ns ahead | R7, `make check-clock` |
| clock-pin slew at typical | at most 150 ps | pass at the sinks (sign-off); 5 tree pins at up to 203.9 ps (`make check-clock`) | F9, R7 |
| utilization of the free core | 52% within 1 point | 53.26% | R7, `make check-util` |
| scan | 8 chains within one flop | 910 and 911 flops, 5,499 shifts and a capture matched | R7, `make scan-sim` |
| memory BIST over SPI on the final netlist | all macros pass | `BIST_STATUS` 0x8000, no failing macro | R7, `make bist-sim` |
| spare groups | about 2%, every cell within 200 um | 1.93%, farthest cell 172.4 um | R7, `make check-spares` |
| decap in every gap that fits one | no gap left | 0 gaps | R7, `make check-decap` |
| signal wires above Metal5 | none | none | R7, `make check-top-layer` |
| power on the workload | | 100.6 mW | F9 |
| static IR drop at 1.25 times the workload power | under 24 mV per rail | VDD 9.3 mV, VSS 6.6 mV (sign-off's 7.42 and 5.31 mV times 1.25) | F9 |
| antennas | none | none | F9 |
| LVS on the filled GDS with seal ring and pads | clean | 29 of 29 items pass | F9 |
| netlists against the RTL (rtl check) | every register and output | every item passes | F9 |
| DRC on the filled GDS | clean | clean: 863 rules and density, no marker outside the kit's pad cells (F7: 4 of 7 items failed) | F9 |
| coverage | 90% of lines and branches | 99.1% and 97.8% | front3 |
| mutants caught | 85% of 30, 70% of 20 in control | 73% and 80% | so1 |

Worst paths of F10 (from `timing/MODE/CORNER/hold.rpt`):

    hold shift slow  -3.829 ns  evt_data[2] -> u_core.u_evt_intake.capture_data[2]/D
                     the input register sits behind the whole clk insertion delay
                     (4.3 ns at slow); the test budget counts from clk at its pin
    hold func slow   -1.229 ns  evt_data[2] -> u_core.u_evt_intake.capture_data[2]/D
                     the same register behind evt_clk (1.8 ns)
    removal func slow -0.699 ns spi_cs_n -> u_core.u_spi_slave.u_frames_enabled/SET_B

The IR figure per rail comes from sign-off's `ir` check at the workload's
own power, scaled by 1.25, since static drop follows the load current; the
project's second solver was removed (`runs/r05_ir_solvers.rst`).

## Release

No release has been made. Release 1.0 needs a `make signoff` on a clean
checkout that gives SIGNOFF PASS with every own check passing, and the
`--release` run on it; neither was run, and the open rows above stand. The
latest routed database is run R7 (`build/flow7`), whose hand-off views are
in `build/flow7/views` (filled GDS with seal ring and pads, abstract LEF,
Liberty and SPEF at the slow, typical and fast corners, the netlist with
and without supplies, and the SDC of the four modes, written with the
budgets from the mean arrival that sign-off refuses); none of them is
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
hold repair, routing, the final database, GDS with seal ring and fill, and
the hand-off views), runs `signoff run signoff/ppmrx_chip.toml` on it, and
then the project's own checks: `make netsim` (scan shift and capture,
memory BIST with a planted memory fault, and the four-state output check
on the final netlist) and `make check-physical` (utilization, spare
distance, decap, TopMetal2 spacing, signal wiring above Metal5, and the
clock tree at every corner and mode), each with its refusal of a bad input
(`netsim-bad`, `check-physical-bad`). It takes several hours. The hand-off
views (filled GDS, LEF, Liberty and SPEF at three corners, the final
netlists and the SDC of every mode) are written to `build/flow/views`. The flow
writes to `build/flow`, or to the folder that `FLOW=` names.

Single stages are `make synth`, `make place`, `make cts`, `make route`,
`make eco`, `make final`, `make gds` and `make views`. `make pad-table`
writes the pad list of the integration notes from the final DEF, and
`make activity` compares the workload's toggle rates with high-background
streams. `make cases` regenerates the test
cases from the reference model (`python3 tests/gen_cases.py`).
