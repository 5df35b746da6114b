#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim  # noqa: E402

CHAINS = 8

parser = argparse.ArgumentParser(description="Scan shift simulation of a ppmrx_chip netlist")
parser.add_argument("netlist", nargs="?", default=netsim.DEFAULT_NETLIST)
parser.add_argument("--chains", default="build/flow/reports/scan_chains.txt",
                    help="chain report of the stitching step, one 'chain instance' a line")
parser.add_argument("--build", default=netsim.DEFAULT_BUILD)
parser.add_argument("--swap", metavar="CHAIN:POSITION",
                    help="simulate a copy with flops POSITION and POSITION+1 of CHAIN swapped")
parser.add_argument("--cut", metavar="CHAIN:POSITION",
                    help="simulate a copy with the scan input of flop POSITION of CHAIN tied low")
args = parser.parse_args()

folder = netsim.build_dir(args.build, "scan")
netlist = netsim.netlist_path(args.netlist)
report = os.path.join(netsim.ROOT, args.chains)
if not os.path.isfile(report):
    netsim.fail("scan-sim", "no chain report at %s" % args.chains)

# CHAIN REPORT
# Names as the netlist writes them, escaped where needed, without the
# space that ends an escaped name.
chains = [[] for _ in range(CHAINS)]
with open(report) as handle:
    for line in handle:
        fields = line.split(None, 1)
        if len(fields) == 2:
            chains[int(fields[0])].append(netsim.verilog_name(fields[1].strip()).strip())
lengths = [len(order) for order in chains]
if min(lengths) == 0:
    netsim.fail("scan-sim", "empty chain in %s: lengths %s" % (args.chains, lengths))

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
        stitched.add(name)
spares = [name for name, (pins, match) in flops.items()
          if name not in stitched and pins.get("CLK") in tie_nets]
unstitched = [name for name in flops if name not in stitched and name not in spares]
if unstitched:
    netsim.fail("scan-sim", "%d clocked scan flops on no chain, first %s" % (len(unstitched), unstitched[0]))

# BROKEN COPIES
# Only SCD pins are edited, so the functional logic stays as it was.
edits = {}
if args.swap:
    chain, position = (int(value) for value in args.swap.split(":"))
    first, second, after = chains[chain][position:position + 3]
    scan_inputs = [flops[name][0]["SCD"] for name in (first, second, after)]
    edits[first] = scan_inputs[2]
    edits[second] = scan_inputs[0]
    edits[after] = scan_inputs[1]
if args.cut:
    chain, position = (int(value) for value in args.cut.split(":"))
    edits[chains[chain][position]] = "1'b0"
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
longest = max(lengths)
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

# SIMULATION
files = [os.path.join(netsim.HERE, "scan_tb.v"), netlist]
files += netsim.cell_models(folder) + netsim.pad_models() + netsim.macro_models()
image = netsim.compile_bench("scan-sim", folder, "scan_tb", files, includes=[folder])
lines, log = netsim.run_bench(folder, image, "scan")
for line in netsim.result_lines(lines, "MISMATCH")[:10]:
    print(line)

measured = {}
for line in netsim.result_lines(lines, "CHAIN "):
    fields = line.split()
    measured[int(fields[1])] = (int(fields[5]), int(fields[7]))
shifts = netsim.result_lines(lines, "SHIFTS")
summary = "chains of %s flops, %d scan flops with %d spares" % (
    " ".join(str(length) for length in lengths), len(flops), len(spares))
if len(measured) != CHAINS or not shifts:
    netsim.fail("scan-sim", "the bench did not finish, see %s" % os.path.relpath(log, netsim.ROOT))
wrong = ["chain %d of %d flops measured %d long with %d mismatches" % (
             chain, lengths[chain], found, count)
         for chain, (found, count) in sorted(measured.items())
         if found != lengths[chain] or count]
if wrong or "SCAN PASS" not in lines:
    netsim.fail("scan-sim", "%s; %s" % ("; ".join(wrong), summary))
print("scan-sim PASS: %s, lengths measured, %s shifts of zeros, a single one and 0011 "
      "matched at every flop and scan-out pad" % (summary, shifts[0].split()[1]))
