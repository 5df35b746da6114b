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

The design is not signed off: two rows stay open in `signoff/pending`, the
mutant score and routing's top-layer 'tool:' row. The RTL is frozen (see
"RTL freeze outline" in `doc/plan.rst`), and the layout is built at the
outline that the utilization rule gives.

Run C7 is `make signoff` on a clean clone of ab73963 with an empty build
folder and an empty `HOME`, alone on the machine apart from a CI run in its
first 15 minutes: the flow from synthesis to the hand-off views (2 h 34
min), then sign-off (run F25) with the project's checks beside it, 3 h 58
min in all. The clone sits beside the project's folder, so the lock item
ran and passed. F25's verdict:

    SIGNOFF OPEN ppmrx_chip (not signed off): 28 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults

C7 repeats C6, the same run on 24b58fe (release 1.0 below): ab73963
changes only records, docs and `signoff/pending`'s reasons. Its final
netlist and DEF have C6's MD5, F25's figures equal F24's in every entry but
the bench's simulation time, and its timing reports are byte for byte
F24's.

C7's project checks (`build/flow/logs/own_checks.log` of the clone; each
also refused its bad input, as in C6, quoted in
`runs/r14_bist_faults_in_bench.rst`):

    scan-sim PASS: chains of 910 911 911 911 910 911 911 911 flops, ... 5499 shifts at 25 MHz ... matched at every flop and scan-out pad; one capture clock matched the Liberty evaluation at all 7286 chain flops
    bist-sim PASS: BIST_STATUS 0x8000 by core cycle 5934 (estimate, behavioural SRAM models), failing macros: none, all 10 macros pass
    xsim PASS: rtl 0 unknown in 7857 samples; netlist 0 unknown in 7857 samples
    PASS utilization: 52.46% ..., rule 52% within 1 point
    PASS spare_cells: ... 1.90% of 68481 cells (1.5% to 2.5%), farthest cell 173.1 um ..., at most 200 um
    PASS decap: 0 empty gaps of 1.92 um or more (sg13g2_decap_4)
    PASS tm2_spacing: 0 places under 5 um beside a line wider than 5 um over more than 50 um
    PASS top layer: no signal wire above Metal5
    func slow: PASS clk skew 0.227 ns over 6885 registers, limit 0.42 ns
    PASS clock tree at slow typ fast in func bist shift capture
    PASS views: three corners with their own voltage, temperature and SPEF capacitance scale, delays ordered slow > typical > fast

The BIST run's refusals plant three faults in copies of the kit's SRAM
model (a stuck cell in A2, a port B read-data bit of B1, a B0 cell that
loses port A writes), each flagged in its macro alone, and `make
bist-sim-mutants` shows the last two missed once the BIST collar is
changed as sign-off's mutants 6 and 110 change it. Sign-off's own bench
now plants the last two faults too: its `bist` run takes the kit's
two-port 512x32 model with a fault hook for B0 and B1 and expects
`BIST_STATUS` 0x8030, which catches mutants 6 and 110.

C6 changes only the bench, its SRAM model for B0 and B1 and the project's
model target against C5 (f123ac6). C6's layout is C5's, C4's and R11's:
the final DEF (comment lines aside) and the final netlist have the same
MD5 (`0d6f07bf...` and `db0dcad2...`). R11 (`build/flow11`) is the best
routed database, and C6's `build/flow` in its clone is the same layout; its
hand-off views equal C5's (LEF, Liberty, SPEF, netlists and SDC compared
with their date lines aside; the GDS was not compared).

Open:

- the mutant score: 25 of 30 caught, where 26 are needed (runs fm2, F23 and
  F24 and F25; 24 of 30 in F21 and F22). The `bist` run's planted SRAM faults
  caught mutant 6 in this round, and the control draw's 110 (17 of 20);
  the five survivors are listed with their reasons in
  `doc/verification.rst` (Mutants);
- routing's top-layer item, which lists the 39 signal ports at their bond
  pads (a 'tool:' row, tried again with signoff 1.6d in r11route4,
  F19, F21 to F25 and rt1; the project's check `make check-top-layer` finds no signal wire
  above Metal5 and refuses a wire moved to TopMetal1).

Figures name their run; the runs are listed in `runs/runs.rst`, with
records of the ones that decided something.

| target | required | measured | run |
|---|---|---|---|
| iteration at order 32, 16 lanes | at most 4,000 cycles | 3,742 | F25 (C7, ab73963), bench |
| codeword, hand-over to last byte pushed | at most 30,963 cycles | 22,452 | F25 (C7, ab73963), bench |
| iterations at order 32, 20 ns slots | at least 6 | 6 | F25 (C7, ab73963), bench |
| decoder and front end against the model | bit-exact | equal in every unit case | `make unit` |
| logic cells, buffers and ties aside | planned 46,184 (first synthesis, LANES 16) | 49,182 | F25 (C7, ab73963) |
| die area | 7,068,000 to 7,098,000 um2 | 7,083,050 um2 (2,661.4 um) | F25 (C7, ab73963) |
| setup, slow corner, with OCV | 0 ns or better | +0.184 ns (func, bist) | F25 (C7, ab73963) |
| hold, every mode and corner, budgets at the pins | 0 ns or better | +0.004 ns (fast), +0.038 ns (slow); removal +0.244 ns | F25 (C7, ab73963) |
| port skew | at most 1.2 ns | 0.049 ns | F25 (C7, ab73963) |
| clk skew at slow, final database | under 0.42 ns | 0.227 ns (every mode; 0.226 on C4's nominal views) | C7 (ab73963), `make check-clock` |
| clock-pin slew at typical | at most 150 ps | 67 ps at the sinks (sign-off); 86.5 ps at the worst tree pin (`make check-clock`) | F25 (C7, ab73963); C7 |
| slew and capacitance | Liberty limits | pass, 37 of 37 items | F25 (C7, ab73963) |
| utilization of the free core | 52% within 1 point | 52.46% | C7 (ab73963), `make check-util` |
| scan | 8 chains within one flop | 910 and 911 flops, 5,499 shifts and a capture matched | C7 (ab73963), `make scan-sim` |
| memory BIST over SPI on the final netlist | all macros pass | `BIST_STATUS` 0x8000, no failing macro (behavioural SRAM models: an estimate); sign-off's `bist` run flags the faults planted in B0 and B1 (0x8030) on the final netlist | C7 (ab73963), `make bist-sim` |
| spare groups | about 2%, every cell within 200 um | 1.90%, farthest cell 173.1 um | C7 (ab73963), `make check-spares` |
| decap in every gap that fits one | no gap left | 0 gaps | C7 (ab73963), `make check-decap` |
| signal wires above Metal5 | none | none | C7 (ab73963), `make check-top-layer` |
| power on the workload | | 91.6 mW, clock 26.8 mW | F25 (C7, ab73963) |
| static IR drop at 1.25 times the workload power | under 24 mV per rail | VDD 8.0 mV, VSS 5.6 mV (sign-off's 6.43 and 4.46 mV times 1.25) | F25 (C7, ab73963) |
| antennas | none | none | F25 (C7, ab73963) |
| LVS on the filled GDS with seal ring and pads | clean | 29 of 29 items | F25 (C7, ab73963) |
| netlists against the RTL (rtl check) | every register and output | 6 of 6 items | F25 (C7, ab73963) |
| DRC on the filled GDS | clean | clean, 3 of 3 items (reported 5,019 s into the sign-off run) | F25 (C7, ab73963) |
| coverage | 90% of lines and branches | 99.2% and 97.9% | F25 (C7, ab73963) |
| mutants caught | 26 of 30, and 14 of 20 in control | 25 of 30 (83.3%) and 17 of 20 (85%): open | F25 (C7, ab73963) |

Worst paths of F25 (the same in F24, F23, F21, F22, F16, F18 and F19, on the same layout; from `timing/MODE/CORNER/setup.rpt` and the slack items):

    setup func slow   +0.184 ns  u_slot_binner.slot_end[1] -> u_slot_binner.scan_begin[18]
    hold  func fast   +0.004 ns  u_b0_collar.a_bist_addr[8] -> u_b0.u_macro A_BIST_ADDR[8]
    hold  func fast   +0.014 ns  u_output_port.out_valid -> out_valid (against out_clk at its pin)
    hold  func slow   +0.038 ns  u_decoder_core.b1_a_addr[2] -> u_b1.u_macro A_ADDR[2]

The IR figure per rail comes from sign-off's `ir` check at the workload's
own power, scaled by 1.25, since static drop follows the load current; the
project's second solver was removed (`runs/r05_ir_solvers.rst`).

## Release

Release 1.0 is commit 24b58fe, and it rests on run C6, the `make signoff`
of that commit on a clean checkout (flow and project checks in C6, sign-off
verdict F24, the same as F25's above; C7 repeated the run at ab73963 with
the same layout and figures). It is not signed off: sign-off gives OPEN, not PASS,
and the two rows of `signoff/pending` stand with their figures, the mutant
score at 25 of 30 caught where 26 are needed, and routing's top-layer
'tool:' row for the 39 signal ports at their bond pads. Every own check
passed in C6. Release 1.0 was named at f41fb55 (run C4) and at f123ac6
(run C5) before; f123ac6 replaced f41fb55 because C4's hand-off views had
the nominal extraction at every corner, and 24b58fe replaces f123ac6
because its bench plants the memory faults that catch mutants 6 and 110.
The layout, netlists and GDS of the three are the same. Later commits
change only the README, the integration and verification notes,
`signoff/pending`'s reasons and runs/.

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
`tb/sram_fault_model.py`, which `signoff/ppmrx_chip.toml` names for B0 and
B1 so that the bench's `bist` run can plant memory faults) with its refusal
`make models-bad`, `signoff run signoff/ppmrx_chip.toml
--only lock,design,bench,mutants,coverage`, the flow through placement, the
floorplan and design checks with their refusal of a broken database, and
`signoff run --early` on the placed database.

`make signoff` builds the whole layout from the committed files (synthesis,
floorplan, pads, macros, scan, power grid, placement, spares, clock tree,
hold repair, routing, four ECO sessions, a sizing session and a slew
session on the routed database, the final database, GDS with seal ring and
fill, and the hand-off views), then runs `signoff run
signoff/ppmrx_chip.toml` on it and, beside it, the project's own checks: `make netsim` (scan shift and capture,
memory BIST, and the four-state output check on the final netlist) and `make check-physical` (utilization, spare
distance, decap, TopMetal2 spacing, signal wiring above Metal5, the
clock tree at every corner and mode, and the hand-off views' corners), each with its refusal of a bad input
(`netsim-bad`, with three memory faults planted in the BIST run and the
BIST collar changed as sign-off's mutants 6 and 110 change it, and
`check-physical-bad`). In run C1 the flow took 1 h 52 min
on 12 routing threads, and sign-off about two hours more; in C2, with
another sign-off run beside the flow, 2 h 24 min and 1 h 36 min; in C4,
with other runs beside the flow's first hour and a half, 2 h 28 min and 1 h 43 min; in
C5, 2 h 6 min for the flow, and 2 h 7 min for sign-off in F21 (`-j 8`,
beside F22 for its first hour); in C6, 2 h 46 min for the flow beside the
`--release` run F23, and 1 h 33 min (DRC clean in 5,554 s) for sign-off alone;
in C7, alone on the machine, 2 h 34 min and 1 h 24 min (DRC's group reported clean
5,019 s into the sign-off run). Two sign-off runs side
by side on this 47 GB machine ran it out of memory in C5: run them one at a
time. The hand-off
views (filled GDS, LEF, Liberty and SPEF at three corners, the final
netlists and the SDC of every mode) are written to `build/flow/views`. The flow
writes to `build/flow`, or to the folder that `FLOW=` names.

Single stages are `make synth`, `make place`, `make cts`, `make route`,
`make eco`, `make final`, `make gds` and `make views`. `make pad-table`
writes the pad list of the integration notes from the final DEF, and
`make activity` compares the workload's toggle rates with high-background
streams. `make cases` regenerates the test
cases from the reference model (`python3 tests/gen_cases.py`).
