#!/usr/bin/env python3
"""Writes the simulation model of the two-port 512x32 macro (B0 and B1) with
a fault hook, for the bench's BIST run with a planted fault.

The output is the kit's own model of RM_IHPSG13_2P_512x32_c2_bm_bist with its
behavioural core (-DFUNCTIONAL), read from the kit at build time and written
into the build folder; nothing of the kit is committed. Three changes are
made, and the script stops if the kit's text does not have the places it
expects:

* the core module is renamed (so that the kit's core stays for the 256x32
  two-port macro), with the wrapper's instances following it;
* every read of the array into dr_a_r and dr_b_r, and both array writes,
  pass through two functions;
* an initial block reads the plusarg +sram_fault_<macro>=ADDRESS:BIT:VALUE:KIND,
  where <macro> is the path segment before ".u_macro" without "u_" (b0 or b1).

KIND (as in tests/netlist/bist_sim.py): cell is a memory cell stuck at VALUE
on every access; read_b is port B's read data bit stuck at VALUE at that
address, with the cell itself sound; write_a loses every port A write of
VALUE into that cell, which keeps its old value (a read in the same cycle
returns the written word, as the kit's model does). With no plusarg both
functions return their input unchanged, so the model is the kit's.

Usage: sram_fault_model.py OUTPUT [--core FILE] [--wrapper FILE]
"""
import argparse
import os
import re
import sys

MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
CORE = "SRAM_2P_behavioral_bm_bist"
FAULT_CORE = "SRAM_2P_fault_bm_bist"
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")

parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
parser.add_argument("output")
parser.add_argument("--core", default=os.path.join(SRAM, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
parser.add_argument("--wrapper", default=os.path.join(SRAM, MACRO + ".v"))
args = parser.parse_args()


def fail(text):
    print("sram-fault-model: FAIL %s" % text)
    sys.exit(1)


for path in (args.core, args.wrapper):
    if not os.path.exists(path):
        fail("no file %s" % path)
with open(args.wrapper) as handle:
    wrapper = handle.read()
with open(args.core) as handle:
    core = handle.read()

# WRAPPER: its core instances (functional and timing branches)
wrapper, count = re.subn(r"^(\s*)%s(\s*#\s*\()" % CORE, r"\g<1>%s\2" % FAULT_CORE, wrapper, flags=re.M)
if count != 2:
    fail("found %d instances of %s in %s, expected 2" % (count, CORE, args.wrapper))
if len(re.findall(r"^\s*module\s+%s\b" % MACRO, wrapper, re.M)) != 1:
    fail("no module %s in %s" % (MACRO, args.wrapper))

# CORE: module name
core, count = re.subn(r"^(\s*module\s+)%s\b" % CORE, r"\g<1>%s" % FAULT_CORE, core, flags=re.M)
if count != 1:
    fail("found %d modules %s in %s, expected 1" % (count, CORE, args.core))

# CORE: array reads into the read registers, and array writes
edits = [
    (r"^(\s*)(dr_a_r\s*<=\s*)(.*\bmem_arr\[A_ADDR_MUX\].*);", r"\1\2fault_read(1'b0, A_ADDR_MUX, \3);", 2),
    (r"^(\s*)(dr_b_r\s*<=\s*)(.*\bmem_arr\[B_ADDR_MUX\].*);", r"\1\2fault_read(1'b1, B_ADDR_MUX, \3);", 2),
    (r"^(\s*)(mem_arr\[A_ADDR_MUX\]\s*<=\s*)(.*);",
     r"\1\2fault_write(1'b1, A_ADDR_MUX, mem_arr[A_ADDR_MUX], \3);", 1),
    (r"^(\s*)(mem_arr\[B_ADDR_MUX\]\s*<=\s*)(.*);",
     r"\1\2fault_write(1'b0, B_ADDR_MUX, mem_arr[B_ADDR_MUX], \3);", 1),
]
for pattern, replacement, expected in edits:
    core, count = re.subn(pattern, replacement, core, flags=re.M)
    if count != expected:
        fail("found %d places for %r in %s, expected %d" % (count, pattern, args.core, expected))

HOOK = r"""
// FAULT HOOK (tb/sram_fault_model.py)
// +sram_fault_<macro>=ADDRESS:BIT:VALUE:KIND, KIND cell, read_b or write_a
integer fault_address = -1;
integer fault_bit = 0;
integer fault_value = 1;
integer fault_kind = 0;
initial begin : fault_setup
  string path;
  string tag;
  string spec;
  string kind;
  integer at;
  integer from;
  path = $sformatf("%m");
  at = -1;
  for (integer i = 0; i + 8 <= path.len(); i++)
    if (path.substr(i, i + 7) == ".u_macro")
      at = i;
  from = at - 1;
  while (from > 0 && path.substr(from - 1, from - 1) != ".")
    from--;
  tag = (at > 0) ? path.substr(from, at - 1) : "";
  if (tag.len() > 1 && tag.substr(0, 0) == "\\")
    tag = tag.substr(1, tag.len() - 1);
  if (tag.len() > 2 && tag.substr(0, 1) == "u_")
    tag = tag.substr(2, tag.len() - 1);
  if ($value$plusargs({"sram_fault_", tag, "=%s"}, spec)) begin
    if ($sscanf(spec, "%d:%d:%d:%s", fault_address, fault_bit, fault_value, kind) != 4)
      $fatal(1, "sram_fault_%s=%s: expected ADDRESS:BIT:VALUE:KIND", tag, spec);
    case (kind)
      "cell":    fault_kind = 1;
      "read_b":  fault_kind = 2;
      "write_a": fault_kind = 3;
      default:   $fatal(1, "sram_fault_%s: no fault kind %s", tag, kind);
    endcase
    if (fault_address < 0 || fault_address >= P_ADDR_COUNT || fault_bit < 0 || fault_bit >= P_DATA_WIDTH)
      $fatal(1, "sram_fault_%s: no cell %0d:%0d", tag, fault_address, fault_bit);
    $display("note: SRAM fault planted in %s: %s at address %0d bit %0d, value %0d", path, kind,
             fault_address, fault_bit, fault_value);
  end
end

function [P_DATA_WIDTH-1:0] fault_read(input port_b, input [P_ADDR_WIDTH-1:0] address,
                                       input [P_DATA_WIDTH-1:0] word);
  begin
    fault_read = word;
    if ((fault_kind == 1 || (fault_kind == 2 && port_b)) && address == fault_address[P_ADDR_WIDTH-1:0])
      fault_read[fault_bit] = fault_value[0];
  end
endfunction

function [P_DATA_WIDTH-1:0] fault_write(input port_a, input [P_ADDR_WIDTH-1:0] address,
                                        input [P_DATA_WIDTH-1:0] old, input [P_DATA_WIDTH-1:0] word);
  begin
    fault_write = word;
    if (fault_kind == 1 && address == fault_address[P_ADDR_WIDTH-1:0])
      fault_write[fault_bit] = fault_value[0];
    if (fault_kind == 3 && port_a && address == fault_address[P_ADDR_WIDTH-1:0]
        && word[fault_bit] === fault_value[0])
      fault_write[fault_bit] = old[fault_bit];
  end
endfunction

"""
core, count = re.subn(r"^(always\s*@)", lambda found: HOOK + found.group(1), core, count=1, flags=re.M)
if count != 1:
    fail("no always block in %s" % args.core)

header = ("// GENERATED by tb/sram_fault_model.py from the kit's %s and %s\n"
          "// (the kit's model with a fault hook; see the script). Not committed.\n\n" % (
              os.path.basename(args.wrapper), os.path.basename(args.core)))
text = header + wrapper + "\n" + core
os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
old = None
if os.path.exists(args.output):
    with open(args.output) as handle:
        old = handle.read()
if old != text:
    with open(args.output, "w") as handle:
        handle.write(text)
print("sram-fault-model: %s written from %s with %s" % (args.output, args.wrapper, args.core))
