#!/usr/bin/env python3
import re
import sys

# the flop behind sc_cmd_valid (cmd_valid, gated with the core reset at the port) loses its
# reset: its D pin is fed from its own QN, so it keeps its unknown power-up value for ever.
FLOP = r"\\cmd_valid\$_\w+_"

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

instance = re.search(FLOP + r"\s*\((.*?)\);", text, re.DOTALL)
if instance is None:
    sys.exit(f"four_state_no_reset: no sc_cmd_valid flop in {source}")
pins = instance.group(1)
feedback = re.search(r"\.QN\(([^)]*)\)", pins).group(1)
cut = re.sub(r"\.D\([^)]*\)", f".D({feedback})", pins)
text = text[:instance.start(1)] + cut + text[instance.end(1):]

with open(target, "w") as handle:
    handle.write(text)
print(f"four_state_no_reset: D of the sc_cmd_valid flop now reads its own QN ({feedback.strip()})")
