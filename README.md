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

The picture is the routed die of run R5 (see `runs/runs.rst`), 2,661.4 um
square: the macro rows facing their logic channels, the centre corridor
with the clock trunk, the pad ring with its bond pads, and the empty
southeast corner kept for the SPAD bias regulator.

## Status

The design is not signed off. The RTL is frozen (see "RTL freeze outline"
in `doc/plan.rst`), and the layout is built at the outline that the
utilization rule gives. The best routed database is run R5
(`build/flow5/final.odb`, built by `make final gds views FLOW=build/flow5`
at commit bd02536 with the hold ECO of this commit); run F7 is sign-off on
it. Every miss of F7 stands in `signoff/pending` with its figure and cause.
The whole `make signoff` was not run in one invocation on a clean checkout:
the flow stages and the sign-off groups ran separately on R5, and the
release run (`signoff run signoff/ppmrx_chip.toml --release`) was not run,
because it repeats the full sign-off (DRC alone takes about 1.5 hours).

Open, with the figures of F7 on R5:

- setup at slow: -0.651 ns on 11 endpoints, a 24-bit compare and add in
  `slot_binner` (the 32 `inner_app` endpoints of F3 pass);
- hold: -0.018 ns at fast on four BIST data pins of macro A3, and -0.700 ns
  at slow on the registers that take `evt_data` in capture mode;
- clock port skew in the test modes (1.778 ns against 1.2 ns), the price of
  clocking the event and SPI domains early in test mode;
- slew on the `A_BM` pins of macro A3 (1.232 ns against 0.595 ns at slow);
- one antenna net after the hold ECO, ratio 231 against 200;
- utilization 53.79% against 52% within 1 point (R4, with the previous
  clock tree, passes at 52.53%);
- DRC: edges off the 5 nm grid from the ring's rail ends, the corner cut
  and the strap fingers, and strap fingers that meet pdngen's pad
  connections (TM2.b, and a 2.51 um TopMetal2 slot in the project's check);
- the mutant score (22 of 30).

LVS (29 of 29 items) and the rtl check pass on R5, as do the bench,
gatesim, equivalence, crossings, power, IR, grid, macros, goals and, with
the reserved bond nets made special nets, the constraint check and the
router's rule check (run F7B).

Figures name their run; the runs are listed in `runs/runs.rst`, with
records of the ones that decided something (`runs/r06_frozen_outline.rst`
for R4 and R5).

| target | required | measured | run |
|---|---|---|---|
| iteration at order 32, 16 lanes | at most 4,000 cycles | 3,742 | F7 (bench) |
| codeword, hand-over to last byte pushed | at most 30,963 cycles | 22,452 | F7 (bench) |
| iterations at order 32, 20 ns slots | at least 6 | 6 | F7 (bench) |
| decoder and front end against the model | bit-exact | equal in every unit case | `make unit` |
| logic cells, buffers and ties aside | planned 46,184 (first synthesis, LANES 16) | 49,182 | F7 |
| die area | 7,068,000 to 7,098,000 um2 | 7,083,050 um2 (2,661.4 um) | F7 |
| setup, slow corner, with OCV | 0 ns or better | -0.651 ns on 11 endpoints (func, bist) | F7 |
| hold, every mode and corner | 0 ns or better | -0.018 ns (func, fast), -0.700 ns (shift, capture, slow) | F7 |
| clk skew at slow, tree stage | under 0.42 ns | 0.166 ns (shift), macros 0.75 to 0.86 ns ahead | R5, `flow/clock_skew.tcl` |
| clock-pin slew at typical | at most 150 ps | pass | F7 |
| utilization of the free core | 52% within 1 point | 53.79% | R5, `make check-util` |
| scan | 8 chains within one flop | 910 and 911 flops | R5 |
| memory BIST over SPI on the final netlist | all macros pass | `BIST_STATUS` 0x8000, no failing macro | R5, `make bist-sim` |
| spare groups | about 2%, every cell within 200 um | 1.92%, farthest cell 197.6 um | R5, `make check-spares` |
| decap in every gap that fits one | no gap left | 0 gaps | R5, `make check-decap` |
| signal wires above Metal5 | none | none | R5, `make check-top-layer` |
| power on the workload | | 101.0 mW | F7 |
| static IR drop at 1.25 times the workload power | under 24 mV per rail | VDD 9.3 mV, VSS 6.5 mV (sign-off's 7.44 and 5.18 mV times 1.25) | F7 |
| antennas | none | 1 net at ratio 231 (limit 200) | F7 |
| LVS on the filled GDS with seal ring and pads | clean | 29 of 29 items pass | F7 |
| netlists against the RTL (rtl check) | every register and output | every item passes | F7 |
| DRC on the filled GDS | clean | 4 of 7 items fail: off-grid edges on Metal1, TopMetal1, TopMetal2, and TM2.b (2); slits, TopVia2 and density pass | F7 |
| coverage | 90% of lines and branches | 99.1% and 97.8% | front3 |
| mutants caught | 85% of 30, 70% of 20 in control | 73% and 80% | so1 |

Worst paths of F7 (from `timing/MODE/CORNER/setup.rpt` and `hold.rpt`):

    setup func slow  -0.651 ns  u_core.u_slot_binner.slot_end[1] -> scan_begin[18]
                     clock 4.80 ns at both ends; slot_end[1]/Q 0.742 ns into 109 fF,
                     then 21 gates of a 24-bit compare and add; 11 endpoints miss
    hold shift slow  -0.700 ns  evt_data[1] -> u_core.u_evt_intake.capture_data[1]/D
                     pad 0.37 ns, two dlygate4sd3 and a buf_2, arrival 1.83 ns,
                     against clk through the early input branch
    hold func fast   -0.018 ns  u_core.u_a3_collar.a_bist_din[0] -> u_a3.u_macro/A_BIST_DIN[55]

The IR figure per rail comes from sign-off's `ir` check at the workload's
own power, scaled by 1.25, since static drop follows the load current; the
project's second solver was removed (`runs/r05_ir_solvers.rst`).

## Release

No release has been made. Release 1.0 needs a `make signoff` on a clean
checkout that gives SIGNOFF PASS with every own check passing, and the
`--release` run on it; neither was run, and the open rows above stand. The
best routed database is run R5 (`build/flow5`), whose hand-off views are in
`build/flow5/views` (filled GDS with seal ring and pads, abstract LEF,
Liberty and SPEF at the slow, typical and fast corners, the netlist with and
without supplies, and the SDC of the four modes); none of them is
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
