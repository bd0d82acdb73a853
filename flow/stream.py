import argparse
import os
import re
import sys

import pya

sys.path.insert(0, os.path.join(os.environ["FLOW_HOME"], "util"))
import def2stream  # noqa: E402
import generate_klayout_tech  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# KLayout reads the .lyt's LEF paths relative to the DEF's folder, and a
# wrong path only costs a warning and the vias, so they are made relative
# to it here and the vias are counted below
generate_klayout_tech.generate_klayout_tech(
    template_lyt=args.tech,
    output_lyt=args.lyt,
    lef_files=args.lef,
    reference_dir=os.path.dirname(os.path.abspath(args.def_file)),
    map_files=[],
    use_relative_paths=True,
)

errors = def2stream.merge_gds(
    pya_mod=pya,
    tech_file=args.lyt,
    layer_map="",
    in_def=args.def_file,
    design_name=args.top,
    in_files=" ".join(args.gds),
    seal_file="",
    out_file=args.out,
    allow_empty=args.allow_empty,
)
if errors:
    sys.exit(f"stream: {errors} errors while merging {args.out}")

# KLayout draws each via of the routing from a LEF; one it could not find
# costs only a warning, so every via named in the DEF's NETS must have a
# drawn cell in the stream
with open(args.def_file) as channel:
    text = channel.read()
start = text.find("\nNETS ")
routing = text[start:text.find("\nEND NETS", start)] if start >= 0 else ""
used = set(re.findall(r"\)\s+(?!NEW\b|RECT\b|MASK\b|VIRTUAL\b)([A-Za-z]\w*)", routing))
layout = pya.Layout()
layout.read(args.out)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: {args.out} has no cell {args.top}")
missing = sorted(name for name in used if layout.cell(f"VIA_{name}") is None or layout.cell(f"VIA_{name}").is_empty())
print(f"stream: {args.out} written, {top.child_instances()} instances, {len(used)} vias of the routing drawn")
if not used:
    sys.exit("stream: the DEF has no routed nets")
if missing:
    sys.exit(f"stream: vias missing from the stream: {' '.join(missing)}")
