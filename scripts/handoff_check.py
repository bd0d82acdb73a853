#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
from decimal import Decimal

import pya

CORNERS = ["SS", "TT", "FF"]
SHOWN = 12
problems = []


def fail(message):
    problems.append(message)
    if len(problems) <= SHOWN * 4:
        print(f"handoff_check: FAIL {message}")


def note(message):
    print(f"handoff_check: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
        return None


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# every file of the manifest as listed, and no other
def check_manifest(package):
    text = read_text(os.path.join(package, "MANIFEST"))
    if text is None:
        return
    listed = {}
    for number, line in enumerate(text.splitlines(), 1):
        if re.fullmatch(r"commit [0-9a-f]{40}", line) or re.fullmatch(r"tracked files (un)?modified", line):
            continue
        if re.fullmatch(r"database [0-9a-f]{64} \S+", line):
            continue
        match = re.fullmatch(r"file ([0-9a-f]{64}) (\d+) (\S+)", line)
        if not match:
            fail(f"MANIFEST line {number} is not understood: {line[:80]}")
            continue
        listed[match.group(3)] = (match.group(1), int(match.group(2)))
    if not re.search(r"^commit ", text, re.M):
        fail("MANIFEST names no commit")

    present = set()
    for folder, _, names in os.walk(package):
        for name in names:
            present.add(os.path.relpath(os.path.join(folder, name), package))
    present.discard("MANIFEST")
    for path in sorted(present - set(listed)):
        fail(f"{path} is not in the MANIFEST")
    for path, (sha, size) in sorted(listed.items()):
        full = os.path.join(package, path)
        if path not in present:
            fail(f"{path} is in the MANIFEST but missing")
        elif os.path.getsize(full) != size:
            fail(f"{path} has {os.path.getsize(full)} bytes, the MANIFEST says {size}")
        elif digest(full) != sha:
            fail(f"{path} does not match its sha256 in the MANIFEST")
    note(f"MANIFEST lists {len(listed)} files")


# abstract: outline, pins by name with their rectangles per layer, obstructed layers
def read_lef(path):
    text = read_text(path)
    if text is None:
        return None
    macro = None
    size = None
    pins = {}
    obstructions = set()
    state = "top"
    pin = None
    layer = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        understood = True
        if state == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE") or line in ("UNITS", "END UNITS"):
                pass
            elif keyword == "MACRO" and len(words) == 2 and macro is None:
                macro = words[1]
                state = "macro"
            elif line == "END LIBRARY":
                state = "done"
            else:
                understood = False
        elif state == "macro":
            if keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "ORIGIN"):
                pass
            elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (words[1], words[3])
            elif keyword == "PIN" and len(words) == 2:
                pin = pins.setdefault(words[1], {"direction": None, "use": None, "rects": []})
                state = "pin"
            elif line == "OBS":
                state = "obs"
            elif line == f"END {macro}":
                state = "top"
            else:
                understood = False
        elif state == "pin":
            if keyword in ("DIRECTION", "USE") and len(words) == 2:
                pin[keyword.lower()] = words[1]
            elif keyword == "SHAPE":
                pass
            elif line == "PORT":
                state = "port"
            elif keyword == "END" and len(words) == 2 and pins.get(words[1]) is pin:
                state = "macro"
            else:
                understood = False
        elif state in ("port", "obs"):
            if keyword == "LAYER" and len(words) == 2:
                layer = words[1]
                if state == "obs":
                    obstructions.add(layer)
            elif keyword == "RECT" and len(words) == 5 and layer:
                if state == "port":
                    pin["rects"].append((layer, tuple(words[1:])))
            elif line == "END":
                state = "pin" if state == "port" else "macro"
                layer = None
            else:
                understood = False
        else:
            understood = False
        if not understood:
            fail(f"{path} line {number} is not understood: {line[:80]}")
            return None
    if state != "done" or macro is None or size is None:
        fail(f"{path} ends before END LIBRARY, or has no MACRO or SIZE")
        return None
    for name, entry in pins.items():
        if not entry["rects"]:
            fail(f"LEF pin {name} has no shape")
    return macro, size, pins, obstructions


def read_layer_map(path):
    text = read_text(path)
    if text is None:
        return None
    entries = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        entries[name] = (int(layer), int(datatype))
    if "DIEAREA" not in entries or not any(name.endswith(".PIN") for name in entries):
        fail(f"{path} has no DIEAREA or pin layers in its layer map")
        return None
    return entries


# outline, pins and labels of the top cell against the abstract
def check_layout(package, lyt, top_name):
    lef = read_lef(os.path.join(package, f"{top_name}.lef"))
    layers = read_layer_map(lyt)
    gds = os.path.join(package, f"{top_name}.gds")
    if lef is None or layers is None or not os.path.isfile(gds):
        if not os.path.isfile(gds):
            fail(f"{gds} is missing")
        return
    macro, size, pins, obstructions = lef
    if macro != top_name:
        fail(f"the LEF describes {macro}, not {top_name}")

    layout = pya.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != macro:
        fail(f"the GDS has top cells {[cell.name for cell in tops]}, not just {macro}")
        return
    top = tops[0]
    scale = Decimal(str(layout.dbu))

    def units(value):
        return int((Decimal(value) / scale).to_integral_value())

    def microns(box):
        return f"({box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} {box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f})"

    def shapes(name):
        if name not in layers:
            return []
        index = layout.find_layer(*layers[name])
        return [] if index is None else list(top.shapes(index).each())

    # outline
    outline = pya.Box(0, 0, units(size[0]), units(size[1]))
    boxes = [shape.bbox() for shape in shapes("DIEAREA")]
    if boxes != [outline]:
        fail(f"GDS outline {[str(box) for box in boxes]} differs from the LEF's {size[0]} x {size[1]} um")
    else:
        note(f"outline {size[0]} x {size[1]} um in both")

    # pin shapes, each to be found on its pin layer
    owner = {}
    boxes_of = {}
    for name, entry in pins.items():
        for layer, rect in entry["rects"]:
            box = pya.Box(units(rect[0]), units(rect[1]), units(rect[2]), units(rect[3]))
            if f"{layer}.PIN" not in layers:
                fail(f"pin {name}: layer {layer} has no pin layer in the layer map")
                continue
            owner[(layer, box.to_s())] = name
            boxes_of.setdefault(name, []).append((layer, box))
    found = set()
    pin_layers = sorted({layer for entry in pins.values() for layer, _ in entry["rects"]})
    for layer in [name[:-4] for name in layers if name.endswith(".PIN")]:
        for shape in shapes(f"{layer}.PIN"):
            box = shape.bbox()
            if not shape.is_box() and pya.Polygon(box) != shape.polygon:
                fail(f"GDS pin shape on {layer} at {microns(box)} is not a rectangle")
                continue
            key = (layer, box.to_s())
            if key not in owner:
                fail(f"GDS pin shape on {layer} at {microns(box)} belongs to no LEF pin")
            found.add(key)
    for key, name in sorted(owner.items(), key=lambda item: item[1]):
        if key not in found:
            fail(f"pin {name}: LEF shape on {key[0]} at {microns(pya.Box.from_s(key[1]))} is not in the GDS")

    # labels name the pin whose shape they lie in
    labelled = set()
    for layer in pin_layers:
        for shape in shapes(f"{layer}.LABEL"):
            if not shape.is_text():
                continue
            name = shape.text_string
            point = pya.Point(shape.text_pos.x, shape.text_pos.y)
            inside = [box for own, box in boxes_of.get(name, []) if own == layer and box.contains(point)]
            if name not in pins:
                fail(f"GDS label {name} on {layer} names no LEF pin")
            elif not inside:
                fail(f"GDS label {name} on {layer} at ({point.x * layout.dbu:.3f} {point.y * layout.dbu:.3f}) lies outside its LEF pin")
            else:
                labelled.add(name)
    for name in sorted(set(pins) - labelled):
        fail(f"pin {name} has no label in the GDS")

    signals = [name for name, entry in pins.items() if entry["use"] not in ("POWER", "GROUND")]
    supplies = sorted(set(pins) - set(signals))
    note(f"{len(signals)} signal pins and supplies {', '.join(supplies)} on {', '.join(pin_layers)},"
         f" {len(owner)} pin shapes, compared with the GDS")
    if not supplies:
        fail("the LEF has no supply pin")
    for name in supplies:
        if {layer for layer, _ in pins[name]["rects"]} != {"M9"}:
            fail(f"supply pin {name} is not on M9 alone")

    # fill and the cells that the stream left empty
    fillers = 0
    empty = []
    for cell in layout.each_cell():
        count = sum(1 for _ in cell.each_parent_inst())
        if cell.name.startswith("FILLER"):
            fillers += count
        if cell.is_empty() and cell.cell_index() != top.cell_index() and count:
            empty.append(f"{cell.name} ({count})")
    if not fillers:
        fail("the GDS holds no filler cell")
    note(f"{fillers} filler instances; empty cells, black boxes in the stream: {', '.join(empty) or 'none'}")


def check_spef(path, top_name):
    try:
        with open(path) as handle:
            head = [handle.readline() for _ in range(40)]
            handle.seek(max(0, os.path.getsize(path) - 4096))
            tail = handle.read().split()
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
        return
    if not head[0].startswith("*SPEF") or not any(line.split() == ["*DESIGN", f'"{top_name}"'] for line in head):
        fail(f"{path} has no SPEF header for {top_name}")
    elif not tail or tail[-1] != "*END":
        fail(f"{path} does not end with a complete net")
    else:
        note(f"{os.path.basename(path)} has its header and ends with a complete net")


def check_netlist(path, top_name):
    text = read_text(path)
    if text is None:
        return
    if not re.search(rf"^module {top_name}\s*\(", text, re.M) or not text.rstrip().endswith("endmodule"):
        fail(f"{path} is not a complete netlist of {top_name}")


def check_constraints(package, constraints):
    for name in ("cru_func.sdc", "cru_shift.sdc"):
        text = read_text(os.path.join(package, name))
        if text is None:
            continue
        if "create_clock" not in text:
            fail(f"{name} creates no clock")
        source = read_text(os.path.join(constraints, name))
        if source is not None and source != text:
            fail(f"{name} differs from {os.path.join(constraints, name)}")


def check_lists(package):
    folder = os.path.join(package, "cells")
    lists = sorted(name for name in os.listdir(folder) if name.endswith(".txt")) if os.path.isdir(folder) else []
    if "libraries.txt" not in lists or len(lists) < 2:
        fail(f"{folder} lacks libraries.txt or the cell lists")
        return
    cells = 0
    for name in lists:
        text = read_text(os.path.join(folder, name))
        lines = text.split("\n")[:-1] if text else []
        if not lines:
            fail(f"cells/{name} is empty")
        if name == "libraries.txt":
            corners = set()
            for line in lines:
                words = line.split()
                if len(words) == 3 and words[0] == "liberty" and words[1] in CORNERS:
                    corners.add(words[1])
                elif len(words) != 2 or words[0] not in ("lef", "gds"):
                    fail(f"cells/libraries.txt: line not understood: {line[:80]}")
                if "SLVT" in line:
                    fail(f"cells/libraries.txt names an SLVT file: {line}")
            if corners != set(CORNERS):
                fail(f"cells/libraries.txt lists Liberty at {sorted(corners)}, not at {CORNERS}")
            continue
        for line in lines:
            if not re.fullmatch(r"\w+", line):
                fail(f"cells/{name}: line not understood: {line[:80]}")
            elif line.endswith("_SL"):
                fail(f"cells/{name} lists the SLVT cell {line}")
        cells += len(lines)
    note(f"{cells} cells in {len(lists) - 1} lists")


def check_reports(package):
    folder = os.path.join(package, "reports")
    text = read_text(os.path.join(folder, "check_slvt.txt"))
    if text is not None and len(re.findall(r"^check_slvt: PASS, no SLVT instance$", text, re.M)) != 2:
        fail("reports/check_slvt.txt does not pass both netlists")
    text = read_text(os.path.join(folder, "idle_power.txt"))
    if text is not None:
        match = re.search(r"^idle_power: corner (\S+), .* ratio ([\d.]+)%, limit [\d.]+%, (\S+)$", text, re.M)
        if not match:
            fail("reports/idle_power.txt has no verdict line")
        elif match.group(3) != "PASS":
            fail(f"reports/idle_power.txt: ratio {match.group(2)}% at {match.group(1)}, {match.group(3)}")
        else:
            note(f"idle ratio {match.group(2)}% at {match.group(1)}")
    for corner in CORNERS:
        text = read_text(os.path.join(folder, f"clock_{corner}.txt"))
        if text is None:
            continue
        for clock in ("clk", "reg_clk"):
            if not re.search(rf"^clock {clock}, period .*\n  registers: \d+ sinks, insertion", text, re.M):
                fail(f"reports/clock_{corner}.txt has no insertion line for {clock}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("package")
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--top", default="cru")
    arguments = parser.parse_args()
    package = arguments.package
    top_name = arguments.top

    names = ["MANIFEST", f"{top_name}.gds", f"{top_name}.lef", f"{top_name}.v", f"{top_name}_physical.v",
             f"{top_name}.spef", "cru_func.sdc", "cru_shift.sdc"]
    names += [f"{top_name}_{corner}.lib" for corner in CORNERS]
    for name in names:
        if not os.path.isfile(os.path.join(package, name)):
            fail(f"{name} is missing from {package}")

    check_manifest(package)
    check_layout(package, arguments.lyt, top_name)
    check_spef(os.path.join(package, f"{top_name}.spef"), top_name)
    check_netlist(os.path.join(package, f"{top_name}.v"), top_name)
    check_netlist(os.path.join(package, f"{top_name}_physical.v"), top_name)
    check_constraints(package, arguments.constraints)
    check_lists(package)
    check_reports(package)

    if problems:
        count = f"{len(problems)} problem" + ("s" if len(problems) > 1 else "")
        print(f"handoff_check: FAIL, {count} in {package}")
        sys.exit(1)
    print(f"handoff_check: PASS, {package}")


if __name__ == "__main__":
    main()
