#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim  # noqa: E402

# BIST_STATUS fail bit of each macro
MACRO_BITS = {"a0": 0, "a1": 1, "a2": 2, "a3": 3, "b0": 4, "b1": 5,
              "c0": 6, "c1": 7, "hist": 8, "out": 9}

parser = argparse.ArgumentParser(description="Memory BIST over SPI on a ppmrx_chip netlist")
parser.add_argument("netlist", nargs="?", default=netsim.DEFAULT_NETLIST)
parser.add_argument("--build", default=netsim.DEFAULT_BUILD)
parser.add_argument("--fault", metavar="MACRO:BIT",
                    help="hold data output BIT of a macro (a0 to a3, b0, b1, c0, c1, hist, out) at 1")
args = parser.parse_args()

folder = netsim.build_dir(args.build, "bist")
netlist = netsim.netlist_path(args.netlist)

with open(os.path.join(folder, "fault.vh"), "w") as handle:
    if args.fault:
        macro, bit = args.fault.split(":")
        if macro not in MACRO_BITS:
            netsim.fail("bist-sim", "unknown macro %s" % macro)
        instance = netsim.verilog_name("u_core.u_%s.u_macro" % macro)
        handle.write("initial force dut.%s.A_DOUT[%d] = 1'b1;\n" % (instance, int(bit)))

files = [os.path.join(netsim.HERE, "bist_tb.v"), netlist]
files += netsim.cell_models(folder) + netsim.pad_models() + netsim.macro_models()
image = netsim.compile_bench("bist-sim", folder, "bist_tb", files, includes=[folder])
lines, log = netsim.run_bench(folder, image, "bist")
for line in netsim.result_lines(lines, "ERROR")[:10]:
    print(line)

status = netsim.result_lines(lines, "BIST_STATUS")
if not status:
    netsim.fail("bist-sim", "the bench did not finish, see %s" % os.path.relpath(log, netsim.ROOT))
fields = status[0].replace(",", "").split()
word = int(fields[1], 16)
failing = [name for name, bit in MACRO_BITS.items() if word >> bit & 1]
summary = "BIST_STATUS 0x%04x by core cycle %s, failing macros: %s" % (
    word, fields[5], " ".join(failing) if failing else "none")
if "BIST PASS" not in lines:
    netsim.fail("bist-sim", "%s; see %s" % (summary, os.path.relpath(log, netsim.ROOT)))
print("bist-sim PASS: %s (10 macros, kit SRAM models)" % summary)
