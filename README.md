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

The picture is release 1.2's routed die, run R21, 2,661.4 um square, drawn
by `make routed-image` from the final DEF: the macro rows facing their
logic channels, the centre corridor with the clock trunk, the pad ring with
its bond pads, and the empty southeast corner kept for the SPAD bias
regulator.

## Status

The design is not signed off. Sign-off of release 1.2 (run F32 on layout
R21) gives OPEN, with the two rows of `signoff/pending` that stood for
releases 1.0 and 1.1: the mutant score and routing's top-layer 'tool:' row.
Beside it, one of the project's own checks fails: utilization of the free
core is 56.18% where 52% within 1 point is asked for (the row
`check-util` of `signoff/pending`).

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
from synthesis on, on release 1.0's floorplan and die outline. Two flow
stages came with it: a capacitance session after the slew session, which
buffers macro output pins over their Liberty limit, and a test-mode pass
of the clock tree, which brings the SPI domain's registers into line with
`clk`'s in shift and capture.

Run R21 is `make gds views` in a checkout of 3ea9f97 with an empty build
folder; run F32 is `signoff run signoff/ppmrx_chip.toml --record` on it,
with the project's checks beside it (`make -k netsim netsim-bad
check-physical check-physical-bad`), as `make signoff` runs them:

    SIGNOFF OPEN ppmrx_chip (not signed off): 27 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record

The project's checks, from `build/flow/logs/own_checks.log`:

    scan-sim PASS: chains of 965 965 965 965 965 965 965 966 flops, 7845 scan flops with 124 spares, lengths measured, 5829 shifts at 25 MHz ... matched at every flop and scan-out pad; one capture clock matched the Liberty evaluation at all 7721 chain flops and through the unload
    bist-sim PASS: BIST_STATUS 0x8000 by core cycle 5934 (estimate, behavioural SRAM models), failing macros: none, all 10 macros pass
    xsim PASS: rtl 0 unknown in 7856 samples; netlist 0 unknown in 7857 samples (14 outputs, 50 ns reset, 3000 cycles with SPI and random events)
    FAIL utilization: 56.18% (73244 cells, 1119120 um2 over 1991965 um2 left by macros, 20 um halos and the corner; 56.63% of the rows), rule 52% within 1 point
    PASS spare_cells: 62 groups up to 268 um across, 1302 spares, 1.78% of 73244 cells (1.5% to 2.5%), farthest cell 188.4 um from every kind of a group ..., at most 200 um
    PASS decap: 0 empty gaps of 1.92 um or more (sg13g2_decap_4), ... 65721 decap cells of 756833 um2, 37235 fill cells
    PASS tm2_spacing: 0 places under 5 um beside a line wider than 5 um over more than 50 um (255 TopMetal2 shapes, 191 wide) in build/flow/final.gds
    PASS top layer: no signal wire above Metal5
    func slow: PASS clk skew 0.295 ns over 7044 registers, limit 0.42 ns
    shift slow: PASS clk skew 0.360 ns over 7722 registers, limit 0.42 ns
    PASS clock tree at slow typ fast in func bist shift capture
    PASS views: three corners with their own voltage, temperature and SPEF capacitance scale, delays ordered slow > typical > fast
    PASS reset_out slow spi_miso  5.876 ns through u_reset_gate_spi_miso, bound 8.000 ns, slack  2.124 ns; through the register's clear 11.551 ns
    PASS rst_n to the pads on build/flow/final.odb at slow typ fast

Every refusal failed as it should.

Run C9 repeated it all as `make signoff` on a clean clone of fad618a
(the flow inputs of 3ea9f97) with an empty build folder and an empty
`HOME`, in 2 h 22 min (flow 5,275 s, sign-off DRC clean 3,231 s in). Its
final netlist and DEF have R21's MD5, every project check gave R21's
figures, and sign-off, which now compared the recorded figures, gave:

    SIGNOFF OPEN ppmrx_chip (not signed off): 28 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults

`make signoff` exits 2 there, since `make check-util` fails.

Open:

- the mutant score: 25 of 30 caught, where 26 are needed; 18 of 20 in
  control logic. The five survivors are listed with their reasons in
  "Verification plan", section Mutants;
- routing's top-layer item, which lists the 39 signal ports at their bond
  pads (a 'tool:' row, tried again in F32; the project's check `make
  check-top-layer` finds no signal wire above Metal5 and refuses a wire
  moved to TopMetal1);
- utilization, 56.18% against 52% within 1 point: release 1.2's synthesis has
  52,094 logic cells, 2,954 more than 1.1's (the binner closing up to four slots a
  cycle and the event FIFO of 32 entries, which legal event streams need),
  and the locked limits hold the die at 7,068,000 to 7,098,000 um2, so the
  core stays the size that 1.0 filled to 52.46%.

Figures name their run; the runs are listed in `runs/runs.rst`, with
records of the ones that decided something.

The table gives release 1.2: sign-off run F32 on layout R21 and the
project's checks beside it, on R21. R21 is R20's layout (the same final
netlist and DEF), whose own checks gave the same figures.

| target | required | measured | run |
|---|---|---|---|
| iteration at order 32, 16 lanes | at most 4,000 cycles | 3,742 | F32, bench |
| codeword, hand-over to last byte pushed | at most 30,963 cycles | 22,448 | F32, bench |
| iterations at order 32, 20 ns slots | at least 6 | 6 | F32, bench |
| decoder and front end against the model | bit-exact | equal in every unit case | `make unit` |
| event intake on legal streams, one event a cycle, 20 to 160 ns slots | no entry lost | no overflow in the front-end cases of release 1.2 (`pulse5_o4`, `spread_o32`, `armed_o8`, `burst4`, `burst20`, `scan_width`) and the bench's `fifo_dense` and `armed_drop`; each failed on 1.1 | `make unit`; F32, bench |
| logic cells, buffers and ties aside | planned 46,184 (first synthesis, LANES 16) | 52,094 (1.1: 49,140) | F32 |
| die area | 7,068,000 to 7,098,000 um2 | 7,083,050 um2 (2,661.4 um) | F32 |
| setup, slow corner, with OCV | 0 ns or better | +0.055 ns (func, bist) | F32 |
| setup in shift and capture, slow | 0 ns or better | sign-off reads 0 ns at the scan and test input latches' D pins, which borrow at most 6.580 ns of 20.102 ns (`scan_in_latch_3`); the stage after the latches has +30.971 ns, the worst `path delay` group (rst_n) +0.679 ns | F32; lp1, `eco/latch_paths.tcl` on R21 |
| hold, every mode and corner, budgets at the pins | 0 ns or better | +0.016 ns (fast, `out_frame` at its pin), +0.018 ns (fast, inside), +0.050 ns (slow) | F32 |
| `rst_n` to `out_valid`, `lock`, `irq` and `spi_miso` at their pads, 5 pF | at most 8 ns (interface, Resets) | 5.876 ns slow, 3.401 ns typical, 2.276 ns fast; sign-off's `output_setup` against the bound +2.187 ns at slow | R21, `make check-reset-out`; F32 |
| port skew | at most 1.2 ns in test modes, 0.5 ns for `evt_clk` | 0.173 ns (shift, `clk`), 0.104 ns (`evt_clk`) | F32 |
| clk skew at slow, final database | under 0.42 ns | 0.295 ns (func, bist), 0.360 ns (shift, capture) | R21, `make check-clock` |
| clock-pin slew at typical | at most 150 ps | 65.6 ps at the sinks (sign-off); 86.6 ps at the worst tree pin (`make check-clock`) | F32; R21 |
| slew and capacitance | Liberty limits | pass, 37 of 37 items | F32 |
| utilization of the free core | 52% within 1 point | **56.18%, a miss** (1,119,120 um2 over 1,991,965 um2; 1.1: 52.46%) | R21, `make check-util` |
| scan | 8 chains within one flop | 965 and 966 flops, 5,829 shifts and a capture matched | R21, `make scan-sim` |
| memory BIST over SPI on the final netlist | all macros pass | `BIST_STATUS` 0x8000, no failing macro (behavioural SRAM models: an estimate); sign-off's `bist` run flags the faults planted in B0 and B1 (0x8030) on the final netlist | R21, `make bist-sim`; F32, gatesim |
| spare groups | about 2%, every cell within 200 um | 1,302 spares, 1.78%, farthest cell 188.4 um from a complete group, 62 of 62 groups complete | R21, `make check-spares` |
| decap in every gap that fits one | no gap left | 0 gaps | R21, `make check-decap` |
| signal wires above Metal5 | none | none | R21, `make check-top-layer` |
| power on the workload | | 97.6 mW at typical; 28.8 mW in the pads, 34.7 mW in the clock-tree cells | F32 |
| static IR drop at 1.25 times the workload power | under 24 mV per rail | VDD 8.7 mV, VSS 6.4 mV (sign-off's 6.97 and 5.14 mV times 1.25) | F32 |
| antennas | none | none | F32 |
| LVS on the filled GDS with seal ring and pads | clean | 29 of 29 items | F32 |
| final netlist against synthesis (equiv) | every register and output | 6 of 6 items | F32 |
| netlists against the RTL (rtl check) | every register and output | 6 of 6 items | F32 |
| DRC on the filled GDS | clean | clean, 3 of 3 items (3,294 s into the sign-off run) | F32 |
| coverage | 90% of lines and branches | 99.2% and 97.9% | F32 |
| mutants caught | 26 of 30, and 14 of 20 in control | **25 of 30 (83.3%), open**; 18 of 20 (90%) | F32 |

Worst paths of F32 (from the slack items):

    setup func slow   +0.055 ns  u_slot_binner.record_pending[0] -> u_slot_binner.scan_begin[12]
    hold  func fast   +0.016 ns  u_output_port.out_frame -> out_frame (against out_clk at its pin)
    hold  func fast   +0.018 ns  u_decoder_core.b0_a_din[26] -> u_inner.b0_b_din[31] (scan input)
    hold  func slow   +0.050 ns  u_decoder_core.b0_a_din[21] -> u_b0.u_macro A_DIN[21]

The IR figure per rail comes from sign-off's `ir` check at the workload's
own power, scaled by 1.25, since static drop follows the load current; the
project's second solver was removed (`runs/r05_ir_solvers.rst`).

## Release

### Release 1.2

Release 1.2 is the RTL, constraints and flow of this commit; its layout is
run R21 and its sign-off run F32 (`runs/r18_release_1_2.rst`). It is not
signed off: sign-off gives OPEN, not PASS, with the two rows of
`signoff/pending` above, and the project's utilization check fails. No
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
| `tests/` | case generator and generated cases, model tests, unit testbenches, floorplan, design, physical and netlist checks |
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
session and a capacitance session on the routed database, the final
database, GDS with seal ring and fill, and the hand-off views), then runs
`signoff run signoff/ppmrx_chip.toml` and, beside it, the project's checks:
`make netsim` (scan shift and capture, memory BIST and the four-state
output check on the final netlist), `make check-physical` (utilization,
spares, decap, TopMetal2 spacing, signal wiring above Metal5, the clock
tree at every corner and mode, the views' corners and `rst_n` to the
output pads) and `make netsim-bad` and `make check-physical-bad`, which
refuse a bad input for each. In R21 the flow took 83 min (4,990 s) on this
15-core machine (stage times in `runs/r18_release_1_2.rst`), and sign-off
F32 55 min (DRC clean 3,294 s in) with the project's checks beside it. Two sign-off runs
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
