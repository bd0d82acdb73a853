#!/usr/bin/env python3
# A gate's enable loses the latency of the gate's own subtree, so only early
# enables get one: a fan-in, traced back to registers and ports through the
# generic gates, that is shallow and small. Port data registers keep theirs,
# and so do groups on the free-running clock, which alone tick while the
# root gates hold the unit idle.

import argparse
import collections
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="generic netlist written by write_json")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True, help="clock port of the free-running branch")
    parser.add_argument("--min-flops", type=int, required=True)
    parser.add_argument("--max-depth", type=int, required=True)
    parser.add_argument("--max-cone", type=int, required=True)
    parser.add_argument("--ungated", required=True, help="selection file of the flops left ungated")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        module = json.load(handle)["modules"][args.top]

    input_bits = set()
    output_bits = set()
    free_bits = set(module["ports"][args.clock]["bits"])
    for port in module["ports"].values():
        bits = {bit for bit in port["bits"] if isinstance(bit, int)}
        (input_bits if port["direction"] == "input" else output_bits).update(bits)

    # drivers of every bit, and the enable flops by enable
    comb_inputs = {}
    comb_driver = {}
    groups = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        if "DFF" in kind:
            if "E" in connections:
                groups[connections["E"][0]].append((name, connections))
            continue
        if not kind.startswith("$_"):
            continue
        directions = cell["port_directions"]
        comb_inputs[name] = [bit for pin, way in directions.items() if way == "input" for bit in connections[pin]]
        for pin, way in directions.items():
            if way == "output":
                for bit in connections[pin]:
                    comb_driver[bit] = name

    # logic depth of a bit, counted from registers, ports, macros and constants
    depths = {}

    def depth(bit):
        stack = [bit]
        while stack:
            top = stack[-1]
            cell = comb_driver.get(top) if isinstance(top, int) else None
            if cell is None:
                depths[top] = 0
                stack.pop()
                continue
            pending = [source for source in comb_inputs[cell] if source not in depths]
            if pending:
                stack.extend(pending)
                continue
            depths[top] = 1 + max((depths[source] for source in comb_inputs[cell]), default=0)
            stack.pop()
        return depths[bit]

    def cone(bit):
        seen = set()
        stack = [bit]
        while stack:
            source = stack.pop()
            cell = comb_driver.get(source) if isinstance(source, int) else None
            if cell is None or cell in seen:
                continue
            seen.add(cell)
            stack.extend(comb_inputs[cell])
        return len(seen)

    ungated = []
    tally = collections.Counter()
    for enable, flops in groups.items():
        is_port = any(
            connections["Q"][0] in output_bits or connections["D"][0] in input_bits
            for _, connections in flops
        )
        enable_depth = depth(enable)
        enable_cone = cone(enable)
        is_free = any(connections["C"][0] in free_bits for _, connections in flops)
        if is_port and len(flops) >= args.min_flops:
            verdict = "port"
        elif is_free and len(flops) >= args.min_flops:
            verdict = "free"
        elif len(flops) < args.min_flops:
            verdict = "narrow"
        elif enable_depth > args.max_depth or enable_cone > args.max_cone:
            verdict = "late"
        else:
            verdict = "early"
        tally[verdict, "groups"] += 1
        tally[verdict, "flops"] += len(flops)
        if verdict in ("narrow", "late"):
            ungated.extend(name for name, _ in flops)

    with open(args.ungated, "w") as handle:
        for name in sorted(ungated):
            handle.write(f"{args.top}/{name}\n")

    lines = [f"gate select: {len(groups)} enable groups, gates at {args.min_flops} flops or more, "
             f"enable depth {args.max_depth} and cone {args.max_cone} cells at most"]
    for verdict, meaning in (("port", "port data, gated"), ("free", "free-running clock, gated"),
                             ("early", "early enable, gated"),
                             ("late", "late enable, left as enable flops"),
                             ("narrow", "too narrow, left as enable flops")):
        lines.append(f"gate select: {tally[verdict, 'groups']:5d} groups {tally[verdict, 'flops']:6d} flops  {meaning}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not groups:
        sys.exit("gate select: the netlist holds no enable flop")


if __name__ == "__main__":
    main()
