#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim  # noqa: E402
import logic_model  # noqa: E402

netsim.guard("scan-sim")

CHAINS = 8

parser = argparse.ArgumentParser(description="Scan shift and capture simulation of a ppmrx_chip netlist")
parser.add_argument("netlist", nargs="?", default=netsim.DEFAULT_NETLIST)
parser.add_argument("--chains", default="build/flow/reports/scan_chains.txt",
                    help="chain report of the stitching step, one 'chain instance' a line")
parser.add_argument("--build", default=netsim.DEFAULT_BUILD)
parser.add_argument("--seed", type=int, default=1, help="seed of the loaded state and the capture inputs")
parser.add_argument("--swap", metavar="CHAIN:POSITION",
                    help="simulate a copy with flops POSITION and POSITION+1 of CHAIN swapped")
parser.add_argument("--cut", metavar="CHAIN:POSITION",
                    help="simulate a copy with the scan input of flop POSITION of CHAIN tied low")
parser.add_argument("--force-capture", metavar="CHAIN:POSITION",
                    help="force the D input of flop POSITION of CHAIN to the wrong value at the capture clock")
args = parser.parse_args()

folder = netsim.build_dir(args.build, "scan")
netlist = netsim.netlist_path(args.netlist, "scan-sim")
report = os.path.join(netsim.ROOT, args.chains)
if not os.path.isfile(report):
    netsim.fail("scan-sim", "no chain report at %s" % args.chains)


def position(option, text):
    match = re.fullmatch(r"(\d+):(\d+)", text)
    if not match:
        netsim.fail("scan-sim", "%s takes CHAIN:POSITION, not %s" % (option, text))
    chain, index = int(match.group(1)), int(match.group(2))
    if chain >= CHAINS or index >= lengths[chain]:
        netsim.fail("scan-sim", "%s %s is outside chains of %s flops" % (option, text, lengths))
    return chain, index


# CHAIN REPORT
# Names as the netlist writes them, escaped where needed, without the
# space that ends an escaped name.
chains = [[] for _ in range(CHAINS)]
with open(report) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split(None, 1)
        if not fields:
            continue
        if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) >= CHAINS:
            netsim.fail("scan-sim", "line %d of %s is not 'chain instance': %s" % (number, args.chains, line.strip()))
        chains[int(fields[0])].append(netsim.verilog_name(fields[1].strip()).strip())
lengths = [len(order) for order in chains]
if min(lengths) == 0:
    netsim.fail("scan-sim", "empty chain in %s: lengths %s" % (args.chains, lengths))
print("scan-sim chain lengths: %s" % " ".join("%d:%d" % item for item in enumerate(lengths)))

# NETLIST FLOPS
# Spare flops have their clock tied and stay off the chains.
with open(netlist) as handle:
    text = handle.read()
flops = {}
for cell, name, pins, match in netsim.instances(text, r"sg13g2_sdfrbp"):
    flops[name] = (pins, match)
tie_nets = {"1'b0", "1'b1"}
for cell, name, pins, match in netsim.instances(text, r"sg13g2_tie(hi|lo)"):
    tie_nets.update(pins.values())

stitched = set()
for chain, order in enumerate(chains):
    for name in order:
        if name not in flops:
            netsim.fail("scan-sim", "chain %d names %s, which the netlist lacks" % (chain, name))
        if name in stitched:
            netsim.fail("scan-sim", "%s is on two chains" % name)
        stitched.add(name)
spares = [name for name, (pins, match) in flops.items()
          if name not in stitched and pins.get("CLK") in tie_nets]
unstitched = [name for name in flops if name not in stitched and name not in spares]
if unstitched:
    netsim.fail("scan-sim", "%d clocked scan flops on no chain, first %s" % (len(unstitched), unstitched[0]))

# CAPTURE REFERENCE
# The expected capture comes from the netlist's own gates, evaluated here in
# Python with the functions of the kit's Liberty cells, so it does not rest
# on Icarus or the kit's Verilog cell models. Macro outputs are held at known
# values through the capture clock, because scan does not load the macros.
generator = random.Random(args.seed)
longest = max(lengths)
load = [[generator.randint(0, 1) for _ in range(length)] for length in lengths]
capture_pins = {"evt_data": generator.getrandbits(16), "evt_valid": generator.randint(0, 1),
                "spi_sclk": generator.randint(0, 1), "spi_cs_n": generator.randint(0, 1),
                "spi_mosi": generator.randint(0, 1)}


def port_values(evt_data, evt_valid, spi_sclk, spi_cs_n, spi_mosi, rst_n, scan_en):
    ports = {"evt_clk": 0, "evt_valid": evt_valid, "spi_sclk": spi_sclk, "spi_cs_n": spi_cs_n,
             "spi_mosi": spi_mosi, "rst_n": rst_n, "scan_en": scan_en, "test_mode": 1}
    for bit in range(16):
        ports["evt_data[%d]" % bit] = evt_data[bit] if isinstance(evt_data, list) else evt_data >> bit & 1
    return ports


try:
    library = logic_model.read_liberty(logic_model.LIBERTY)
    model = logic_model.Netlist(text, library)
    missing = [name for name in stitched if name not in model.flops]
    if missing:
        netsim.fail("scan-sim", "the logic model has no flop %s" % missing[0])
    macro_values = {(instance, pin, bit): generator.randint(0, 1)
                    for instance, pin, bit, net in model.macro_bits}

    # The bench resets with the clock stopped. Flops off the chains keep
    # their reset value only if shifting leaves them alone, otherwise they
    # are unknown.
    unknown = logic_model.UNKNOWN
    quiet = dict(evt_data=0, evt_valid=0, spi_sclk=0, spi_cs_n=1, spi_mosi=0)
    reset = model.asynchronous(port_values(rst_n=0, scan_en=1, **quiet), {}, {})
    reset = model.asynchronous(port_values(rst_n=1, scan_en=1, **quiet), reset, {})
    others = {name: reset[name] for name in model.flops if name not in stitched}
    shifting = port_values(rst_n=1, scan_en=1, **dict(quiet, evt_data=[unknown] * 8 + [0] * 8))
    for _ in range(len(others) + 1):
        state = dict(others)
        after = model.clock_edge(shifting, state, {})
        moved = [name for name in others if after[name][0] != others[name]]
        for name in moved:
            others[name] = unknown
        if not moved:
            break

    state = dict(others)
    for chain, order in enumerate(chains):
        for index, name in enumerate(order):
            state[name] = load[chain][index]
    captured = model.clock_edge(port_values(rst_n=1, scan_en=0, **capture_pins), state, macro_values)
except logic_model.ModelError as error:
    netsim.fail("scan-sim", "logic model: %s" % error)

expected = [[] for _ in range(CHAINS)]
problems = []
for chain, order in enumerate(chains):
    for index, name in enumerate(order):
        value, clocked, notes = captured[name]
        if not clocked or notes or value == logic_model.UNKNOWN:
            problems.append("%s (chain %d flop %d): %s" % (
                name, chain, index, ", ".join(notes) or ("unknown" if clocked else "no clock edge")))
        expected[chain].append(value)
if problems:
    for line in problems[:10]:
        print("  " + line)
    netsim.fail("scan-sim", "the capture of %d chain flops cannot be predicted" % len(problems))
changed = sum(1 for chain in range(CHAINS) for index in range(lengths[chain])
              if expected[chain][index] != load[chain][index])
unknown_others = sorted(name for name, value in others.items() if value == logic_model.UNKNOWN)

# BROKEN COPIES
# Only SCD pins are edited, so the functional logic stays as it was.
edits = {}
if args.swap:
    chain, index = position("--swap", args.swap)
    first, second, after = chains[chain][index:index + 3]
    scan_inputs = [flops[name][0]["SCD"] for name in (first, second, after)]
    edits[first] = scan_inputs[2]
    edits[second] = scan_inputs[0]
    edits[after] = scan_inputs[1]
if args.cut:
    chain, index = position("--cut", args.cut)
    edits[chains[chain][index]] = "1'b0"
if edits:
    pieces = []
    last = 0
    for name in sorted(edits, key=lambda item: flops[item][1].start()):
        match = flops[name][1]
        net = edits[name] + (" " if edits[name].startswith("\\") else "")
        pieces.append(text[last:match.start()])
        pieces.append(re.sub(r"\.SCD\([^()]*\)", lambda _: ".SCD(%s)" % net, match.group(0)))
        last = match.end()
    pieces.append(text[last:])
    netlist = os.path.join(folder, "broken.v")
    with open(netlist, "w") as handle:
        handle.write("".join(pieces))


# CHAIN VIEW FOR THE BENCH
def vector(bits):
    padded = [0] * (longest - len(bits)) + list(reversed(bits))
    return "%d'b%s" % (longest, "".join("01x"[bit] for bit in padded))


with open(os.path.join(folder, "chains.vh"), "w") as handle:
    handle.write("localparam MAX_LENGTH = %d;\n\n" % longest)
    handle.write("function integer chain_length(input integer chain);\n  case (chain)\n")
    for chain, length in enumerate(lengths):
        handle.write("    %d: chain_length = %d;\n" % (chain, length))
    handle.write("    default: chain_length = 0;\n  endcase\nendfunction\n\n")
    handle.write("wire [MAX_LENGTH-1:0] chain_state [0:CHAINS-1];\n")
    for chain, order in enumerate(chains):
        bits = ["dut.%s .Q" % name for name in reversed(order)]
        if len(order) < longest:
            bits.insert(0, "%d'b0" % (longest - len(order)))
        handle.write("assign chain_state[%d] = {\n  %s};\n" % (chain, ",\n  ".join(bits)))

macro_buses = {}
for (instance, pin, bit), value in macro_values.items():
    macro_buses.setdefault((instance, pin), {})[bit] = value
forced = None
with open(os.path.join(folder, "capture.vh"), "w") as handle:
    handle.write("initial begin\n")
    for chain in range(CHAINS):
        handle.write("  reset_state[%d] = %s;\n" % (chain, vector([reset[name] for name in chains[chain]])))
        handle.write("  load_state[%d] = %s;\n" % (chain, vector(load[chain])))
        handle.write("  capture_state[%d] = %s;\n" % (chain, vector(expected[chain])))
    handle.write("end\n\n")
    handle.write("localparam [15:0] CAPTURE_EVT_DATA = 16'h%04x;\n" % capture_pins["evt_data"])
    for pin in ("evt_valid", "spi_sclk", "spi_cs_n", "spi_mosi"):
        handle.write("localparam CAPTURE_%s = 1'b%d;\n" % (pin.upper(), capture_pins[pin]))
    hold = []
    free = []
    for (instance, pin), bits in sorted(macro_buses.items()):
        width = max(bits) + 1
        word = "".join(str(bits[bit]) for bit in reversed(range(width)))
        target = "dut.%s .%s" % (netsim.verilog_name(instance).strip(), pin)
        hold.append("force %s = %d'b%s;" % (target, width, word))
        free.append("release %s;" % target)
    if args.force_capture:
        chain, index = position("--force-capture", args.force_capture)
        forced = chains[chain][index]
        hold.append("force dut.%s .D = 1'b%d;" % (forced, 1 - expected[chain][index]))
        free.append("release dut.%s .D;" % forced)
    for task, lines in (("hold_capture_inputs", hold), ("free_capture_inputs", free)):
        handle.write("\ntask %s;\n  begin\n%s\n  end\nendtask\n" % (
            task, "\n".join("    " + line for line in lines)))

print("scan-sim capture reference: Python evaluation of the netlist's gates from the kit's "
      "Liberty functions (%s), not Icarus; seed %d, %d of %d chain flops change at the capture, "
      "%d macro output bits held, %d flops off the chains unknown before the capture" % (
          ", ".join(os.path.basename(path) for path in logic_model.LIBERTY), args.seed, changed,
          sum(lengths), len(macro_values), len(unknown_others)))
if forced:
    print("scan-sim planted fault: D of %s forced to the wrong value at the capture clock" % forced)

# SIMULATION
files = [os.path.join(netsim.HERE, "scan_tb.v"), netlist]
files += netsim.cell_models(folder) + netsim.pad_models() + netsim.macro_models()
image = netsim.compile_bench("scan-sim", folder, "scan_tb", files, includes=[folder])
lines, log = netsim.run_bench(folder, image, "scan")
for line in (netsim.result_lines(lines, "MISMATCH")[:10] + netsim.result_lines(lines, "CAPTURE_WRONG")[:10]
             + netsim.result_lines(lines, "ERROR")[:5]):
    match = re.match(r"CAPTURE_WRONG chain (\d+) flop (\d+)", line)
    if match:
        line += " (%s)" % chains[int(match.group(1))][int(match.group(2))]
    print(line)

measured = {}
for line in netsim.result_lines(lines, "CHAIN "):
    fields = line.split()
    measured[int(fields[1])] = (int(fields[5]), int(fields[7]))
captures = {}
for line in netsim.result_lines(lines, "CAPTURE chain"):
    fields = line.split()
    captures[int(fields[2])] = int(fields[6])
shifts = netsim.result_lines(lines, "SHIFTS")
summary = "chains of %s flops, %d scan flops with %d spares" % (
    " ".join(str(length) for length in lengths), len(flops), len(spares))
if len(measured) != CHAINS or len(captures) != CHAINS or not shifts:
    netsim.fail("scan-sim", "the bench did not finish, see %s" % netsim.shown(log))
wrong = ["chain %d of %d flops measured %d long with %d shift mismatches" % (
             chain, lengths[chain], found, count)
         for chain, (found, count) in sorted(measured.items())
         if found != lengths[chain] or count]
wrong += ["chain %d captured %d flops wrong" % (chain, count)
          for chain, count in sorted(captures.items()) if count]
if wrong or "SCAN PASS" not in lines or netsim.result_lines(lines, "ERROR"):
    netsim.fail("scan-sim", "%s; %s" % ("; ".join(wrong) or "see %s" % netsim.shown(log), summary))
print("scan-sim PASS: %s, lengths measured, %s shifts at 25 MHz (zeros, a single one, 0011, "
      "a random load and its unload) matched at every flop and scan-out pad; one capture clock "
      "matched the Liberty evaluation at all %d chain flops and through the unload" % (
          summary, shifts[0].split()[1], sum(lengths)))
