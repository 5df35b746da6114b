#!/usr/bin/env python3
"""Hand-off timing views: each corner is its own.

Reads the folder that `make views` writes and checks, for the slow, typical
and fast corners:
  - the Liberty model exists, its library is named after the corner and its
    nominal voltage and temperature are the corner's;
  - the SPEF exists, names the design and carries the corner's capacitance
    scale in its *C_UNIT line (1.12 PF at slow with maximum RC, 1.0 at
    typical, 0.88 at fast with minimum RC, as sign-off's own extraction of
    run F7 gives them; sign-off tool's timing help, corners and parasitics);
  - the three models have the same arcs, and every value of the clock-tree
    arcs (min and max insertion) and of the clock-to-output arcs is larger
    at slow than at typical, and at typical than at fast.

Anything missing or unreadable fails. Prints PASS or FAIL lines; exits 1 on
any failure.
"""
import argparse
import os
import re
import sys

DESIGN = "ppmrx_chip"
CORNERS = [
    # name, voltage, temperature, capacitance scale of the SPEF
    ("slow_1p08V_125C", 1.08, 125.0, 1.12),
    ("typ_1p20V_25C", 1.20, 25.0, 1.0),
    ("fast_1p32V_m40C", 1.32, -40.0, 0.88),
]
ORDERED = {"min_clock_tree_path", "max_clock_tree_path", "rising_edge", "falling_edge"}

failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


def read_lib(path):
    """Returns header figures and the list of arcs (pin, related, type, values)."""
    text = open(path).read()
    header = {}
    m = re.search(r"^library\s*\(\s*(\S+?)\s*\)", text, re.M)
    header["name"] = m.group(1) if m else None
    for key in ("nom_voltage", "nom_temperature"):
        m = re.search(r"^\s*%s\s*:\s*(-?[0-9.]+)\s*;" % key, text, re.M)
        header[key] = float(m.group(1)) if m else None
    arcs = []
    pin = None
    # Walk the pins and their timing groups in order.
    for block in re.finditer(r'pin\("([^"]+)"\)|timing\(\)\s*\{(.*?)\n      \}', text, re.S):
        if block.group(1) is not None:
            pin = block.group(1)
            continue
        body = block.group(2)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        values = []
        for table in re.finditer(r"values\(([^;]*?)\);", body, re.S):
            values.extend(float(v) for v in re.findall(r"-?[0-9]+\.?[0-9]*(?:e-?[0-9]+)?", table.group(1)))
        arcs.append((pin, related.group(1) if related else None, kind.group(1) if kind else None, values))
    return header, arcs


def read_c_unit(path):
    with open(path) as handle:
        design = None
        for number, line in enumerate(handle):
            if re.match(r"\*DESIGN\s+\"", line):
                design = line.split('"')[1] if '"' in line else None
            m = re.match(r"\*C_UNIT\s+(\S+)\s+PF", line)
            if m:
                return design, float(m.group(1))
            if number > 50:
                break
    return design, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the hand-off views")
    args = parser.parse_args()

    models = {}
    for name, volts, temp, c_unit in CORNERS:
        lib = os.path.join(args.views, "%s_%s.lib" % (DESIGN, name))
        spef = os.path.join(args.views, "%s_%s.spef" % (DESIGN, name))
        if not os.path.isfile(lib):
            fail("%s: no Liberty model at %s" % (name, lib))
        else:
            header, arcs = read_lib(lib)
            if header["name"] != "%s_%s" % (DESIGN, name):
                fail("%s: library is named %s" % (name, header["name"]))
            if header["nom_voltage"] is None or abs(header["nom_voltage"] - volts) > 1e-6:
                fail("%s: nom_voltage %s, corner %.2f V" % (name, header["nom_voltage"], volts))
            if header["nom_temperature"] is None or abs(header["nom_temperature"] - temp) > 1e-6:
                fail("%s: nom_temperature %s, corner %.1f C" % (name, header["nom_temperature"], temp))
            ordered = [a for a in arcs if a[2] in ORDERED]
            if not ordered or any(not a[3] for a in ordered):
                fail("%s: no clock-tree or clock-to-output arc with values in %s" % (name, lib))
            models[name] = arcs
            print("%s: %d arcs, %d clock-tree and clock-to-output arcs" % (name, len(arcs), len(ordered)))
        if not os.path.isfile(spef):
            fail("%s: no SPEF at %s" % (name, spef))
        else:
            design, unit = read_c_unit(spef)
            if design != DESIGN:
                fail("%s: SPEF names design %s" % (name, design))
            if unit is None:
                fail("%s: no *C_UNIT line in %s" % (name, spef))
            elif abs(unit - c_unit) > 1e-6:
                fail("%s: SPEF capacitance scale %g PF, corner's %g PF" % (name, unit, c_unit))
            else:
                print("%s: SPEF *C_UNIT %g PF" % (name, unit))

    names = [c[0] for c in CORNERS]
    if all(n in models for n in names):
        keyed = []
        for n in names:
            table = {}
            for pin, related, kind, values in models[n]:
                key = (pin, related, kind)
                table.setdefault(key, []).append(values)
            keyed.append(table)
        if any(set(k) != set(keyed[0]) or any(len(k[x]) != len(keyed[0][x]) or
                                              [len(v) for v in k[x]] != [len(v) for v in keyed[0][x]]
                                              for x in keyed[0] if x in k)
               for k in keyed[1:]):
            fail("the three models do not have the same arcs")
        else:
            compared = 0
            # Arcs from the input clocks only: the forwarded out_clk's arcs
            # to itself measure one edge against another of the same clock.
            inputs = {pin for pin, related, kind, values in models[names[0]] if kind and "clock_tree" in kind}
            for key in sorted(keyed[0], key=str):
                pin, related, kind = key
                if kind not in ORDERED or (related is not None and related not in inputs):
                    continue
                for group in range(len(keyed[0][key])):
                    for k in range(len(keyed[0][key][group])):
                        slow, typ, fast = (keyed[i][key][group][k] for i in range(3))
                        compared += 1
                        if not (slow > typ > fast):
                            fail("arc %s from %s (%s) value %d: slow %.5f, typical %.5f, fast %.5f not in order"
                                 % (pin, related, kind, k, slow, typ, fast))
            print("%d values of clock-tree and clock-to-output arcs from %s compared across the corners"
                  % (compared, ", ".join(sorted(inputs))))
            if compared == 0:
                fail("no values compared")

    if failures:
        print("FAIL views: %d problems" % len(failures))
        return 1
    print("PASS views: three corners with their own voltage, temperature and SPEF capacitance scale, "
          "delays ordered slow > typical > fast")
    return 0


if __name__ == "__main__":
    sys.exit(main())
