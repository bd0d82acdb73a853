#!/usr/bin/env python3
import re
import sys

# the kit has Verilog models for its RVT cells only, and an LVT cell has the same function as
# its RVT twin. Flops and latches get a wrapper that adds a clock-to-output delay.
WRAPPERS = (
    (re.compile(r"SDFHx\d+"), "four_state_scan_flop"),
    (re.compile(r"DFFHQNx\d+"), "four_state_flop"),
    (re.compile(r"DFFASRHQNx\d+"), "four_state_reset_flop"),
    (re.compile(r"DLLx\d+"), "four_state_latch"),
)
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL)")


def cell_model(match):
    cell = match.group(1)
    for pattern, wrapper in WRAPPERS:
        if pattern.fullmatch(cell):
            return wrapper
    if SEQUENTIAL.match(cell):
        sys.exit(f"four_state: FAIL no wrapper for the sequential cell {cell}")
    return f"{cell}_ASAP7_75t_R"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: four_state.py NETLIST OUTPUT")
    try:
        with open(sys.argv[1]) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"four_state: FAIL netlist {sys.argv[1]} cannot be read: {error.strerror}")
    if not re.search(r"^\s*module cru\s*\(", text, re.MULTILINE):
        sys.exit(f"four_state: FAIL {sys.argv[1]} has no module cru")
    text, count = re.subn(r"\b([A-Za-z0-9]+)_ASAP7_75t_[LR]\b", cell_model, text)
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print(f"four_state: {count} cells of {sys.argv[1]} mapped to the kit's RVT models")


if __name__ == "__main__":
    main()
