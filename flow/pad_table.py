#!/usr/bin/env python3
import argparse
import re
import sys

KINDS = [
    (re.compile(r"^sg13g2_IOPadIn$"), "signal in"),
    (re.compile(r"^sg13g2_IOPadOut\d+mA$"), "signal out"),
    (re.compile(r"^sg13g2_IOPad(Vdd|Vss)$"), "core supply"),
    (re.compile(r"^sg13g2_IOPadIO(Vdd|Vss)$"), "I/O supply"),
    (re.compile(r"^sg13g2_IOPadAnalog$"), "reserved"),
]
PIN_DIRECTION = {"signal in": "INPUT", "signal out": "OUTPUT"}
EDGE_ORDER = ["west", "north", "east", "south"]
EDGE_LETTER = {"w": "west", "n": "north", "e": "east", "s": "south"}
BOND_PREFIX = "IO_BOND_"
WIRE_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def fail(message):
    sys.exit("pad_table: " + message)


def micron(value, dbu):
    return value / dbu


def number(value):
    return "{:,.1f}".format(value)


# DEF READING
# Only the sections that the tables need are parsed. A statement ends at a semicolon.
def statements(lines):
    parts = []
    for line in lines:
        parts.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(parts)
            parts = []
    if parts:
        fail("DEF ends inside a statement")


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "obstructions": [], "rows": [],
              "wires": {}, "die": None, "dbu": None, "name": None}
    section = None
    buffer = []

    def flush():
        if section == "COMPONENTS":
            for text in statements(buffer):
                parse_component(design, text)
        elif section == "PINS":
            for text in statements(buffer):
                parse_pin(design, text)
        elif section == "BLOCKAGES":
            for text in statements(buffer):
                parse_blockage(design, text)
        elif section in ("NETS", "SPECIALNETS"):
            for text in statements(buffer):
                parse_net(design, section, text)

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if len(points) != 4:
                        fail("DIEAREA is not a rectangle: " + line.strip())
                    design["die"] = tuple(points)
                elif words[0] == "ROW":
                    design["rows"].append(parse_row(line))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                    buffer = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                flush()
                section = None
                continue
            if section in ("NETS", "SPECIALNETS") and not re.search(r"^\s*-|ROUTED|NEW|;", line):
                continue
            buffer.append(line.strip())

    if section is not None:
        fail("DEF ends inside its %s section" % section)
    for key in ("name", "dbu", "die"):
        if design[key] is None:
            fail("no %s in %s" % (key, path))
    if not design["components"]:
        fail("no COMPONENTS section in " + path)
    if not design["pins"]:
        fail("no PINS section in " + path)
    return design


def parse_row(line):
    match = re.match(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line.strip())
    if not match:
        fail("unparsed row: " + line.strip())
    x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[2:])
    return (x, y, x + count_x * step_x, y + max(count_y - 1, 0) * step_y)


# Unplaced cells are kept without a place, so that a pad among them is refused.
def parse_component(design, text):
    match = re.match(r"-\s+(\S+)\s+(\S+)", text)
    if not match:
        fail("unparsed component: " + text[:120])
    place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    name, master = match.groups()
    if place:
        design["components"][name] = {"master": master, "x": int(place.group(1)), "y": int(place.group(2)),
                                      "orient": place.group(3)}
    else:
        design["components"][name] = {"master": master, "x": None, "y": None, "orient": None}


def parse_pin(design, text):
    match = re.match(r"-\s+(\S+)\s", text)
    if not match:
        fail("unparsed pin: " + text[:120])
    name = match.group(1)
    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
    use = re.search(r"\+\s+USE\s+(\S+)", text)
    ports = []
    for port in re.split(r"\+\s+PORT\b", text):
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
        if layer and place:
            x0, y0, x1, y1 = orient_box([int(value) for value in layer.groups()[1:]], place.group(3))
            ports.append({"x": int(place.group(1)), "y": int(place.group(2)),
                          "width": abs(x1 - x0), "height": abs(y1 - y0),
                          "centre": (int(place.group(1)) + (x0 + x1) // 2,
                                     int(place.group(2)) + (y0 + y1) // 2)})
    design["pins"][name] = {"direction": direction.group(1) if direction else None,
                            "use": use.group(1) if use else "SIGNAL", "ports": ports}


# Pin shapes are given about the pin's own origin and turned by its orientation.
def orient_box(box, orient):
    turns = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
             "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
             "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
             "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
    if orient not in turns:
        fail("unknown orientation " + orient)
    corners = [turns[orient](x, y) for x, y in ((box[0], box[1]), (box[2], box[3]))]
    xs = [point[0] for point in corners]
    ys = [point[1] for point in corners]
    return min(xs), min(ys), max(xs), max(ys)


def parse_blockage(design, text):
    box = r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    placement = re.match(r"-\s+PLACEMENT.*" + box, text)
    layer = re.match(r"-\s+LAYER\s+(\S+).*" + box, text)
    if placement:
        design["blockages"].append(tuple(int(value) for value in placement.groups()))
    elif layer:
        design["obstructions"].append((layer.group(1), tuple(int(value) for value in layer.groups()[1:])))
    else:
        fail("unparsed blockage: " + text[:120])


# Wires are kept as boxes on each layer. A via or a patch counts as a box at its point.
def parse_net(design, section, text):
    match = re.match(r"-\s+(\S+)", text)
    if not match:
        fail("unparsed net: " + text[:120])
    name = match.group(1)
    for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(?=[A-Za-z])", text)[1:]:
        words = piece.split()
        layer = words[0]
        if layer not in WIRE_LAYERS:
            continue
        points = []
        last = None
        for found in re.finditer(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", piece):
            x, y = found.groups()
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
            if "RECT" in piece[found.end():found.end() + 6]:
                break
        boxes = []
        for start, end in zip(points, points[1:]):
            boxes.append((min(start[0], end[0]), min(start[1], end[1]),
                          max(start[0], end[0]), max(start[1], end[1])))
        if len(points) == 1:
            boxes.append((points[0][0], points[0][1], points[0][0], points[0][1]))
        if boxes:
            design["wires"].setdefault((section, name), {}).setdefault(layer, []).extend(boxes)


# PADS
def pad_kind(master):
    for pattern, kind in KINDS:
        if pattern.match(master):
            return kind
    return None


def nearest_edge(x, y, die):
    x0, y0, x1, y1 = die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def build_pads(design):
    dbu = design["dbu"]
    components = design["components"]
    pad_names = [name for name, cell in components.items() if cell["master"].startswith("sg13g2_IOPad")]
    if not pad_names:
        fail("no sg13g2_IOPad* instance in the DEF")

    # port of each bond pad, by the pin shape at its centre
    port_at = {}
    for pin, record in design["pins"].items():
        for port in record["ports"]:
            port_at[port["centre"]] = (pin, record, port)

    # bond pad size from the pin shapes drawn on it, a master at a time
    bond_size = {}
    for name in pad_names:
        bond = components.get(BOND_PREFIX + name)
        if bond is None:
            fail("pad %s has no bond pad %s" % (name, BOND_PREFIX + name))
        if components[name]["x"] is None or bond["x"] is None:
            fail("pad %s or its bond pad is not placed" % name)
        for port in design["pins"].values():
            for shape in port["ports"]:
                if (shape["centre"][0] - bond["x"]) * 2 == shape["width"] and \
                   (shape["centre"][1] - bond["y"]) * 2 == shape["height"]:
                    bond_size.setdefault(bond["master"], set()).add((shape["width"], shape["height"]))
    for master, sizes in bond_size.items():
        if len(sizes) != 1:
            fail("bond pad %s has pin shapes of several sizes: %s" % (master, sorted(sizes)))

    pads = []
    for name in pad_names:
        cell = components[name]
        kind = pad_kind(cell["master"])
        if kind is None:
            fail("pad %s has an unknown cell %s" % (name, cell["master"]))
        bond = components[BOND_PREFIX + name]
        if bond["master"] not in bond_size:
            fail("no pin shape gives the size of bond pad %s" % bond["master"])
        width, height = next(iter(bond_size[bond["master"]]))
        centre = (bond["x"] + width // 2, bond["y"] + height // 2)
        found = port_at.get(centre)
        port = found[0] if found else None

        if kind == "reserved":
            if port is not None:
                fail("reserved pad %s carries port %s" % (name, port))
        elif port is None:
            fail("no port at the bond pad of %s (%.3f, %.3f um)" % (name, centre[0] / dbu, centre[1] / dbu))
        elif kind in PIN_DIRECTION and found[1]["direction"] != PIN_DIRECTION[kind]:
            fail("pad %s (%s) carries port %s of direction %s" % (name, kind, port, found[1]["direction"]))
        elif kind.endswith("supply") and found[1]["use"] not in ("POWER", "GROUND"):
            fail("supply pad %s carries the signal port %s" % (name, port))

        pads.append({"name": name, "port": port, "kind": kind,
                     "edge": nearest_edge(centre[0], centre[1], design["die"]),
                     "x": centre[0], "y": centre[1]})

    # order along each edge, from its west or south end
    for edge in EDGE_ORDER:
        along = "x" if edge in ("north", "south") else "y"
        members = sorted((pad for pad in pads if pad["edge"] == edge), key=lambda pad: pad[along])
        for position, pad in enumerate(members):
            pad["order"] = position

    # instance names carry edge and position, u_pad_<edge><position>_<function>
    for pad in pads:
        match = re.match(r"u_pad_([nesw])(\d+)_", pad["name"])
        if match and (EDGE_LETTER[match.group(1)] != pad["edge"] or int(match.group(2)) != pad["order"]):
            fail("pad %s sits at %s %d" % (pad["name"], pad["edge"], pad["order"]))

    pads.sort(key=lambda pad: (EDGE_ORDER.index(pad["edge"]), pad["order"]))
    return pads


# EMPTY CORNER
# The placement blockage that meets the south-east corner of the rows.
def find_corner(design):
    if not design["rows"]:
        fail("no rows in the DEF")
    row_x1 = max(row[2] for row in design["rows"])
    row_y0 = min(row[1] for row in design["rows"])
    candidates = [box for box in design["blockages"] if box[2] >= row_x1 and box[1] <= row_y0]
    if len(candidates) != 1:
        fail("%d placement blockages meet the south-east corner of the rows, expected 1" % len(candidates))
    return candidates[0]


def corner_contents(design, corner):
    x0, y0, x1, y1 = corner
    rows = [row for row in design["rows"] if row[0] < x1 and row[2] > x0 and y0 <= row[1] < y1]
    cells = [name for name, cell in design["components"].items()
             if cell["x"] is not None and x0 < cell["x"] < x1 and y0 < cell["y"] < y1]
    crossing = {}
    for (section, net), layers in design["wires"].items():
        for layer, boxes in layers.items():
            if any(box[0] < x1 and box[2] > x0 and box[1] < y1 and box[3] > y0 for box in boxes):
                crossing.setdefault((section, layer), set()).add(net)
    blocked = {layer for layer, box in design["obstructions"]
               if box[0] <= x0 and box[1] <= y0 and box[2] >= x1 and box[3] >= y1}
    return rows, cells, crossing, blocked


# RST OUTPUT
def simple_table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_rst(path, source, design, pads, corner, contents):
    dbu = design["dbu"]
    die = design["die"]
    die_width = micron(die[2] - die[0], dbu)
    die_height = micron(die[3] - die[1], dbu)
    rows, cells, crossing, blocked = contents
    out = []

    out.append(".. Generated by flow/pad_table.py from %s (make pad-table). Do not edit." % source)
    out.append("")
    out.append(".. pad-table-start")
    out.append("")
    out.append("Bond pad centres of ``%s`` in die coordinates, from ``%s``" % (design["name"], source))
    out.append("(die %s x %s um). Order counts from 0 at the west end of the north and" % (
        number(die_width), number(die_height)))
    out.append("south edges and at the south end of the east and west edges.")
    out.append("")
    table = []
    for pad in pads:
        table.append(["``%s``" % pad["name"], "``%s``" % pad["port"] if pad["port"] else "none",
                      pad["edge"], pad["order"], number(micron(pad["x"], dbu)),
                      number(micron(pad["y"], dbu)), pad["kind"]])
    out += simple_table(["pad instance", "port", "edge", "order", "x (um)", "y (um)", "kind"], table)
    out.append("")
    out.append(".. pad-table-end")
    out.append("")

    out.append(".. pad-count-start")
    out.append("")
    kinds = ["signal in", "signal out", "core supply", "I/O supply", "reserved"]
    counts = []
    for edge in EDGE_ORDER:
        members = [pad for pad in pads if pad["edge"] == edge]
        counts.append([edge] + [sum(1 for pad in members if pad["kind"] == kind) for kind in kinds] + [len(members)])
    counts.append(["all"] + [sum(row[index + 1] for row in counts) for index in range(len(kinds))] + [len(pads)])
    out += simple_table(["edge"] + kinds + ["pads"], counts)
    out.append("")
    out.append(".. pad-count-end")
    out.append("")

    x0, y0, x1, y1 = corner
    out.append(".. corner-start")
    out.append("")
    corner_table = [
        ["corner in die coordinates", "x from %s to %s, y from %s to %s" % (
            number(micron(x0, dbu)), number(micron(die[2], dbu)), number(micron(die[1], dbu)), number(micron(y1, dbu)))],
        ["share of the die", "%.3f of the width, %.3f of the height" % (
            (die[2] - x0) / (die[2] - die[0]), (y1 - die[1]) / (die[3] - die[1]))],
        ["core part (placement blockage)", "x from %s to %s, y from %s to %s" % tuple(
            number(micron(value, dbu)) for value in (x0, x1, y0, y1))],
        ["core part size", "%s x %s um" % (number(micron(x1 - x0, dbu)), number(micron(y1 - y0, dbu)))],
        ["rows in the core part", str(len(rows))],
        ["instances placed in the core part", str(len(cells))],
        ["routing blockages over the core part",
         ", ".join(layer for layer in WIRE_LAYERS if layer in blocked) or "none"],
    ]
    for section, label in (("SPECIALNETS", "supply wiring over the core part"),
                           ("NETS", "signal wiring over the core part")):
        layers = [layer for layer in WIRE_LAYERS if (section, layer) in crossing]
        if layers:
            nets = set().union(*(crossing[(section, layer)] for layer in layers))
            text = "%d nets: " % len(nets)
            text += ", ".join("%s %d" % (layer, len(crossing[(section, layer)])) for layer in layers)
        else:
            text = "none"
        corner_table.append([label, text])
    out += simple_table(["item", "value"], corner_table)
    out.append("")
    out.append(".. corner-end")

    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Pad and empty-corner tables of a placed ppmrx_chip DEF")
    parser.add_argument("def_file")
    parser.add_argument("rst_file")
    args = parser.parse_args()

    design = read_def(args.def_file)
    pads = build_pads(design)
    corner = find_corner(design)
    contents = corner_contents(design, corner)
    write_rst(args.rst_file, args.def_file, design, pads, corner, contents)
    print("pad_table: %d pads, corner %s, written to %s" % (
        len(pads), " ".join(number(micron(value, design["dbu"])) for value in corner), args.rst_file))


if __name__ == "__main__":
    main()
