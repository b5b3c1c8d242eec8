#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_handoff.py    hand-off views of one level against each other
# ----------------------------------------------------------------------

from __future__ import annotations

import argparse
import collections
import pathlib
import re
import sys

CHECK_NAME = "check_handoff"

# Voltage and temperature that each corner's Liberty must state
CORNERS = {
    "slow": (1.08, 125.0),
    "typ":  (1.20, 25.0),
    "fast": (1.32, -40.0),
}
MODES = ("func", "shift", "mbist")


class CheckFailure(Exception):
    pass


# ======================================================================
# Netlist
# ======================================================================

IDENTIFIER = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)(\s*\[\s*\d+\s*\])?|\d+'[bhdo][0-9a-fA-FxzXZ_]+|(\S)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$")
CONNECTION = re.compile(r"\.\\?[^\s(]+\s*\(((?:[^()\\]|\\\S+\s)*)\)")


def names_in(expression: str) -> list[str]:
    """Net names in a connection or an assignment, bit selects kept."""
    found = []
    for match in IDENTIFIER.finditer(expression):
        if match.group(1):
            found.append(match.group(1))
        elif match.group(2):
            found.append(match.group(2) + re.sub(r"\s", "", match.group(3) or ""))
        elif match.group(4) and match.group(4) not in "{},":
            raise CheckFailure(f"unexpected '{match.group(4)}' in connection '{expression.strip()}'")
    return found


class Netlist:
    def __init__(self, path: pathlib.Path, level: str) -> None:
        if not path.is_file():
            raise CheckFailure(f"netlist {path} not found")
        text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"^module\s+(\S+)", text, re.M)
        if modules != [level]:
            raise CheckFailure(f"{path} holds modules {modules}, not {level} alone")

        self.ports: dict[str, str] = {}
        self.wires: set[str] = set()
        self.pins: collections.Counter = collections.Counter()
        self.aliases: list[tuple[str, str]] = []
        body = text.split(";", 1)[1]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement or statement == "endmodule":
                continue
            declared = DECLARATION.match(statement)
            if declared:
                kind, high, low, name = declared.groups()
                name = name.lstrip("\\")
                bits = [name] if high is None else \
                    [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                if kind == "wire":
                    self.wires.update(bits)
                else:
                    self.ports.update((bit, kind) for bit in bits)
                continue
            if statement.startswith("assign "):
                left, _, right = statement[len("assign "):].partition("=")
                targets, sources = names_in(left), names_in(right)
                if len(targets) != 1 or len(sources) > 1:
                    raise CheckFailure(f"{path}: assignment '{statement}' is not one net to one net or constant")
                if sources:
                    self.aliases.append((targets[0], sources[0]))
                continue
            connections = CONNECTION.findall(statement)
            if not connections:
                raise CheckFailure(f"{path}: statement '{statement[:80]}' is not understood")
            for expression in connections:
                for name in names_in(expression):
                    self.pins[name] += 1

        undeclared = [name for name in self.pins if name not in self.wires and name not in self.ports]
        if undeclared:
            raise CheckFailure(f"{path}: {len(undeclared)} connected names are not declared, {undeclared[:3]}")

    def groups(self) -> list[tuple[set[str], int]]:
        """Nets joined by assignments, each with its pin count (a port counts as a pin)."""
        parent = {name: name for name in self.wires | set(self.ports)}

        def root(name: str) -> str:
            while parent[name] != name:
                parent[name] = parent[parent[name]]
                name = parent[name]
            return name

        for left, right in self.aliases:
            parent[root(left)] = root(right)
        members: dict[str, set[str]] = collections.defaultdict(set)
        for name in parent:
            members[root(name)].add(name)
        return [(names, sum(self.pins[name] + (name in self.ports) for name in names)) for names in members.values()]


# ======================================================================
# LEF and Liberty
# ======================================================================

def read_lef(path: pathlib.Path, level: str) -> tuple[dict[str, str], dict[str, str], int]:
    """Signal pins and supply pins with their directions, and the count of obstruction layers."""
    if not path.is_file():
        raise CheckFailure(f"LEF {path} not found")
    lines = [line.split("#", 1)[0].strip() for line in path.read_text().splitlines()]
    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if macros != [level]:
        raise CheckFailure(f"{path} holds macros {macros}, not {level} alone")
    signals, supplies = {}, {}
    obstruction_layers = 0
    pin, direction, use, shapes, inside_obstruction = None, None, "SIGNAL", 0, False
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, direction, use, shapes = words[1], None, "SIGNAL", 0
        elif pin and words[0] == "DIRECTION":
            direction = words[1].lower()
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] in ("RECT", "POLYGON"):
            shapes += 1
        elif pin and words == ["END", pin]:
            if direction is None or not shapes:
                raise CheckFailure(f"{path}: pin {pin} has no direction or no shape")
            (supplies if use in ("POWER", "GROUND") else signals)[pin] = direction
            pin = None
        elif words[0] == "OBS":
            inside_obstruction = True
        elif inside_obstruction and words[0] == "LAYER":
            obstruction_layers += 1
        elif inside_obstruction and words[0] == "END":
            inside_obstruction = False
    if pin is not None:
        raise CheckFailure(f"{path}: pin {pin} has no END")
    return signals, supplies, obstruction_layers


def read_liberty(path: pathlib.Path, level: str, corner: str) -> dict[str, str]:
    """Pins of the level's cell with their directions, after the corner's conditions are checked."""
    text = path.read_text()
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
    if cells != [level]:
        raise CheckFailure(f"{path} holds cells {cells}, not {level} alone")
    voltage, temperature = CORNERS[corner]
    for key, wanted in (("nom_voltage", voltage), ("nom_temperature", temperature)):
        found = re.search(rf"^\s*{key}\s*:\s*(\S+?)\s*;", text, re.M)
        if not found:
            raise CheckFailure(f"{path} states no {key}")
        if abs(float(found.group(1)) - wanted) > 1e-6:
            raise CheckFailure(f"{path} has {key} {found.group(1)}, the {corner} corner is {wanted:g}")
    pins: dict[str, str | None] = {}
    current = None
    for line in text.splitlines():
        opened = re.match(r"^\s*(pin|bus|timing|internal_power)\s*\(\s*\"?([^\")]*)\"?\s*\)", line)
        if opened:
            current = opened.group(2) if opened.group(1) == "pin" else None
            if current is not None:
                pins[current] = None
            continue
        direction = re.match(r"^\s*direction\s*:\s*(\w+)\s*;", line)
        if direction and current is not None and pins[current] is None:
            pins[current] = direction.group(1)
    missing = [pin for pin, direction in pins.items() if direction is None]
    if missing:
        raise CheckFailure(f"{path}: pins {missing[:3]} have no direction")
    if not pins:
        raise CheckFailure(f"{path} has no pin")
    return pins


# ======================================================================
# SPEF
# ======================================================================

def read_spef(path: pathlib.Path, level: str) -> set[str]:
    """Names of the SPEF's nets, without SPEF's escapes."""
    names: dict[str, str] = {}
    nets: set[str] = set()
    design = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*D_NET "):
                words = line.split()
                if len(words) != 3:
                    raise CheckFailure(f"{path}: line '{line.strip()}' is not understood")
                name = words[1]
                if name.startswith("*"):
                    if name[1:] not in names:
                        raise CheckFailure(f"{path}: {name} is not in the name map")
                    name = names[name[1:]]
                nets.add(name.replace("\\", ""))
            elif line.startswith("*") and line[1:2].isdigit():
                number, _, name = line[1:].strip().partition(" ")
                names[number] = name.strip()
    if design != level:
        raise CheckFailure(f"{path} is of design {design}, not {level}")
    if not nets:
        raise CheckFailure(f"{path} has no *D_NET")
    return nets


# ======================================================================
# Judgement
# ======================================================================

def compare(problems: list[str], first: str, first_pins: dict, second: str, second_pins: dict) -> None:
    for name, pins, other_name, other in ((first, first_pins, second, second_pins),
                                          (second, second_pins, first, first_pins)):
        lacking = sorted(set(pins) - set(other))
        if lacking:
            problems.append(f"{other_name} lacks {len(lacking)} of the {name}'s pins: {', '.join(lacking[:5])}")
    differing = sorted(pin for pin in set(first_pins) & set(second_pins) if first_pins[pin] != second_pins[pin])
    if differing:
        pin = differing[0]
        problems.append(f"{len(differing)} pins differ in direction between the {first} and the {second}, "
                        f"{pin} is {first_pins[pin]} and {second_pins[pin]}")


def judge(args: argparse.Namespace) -> int:
    level = args.level
    views = pathlib.Path(args.views)
    problems: list[str] = []

    def attempt(label: str, step):
        try:
            return step()
        except CheckFailure as failure:
            problems.append(f"{label}: {failure}")
        except OSError as error:
            problems.append(f"{label}: {error}")
        return None

    # Files
    gds = views / f"{level}.gds"
    if not gds.is_file() or gds.stat().st_size == 0:
        problems.append(f"GDS {gds} not found or empty")
    for mode in MODES:
        sdc = views / f"{level}_{mode}.sdc"
        if not sdc.is_file():
            problems.append(f"mode {mode}: SDC {sdc} not found")
        elif not re.search(r"^create_clock ", sdc.read_text(), re.M):
            problems.append(f"mode {mode}: {sdc} creates no clock")
        elif re.search(r"^\s*source\s+constraints/", sdc.read_text(), re.M):
            problems.append(f"mode {mode}: {sdc} still sources project files")
        elif re.search(r"^\s*source\s|at_mean_arrival", sdc.read_text(), re.M):
            problems.append(f"mode {mode}: {sdc} still sources a file or calls the mean arrival helper")

    # Ports
    netlist = attempt("netlist", lambda: Netlist(views / f"{level}.v", level))
    powered = attempt("supply netlist", lambda: Netlist(views / f"{level}.pg.v", level))
    lef = attempt("LEF", lambda: read_lef(views / f"{level}.lef", level))
    if netlist:
        print(f"{CHECK_NAME}: {level}: netlist has {len(netlist.ports)} ports, {len(netlist.wires)} wires")
    if lef:
        signals, supplies, obstruction_layers = lef
        print(f"{CHECK_NAME}: {level}: LEF has {len(signals)} signal pins, supply pins {sorted(supplies)}, "
              f"obstructions on {obstruction_layers} layers")
        if not supplies:
            problems.append("LEF has no supply pin")
        if not obstruction_layers:
            problems.append("LEF has no obstruction")
        if netlist:
            compare(problems, "netlist", netlist.ports, "LEF", signals)
        if powered:
            compare(problems, "supply netlist", {pin: "supply" if pin in supplies else direction
                                                 for pin, direction in powered.ports.items()},
                    "LEF", {**signals, **{pin: "supply" for pin in supplies}})

    # Corners
    for corner in CORNERS:
        liberty = views / f"{level}_{corner}.lib"
        if not liberty.is_file():
            problems.append(f"corner {corner}: no Liberty {liberty}")
        else:
            pins = attempt(f"corner {corner}", lambda: read_liberty(liberty, level, corner))
            if pins is not None and lef:
                signals, supplies, _ = lef
                before = len(problems)
                compare(problems, f"{corner} Liberty", {pin: pins[pin] if pin not in supplies else "supply" for pin in pins},
                        "LEF", {**signals, **{pin: "supply" for pin in supplies}})
                if len(problems) == before:
                    print(f"{CHECK_NAME}: {level}: corner {corner}: Liberty has the LEF's {len(pins)} pins")

        spef = views / f"{level}_{corner}.spef"
        if not spef.is_file():
            problems.append(f"corner {corner}: no SPEF {spef}")
            continue
        nets = attempt(f"corner {corner}", lambda: read_spef(spef, level))
        if nets is None or netlist is None:
            continue
        groups = netlist.groups()
        routed = [names for names, pins in groups if pins >= 2]
        uncovered = sorted(min(names) for names in routed if not names & nets)
        lone = len(groups) - len(routed)
        known = set().union(*(names for names, _ in groups))
        extra = len(nets - known)
        print(f"{CHECK_NAME}: {level}: corner {corner}: SPEF has {len(nets)} nets; "
              f"{len(routed) - len(uncovered)} of the netlist's {len(routed)} nets with two or more pins "
              f"({lone} with one pin or none carry no wire, {extra} SPEF nets are not in the netlist)")
        if uncovered:
            problems.append(f"corner {corner}: SPEF {spef.name} lacks {len(uncovered)} of the netlist's nets: "
                            f"{', '.join(uncovered[:5])}")

    sys.stdout.flush()
    for problem in problems:
        print(f"{CHECK_NAME}: FAIL: {level}: {problem}", file=sys.stderr)
    if problems:
        return 1
    print(f"{CHECK_NAME}: PASS: {level}: LEF, netlists, {len(CORNERS)} corners of Liberty and SPEF, "
          f"{len(MODES)} modes of SDC agree")
    return 0


def main() -> int:
    parser = argparse.ArgumentParser(description="Hand-off views of one level against each other.")
    parser.add_argument("--level", required=True, help="design name of the level")
    parser.add_argument("--views", required=True, help="folder of the level's hand-off views")
    args = parser.parse_args()
    try:
        return judge(args)
    except (CheckFailure, OSError) as failure:
        print(f"{CHECK_NAME}: FAIL: {args.level}: {failure}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
