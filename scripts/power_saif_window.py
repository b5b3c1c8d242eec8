#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_saif_window.py    SAIF of one window from two dumps
# ----------------------------------------------------------------------

# Both dumps start at the same time of one deterministic run. The first
# ends at the window's start and the second at its end, so their
# difference holds exactly the window. Verilator counts DURATION and T0
# from time 0, and a toggle for every net that is 1 at the first sample,
# and the difference removes both.

import argparse
import re
import sys

STATES = ("T0", "T1", "TZ", "TX", "TB", "TC")
UNITS  = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}

# Names that OpenSTA's SAIF reader takes as a bare identifier
IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$\[\]\\.]*$")
NET        = re.compile(r"^(\s*)\((\S+) ((?:\([A-Z0-9]+ \d+\)\s*)+)\)\s*$")
STATE      = re.compile(r"\(([A-Z0-9]+) (\d+)\)")
INSTANCE   = re.compile(r"^(\s*)\(INSTANCE (.+)$")


def fail(message):
    print(f"power_saif_window: {message}", file=sys.stderr)
    sys.exit(1)


def quoted_instance(name):
    # OpenSTA keeps a hierarchy divider inside an escaped Verilog name
    # as \/ and reads quoted SAIF names with backslash escapes.
    stored = name.replace("/", "\\/")
    return '"' + stored.replace("\\", "\\\\").replace('"', '\\"') + '"'


def net_difference(number, net_a, net_b):
    if net_a.group(2) != net_b.group(2):
        fail(f"line {number}: net {net_a.group(2)} against {net_b.group(2)}")
    counts_a = dict(STATE.findall(net_a.group(3)))
    counts_b = dict(STATE.findall(net_b.group(3)))
    values = {}
    for state in STATES:
        values[state] = int(counts_b.get(state, 0)) - int(counts_a.get(state, 0))
        if values[state] < 0:
            fail(f"line {number}: {state} of {net_a.group(2)} falls from the first dump to the second")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("start_ns", type=float)
    parser.add_argument("end_ns", type=float)
    parser.add_argument("output")
    parser.add_argument("--scope", required=True, help="instance path kept, as a/b/c")
    parser.add_argument("--clock", nargs=2, required=True, metavar=("PATH", "PERIOD_NS"))
    args = parser.parse_args()

    window_ns = args.end_ns - args.start_ns
    if window_ns <= 0:
        fail("empty window")
    scope = args.scope.split("/")

    unit_ns = None
    found_duration = False
    found_scope = False
    clock_toggles = None
    nets = 0
    active = 0
    toggles = 0
    skipped = 0

    # Open blocks as (instance path or None, kept)
    blocks = [(None, True)]

    with open(args.before) as before, open(args.after) as after, open(args.output, "w") as out:
        for number, (line_a, line_b) in enumerate(zip(before, after), 1):
            path = [block[0] for block in blocks if block[0] is not None]
            path = path[-1] if path else []
            inside = path[:len(scope)] == scope and len(path) >= len(scope)
            stripped = line_a.strip()

            net_a = NET.match(line_a)
            net_b = NET.match(line_b)
            if net_a and net_b:
                values = net_difference(number, net_a, net_b)
                name = net_a.group(2)
                if "/".join(path + [name]) == args.clock[0]:
                    clock_toggles = values["TC"]
                if not inside:
                    continue
                # Nets that are no bare identifier are module wires, not cell pins
                if not IDENTIFIER.match(name):
                    skipped += 1
                    continue
                nets += 1
                toggles += values["TC"]
                active += values["TC"] > 0
                fields = " ".join(f"({state} {values[state]})" for state in STATES)
                out.write(f"{net_a.group(1)}({name} {fields})\n")
                continue

            if stripped.startswith("(DURATION"):
                if unit_ns is None:
                    fail("DURATION before TIMESCALE")
                duration_a = int(re.search(r"\d+", line_a).group())
                duration_b = int(re.search(r"\d+", line_b).group())
                span_ns = (duration_b - duration_a) * unit_ns
                if abs(span_ns - window_ns) > 0.01:
                    fail(f"the dumps differ by {span_ns:.3f} ns, the window is {window_ns:.3f} ns")
                out.write(f"(DURATION {duration_b - duration_a})\n")
                found_duration = True
                continue

            if line_a != line_b:
                fail(f"line {number} differs between the dumps")

            timescale = re.match(r"\s*\(TIMESCALE (\d+)\s*(fs|ps|ns|us)\)", line_a)
            if timescale:
                unit_ns = int(timescale.group(1)) * UNITS[timescale.group(2)]

            # Only the scope's subtree and the instances above it are kept,
            # since the reader takes a single instance at the root.
            instance = INSTANCE.match(line_a)
            if instance:
                child = path + [instance.group(2).strip()]
                kept = child[:len(scope)] == scope[:len(child)]
                found_scope |= child == scope
                blocks.append((child, kept))
                if kept:
                    out.write(f"{instance.group(1)}(INSTANCE {quoted_instance(child[-1])} scope\n")
                continue
            if stripped in ("(SAIFILE", "(NET", "(PORT"):
                blocks.append((None, inside or stripped == "(SAIFILE"))
                if blocks[-1][1]:
                    out.write(line_a)
                continue
            if stripped == ")":
                if len(blocks) < 2:
                    fail(f"line {number}: unbalanced parenthesis")
                if blocks.pop()[1]:
                    out.write(line_a)
                continue
            if blocks[-1][1]:
                out.write(line_a)

        if before.readline() or after.readline():
            fail("the dumps differ in length")

    if not found_duration:
        fail("no DURATION in the dumps")
    if not found_scope:
        fail(f"no instance {args.scope} in the dumps")
    if clock_toggles is None:
        fail(f"no net {args.clock[0]} in the dumps")

    print(f"SAIF window {args.start_ns:.1f} to {args.end_ns:.1f} ns, {nets} nets kept, "
          f"{active} toggling, {toggles} toggles, {skipped} module wires left out")
    expected = 2.0 * window_ns / float(args.clock[1])
    print(f"SAIF clock {args.clock[0]} {clock_toggles} toggles, {expected:.1f} expected")
    if abs(clock_toggles - expected) > 2:
        fail(f"{args.clock[0]} toggles {clock_toggles} times, {expected:.0f} expected in the window")


if __name__ == "__main__":
    main()
