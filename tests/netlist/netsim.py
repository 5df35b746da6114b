import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join(ROOT, "tests", "netlist")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM = os.path.join(KIT, "sg13g2_sram", "verilog")
MACROS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
]
DEFAULT_NETLIST = "build/flow/final.v"
DEFAULT_BUILD = "build/netsim"
CLOCK_TO_Q_NS = "0.1"


def build_dir(path, name):
    folder = os.path.join(ROOT, path, name)
    os.makedirs(folder, exist_ok=True)
    return folder


# CELL MODELS
# The kit's flops and latches switch Q with no delay. In a netlist, a flop on
# a buffered clock then samples a neighbour's new Q in the same time step, so
# a copy in the build folder gives every flop and latch output 100 ps.
def cell_models(folder):
    source = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
    target = os.path.join(folder, "sg13g2_stdcell_q_delay.v")
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(r"\bbuf \((Q|Q_N), ", r"buf #(%s) (\1, " % CLOCK_TO_Q_NS, text)
    if count < 20:
        fail("models", "only %d flop outputs found in %s" % (count, source))
    with open(target, "w") as handle:
        handle.write(text)
    return [target, os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")]


def pad_models():
    return [os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v"),
            os.path.join(HERE, "bondpad_70x70.v")]


def macro_models():
    files = [os.path.join(SRAM, name + ".v") for name in MACROS]
    files.append(os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    files.append(os.path.join(SRAM, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
    return files


def rtl_files():
    import json
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    return [os.path.join(ROOT, name) for name in design["files"]]


# ICARUS
REPORTED = []


def simulator(name):
    try:
        result = subprocess.run(["iverilog", "-V"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                universal_newlines=True)
    except OSError as error:
        fail(name, "cannot run iverilog: %s" % error)
    return result.stdout.splitlines()[0] if result.stdout else "unknown iverilog"


def compile_bench(name, folder, top, files, includes=()):
    if not REPORTED:
        print("%s simulator: %s" % (name, simulator(name)))
        REPORTED.append(name)
    image = os.path.join(folder, top + ".vvp")
    log = os.path.join(folder, top + ".build.log")
    command = ["iverilog", "-g2005-sv", "-DFUNCTIONAL", "-o", image, "-s", top]
    for path in includes:
        command += ["-I", path]
    command += files
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            errors = [line for line in handle if "error" in line.lower()]
        sys.stdout.write("".join(errors[:5]))
        fail(name, "Icarus build of %s failed with %d errors, see %s" % (
            top, len(errors), shown(log)))
    return image


# A run that hangs fails after TIMEOUT_S instead of holding make
TIMEOUT_S = 1200


def run_bench(folder, image, name, plusargs=()):
    log = os.path.join(folder, name + ".log")
    with open(log, "w") as handle:
        try:
            subprocess.run(["vvp", "-n", image] + list(plusargs), stdout=handle,
                           stderr=subprocess.STDOUT, cwd=folder, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            fail(name, "vvp did not finish in %d s, see %s" % (TIMEOUT_S, shown(log)))
    with open(log) as handle:
        return handle.read().splitlines(), log


def result_lines(lines, prefix):
    return [line for line in lines if line.startswith(prefix)]


def fail(name, detail):
    print("%s FAIL: %s" % (name, detail))
    sys.exit(1)


# A crash of a script must still end in its FAIL line
def guard(name):
    def report(kind, value, trace):
        sys.__excepthook__(kind, value, trace)
        print("%s FAIL: %s: %s" % (name, kind.__name__, value))
        sys.exit(1)
    sys.excepthook = report


def shown(path):
    inside = os.path.relpath(path, ROOT)
    return path if inside.startswith("..") else inside


def netlist_path(path, name="netlist"):
    full = os.path.join(ROOT, path)
    if not os.path.isfile(full):
        fail(name, "%s does not exist" % path)
    return full


# NETLIST READING
# Instances of a flat netlist written by OpenROAD: cell, name and pin to net.
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def instances(text, cell_pattern):
    wanted = re.compile(cell_pattern)
    for match in INSTANCE.finditer(text):
        if wanted.match(match.group(1)):
            pins = dict(PIN.findall(match.group(3)))
            yield match.group(1), match.group(2).strip(), pins, match


# Escaped names keep the space that ends them
def verilog_name(name):
    name = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return "\\" + name + " "
