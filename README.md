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

The picture is release 1.2's routed die, run R23, 2,710.6 um square, drawn
by `make routed-image` from the final DEF: the macro rows facing their
logic channels, the centre corridor with the clock trunk, the pad ring with
its bond pads, and the empty southeast corner kept for the SPAD bias
regulator.

## Status

The design is not signed off. Sign-off of release 1.2 (run F34 on layout
R23) gives OPEN, with the two rows of `signoff/pending` that stood for
releases 1.0 and 1.1: the mutant score and routing's top-layer 'tool:' row.
Every project check passes beside it. `make signoff` has not yet been run
on a clean checkout of this layout.

Release 1.2 mends six defects of release 1.1 that legal input showed at
the pins, each with a test that fails on 1.1's RTL and passes on 1.2's
(`runs/r18_release_1_2.rst`, and "Verification plan", sections Intake
throughput, window scan, dead time, DECODED and MISS_LIMIT, and Physical
checks for `make check-reset-out`):

- the event FIFO overflowed on legal streams at short slots. The binner
  now closes up to four slots a cycle and the FIFO holds 32 entries; the
  specification derives both ("Seafloor-PPMRX specification", section
  Binner throughput);
- the window scan after a width change overran its NB + 160 cycles. It now
  reads the NB bins of the window's width and wipes the bins above them
  from both ports within the budget;
- a dead-time report blinded the slots again 2^24 units later. The blind
  interval now ends once it has passed;
- `DECODED` and `IRQ_STATUS` bit 5 followed the decoder. They now count a
  codeword when its last word enters the output FIFO;
- a `MISS_LIMIT` lowered below the run already counted was passed over. The
  miss count now drops lock at or above the limit;
- nothing timed `rst_n` to the output pins. An AND gate at each of the
  `out_valid`, `lock`, `irq` and `spi_miso` pads takes `rst_n` from its
  input pad, and the constraints bound that path at 8 ns, which `make
  check-reset-out` measures at every corner ("Seafloor-PPMRX interface",
  section Resets, gives the figure).

These change the RTL and the constraints, so release 1.2 is a new layout
from synthesis on, at the die outline that its own cell area gives under
the 52% utilization rule: 2,710.6 um square ("Seafloor-PPMRX
specification", section Die outline), with the macro rows and columns in
the order of 1.0's floorplan. Flow stages came with it: a test-mode pass of
the clock tree, which brings the SPI domain's registers into line with
`clk`'s in shift and capture; a capacitance session after the slew
session, which buffers macro output pins over their Liberty limit and
macro input pins that sizing left over the slew share, and repairs hold at
slow; and two sessions at fast, for hold and for the output ports' hold
against `out_clk` (specification, section Routing and ECO).

Run R23 is the layout of 3756e8f: the flow at the new outline (run R22,
`make gds views` at 3c33571 with synthesis of the same RTL kept), brought
to 3756e8f's ECO stages by `make gds views`, which reran the stages from
the capacitance session on (`runs/r19_release_1_2_outline.rst`); run F34 is `signoff run
signoff/ppmrx_chip.toml --record` on it, with the project's checks beside it
(`make -k netsim netsim-bad check-physical check-physical-bad`), as `make
signoff` runs them:

    SIGNOFF OPEN ppmrx_chip (not signed off): 27 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record

The project's checks, from the log of that `make -k` run:

    scan-sim PASS: chains of 965 965 965 965 965 965 965 966 flops, 7855 scan flops with 134 spares, lengths measured, 5829 shifts at 25 MHz ... matched at every flop and scan-out pad; one capture clock matched the Liberty evaluation at all 7721 chain flops and through the unload
    bist-sim PASS: BIST_STATUS 0x8000 by core cycle 5934 (estimate, behavioural SRAM models), failing macros: none, all 10 macros pass
    xsim PASS: rtl 0 unknown in 7856 samples; netlist 0 unknown in 7857 samples (14 outputs, 50 ns reset, 3000 cycles with SPI and random events)
    PASS utilization: 51.55% (73169 cells, 1117044 um2 over 2166737 um2 left by macros, 20 um halos and the corner; 51.94% of the rows), rule 52% within 1 point
    PASS spare_cells: 67 groups up to 64 um across, 1407 spares, 1.92% of 73169 cells (1.5% to 2.5%), farthest cell 181.6 um from every kind of a group ..., at most 200 um
    PASS decap: 0 empty gaps of 1.92 um or more (sg13g2_decap_4), ... 79636 decap cells of 929216 um2, 38752 fill cells
    PASS tm2_spacing: 0 places under 5 um beside a line wider than 5 um over more than 50 um (257 TopMetal2 shapes, 192 wide) in build/flow/final.gds
    PASS top layer: no signal wire above Metal5
    func slow: PASS clk skew 0.251 ns over 7044 registers, limit 0.42 ns
    shift slow: PASS clk skew 0.251 ns over 7722 registers, limit 0.42 ns
    PASS clock tree at slow typ fast in func bist shift capture
    PASS views: three corners with their own voltage, temperature and SPEF capacitance scale, delays ordered slow > typical > fast
    PASS reset_out slow out_valid  5.741 ns through u_reset_gate_out_valid, bound 8.000 ns, slack  2.259 ns; through the register's clear 9.534 ns
    PASS rst_n to the pads on build/flow/final.odb at slow typ fast

Every refusal failed as it should.

Open:

- the mutant score: 25 of 30 caught, where 26 are needed; 18 of 20 in
  control logic. The five survivors are listed with their reasons in
  "Verification plan", section Mutants;
- routing's top-layer item, which lists the 39 signal ports at their bond
  pads (a 'tool:' row, tried again in F34; the project's check `make
  check-top-layer` finds no signal wire above Metal5 and refuses a wire
  moved to TopMetal1);
- `make signoff` on a clean checkout of this layout, which the release
  needs.

Figures name their run; the runs are listed in `runs/runs.rst`, with
records of the ones that decided something.

The table gives release 1.2: sign-off run F34 on layout R23 and the
project's checks beside it, on R23.

| target | required | measured | run |
|---|---|---|---|
| iteration at order 32, 16 lanes | at most 4,000 cycles | 3,742 | F34, bench |
| codeword, hand-over to last byte pushed | at most 30,963 cycles | 22,448 | F34, bench |
| iterations at order 32, 20 ns slots | at least 6 | 6 | F34, bench |
| decoder and front end against the model | bit-exact | equal in every unit case | `make unit` |
| event intake on legal streams, one event a cycle, 20 to 160 ns slots | no entry lost | no overflow in the front-end cases of release 1.2 (`pulse5_o4`, `spread_o32`, `armed_o8`, `burst4`, `burst20`, `scan_width`) and the bench's `fifo_dense` and `armed_drop`; each failed on 1.1 | `make unit`; F34, bench |
| logic cells, buffers and ties aside | planned 46,184 (first synthesis, LANES 16) | 52,094 (1.1: 49,140) | F34 |
| die area | 7,290,000 to 7,385,000 um2 | 7,347,352 um2 (2,710.6 um) | F34 |
| setup, slow corner, with OCV | 0 ns or better | +0.147 ns (func, bist) | F34 |
| setup in shift and capture, slow | 0 ns or better | sign-off reads 0 ns at the scan and test input latches' D pins, which borrow at most 6.330 ns of 20.342 ns (`test_in_latch_evt_data5`); the stage after the latches has +31.592 ns, the worst `path delay` group path (`rst_n` to the resets of `u_spi_slave`'s registers) +1.727 ns | F34; lp2, `eco/latch_paths.tcl` on R23 |
| hold, every mode and corner, budgets at the pins | 0 ns or better | +0.013 ns (fast, inside), +0.052 ns (fast, `out_data[6]` at its pin), +0.043 ns (slow) | F34 |
| `rst_n` to `out_valid`, `lock`, `irq` and `spi_miso` at their pads, 5 pF | at most 8 ns (interface, Resets) | 5.741 ns slow, 3.268 ns typical, 2.198 ns fast; sign-off's `output_setup` against the bound +2.303 ns at slow | R23, `make check-reset-out`; F34 |
| port skew | at most 1.2 ns in test modes, 0.5 ns for `evt_clk` | 0.093 ns (shift, `clk`), 0.077 ns (`evt_clk`) | F34 |
| clk skew at slow, final database | under 0.42 ns | 0.251 ns in every mode | R23, `make check-clock` |
| clock-pin slew at typical | at most 150 ps | 69.1 ps at the sinks (sign-off); 86.7 ps at the worst tree pin (`make check-clock`) | F34; R23 |
| slew and capacitance | Liberty limits | pass, 37 of 37 items | F34 |
| utilization of the free core | 52% within 1 point | 51.55% (1,117,044 um2 over 2,166,737 um2) | R23, `make check-util` |
| scan | 8 chains within one flop | 965 and 966 flops, 5,829 shifts and a capture matched | R23, `make scan-sim` |
| memory BIST over SPI on the final netlist | all macros pass | `BIST_STATUS` 0x8000, no failing macro (behavioural SRAM models: an estimate); sign-off's `bist` run flags the faults planted in B0 and B1 (0x8030) on the final netlist | R23, `make bist-sim`; F34, gatesim |
| spare groups | about 2%, every cell within 200 um | 1,407 spares in 67 groups, 1.92%, farthest cell 181.6 um from every kind of a group | R23, `make check-spares` |
| decap in every gap that fits one | no gap left | 0 gaps | R23, `make check-decap` |
| signal wires above Metal5 | none | none | R23, `make check-top-layer` |
| power on the workload | | 97.0 mW at typical; 28.8 mW in the pads | F34 |
| static IR drop at 1.25 times the workload power | under 24 mV per rail | VDD 11.9 mV, VSS 6.5 mV (sign-off's 9.53 and 5.17 mV times 1.25) | F34 |
| antennas | none | none | F34 |
| LVS on the filled GDS with seal ring and pads | clean | 29 of 29 items | F34 |
| final netlist against synthesis (equiv) | every register and output | 6 of 6 items | F34 |
| netlists against the RTL (rtl check) | every register and output | 6 of 6 items | F34 |
| DRC on the filled GDS | clean | clean, 3 of 3 items (3,624 s into the sign-off run) | F34 |
| coverage | 90% of lines and branches | 99.2% and 97.9% | F34 |
| mutants caught | 26 of 30, and 14 of 20 in control | **25 of 30 (83.3%), open**; 18 of 20 (90%) | F34 |

Worst paths of F34 (from the slack items):

    setup func slow   +0.147 ns  u_slot_binner.slot_end1[9] -> u_slot_binner.record_pending[5]
    hold  func fast   +0.013 ns  u_slot_metric.mw_din[0] -> u_a1.u_macro A_DIN[32]
    hold  func fast   +0.052 ns  u_output_port.out_data[6] -> out_data[6] (against out_clk at its pin)
    hold  func slow   +0.043 ns  u_slot_metric.mw_din[31] -> u_a1.u_macro A_DIN[63]

The IR figure per rail comes from sign-off's `ir` check at the workload's
own power, scaled by 1.25, since static drop follows the load current; the
project's second solver was removed (`runs/r05_ir_solvers.rst`).

## Release

### Release 1.2

Release 1.2 is the RTL, constraints and flow of this commit; its layout is
run R23 and its sign-off run F34 (`runs/r19_release_1_2_outline.rst`). It
is not signed off: sign-off gives OPEN, not PASS, with the two rows of
`signoff/pending` above, and `make signoff` has not yet been run on a clean
checkout of it. No
`--release` run was made; its two open rows would fail under the release
bars, as they did for 1.0 in F23. `make views` writes the hand-off views to
`build/flow/views`: the filled GDS with seal ring and pads, the abstract
LEF, Liberty and SPEF at the slow, typical and fast corners (each corner's
Liberty written in a session of its own, from that corner's extraction),
the netlist with and without supplies, and the SDC of the four modes.
None of them is committed; "Seafloor-PPMRX integration notes", section
Hand-off views, describes them.

### Release 1.1

Release 1.1 is commit 002432b, the metal-only ECO of release 1.0 that makes
a `CONTROL` write clearing `RUN` start an intake soft reset. It rests on run
C8, `make signoff` of that commit on a clean checkout (sign-off F27, OPEN
with the same two rows; `runs/r17_release_1_1_clean_run.rst`). Its ECO
stage, patches and checks stay in `eco/`, outside the build and CI: they
run at commit 002432b (`make signoff` there), where `eco/eco.mk` is
included. Release 1.2's sources hold 1.1's RTL and model change.

### Release 1.0

Release 1.0 is commit 24b58fe, and it rests on run C6, the `make signoff`
of that commit on a clean checkout (sign-off F24, OPEN with the same two
rows; C7 repeated it at ab73963 with the same layout and figures).
`signoff run --release` on its build (run F23) gave FAIL on the two open
rows alone (`runs/r14_bist_faults_in_bench.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), unit ports, integration notes, verification plan, design review table |
| `rtl/` | Verilog, one module per file; `ppmrx_chip` is the top |
| `model/` | bit-accurate Python reference model, transmitter and channel |
| `tests/` | case generator and generated cases, model tests, unit testbenches, floorplan, design, physical and netlist checks, and an analysis of stale outer-decoder starts (`stale_start.py`) |
| `tb/` | top-level self-checking testbench, its patches and the SRAM fault model |
| `constraints/` | SDC for the modes `func`, `bist`, `shift` and `capture` |
| `flow/` | Tcl flow library for yosys and OpenROAD, one script a stage |
| `eco/` | release 1.1's ECO on 1.0's final database, with its patches and checks; run at commit 002432b, not part of the build or CI |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | table of runs, records of the runs that decided something, the layout pictures and the recorded figures |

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
`tb/sram_fault_model.py`, which the sign-off configuration names for B0
and B1 so that the bench's `bist` run can plant memory faults) with its
refusal `make models-bad`, the bench copy (`tests/bench_copy.py`: the
locked bench and cases with the patches of `tb/patches`, in `build/bench`),
`signoff run signoff/ppmrx_chip.toml --only lock,design,bench`, the flow
through placement, the floorplan and design checks with their refusal of a
broken database, and `signoff run --early` on the placed database. Run
ci26, on a clean clone of 1a18860 with an empty `HOME`, took 350 s.

`make signoff` builds the layout from the committed files (synthesis,
floorplan, pads, macros, scan, power grid, placement, spares, clock tree,
hold repair, routing, four hold ECO sessions, a sizing session, a slew
session, a capacitance session, a hold session at fast and an output-hold
session on the routed database, the final
database, GDS with seal ring and fill, and the hand-off views), then runs
`signoff run signoff/ppmrx_chip.toml` and, beside it, the project's checks:
`make netsim` (scan shift and capture, memory BIST and the four-state
output check on the final netlist), `make check-physical` (utilization,
spares, decap, TopMetal2 spacing, signal wiring above Metal5, the clock
tree at every corner and mode, the views' corners and `rst_n` to the
output pads) and `make netsim-bad` and `make check-physical-bad`, which
refuse a bad input for each. In R22 the flow from the floorplan
on took 85 min (5,100 s) on this 15-core machine, synthesis aside (stage
times in `runs/r19_release_1_2_outline.rst`), and sign-off F34 64 min
with the project's checks beside it. Two sign-off runs
side by side on this 47 GB machine ran it out of memory in C5: run them
one at a time. The flow writes to `build/flow`, or to the folder that
`FLOW=` names.

Single stages are `make synth`, `make place`, `make cts`, `make route`,
`make eco` (the ECO sessions on the routed database), `make final`, `make
gds` and `make views`; `make routed-image` draws the final DEF. `make
pad-table` writes the pad list of the integration notes from the final
DEF, and `make activity` compares the workload's toggle rates with
high-background streams. `make cases` regenerates the test cases from the
reference model (`python3 tests/gen_cases.py`), and `make check-reset-out
RESET_DB=...` times `rst_n` to the output pads on any database.
