#!/usr/bin/env python3
"""Copy of a routed DEF with one signal segment moved up to TopMetal1."""
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
start = text.index("\nNETS ")
match = re.compile(r"\+ ROUTED Metal\d ").search(text, start)
if not match:
    sys.exit("bad_top_layer: no routed net in %s" % source)
text = text[:match.start()] + "+ ROUTED TopMetal1 " + text[match.end():]
with open(target, "w") as handle:
    handle.write(text)
print("bad_top_layer: first routed segment moved to TopMetal1, written to %s" % target)
