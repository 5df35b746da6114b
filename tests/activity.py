#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "model"))

import channel  # noqa: E402
import gen_cases  # noqa: E402
import ppmrx_model as model  # noqa: E402

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
UNITS = ["u_evt_intake", "u_slot_binner", "u_phase_histogram"]
CORE_SCOPE = "activity_trace.bench.dut.u_core"

MACROS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
]

# STREAMS
# name, stream kind, background photons in 20 ns. The committed workload is
# taken as it is. The others are the workload's frames and signal under
# another front end or background.
RUNS = [
    ("W1", "channel", 0.04, "previous workload, 10 ns dead time"),
    ("W2", "workload", None, "workload as committed"),
    ("W3", "channel", 5.5, "10 ns dead time"),
    ("W4", "photons", 5.5, "every photon"),
]

# Functional pad models. The kit's models drive their pad ports as inouts,
# which Verilator refuses on a port that the top declares an input.
PADS = """`timescale 1ns/1ps
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (output pad, input c2p);
  assign pad = c2p;
endmodule
""" + "".join("module sg13g2_IOPad%s ();\nendmodule\n" % name
              for name in ("IOVdd", "IOVss", "Vdd", "Vss", "Analog"))

WRAPPER = """`timescale 1ns/1ps
module activity_trace;
  ppmrx_tb bench ();
  real from_ns;
  real to_ns;
  initial begin
    if (!$value$plusargs("from_ns=%f", from_ns))
      $fatal(1, "no +from_ns");
    if (!$value$plusargs("to_ns=%f", to_ns))
      $fatal(1, "no +to_ns");
    #(from_ns);
    $dumpfile("activity.vcd");
    $dumpvars(0, bench.dut.u_core.u_evt_intake);
    $dumpvars(0, bench.dut.u_core.u_slot_binner);
    $dumpvars(0, bench.dut.u_core.u_phase_histogram);
    #(to_ns - from_ns);
    $display("ACTIVITY WINDOW END %0.1f ns", $realtime);
    $dumpflush;
    $finish;
  end
endmodule
"""


def fail(message):
    print("activity: FAIL: %s" % message)
    sys.exit(1)


# CASE FILES
def write_case(folder, kind, background):
    cases = os.path.join(folder, "tests", "cases")
    os.makedirs(cases, exist_ok=True)
    if kind == "workload":
        for suffix in ("cfg", "evt", "exp"):
            source = os.path.join(ROOT, "tests", "cases", "workload." + suffix)
            if not os.path.exists(source):
                fail("missing %s" % source)
            shutil.copy(source, os.path.join(cases, "workload." + suffix))
        return None
    workload = next(spec for spec in gen_cases.RUNS if spec["name"] == "workload")
    spec = dict(gen_cases.RUN_DEFAULTS, **workload)
    spec.update(stream=kind, background=background)
    modes = [(spec["order"], spec["width"])] * spec["frames"]
    if kind == "channel":
        stream = channel.make_stream(spec["seed"], modes, spec["signal"], background,
                                     phase=spec["phase"], start_share=spec["start_share"],
                                     fill=True)
    else:
        stream = gen_cases.photon_stream(spec, modes)
    die = gen_cases.receive(spec, stream, [])
    expected = die.output_bytes()
    words = [model.mode_word(spec["order"], spec["width"]), spec["iter_max"], spec["dead_time"],
             spec["sync"], spec["hist_window"], spec["control"], spec["metric_set"],
             len(stream.events), len(expected), 0, 0]
    words += [0] * (32 - len(words))
    base = os.path.join(cases, "workload")
    gen_cases.write_hex(base + ".cfg", words, 4)
    lines = []
    previous = 0
    for cycle, data in stream.events:
        lines.append(((cycle - previous) << 16) | data)
        previous = cycle
    gen_cases.write_hex(base + ".evt", lines, 8)
    gen_cases.write_hex(base + ".exp", expected, 3)
    return stream


def photon_share(folder):
    with open(os.path.join(folder, "tests", "cases", "workload.evt")) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    return sum(1 for word in words if not word & 0x8000) / len(words), len(words)


# BUILD
def build(folder, threads):
    if shutil.which("verilator") is None:
        fail("verilator not found")
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    os.makedirs(folder, exist_ok=True)
    wrapper = os.path.join(folder, "activity_trace.sv")
    with open(wrapper, "w") as handle:
        handle.write(WRAPPER)
    sram = os.path.join(KIT, "sg13g2_sram", "verilog")
    models = [os.path.join(sram, name + ".v") for name in MACROS]
    models += [os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
               os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
               os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")]
    for model_file in models:
        if not os.path.exists(model_file):
            fail("missing %s" % model_file)
    pads = os.path.join(folder, "pads.v")
    with open(pads, "w") as handle:
        handle.write(PADS)
    models.append(pads)
    files = [os.path.join(ROOT, name) for name in design["files"] + design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "--trace", "--timescale", "1ns/1ps",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "activity_trace", "-j", str(threads),
               "--Mdir", os.path.join(folder, "obj"), "-o", "activity_sim"] + models + files + [wrapper]
    with open(os.path.join(folder, "build.log"), "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT) != 0:
            fail("verilator build failed, log in %s" % os.path.join(folder, "build.log"))
    return os.path.join(folder, "obj", "activity_sim")


def simulate(binary, folder, from_ns, to_ns, period_ns, timeout):
    vcd = os.path.join(folder, "activity.vcd")
    if os.path.exists(vcd):
        os.remove(vcd)
    command = [binary, "+test=workload", "+from_ns=%g" % from_ns, "+to_ns=%g" % to_ns,
               "+period_ns=%g" % period_ns]
    with open(os.path.join(folder, "sim.log"), "w") as log:
        try:
            status = subprocess.call(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                     timeout=timeout)
        except subprocess.TimeoutExpired:
            return "timed out after %d s" % timeout
    with open(os.path.join(folder, "sim.log")) as log:
        text = log.read()
    if status != 0:
        return "simulation exited with %d, log in %s" % (status, log.name)
    if "ACTIVITY WINDOW END" not in text:
        return "the bench ended before the window closed, log in %s" % log.name
    return None


# VCD TOGGLES
# Bits that change between the first and the last time of the window. An
# identifier code that the VCD shares between aliased signals is counted
# once per unit, and its initial values at the dump start are not toggles.
def count_toggles(path, from_ns, to_ns):
    if not os.path.exists(path):
        fail("missing %s" % path)
    codes = {unit: set() for unit in UNITS}
    widths = {}
    scope = []
    values = {}
    toggles = {}
    now = None
    scale_ns = None
    last_time = None
    with open(path) as handle:
        header = True
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if header:
                if words[0] == "$timescale":
                    text = " ".join(words[1:]) if len(words) > 1 else next(handle).strip()
                    text = text.replace("$end", "").strip()
                    scale_ns = timescale_ns(text, path, number)
                elif words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    name = ".".join(scope)
                    for unit in UNITS:
                        if name == CORE_SCOPE + "." + unit or name.startswith(CORE_SCOPE + "." + unit + "."):
                            codes[unit].add(words[3])
                            widths[words[3]] = int(words[2])
                elif words[0] == "$enddefinitions":
                    header = False
                    if scale_ns is None:
                        fail("%s has no timescale" % path)
                continue
            first = line[0]
            if first == "#":
                now = int(line[1:]) * scale_ns
                last_time = now
            elif first in "01xzXZ":
                change(values, toggles, line[1:].strip(), line[0], now, from_ns, to_ns)
            elif first in "bB":
                if len(words) != 2:
                    fail("%s line %d not read: %s" % (path, number, line.strip()))
                change(values, toggles, words[1], words[0][1:], now, from_ns, to_ns)
            elif first in "rR":
                continue
            elif words[0] in ("$dumpvars", "$end", "$dumpon", "$dumpoff", "$dumpall"):
                continue
            else:
                fail("%s line %d not read: %s" % (path, number, line.strip()))
    if last_time is None or last_time < to_ns:
        fail("%s ends at %s ns, before the window end at %g ns" % (path, last_time, to_ns))
    result = {}
    for unit in UNITS:
        if not codes[unit]:
            fail("no signal of %s in %s" % (unit, path))
        result[unit] = (sum(toggles.get(code, 0) for code in codes[unit]), len(codes[unit]),
                        sum(widths[code] for code in codes[unit]))
    return result


def timescale_ns(text, path, number):
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    digits = text.rstrip("munpfs")
    unit = text[len(digits):]
    if unit not in units or not digits.strip().isdigit():
        fail("%s line %d: timescale %r not read" % (path, number, text))
    return int(digits) * units[unit]


def change(values, toggles, code, value, now, from_ns, to_ns):
    value = value.lower()
    previous = values.get(code)
    values[code] = value
    if previous is None or now is None or now <= from_ns or now > to_ns:
        return
    width = max(len(previous), len(value))
    previous = previous.rjust(width, "x" if previous[0] == "x" else "0")
    value = value.rjust(width, "x" if value[0] == "x" else "0")
    toggles[code] = toggles.get(code, 0) + sum(1 for a, b in zip(previous, value) if a != b)


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "activity"))
    parser.add_argument("--from-us", type=float, default=280.0)
    parser.add_argument("--to-us", type=float, default=480.0)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--runs", nargs="*", help="names of the runs to make, default all")
    parser.add_argument("--vcd", help="count an existing VCD of the three units, and run nothing")
    args = parser.parse_args()
    from_ns = args.from_us * 1000.0
    to_ns = args.to_us * 1000.0
    window = to_ns - from_ns

    if args.vcd:
        for unit, (count, signals, bits) in count_toggles(args.vcd, from_ns, to_ns).items():
            print("%-18s %6.2f toggles/ns  (%d toggles, %d signals, %d bits)"
                  % (unit, count / window, count, signals, bits))
        return

    runs = [run for run in RUNS if not args.runs or run[0] in args.runs]
    if not runs:
        fail("no run named %s" % args.runs)
    period_ns = json.load(open(os.path.join(ROOT, "design.json")))["clocks"][0]["period_ns"]
    start = time.time()
    binary = build(args.build, args.threads)
    print("built in %.0f s" % (time.time() - start))

    folders = {}
    for name, kind, background, _ in runs:
        folders[name] = os.path.join(args.build, name)
        write_case(folders[name], kind, background)

    def one(run):
        return simulate(binary, folders[run[0]], from_ns, to_ns, period_ns, args.timeout)

    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        problems = list(pool.map(one, runs))
    for run, problem in zip(runs, problems):
        if problem:
            fail("%s: %s" % (run[0], problem))

    # table
    print("window %g to %g us, toggles/ns of every traced bit below each unit" % (args.from_us, args.to_us))
    print("%-4s %-52s %8s %7s %s" % ("run", "stream", "photons", "events",
                                     " ".join("%18s" % unit for unit in UNITS)))
    for name, kind, background, label in runs:
        counts = count_toggles(os.path.join(folders[name], "activity.vcd"), from_ns, to_ns)
        share, events = photon_share(folders[name])
        text = label if background is None else "%s, %g in 20 ns" % (label, background)
        print("%-4s %-52s %7.1f%% %7d %s" % (name, text, 100.0 * share, events,
                                            " ".join("%18.2f" % (counts[unit][0] / window)
                                                     for unit in UNITS)))
    print("activity: %d runs in %.0f s" % (len(runs), time.time() - start))


if __name__ == "__main__":
    main()
