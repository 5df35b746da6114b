"""Cells by unit from Yosys' hierarchical statistics (stat -json)."""
import json
import sys

stat = json.load(open(sys.argv[1]))
modules = {name.lstrip("\\"): data for name, data in stat["modules"].items()}
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
FLOPS = ("sg13g2_dfr", "sg13g2_sdf", "sg13g2_dl")


def children(name):
    return [kind.lstrip("\\") for kind in modules[name]["num_cells_by_type"] if kind.lstrip("\\") in modules]


def count(name, deep):
    """Cells, buffers and flops of a module, with or without its submodules."""
    cells = buffers = flops = 0
    for kind, number in modules[name]["num_cells_by_type"].items():
        kind = kind.lstrip("\\")
        if kind in modules:
            if deep:
                sub = count(kind, True)
                cells, buffers, flops = cells + number * sub[0], buffers + number * sub[1], flops + number * sub[2]
            continue
        cells += number
        buffers += number if kind.startswith(BUFFERS) else 0
        flops += number if kind.startswith(FLOPS) else 0
    return cells, buffers, flops


def label(name):
    base, _, path = name.partition("$")
    return f"{path.split('.')[-1]} ({base})" if path else name


top = sys.argv[2]
core = children(top)[0]
rows = [("chip top (pads, scan muxes)", count(top, False)), ("core glue and SRAM wrappers", count(core, False))]
for unit in sorted(children(core)):
    if children(unit):
        rows.append((label(unit) + ", own logic", count(unit, False)))
        rows += [(label(sub), count(sub, True)) for sub in sorted(children(unit))]
    else:
        rows.append((label(unit), count(unit, True)))
rows.append(("total", count(top, True)))

print(f"{'unit':48} {'cells':>7} {'buffers':>8} {'logic':>7} {'flops':>6}")
for name, (cells, buffers, flops) in rows:
    print(f"{name:48} {cells:7d} {buffers:8d} {cells - buffers:7d} {flops:6d}")
