#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim  # noqa: E402

netsim.guard("xsim")

parser = argparse.ArgumentParser(description="Four-state check of the outputs after reset, RTL and netlist")
parser.add_argument("netlist", nargs="?", default=netsim.DEFAULT_NETLIST)
parser.add_argument("--build", default=netsim.DEFAULT_BUILD)
parser.add_argument("--only", choices=["rtl", "netlist"], help="run one view alone")
parser.add_argument("--force-x", metavar="PORT",
                    choices=["out_clk", "out_valid", "out_frame", "spi_miso", "irq", "lock"],
                    help="drive X into the pad of an output: %(choices)s")
args = parser.parse_args()

folder = netsim.build_dir(args.build, "xsim")
models = netsim.cell_models(folder) + netsim.pad_models() + netsim.macro_models()
bench = os.path.join(netsim.HERE, "xsim_tb.v")
views = []
if args.only != "netlist":
    views.append(("rtl", netsim.rtl_files()))
if args.only != "rtl":
    views.append(("netlist", [netsim.netlist_path(args.netlist, "xsim")]))

plusargs = ["+force_x=%s" % args.force_x] if args.force_x else []
results = []
failed = False
for view, design in views:
    view_folder = netsim.build_dir(os.path.join(args.build, "xsim"), view)
    image = netsim.compile_bench("xsim", view_folder, "xsim_tb", [bench] + design + models)
    lines, log = netsim.run_bench(view_folder, image, "xsim", plusargs)
    for line in (netsim.result_lines(lines, "UNKNOWN") + netsim.result_lines(lines, "ERROR"))[:5]:
        print("%s: %s" % (view, line))
    counts = netsim.result_lines(lines, "SAMPLES")
    if not counts:
        results.append("%s did not finish (%s)" % (view, netsim.shown(log)))
        failed = True
        continue
    fields = counts[0].split()
    results.append("%s %s unknown in %s samples" % (view, fields[3], fields[1]))
    if "XSIM PASS" not in lines or netsim.result_lines(lines, "ERROR"):
        failed = True

summary = "; ".join(results)
if failed:
    netsim.fail("xsim", summary)
print("xsim PASS: %s (14 outputs, 50 ns reset, 3000 cycles with SPI and random events)" % summary)
