#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim  # noqa: E402

netsim.guard("bist-sim")

# BIST_STATUS fail bit of each macro
MACRO_BITS = {"a0": 0, "a1": 1, "a2": 2, "a3": 3, "b0": 4, "b1": 5,
              "c0": 6, "c1": 7, "hist": 8, "out": 9}
CORE_MODELS = {"1P": ("SRAM_1P_behavioral_bm_bist", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               "2P": ("SRAM_2P_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")}

parser = argparse.ArgumentParser(description="Memory BIST over SPI on a ppmrx_chip netlist")
parser.add_argument("netlist", nargs="?", default=netsim.DEFAULT_NETLIST)
parser.add_argument("--build", default=netsim.DEFAULT_BUILD)
parser.add_argument("--fault", metavar="MACRO:ADDRESS:BIT[:VALUE[:KIND]]",
                    help="plant a fault in the SRAM model of one macro (a0 to a3, b0, b1, c0, c1, hist, "
                         "out): KIND cell (the default) is a memory cell stuck at VALUE (default 1) on "
                         "every access; read_b is port B's read data bit stuck at VALUE at that address "
                         "(two-port macros), with the cell itself sound; write_a loses every port A write "
                         "of VALUE into that cell, which keeps its old value, while a read in the same "
                         "cycle returns the written word as the kit's model does")
parser.add_argument("--rtl", metavar="ROOT", nargs="?", const=netsim.ROOT,
                    help="simulate the RTL that design.json lists, read under ROOT (the project's root by "
                         "default, or a patched copy of it), in place of a netlist")
args = parser.parse_args()

folder = netsim.build_dir(args.build, "bist")

# MACRO INSTANCES
if args.rtl:
    # wrapper instances in the core, and the macro inside each wrapper
    import json
    with open(os.path.join(netsim.ROOT, "design.json")) as handle:
        design_files = [os.path.join(args.rtl, name) for name in json.load(handle)["files"]]
    for path in design_files:
        if not os.path.exists(path):
            netsim.fail("bist-sim", "no RTL file %s" % path)
    wrappers = {}
    core = ""
    for path in design_files:
        with open(path) as handle:
            code = handle.read()
        module = re.search(r"^\s*module\s+(\w+)", code, re.M)
        inner = re.search(r"^\s*(RM_IHPSG13_\w+)\s+u_macro\b", code, re.M)
        if module and inner:
            wrappers[module.group(1)] = inner.group(1)
        if module and module.group(1) == "ppmrx_core":
            core = code
    found = dict((name, wrappers[wrapper]) for wrapper, name in re.findall(
        r"^\s*(sram_\w+)\s+u_(\w+)\s*\(", core, re.M) if wrapper in wrappers)
    netlist = None
else:
    netlist = netsim.netlist_path(args.netlist, "bist-sim")
    with open(netlist) as handle:
        text = handle.read()
    found = dict((name, cell) for cell, name in re.findall(
        r"^\s*(RM_IHPSG13_\w+)\s+\\u_core\.u_(\w+)\.u_macro\s", text, re.M))
if sorted(found) != sorted(MACRO_BITS):
    netsim.fail("bist-sim", "macros in the netlist are %s, expected %s" % (
        " ".join(sorted(found)) or "none", " ".join(sorted(MACRO_BITS))))
for name, cell in sorted(found.items()):
    if cell not in netsim.MACROS:
        netsim.fail("bist-sim", "macro %s is %s, which has no model in the list" % (name, cell))


def macro_size(cell):
    match = re.match(r"RM_IHPSG13_(1P|2P)_(\d+)x(\d+)_", cell)
    return match.group(1), int(match.group(2)), int(match.group(3))


# PLANTED FAULT
# A copy of the kit's behavioural core in the build folder gets a stuck
# cell, enabled for one macro instance by defparam. Every write and read of
# the array passes through it.
files = [os.path.join(netsim.HERE, "bist_tb.v")] + (design_files if args.rtl else [netlist])
files += netsim.cell_models(folder) + netsim.pad_models()
macro_files = netsim.macro_models()
fault = None
with open(os.path.join(folder, "fault.vh"), "w") as handle:
    if args.fault:
        match = re.fullmatch(r"(\w+):(\d+):(\d+)(?::([01])(?::(cell|read_b|write_a))?)?", args.fault)
        if not match or match.group(1) not in MACRO_BITS:
            netsim.fail("bist-sim", "--fault takes MACRO:ADDRESS:BIT[:VALUE[:KIND]] with a macro of %s and a "
                        "kind of cell, read_b or write_a, not %s" % (" ".join(MACRO_BITS), args.fault))
        macro, address, bit = match.group(1), int(match.group(2)), int(match.group(3))
        value = int(match.group(4) or 1)
        kind = match.group(5) or "cell"
        ports, words, width = macro_size(found[macro])
        if address >= words or bit >= width:
            netsim.fail("bist-sim", "%s has %d words of %d bits, no cell %d:%d" % (macro, words, width, address, bit))
        if kind == "read_b" and ports != "2P":
            netsim.fail("bist-sim", "%s has no port B" % macro)
        module, source = CORE_MODELS[ports]
        with open(os.path.join(netsim.SRAM, source)) as model:
            code = model.read()
        if kind == "cell":
            # every write and read of the array
            code, count = re.subn(r"^(\s*)((?:dr_\w+|memory\[\w+\]|mem_arr\[\w+\])\s*<=\s*)(.*\b(?:memory|mem_arr)\[(\w+)\].*);",
                                  r"\1\2stuck_cell(\4, \3);", code, flags=re.M)
            expected_count = 3 if ports == "1P" else 6
        elif kind == "read_b":
            # the two assignments of port B's read data
            code, count = re.subn(r"^(\s*)(dr_b_r\s*<=\s*)(.*\bmem_arr\[(\w+)\].*);",
                                  r"\1\2stuck_cell(\4, \3);", code, flags=re.M)
            expected_count = 2
        else:
            # the one write of the array through port A
            address_name = "ADDR_MUX" if ports == "1P" else "A_ADDR_MUX"
            code, count = re.subn(r"^(\s*)((memory|mem_arr)\[%s\])(\s*<=\s*)(.*);" % address_name,
                                  r"\1\2\4lost_write(%s, \2, \5);" % address_name, code, flags=re.M)
            expected_count = 1
        if count != expected_count:
            netsim.fail("bist-sim", "found %d array accesses of kind %s in %s, expected %d" % (
                count, kind, source, expected_count))
        hook = ("parameter FAULT_ADDRESS = -1;\nparameter FAULT_BIT = 0;\nparameter FAULT_VALUE = 1;\n\n"
                "function [P_DATA_WIDTH-1:0] stuck_cell(input [P_ADDR_WIDTH-1:0] address, "
                "input [P_DATA_WIDTH-1:0] word);\n  begin\n    stuck_cell = word;\n"
                "    if (FAULT_ADDRESS >= 0 && address == FAULT_ADDRESS)\n"
                "      stuck_cell[FAULT_BIT] = FAULT_VALUE;\n  end\nendfunction\n\n"
                "function [P_DATA_WIDTH-1:0] lost_write(input [P_ADDR_WIDTH-1:0] address, "
                "input [P_DATA_WIDTH-1:0] old, input [P_DATA_WIDTH-1:0] word);\n  begin\n    lost_write = word;\n"
                "    if (FAULT_ADDRESS >= 0 && address == FAULT_ADDRESS && word[FAULT_BIT] === FAULT_VALUE)\n"
                "      lost_write[FAULT_BIT] = old[FAULT_BIT];\n  end\nendfunction\n\n")
        code, count = re.subn(r"^(always\s*@)", lambda found_always: hook + found_always.group(1), code,
                              count=1, flags=re.M)
        if count != 1:
            netsim.fail("bist-sim", "no always block in %s" % source)
        patched = os.path.join(folder, "stuck_" + source)
        with open(patched, "w") as model:
            model.write(code)
        macro_files = [patched if os.path.basename(path) == source else path for path in macro_files]
        if args.rtl:
            instance = "dut.u_core.u_%s.u_macro.i_%s" % (macro, module)
        else:
            instance = "dut.%s.i_%s" % (netsim.verilog_name("u_core.u_%s.u_macro" % macro), module)
        for name, setting in (("FAULT_ADDRESS", address), ("FAULT_BIT", bit), ("FAULT_VALUE", value)):
            handle.write("defparam %s.%s = %d;\n" % (instance, name, setting))
        fault = macro
        what = {"cell": "cell %d bit %d stuck at %d",
                "read_b": "port B read data at address %d bit %d stuck at %d",
                "write_a": "cell %d bit %d losing every port A write of %d"}[kind] % (address, bit, value)
        print("bist-sim planted fault: %s of %s (%s) in a copy of %s" % (what, macro, found[macro], source))

models = sorted(set(cell for cell in found.values()))
cores = sorted(set(CORE_MODELS[macro_size(cell)[0]][1] for cell in models))
print("bist-sim SRAM models: %s with %s from %s, -DFUNCTIONAL, behavioural without timing" % (
    ", ".join(models), ", ".join(cores), netsim.SRAM))
print("bist-sim design: %s" % ("RTL under %s" % args.rtl if args.rtl else netsim.shown(netlist)))

files += macro_files
image = netsim.compile_bench("bist-sim", folder, "bist_tb", files, includes=[folder])
lines, log = netsim.run_bench(folder, image, "bist")
for line in netsim.result_lines(lines, "ERROR")[:10]:
    print(line)

status = netsim.result_lines(lines, "BIST_STATUS")
if not status:
    netsim.fail("bist-sim", "the bench did not finish, see %s" % netsim.shown(log))
fields = status[0].replace(",", "").split()
if not re.fullmatch(r"[0-9a-fA-F]{4}", fields[1]):
    netsim.fail("bist-sim", "BIST_STATUS read %s, see %s" % (fields[1], netsim.shown(log)))
word = int(fields[1], 16)
failing = [name for name, bit in MACRO_BITS.items() if word >> bit & 1]
if fault:
    print("bist-sim fault %s: BIST_STATUS flags %s" % (
        "located in %s alone" % fault if failing == [fault] else "NOT located in %s alone" % fault,
        " ".join(failing) or "no macro"))
summary = "BIST_STATUS 0x%04x by core cycle %s (estimate, behavioural SRAM models), failing macros: %s" % (
    word, fields[5], " ".join(failing) if failing else "none")
if "BIST PASS" not in lines:
    netsim.fail("bist-sim", "%s; see %s" % (summary, netsim.shown(log)))
print("bist-sim PASS: %s, all %d macros pass" % (summary, len(found)))
