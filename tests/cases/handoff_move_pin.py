#!/usr/bin/env python3
# a copy of the abstract with one pin moved 1 um east along its edge
import re
import sys

source, target, pin = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
if not block:
    sys.exit(f"handoff_move_pin: no pin {pin} in {source}")


def shift(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(1).split())
    return f"RECT  {x1 + 1.0:g} {y1:g} {x2 + 1.0:g} {y2:g} ;"


moved, count = re.subn(r"RECT\s+([-\d.\s]+?)\s*;", shift, block.group(0))
if not count:
    sys.exit(f"handoff_move_pin: pin {pin} has no rectangle")
with open(target, "w") as handle:
    handle.write(text[:block.start()] + moved + text[block.end():])
print(f"handoff_move_pin: {pin} moved 1 um east in {target}, {count} rectangles")
