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

![placed die](runs/placed.png)

The picture is the placed die of run P3A (see `runs/runs.rst`): macro rows
facing their logic channels, the centre corridor, and the empty southeast
corner kept for the SPAD bias regulator.

## Status

The RTL is complete at full size, the testbench passes all eleven runs
against the reference model, and the flow runs through placement with
setup met on every path but one. The design is not signed off: there is no
clock tree, routed database or GDS yet, RTL freeze is not declared, and the
open items are listed in `signoff/pending`.

Figures are from the commit that carries this README unless a run is
named; run names refer to `runs/runs.rst`.

| target | required | measured | where |
|---|---|---|---|
| iteration at order 32, 16 lanes | at most 4,000 cycles | 3,743 | `test=workload`, bench |
| codeword, hand-over to last byte pushed | at most 30,963 cycles | 22,453 | `test=workload`, bench |
| iterations at order 32, 20 ns slots | at least 6 | 6 | `test=workload`, bench |
| decoder against the model | bit-exact | B0, B1 and output words equal at every order, 16 and 8 lanes | `tests/unit/decoder` |
| front end against the model | bit-exact | every slot, estimate and hand-over equal in 13 cases | `tests/unit/frontend` |
| logic cells (planned 32,000, limit 96,000) | about 32,000 | 46,184 (LANES 16) | run S1 |
| setup, slow corner, placed, with OCV | better than -0.42 ns | +0.098 ns on every path but one; -15.464 ns on the `spi_cs_n` crossing (see pending) | run P4 |
| utilization of the free core | 52% at freeze | 51.4% at the 2.6 mm trial outline | run P4 |
| scan | 8 chains within one flop | 8 chains of 909 and 910 flops | run P4, floorplan check |
| mutants caught | 85% of 30, 70% of 20 in control | 50% and 60% (listed in `signoff/pending`) | `signoff --only mutants` at 8cb2f7a |
| hold at slow and fast, clock tree, routing, IR drop, antennas, DRC, LVS | clean | not run yet | |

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
--only lock,design,bench,mutants`, the flow through placement, the floorplan and
design checks with their refusal of a broken database, and
`signoff run --early` on the placed database. Single stages are
`make synth`, `make place`, `make report` and `make image`. `make cases`
regenerates the test cases from the reference model
(`python3 tests/gen_cases.py`).
