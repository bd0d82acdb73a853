#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
DESIGN_SCOPE = ["cru_tb", "dut"]
PROBE_SCOPE = ["cru_tb", "u_idle_power_probe"]


def fail(message):
    print(f"idle_power: FAIL {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# a Verilator SAIF file as {scope path: {net: (T1, TC)}} and its length in ps
def read_saif(path):
    try:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
    except OSError as error:
        fail(f"activity file {path} cannot be read: {error.strerror}")
    tokens = TOKEN.findall(text)
    if not tokens or tokens[:2] != ["(", "SAIFILE"]:
        fail(f"{path} is not a SAIF file")

    scale = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
    duration = None
    timescale = None
    scopes = {}
    stack = []
    position = 0
    depth = 0
    try:
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                keyword = tokens[position + 1]
                if keyword == "DURATION":
                    duration = float(tokens[position + 2])
                    position += 4
                    continue
                if keyword == "TIMESCALE":
                    end = tokens.index(")", position)
                    unit = re.fullmatch(r"(\d+) ?([fpnu]s)", " ".join(tokens[position + 2:end]))
                    timescale = int(unit.group(1)) * scale[unit.group(2)]
                    position = end + 1
                    continue
                if keyword == "INSTANCE":
                    stack.append((depth, unescape(tokens[position + 2])))
                    depth += 1
                    position += 3
                    continue
                if keyword == "NET":
                    depth += 1
                    position += 2
                    continue
                if stack and tokens[position + 2] == "(" and tokens[position + 3] in ("T0", "T1"):
                    values = {}
                    cursor = position + 2
                    while tokens[cursor] == "(":
                        values[tokens[cursor + 1]] = int(tokens[cursor + 2])
                        cursor += 4
                    if tokens[cursor] != ")":
                        raise ValueError(f"unexpected {tokens[cursor]}")
                    scope = tuple(name for _, name in stack)
                    scopes.setdefault(scope, {})[unescape(keyword)] = (values["T1"], values["TC"])
                    position = cursor + 1
                    continue
                depth += 1
                position += 2
                continue
            if token == ")":
                depth -= 1
                if stack and stack[-1][0] == depth:
                    stack.pop()
            position += 1
    except (IndexError, KeyError, ValueError, AttributeError) as error:
        fail(f"{path} could not be parsed near token {position}: {error}")
    if duration is None or timescale is None:
        fail(f"{path} has no DURATION or TIMESCALE")
    return scopes, duration * timescale


# every net below the design scope, named as in a flat netlist (u_regs.count_q[1][9])
def flatten(scopes, path):
    nets = {}
    prefix = tuple(DESIGN_SCOPE)
    for scope, entries in scopes.items():
        if scope[:len(prefix)] != prefix:
            continue
        hierarchy = ".".join(scope[len(prefix):])
        for name, value in entries.items():
            nets[f"{hierarchy}.{name}" if hierarchy else name] = value
    if not nets:
        fail(f"{path} has no scope {'/'.join(DESIGN_SCOPE)}")

    # the probe's sampled copies stand in for the ports that the dump misses
    for name, value in scopes.get(tuple(PROBE_SCOPE), {}).items():
        if name in nets:
            nets[name] = value
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("saif")
    parser.add_argument("start_saif", nargs="?")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--cycles", type=int)
    arguments = parser.parse_args()

    scopes, duration = read_saif(arguments.saif)
    nets = flatten(scopes, arguments.saif)

    # window between the end of the first run and the end of the second
    if arguments.start_saif:
        start_scopes, start_duration = read_saif(arguments.start_saif)
        start_nets = flatten(start_scopes, arguments.start_saif)
        missing = set(nets) ^ set(start_nets)
        if missing:
            fail(f"the two runs dumped different nets, for example {sorted(missing)[0]}")
        nets = {name: (high - start_nets[name][0], toggles - start_nets[name][1])
                for name, (high, toggles) in nets.items()}
        duration -= start_duration
        if any(high < 0 or toggles < 0 for high, toggles in nets.values()):
            fail(f"{arguments.start_saif} holds more activity than {arguments.saif}")

    period_ps = arguments.period_ns * 1000.0
    if duration <= 0:
        fail(f"the activity covers {duration:.0f} ps")
    if arguments.cycles is not None and abs(duration - arguments.cycles * period_ps) > 1.0:
        fail(f"the window is {duration:.0f} ps, not {arguments.cycles} cycles of {period_ps:.0f} ps")
    clock_toggles = nets.get("clk", (0, 0))[1]
    if abs(clock_toggles - 2.0 * duration / period_ps) > 2.0:
        fail(f"clk toggles {clock_toggles} times in {duration:.0f} ps, not every {period_ps / 2:.0f} ps")

    with open(arguments.output, "w") as handle:
        handle.write(f"duration_ps {duration:.1f}\n")
        for name, (high, toggles) in sorted(nets.items()):
            duty = min(max(high / duration, 0.0), 1.0)
            handle.write(f"{name} {toggles / duration:.6e} {duty:.6f}\n")
    print(f"idle_power: {len(nets)} nets over {duration / 1000.0:.3f} ns from {arguments.saif}")


if __name__ == "__main__":
    main()
