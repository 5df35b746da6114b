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

The picture is the routed die of run R9S (see `runs/runs.rst`), 2,661.4 um
square: the macro rows facing their logic channels, the centre corridor
with the clock trunk, the pad ring with its bond pads, and the empty
southeast corner kept for the SPAD bias regulator.

## Status

The design is not signed off. The RTL is frozen (see "RTL freeze outline"
in `doc/plan.rst`), and the layout is built at the outline that the
utilization rule gives. The latest routed database is run R9S
(`build/flow9`, commits edbf8d5 to e9ebfd2), and F12 is sign-off on it
without DRC, LVS and the rtl check, which did not fit in the session that
built it. R8 (`build/flow8`), the same design with the older clock-tree
leaves and without the ECO sizing session, passed DRC, LVS and rtl in F11.
The records are `runs/r08_test_input_latches.rst` and, before it,
`runs/r07_pin_budgets.rst`. Every miss stands in `signoff/pending` with
its figure and cause. The whole `make signoff` was not run in one
invocation on a clean checkout, and the release run
(`signoff run signoff/ppmrx_chip.toml --release`) was not run.

In F12 every setup, hold and removal check passes at every corner and
mode, with the port budgets at the pins, as do slew, capacitance and
fanout, port skew, the SDC, constraint and exception checks, crossings,
equivalence, the bench, gatesim, macros, grid, antennas, power (88.4 mW)
and IR. The project's own checks on R9S pass for scan, BIST, the
four-state run, utilization (51.84%), spares, decap, TopMetal2 spacing,
the top layer and clock skew.

Open:

- DRC, LVS and rtl on R9S were not run (on R8 all three pass, F11);
- the clock check's slew at 7 clock-tree pins at typical, worst 216.5 ps
  against 150 ps, where the tree crosses a macro row (`make check-clock`);
- the mutant score (23 of 30, run so2);
- routing's top-layer item, which lists the 39 signal ports at their bond
  pads (a 'tool:' row; the project's check finds no signal wire above
  Metal5).

Figures name their run; the runs are listed in `runs/runs.rst`, with
records of the ones that decided something.

| target | required | measured | run |
|---|---|---|---|
| iteration at order 32, 16 lanes | at most 4,000 cycles | 3,742 | F12 (bench) |
| codeword, hand-over to last byte pushed | at most 30,963 cycles | 22,452 | F12 (bench) |
| iterations at order 32, 20 ns slots | at least 6 | 6 | F12 (bench) |
| decoder and front end against the model | bit-exact | equal in every unit case | `make unit` |
| logic cells, buffers and ties aside | planned 46,184 (first synthesis, LANES 16) | 49,182 | F12 |
| die area | 7,068,000 to 7,098,000 um2 | 7,083,050 um2 (2,661.4 um) | F12 |
| setup, slow corner, with OCV | 0 ns or better | +0.165 ns (func, bist) | F12 |
| hold, every mode and corner, budgets at the pins | 0 ns or better | +0.006 ns (fast), +0.028 ns (slow); removal passes | F12 |
| port skew | at most 1.2 ns | 0.144 ns | F12 |
| clk skew at slow, final database | under 0.42 ns | 0.300 ns (func), 0.318 ns (shift) | R9S, `make check-clock` |
| clock-pin slew at typical | at most 150 ps | pass at the sinks (sign-off); 7 tree pins at up to 216.5 ps (`make check-clock`) | F12, R9S |
| utilization of the free core | 52% within 1 point | 51.84% | R9S, `make check-util` |
| scan | 8 chains within one flop | 910 and 911 flops, 5,499 shifts and a capture matched | R9S, `make scan-sim` |
| memory BIST over SPI on the final netlist | all macros pass | `BIST_STATUS` 0x8000, no failing macro | R9S, `make bist-sim` |
| spare groups | about 2%, every cell within 200 um | 1.92%, farthest cell 173.1 um | R9S, `make check-spares` |
| decap in every gap that fits one | no gap left | 0 gaps | R9S, `make check-decap` |
| signal wires above Metal5 | none | none | R9S, `make check-top-layer` |
| power on the workload | | 88.4 mW (R8: 100.8 mW) | F12 |
| static IR drop at 1.25 times the workload power | under 24 mV per rail | VDD 7.1 mV, VSS 5.5 mV (sign-off's 5.66 and 4.37 mV times 1.25) | F12 |
| antennas | none | none | F12 |
| LVS on the filled GDS with seal ring and pads | clean | 29 of 29 items pass on R8; not run on R9S | F11 |
| netlists against the RTL (rtl check) | every register and output | every item passes on R8; not run on R9S | F11 |
| DRC on the filled GDS | clean | clean on R8 (no marker outside the kit's pad cells); not run on R9S | F11 |
| coverage | 90% of lines and branches | 99.1% and 97.8% | front3 |
| mutants caught | 85% of 30, 70% of 20 in control | 77% and 80% | so2 |

Worst paths of F12 (from `timing/MODE/CORNER/setup.rpt` and `hold.rpt`):

    setup func slow  +0.165 ns  u_slot_binner.slot_end[1] -> u_slot_binner.scan_begin[18]
    hold  func fast  +0.006 ns  u_slot_metric.mw_din[31] -> u_a3.u_macro (data input)
    hold  func fast  +0.016 ns  u_output_port.out_valid -> out_valid (against out_clk at its pin)

The IR figure per rail comes from sign-off's `ir` check at the workload's
own power, scaled by 1.25, since static drop follows the load current; the
project's second solver was removed (`runs/r05_ir_solvers.rst`).

## Release

No release has been made. Release 1.0 needs a `make signoff` on a clean
checkout that gives SIGNOFF PASS with every own check passing, and the
`--release` run on it; neither was run, and the open rows above stand. The
latest routed database is run R9S (`build/flow9`), whose hand-off views are
in `build/flow9/views` (filled GDS with seal ring and pads, abstract LEF,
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
hold repair, routing, four ECO sessions and a sizing session on the routed
database, the final database, GDS with seal ring and fill, and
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
