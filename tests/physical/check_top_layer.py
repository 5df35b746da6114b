#!/usr/bin/env python3
"""Signal wiring of a routed DEF against the top signal layer."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", required=True, help="technology LEF, for the layer order and its vias")
parser.add_argument("--top", default="Metal5")
args = parser.parse_args()


def fail(text):
    print("FAIL top layer: " + text)
    sys.exit(1)


# LAYERS AND VIAS OF THE TECHNOLOGY
levels = {}
via_layers = {}
with open(args.lef) as handle:
    lef = handle.read()
for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", lef, re.M | re.S):
    if re.search(r"TYPE\s+ROUTING", match.group(2)):
        levels[match.group(1)] = len(levels) + 1
for match in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1", lef, re.M | re.S | re.I):
    via_layers[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)", match.group(2), re.M))
if args.top not in levels:
    fail("no routing layer %s in %s" % (args.top, args.lef))
top = levels[args.top]

with open(args.def_file) as handle:
    text = handle.read()

# VIAS OF THE LAYOUT
vias = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
if vias:
    for entry in vias.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", entry)
        if layers:
            via_layers[name.group(1)] = {layers.group(1), layers.group(2)}
        else:
            via_layers[name.group(1)] = set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", entry))

# SIGNAL NETS
nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
if not nets:
    fail("no NETS section in %s" % args.def_file)
routed = 0
above = []
for entry in nets.group(1).split(";"):
    name = re.search(r"^\s*-\s+(\S+)", entry)
    if not name:
        continue
    if re.search(r"\+\s*USE\s+(POWER|GROUND)", entry):
        continue
    routing = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s", entry, maxsplit=1)
    if len(routing) < 2:
        continue
    routed += 1
    highest = 0
    for segment in re.split(r"\bNEW\b", routing[1]):
        words = segment.split()
        if not words:
            continue
        if words[0] not in levels:
            fail("net %s: unreadable routing '%s'" % (name.group(1), " ".join(words[:6])))
        highest = max(highest, levels[words[0]])
        for word in words[1:]:
            if word in via_layers:
                highest = max([highest] + [levels[layer] for layer in via_layers[word] if layer in levels])
            elif re.match(r"^[A-Za-z]", word) and word not in {"RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE"} \
                    and not word.isupper():
                fail("net %s: unknown via %s" % (name.group(1), word))
    if highest > top:
        above.append(name.group(1))

if routed == 0:
    fail("no routed signal net in %s" % args.def_file)
print("top layer: %d routed signal nets in %s, top signal layer %s" % (routed, args.def_file, args.top))
if above:
    fail("%d signal nets are wired above %s: %s" % (len(above), args.top, " ".join(above[:10])))
print("PASS top layer: no signal wire above %s" % args.top)
