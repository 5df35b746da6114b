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

The picture is the routed die of run R3 (see `runs/runs.rst`): macro rows
facing their logic channels, the centre corridor, the pad ring with its
bond pads, and the empty southeast corner kept for the SPAD bias regulator.

## Status

The RTL is frozen (see "RTL freeze outline" in `doc/plan.rst`). The flow
runs from RTL to a filled GDS with seal ring, and `make signoff` runs the
whole sign-off and the project's own checks on it. The design is not
signed off: the misses of the last full pass (runs R3 and F3, F4) stand in
`signoff/pending`, each with its figure. Setup at the slow corner, hold in
every mode, the clock and signal slew limits, eleven antenna nets, the
mutant score and the utilization rule are the main ones. LVS passes on the
filled GDS (run F5); DRC (run F4) finds the supply pad straps too wide
without slits, overlapping TopVia2 cuts on the east and west straps, and too
little Metal2 density.

Figures name their run; the runs are listed in `runs/runs.rst`, with
records of the ones that decided something.

| target | required | measured | run |
|---|---|---|---|
| iteration at order 32, 16 lanes | at most 4,000 cycles | 3,745 | bench, front3 |
| codeword, hand-over to last byte pushed | at most 30,963 cycles | 22,465 | bench, front3 |
| iterations at order 32, 20 ns slots | at least 6 | 6 | bench, front3 |
| decoder and front end against the model | bit-exact | equal in every unit case | `make unit` |
| logic cells (planned 32,000) | about 32,000 | 49,187 (LANES 16) | F3 |
| setup, slow corner, with OCV | 0 ns or better | -1.156 ns on 32 endpoints (func, bist) | F3 |
| hold, slow and fast | 0 ns or better | -0.067 ns (func), -2.759 ns (shift, capture) | F3 |
| clock-pin slew at typical | at most 150 ps | 291.6 ps on 5 pins | F3 |
| utilization of the free core | 52% | 57.8% at the 2.6 mm trial outline; rule outline 2,661.4 um, 7,083,169 um2 | R3 |
| scan | 8 chains within one flop | 909 and 910 flops; shift simulation passes on the final netlist | R3, `make scan-sim` |
| memory BIST over SPI on the final netlist | all macros pass | `BIST_STATUS` 0x8000, no failing macro | R3, `make bist-sim` |
| control outputs after reset, 4-state | none unknown | 0 unknown of 7,857 samples, RTL and netlist | R3, `make xsim` |
| spare groups | about 2%, every cell within 200 um | 1.76%, farthest cell 211.5 um | R3, `make check-spares` |
| decap in every gap that fits one | no gap left | 0 gaps | R3, `make check-decap` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | 0 places | R3, `make check-tm2` |
| power on the workload | | 94.3 mW | F3 |
| static IR drop at 1.25 times the workload power | under 24 mV per rail | VDD 23.5 mV, VSS 15.6 mV | R3, `make check-ir` |
| antennas | none | 11 nets at ratios 207 to 211 (limit 200) | F3 |
| LVS on the filled GDS with seal ring and pads | clean | 29 of 29 items pass | F5 |
| DRC on the filled GDS | clean | 6 rules: strap slits, TopVia2 cuts, Metal2 density | F4 |
| coverage | 90% of lines and branches | 99.1% and 97.8% | front3 |
| mutants caught | 85% of 30, 70% of 20 in control | 67% and 80% | front3 |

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
then the project's own checks: `make netsim` (scan shift, memory BIST and
the four-state output check on the final netlist) and `make check-physical`
(utilization, spare distance, decap, TopMetal2 spacing and IR drop at 1.25
times the workload's power), each with its refusal of a bad input
(`netsim-bad`, `check-physical-bad`). It takes several hours. The flow
writes to `build/flow`, or to the folder that `FLOW=` names.

Single stages are `make synth`, `make place`, `make cts`, `make route`,
`make final`, `make gds` and `make views`. `make cases` regenerates the test
cases from the reference model (`python3 tests/gen_cases.py`).
