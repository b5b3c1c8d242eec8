#!/usr/bin/env python3
# ----------------------------------------------------------------------
# current_density.py    supply current density against the LEF limits
# ----------------------------------------------------------------------

from __future__ import annotations

import argparse
import collections
import csv
import json
import math
import os
import pathlib
import re
import subprocess
import sys

from run_database import run_database

CHECK_NAME    = "check_current_density"
POWER_MARGIN  = 1.25
NODE_PITCH_UM = 10.0
NODE_PITCHES  = 10
BUCKET_UM     = 20.0
EPSILON_UM    = 1e-4
HEADER        = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                 "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# Orientations of a placed instance: (x, y) in the master to (x, y) in
# the block, relative to the lower left corner of the instance's box
ORIENTATIONS = {
    "R0":   lambda x, y, width, height: (x, y),
    "MX":   lambda x, y, width, height: (x, height - y),
    "MY":   lambda x, y, width, height: (width - x, y),
    "R180": lambda x, y, width, height: (width - x, height - y),
}

# The supply wiring of one level, written from its database. Cut boxes and
# enclosures of each via are given relative to the via's origin.
DUMP_TCL = r"""
read_db $::env(CURRENT_ODB)
set block [ord::get_db_block]
set out [open $::env(CURRENT_DUMP) w]
puts $out "units [$block getDbUnitsPerMicron]"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    puts $out "layer [$layer getName] [$layer getType] [$layer getPitch]"
  }
}
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  puts $out "net $name"
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        set kind [expr {[$box getWireShapeType] eq "DRCFILL" ? "patch" : "wire"}]
        puts $out "$kind $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      incr count
      puts $out "via $name $count [$via getName] [$box getViaXY] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      foreach part [$via getBoxes] {
        puts $out "part $count [[$part getTechLayer] getName] [[$part getTechLayer] getType] [$part xMin] [$part yMin] [$part xMax] [$part yMax]"
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] ne "NULL"} {
          puts $out "pin $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macropin" : "cellpin"}]
  set bbox [$inst getBBox]
  set place "[$inst getOrient] [$bbox xMin] [$bbox yMin] [$master getWidth] [$master getHeight]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} continue
        puts $out "$kind [$net getName] [$inst getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $place"
      }
    }
  }
}
close $out
"""


class CheckFailure(Exception):
    pass


# ======================================================================
# Technology LEF
# ======================================================================

def read_limits(path: pathlib.Path) -> dict[str, dict]:
    """Type and DCCURRENTDENSITY AVERAGE of each routing and cut layer."""
    if not path.is_file():
        raise CheckFailure(f"technology LEF {path} not found")
    words = []
    for line in path.read_text().splitlines():
        words.extend(line.split("#", 1)[0].replace(";", " ; ").split())

    layers: dict[str, dict] = {}
    index = 0
    current = None
    while index < len(words):
        word = words[index]
        if word == "PROPERTYDEFINITIONS" and current is None:
            index = words.index("PROPERTYDEFINITIONS", index + 1) + 1
            continue
        # A via's LAYER statement names a layer and ends at once
        if word == "LAYER" and current is None and words[index + 2] != ";":
            current = words[index + 1]
            layers[current] = {"type": None, "limit": None}
            index += 2
            continue
        if word == "END" and current is not None and index + 1 < len(words) and words[index + 1] == current:
            current = None
            index += 2
            continue
        if current is not None and word == "TYPE":
            layers[current]["type"] = words[index + 1]
        if current is not None and word == "DCCURRENTDENSITY":
            if words[index + 1] != "AVERAGE":
                raise CheckFailure(f"{path}: {current} has DCCURRENTDENSITY {words[index + 1]}, only AVERAGE is read")
            value = words[index + 2]
            if not re.fullmatch(r"[0-9.]+([eE][-+]?[0-9]+)?", value) or words[index + 3] != ";":
                raise CheckFailure(f"{path}: {current} gives DCCURRENTDENSITY as a table ({value} ...), which this check does not read")
            layers[current]["limit"] = float(value)
        index += 1
    if current is not None:
        raise CheckFailure(f"{path}: LAYER {current} has no END")
    if not any(layer["limit"] is not None for layer in layers.values()):
        raise CheckFailure(f"{path}: no DCCURRENTDENSITY found")
    return {name: layer for name, layer in layers.items() if layer["type"] in ("ROUTING", "CUT")}


# ======================================================================
# Power behind the currents
# ======================================================================

def power_basis(out: pathlib.Path, report: dict, nets: list[str]) -> tuple[float, list[str], list[str]]:
    """Scale factor for the currents, the lines that explain it, and problems."""
    lines, problems = [], []

    for net in nets:
        log = out / "ir" / f"{net}.log"
        found = re.search(r"Total power\s*:\s*(\S+) W", log.read_text()) if log.is_file() else None
        if not found:
            raise CheckFailure(f"no total power in {log}")
        lines.append(f"ir power of {net}: {float(found.group(1)) * 1e3:.4g} mW ({log})")
    figure = report.get("figures", {}).get("power_mw")
    if figure is None:
        lines.append("report.json holds no power_mw figure, since the power check was not run")
    else:
        lines.append(f"report.json power_mw: {figure:.4g} mW")

    command = out / "activity" / "run.log.cmd"
    run_log = out / "activity" / "run.log"
    if not command.is_file() or not run_log.is_file():
        raise CheckFailure(f"the workload's run is not in {out / 'activity'}, so its window is unknown")
    window = {}
    for name in ("so_from_ns", "so_to_ns"):
        found = re.search(rf"\+{name}=(\S+)", command.read_text())
        window[name] = float(found.group(1)) if found else None
    peak = {}
    for name in ("peak_start_ns", "peak_end_ns"):
        found = re.findall(rf"^FIGURE {name} (\S+)", run_log.read_text(), re.MULTILINE)
        if len(found) != 1:
            raise CheckFailure(f"{run_log} prints FIGURE {name} {len(found)} times")
        peak[name] = float(found[0])

    shown = f"{peak['peak_start_ns']:g} to {peak['peak_end_ns']:g} ns"
    if window["so_from_ns"] is None and window["so_to_ns"] is None:
        problems.append(f"the ir power is the workload's average over the whole run, not over its peak window ({shown}); "
                        "the configuration's [power] needs from_ns = \"peak_start_ns\" and to_ns = \"peak_end_ns\"")
        lines.append(f"factor {POWER_MARGIN}: the specification's margin on peak power, applied to the whole run's average")
    elif (window["so_from_ns"] is not None and abs(window["so_from_ns"] - peak["peak_start_ns"]) <= 1.0
          and window["so_to_ns"] is not None and abs(window["so_to_ns"] - peak["peak_end_ns"]) <= 1.0):
        lines.append(f"factor {POWER_MARGIN}: ir ran at the power of the peak window ({shown}), "
                     f"and the limit holds at {POWER_MARGIN} times peak power")
    else:
        problems.append(f"the ir power window ({window['so_from_ns']} to {window['so_to_ns']} ns) "
                        f"is not the workload's peak window ({shown})")
        lines.append(f"factor {POWER_MARGIN}: the specification's margin, applied to another window's power")
    return POWER_MARGIN, lines, problems


# ======================================================================
# Supply wiring
# ======================================================================

class ShapeIndex:
    """Rectangles in um, bucketed on a coarse grid."""

    def __init__(self) -> None:
        self.buckets: dict[tuple[int, int], list[tuple[float, float, float, float]]] = collections.defaultdict(list)
        self.count = 0

    def add(self, box: tuple[float, float, float, float]) -> None:
        self.count += 1
        for column in range(math.floor(box[0] / BUCKET_UM), math.floor(box[2] / BUCKET_UM) + 1):
            for row in range(math.floor(box[1] / BUCKET_UM), math.floor(box[3] / BUCKET_UM) + 1):
                self.buckets[(column, row)].append(box)

    def near(self, left: float, bottom: float, right: float, top: float) -> set:
        found = set()
        for column in range(math.floor(left / BUCKET_UM), math.floor(right / BUCKET_UM) + 1):
            for row in range(math.floor(bottom / BUCKET_UM), math.floor(top / BUCKET_UM) + 1):
                found.update(self.buckets.get((column, row), ()))
        return found


class Layout:
    def __init__(self) -> None:
        self.pitch: dict[str, float] = {}
        self.kind: dict[str, str] = {}
        self.order: list[str] = []
        self.nets: list[str] = []
        self.shapes: dict[tuple[str, str], ShapeIndex] = collections.defaultdict(ShapeIndex)
        self.cell_pins: dict[tuple[str, str], ShapeIndex] = collections.defaultdict(ShapeIndex)
        self.wired: dict[str, set[str]] = collections.defaultdict(set)
        self.vias: dict[int, dict] = {}

    def node_pitch(self, layer: str) -> float:
        # The solver's node spacing: at most 10 um, at most 10 tracks
        return min(NODE_PITCH_UM, NODE_PITCHES * max(self.pitch[layer], 0.001))


def dump_layout(odb: pathlib.Path, work: pathlib.Path) -> pathlib.Path:
    work.mkdir(parents=True, exist_ok=True)
    script = work / "supply_dump.tcl"
    dump = work / "supply_dump.txt"
    script.write_text(DUMP_TCL)
    log = work / "supply_dump.log"
    environment = {"CURRENT_ODB": str(odb.resolve()), "CURRENT_DUMP": str(dump.resolve())}
    with open(log, "w") as stream:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                stdout=stream, stderr=subprocess.STDOUT,
                                env={**os.environ, **environment}, timeout=900).returncode
    if status != 0 or not dump.is_file():
        raise CheckFailure(f"openroad could not write the supply wiring of {odb} (log {log})")
    return dump


def read_layout(dump: pathlib.Path) -> Layout:
    layout = Layout()
    units = None
    parts: dict[int, list] = collections.defaultdict(list)
    for line in dump.read_text().splitlines():
        words = line.split()
        if words[0] == "units":
            units = float(words[1])
        elif words[0] == "layer":
            layout.kind[words[1]] = words[2]
            layout.pitch[words[1]] = float(words[3]) / units
            layout.order.append(words[1])
        elif words[0] == "net":
            layout.nets.append(words[1])
        elif words[0] in ("wire", "pin"):
            box = tuple(float(value) / units for value in words[3:7])
            layout.shapes[(words[1], words[2])].add(box)
            layout.wired[words[1]].add(words[2])
        elif words[0] == "patch":
            # Minimum-area patches in a via stack carry current only
            # through the stack's cuts, which have rows of their own
            box = tuple(float(value) / units for value in words[3:7])
            layout.shapes[(words[1], words[2])].add(box)
        elif words[0] == "via":
            layout.vias[int(words[2])] = {
                "net": words[1], "name": words[3],
                "origin": (float(words[4]) / units, float(words[5]) / units),
                "box": tuple(float(value) / units for value in words[6:10]),
            }
        elif words[0] == "part":
            parts[int(words[1])].append((words[2], words[3], tuple(float(value) / units for value in words[4:8])))
        elif words[0] in ("macropin", "cellpin"):
            net, layer = words[1], words[3]
            left, bottom, right, top = (float(value) / units for value in words[4:8])
            orient = words[8]
            base_x, base_y, width, height = (float(value) / units for value in words[9:13])
            if orient not in ORIENTATIONS:
                raise CheckFailure(f"instance {words[2]} is placed {orient}, which this check does not read")
            corners = [ORIENTATIONS[orient](x, y, width, height) for x, y in ((left, bottom), (right, top))]
            shapes = layout.shapes if words[0] == "macropin" else layout.cell_pins
            shapes[(net, layer)].add((base_x + min(corner[0] for corner in corners),
                                      base_y + min(corner[1] for corner in corners),
                                      base_x + max(corner[0] for corner in corners),
                                      base_y + max(corner[1] for corner in corners)))
        else:
            raise CheckFailure(f"{dump}: unknown line {line!r}")

    # Enclosures count as wires. Cuts give the via's layers and count.
    for number, via in layout.vias.items():
        origin_x, origin_y = via["origin"]
        cuts = []
        for layer, kind, box in parts[number]:
            placed = (origin_x + box[0], origin_y + box[1], origin_x + box[2], origin_y + box[3])
            if kind == "CUT":
                cuts.append((layer, ((placed[0] + placed[2]) / 2, (placed[1] + placed[3]) / 2)))
            else:
                layout.shapes[(via["net"], layer)].add(placed)
        cut_layers = {layer for layer, _ in cuts}
        if len(cut_layers) != 1:
            raise CheckFailure(f"via {via['name']} at {via['origin']} has cuts on {sorted(cut_layers)}")
        via["cut_layer"] = cut_layers.pop()
        layout.wired[via["net"]].add(via["cut_layer"])
        via["cuts"] = [centre for _, centre in cuts]
    return layout


# ======================================================================
# Currents
# ======================================================================

def read_currents(path: pathlib.Path, layout: Layout) -> list[tuple]:
    """Rows of one net's current file, each checked for its form."""
    if not path.is_file():
        raise CheckFailure(f"current file {path} not found")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise CheckFailure(f"{path}: header {header} is not the solver's {HEADER}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7 or row[0] not in layout.kind or row[3] not in layout.kind:
                    raise ValueError
                values = [float(value) for value in (row[1], row[2], row[4], row[5], row[6])]
                if not all(math.isfinite(value) for value in values) or values[4] < 0:
                    raise ValueError
            except ValueError:
                raise CheckFailure(f"{path}:{number}: cannot read {','.join(row)!r}") from None
            rows.append((row[0], values[0], values[1], row[3], values[2], values[3], values[4]))
    if not rows:
        raise CheckFailure(f"{path} holds no rows")
    return rows


def strap_width(indexes: list[ShapeIndex], x0: float, y0: float, x1: float, y1: float) -> float | None:
    """Narrowest width of wire along a segment, across its direction.

    The solver takes a segment as horizontal when it is longer in x. Along
    each piece of the segment the widest single shape that covers it is
    taken, so overlapping shapes are never added up.
    """
    horizontal = abs(x1 - x0) > abs(y1 - y0)
    if horizontal:
        start, end, across = min(x0, x1), max(x0, x1), (y0 + y1) / 2
        shapes = [(box[0], box[2], box[3] - box[1]) for index in indexes for box in index.near(start, across, end, across)
                  if box[1] - EPSILON_UM <= across <= box[3] + EPSILON_UM]
    else:
        start, end, across = min(y0, y1), max(y0, y1), (x0 + x1) / 2
        shapes = [(box[1], box[3], box[2] - box[0]) for index in indexes for box in index.near(across, start, across, end)
                  if box[0] - EPSILON_UM <= across <= box[2] + EPSILON_UM]
    edges = sorted({start, end} | {edge for low, high, _ in shapes for edge in (low, high) if start < edge < end})
    points = [start] if start == end else [(low + high) / 2 for low, high in zip(edges, edges[1:])]
    narrowest = math.inf
    for point in points:
        widths = [width for low, high, width in shapes if low - EPSILON_UM <= point <= high + EPSILON_UM]
        if not widths:
            return None
        narrowest = min(narrowest, max(widths))
    return narrowest


def neighbours(layout: Layout, cut_layer: str) -> tuple[str, str]:
    position = layout.order.index(cut_layer)
    if position == 0 or position + 1 == len(layout.order):
        raise CheckFailure(f"cut layer {cut_layer} has no routing layer on both sides")
    below, above = layout.order[position - 1], layout.order[position + 1]
    if layout.kind[below] != "ROUTING" or layout.kind[above] != "ROUTING":
        raise CheckFailure(f"cut layer {cut_layer} lies between {below} and {above}")
    return below, above


def cut_layer_between(layout: Layout, lower: str, upper: str) -> str | None:
    first, second = sorted((lower, upper), key=layout.order.index)
    position = layout.order.index(first)
    if layout.order.index(second) != position + 2 or layout.kind[layout.order[position + 1]] != "CUT":
        return None
    return layout.order[position + 1]


def same_shape(index: ShapeIndex, first: tuple[float, float], second: tuple[float, float]) -> bool:
    left, right = min(first[0], second[0]), max(first[0], second[0])
    bottom, top = min(first[1], second[1]), max(first[1], second[1])
    return any(box[0] - EPSILON_UM <= left and right <= box[2] + EPSILON_UM
               and box[1] - EPSILON_UM <= bottom and top <= box[3] + EPSILON_UM
               for box in index.near(left, bottom, right, top))


def via_loads(layout: Layout, net: str, rows: list[tuple], problems: list[str]) -> list[tuple]:
    """Cut layer, place, current in A and cuts of every via in one net's file.

    The solver makes a via smaller than its node pitch one connection with
    all its cuts, and a larger one a connection per cut. It then merges
    nodes that lie within half the node pitch of each other on one shape,
    so a row's nodes can sit a few um from its via, and one row can stand
    for several small vias or for part of a large one. A small via goes
    to the nearest row whose nodes are in reach and on its shapes, and its
    cuts add to that row. The rows left over go the same way to the large
    vias.
    """
    by_layer: dict[str, list[int]] = collections.defaultdict(list)
    nodes: dict[int, tuple] = {}
    for number, row in enumerate(rows):
        if row[0] == row[3]:
            continue
        cut_layer = cut_layer_between(layout, row[0], row[3])
        if cut_layer is None:
            problems.append(f"{net}: a row joins {row[0]} and {row[3]}, which no single cut layer joins")
            continue
        by_layer[cut_layer].append(number)
        first, second = (row[1], row[2]), (row[4], row[5])
        nodes[number] = (first, second) if layout.order.index(row[0]) < layout.order.index(row[3]) else (second, first)

    vias: dict[str, list[dict]] = collections.defaultdict(list)
    for via in layout.vias.values():
        if via["net"] == net:
            vias[via["cut_layer"]].append(via)

    loads = []
    for cut_layer in sorted(set(by_layer) | set(vias), key=layout.order.index):
        below, above = neighbours(layout, cut_layer)
        reach_below = layout.node_pitch(below) / 2 + EPSILON_UM
        reach_above = layout.node_pitch(above) / 2 + EPSILON_UM
        smallest = min(layout.node_pitch(below), layout.node_pitch(above))
        grid: dict[tuple[int, int], list[int]] = collections.defaultdict(list)
        for number in by_layer[cut_layer]:
            lower = nodes[number][0]
            grid[(math.floor(lower[0] / BUCKET_UM), math.floor(lower[1] / BUCKET_UM))].append(number)

        def score(number: int, x: float, y: float) -> tuple | None:
            lower, upper = nodes[number]
            if (abs(lower[0] - x) > reach_below or abs(lower[1] - y) > reach_below
                    or abs(upper[0] - x) > reach_above or abs(upper[1] - y) > reach_above):
                return None
            shared = (same_shape(layout.shapes[(net, below)], (x, y), lower)
                      and same_shape(layout.shapes[(net, above)], (x, y), upper))
            return (not shared, math.dist(lower, (x, y)) + math.dist(upper, (x, y)))

        def nearby(x: float, y: float) -> list[int]:
            found = []
            for column in range(math.floor((x - reach_below) / BUCKET_UM), math.floor((x + reach_below) / BUCKET_UM) + 1):
                for line in range(math.floor((y - reach_below) / BUCKET_UM), math.floor((y + reach_below) / BUCKET_UM) + 1):
                    found.extend(grid.get((column, line), ()))
            return found

        small, large = [], []
        for via in vias[cut_layer]:
            box = via["box"]
            (small if max(box[2] - box[0], box[3] - box[1]) < smallest else large).append(via)

        # Small vias
        cuts: dict[int, int] = collections.Counter()
        lost = []
        for via in small:
            x, y = via["origin"]
            scored = [(found, number) for number in nearby(x, y) if (found := score(number, x, y)) is not None]
            if not scored:
                lost.append(via)
                continue
            cuts[min(scored)[1]] += len(via["cuts"])

        # Large vias
        owned: dict[int, list[int]] = collections.defaultdict(list)
        left = [number for number in by_layer[cut_layer] if not cuts[number]]
        if large:
            for number in left:
                lower = nodes[number][0]
                scored = []
                for position, via in enumerate(large):
                    box = via["box"]
                    if not (box[0] - reach_below <= lower[0] <= box[2] + reach_below
                            and box[1] - reach_below <= lower[1] <= box[3] + reach_below):
                        continue
                    found = [result for x, y in via["cuts"] if (result := score(number, x, y)) is not None]
                    if found:
                        scored.append((min(found), position))
                if scored:
                    owned[min(scored)[1]].append(number)
        lost.extend(via for position, via in enumerate(large) if position not in owned)
        taken = {number for members in owned.values() for number in members}
        empty = [number for number in left if number not in taken]

        for number in by_layer[cut_layer]:
            if cuts[number]:
                lower = nodes[number][0]
                loads.append((cut_layer, f"({lower[0]:.3f}, {lower[1]:.3f})", rows[number][6], cuts[number]))
        # A large via's rows do not give their cuts. The array's average is
        # taken, unless a row carries more than its share of the cuts that
        # lie in its reach, which then bounds the hottest cut from below.
        for position, members in owned.items():
            via = large[position]
            total = sum(rows[number][6] for number in members)
            place = f"({via['origin'][0]:.3f}, {via['origin'][1]:.3f}) array of {len(members)} rows"
            load = (cut_layer, place, total, len(via["cuts"]))
            for number in members:
                reached = sum(1 for x, y in via["cuts"] if score(number, x, y) is not None)
                if reached and rows[number][6] / reached > load[2] / load[3]:
                    lower = nodes[number][0]
                    load = (cut_layer, f"({lower[0]:.3f}, {lower[1]:.3f}) row of an array", rows[number][6], reached)
            loads.append(load)

        for via in lost[:3]:
            problems.append(f"{net}: {cut_layer} via {via['name']} at {via['origin']} has no row in the current file")
        if len(lost) > 3:
            problems.append(f"{net}: {len(lost) - 3} more {cut_layer} vias have no row in the current file")
        for number in empty[:3]:
            lower = nodes[number][0]
            problems.append(f"{net}: {cut_layer} row at ({lower[0]:.3f}, {lower[1]:.3f}) has no via in the database")
        if len(empty) > 3:
            problems.append(f"{net}: {len(empty) - 3} more {cut_layer} rows have no via in the database")
    return loads


# ======================================================================
# Judgement
# ======================================================================

def judge(args: argparse.Namespace) -> int:
    out = pathlib.Path(args.ir).parent
    ir = pathlib.Path(args.ir)
    problems: list[str] = []
    exempt = {}
    for entry in args.exempt:
        layer, _, reason = entry.partition("=")
        if not reason.strip():
            raise CheckFailure(f"exemption {entry!r} gives no reason (LAYER=reason)")
        exempt[layer.strip()] = reason.strip()

    # Run and database
    report_path = out / "report.json"
    if not ir.is_dir():
        raise CheckFailure(f"ir folder {ir} not found")
    if not report_path.is_file():
        raise CheckFailure(f"{report_path} not found")
    report = json.loads(report_path.read_text())
    # An open check is a failed one whose miss stands on the pending list:
    # it ran to its end as well
    status = report.get("checks", {}).get("ir", {}).get("status")
    if status not in ("pass", "fail", "open"):
        raise CheckFailure(f"the ir check of {report_path} did not run to its end (status {status})")
    odb = run_database(out, report, pathlib.Path(args.root), CheckFailure)

    limits = read_limits(pathlib.Path(args.lef))
    layout = read_layout(dump_layout(odb, pathlib.Path(args.work)))
    nets = sorted(path.name[:-len(".current.csv")] for path in ir.glob("*.current.csv"))
    missing = [net for net in layout.nets if net not in nets]
    if missing:
        raise CheckFailure(f"no current file for supply nets {missing} in {ir}")
    factor, basis, power_problems = power_basis(out, report, nets)
    problems.extend(power_problems)

    print(f"{CHECK_NAME}: {args.level}: {report.get('name')} at {odb}, ir files in {ir}")
    for line in basis:
        print(f"  {line}")
    print(f"  limits from {args.lef}, as given there (the LEF states no temperature)")

    # Elements of every net
    worst: dict[str, dict] = {}
    judged: collections.Counter = collections.Counter()
    seen_layers: dict[str, set] = collections.defaultdict(set)
    for net in nets:
        rows = read_currents(ir / f"{net}.current.csv", layout)
        elements = []
        uncovered = 0
        inside_cells = 0
        for layer0, x0, y0, layer1, x1, y1, amperes in rows:
            if layer0 != layer1:
                continue
            wiring = layout.shapes[(net, layer0)]
            width = strap_width([wiring], x0, y0, x1, y1)
            if width is None and strap_width([wiring, layout.cell_pins[(net, layer0)]], x0, y0, x1, y1) is not None:
                inside_cells += 1
                continue
            if width is None:
                uncovered += 1
                if uncovered <= 3:
                    problems.append(f"{net}: {layer0} segment ({x0}, {y0})-({x1}, {y1}) lies on no supply shape")
                continue
            elements.append((layer0, f"({x0:.3f}, {y0:.3f})-({x1:.3f}, {y1:.3f})", amperes, width))
        elements.extend(via_loads(layout, net, rows, problems))

        for layer, place, amperes, size in elements:
            seen_layers[net].add(layer)
            limit = limits.get(layer, {}).get("limit")
            if limit is None:
                continue
            milliamperes = amperes * 1e3 * factor
            density = milliamperes / size
            percent = 100 * density / limit
            judged[layer] += 1
            if layer not in worst or percent > worst[layer]["percent"]:
                worst[layer] = {"net": net, "place": place, "current": milliamperes, "size": size,
                                "unit": "um" if layout.kind[layer] == "ROUTING" else "cuts",
                                "density": density, "limit": limit, "percent": percent}
        if uncovered > 3:
            problems.append(f"{net}: {uncovered - 3} more segments lie on no supply shape")
        if inside_cells:
            print(f"  {net}: {inside_cells} segments inside standard cells' own supply pins are left out")

        # Every layer that carries the net's wiring must show in its file
        for layer in sorted(layout.wired[net] - seen_layers[net], key=layout.order.index):
            problems.append(f"{net}: {layer} carries the net's wiring but has no row in its current file")

    # Layers without a limit
    used = set().union(*seen_layers.values())
    for layer in sorted(used, key=layout.order.index):
        if layer not in limits:
            problems.append(f"{layer} is not a layer of {args.lef}")
        elif limits[layer]["limit"] is None:
            if layer in exempt:
                print(f"  {layer} has no DCCURRENTDENSITY and is exempt: {exempt[layer]}")
            else:
                problems.append(f"{layer} has no DCCURRENTDENSITY in {args.lef} and is not exempt")
    for layer in sorted(set(exempt) - used):
        problems.append(f"exempt layer {layer} carries no supply current")

    # Report
    print(f"  {'layer':<10} {'elements':>8}  {'net':<5} {'worst at':<40} {'mA':>9} {'width or cuts':>15} "
          f"{'density':>9} {'limit':>7} {'% of limit':>10}")
    for layer in sorted(worst, key=layout.order.index):
        entry = worst[layer]
        unit = "mA/um" if entry["unit"] == "um" else "mA/cut"
        size = f"{entry['size']:.3f} um" if entry["unit"] == "um" else f"{entry['size']} cuts"
        print(f"  {layer:<10} {judged[layer]:>8}  {entry['net']:<5} {entry['place']:<40} {entry['current']:>9.4f} "
              f"{size:>15} {entry['density']:>9.5f} {entry['limit']:>7g} {entry['percent']:>9.2f}%  ({unit})")
    if not worst:
        problems.append("no element was judged")
    highest = max((entry["percent"] for entry in worst.values()), default=math.nan)
    print(f"FIGURE current_density_pct_max {highest:.3f}")

    for layer, entry in sorted(worst.items(), key=lambda item: layout.order.index(item[0])):
        if entry["percent"] > args.limit_pct:
            problems.append(f"{layer}: {entry['percent']:.2f}% of the LEF limit at {entry['net']} {entry['place']}, "
                            f"above {args.limit_pct:g}%")
    sys.stdout.flush()
    for problem in problems:
        print(f"{CHECK_NAME}: FAIL: {args.level}: {problem}", file=sys.stderr)
    if problems:
        return 1
    print(f"{CHECK_NAME}: PASS: {args.level}: at most {highest:.2f}% of the LEF limit (limit {args.limit_pct:g}%)")
    return 0


def main() -> int:
    parser = argparse.ArgumentParser(description="Current density of the supply wiring at 1.25 times peak power.")
    parser.add_argument("--level", required=True, help="name printed with the results")
    parser.add_argument("--ir", required=True, help="ir folder of a signoff run")
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--root", default=".", help="folder that the run's input paths are relative to")
    parser.add_argument("--limit-pct", type=float, default=70.0, help="share of the LEF limit allowed")
    parser.add_argument("--exempt", action="append", default=[], help="LAYER=reason for a layer with no limit")
    args = parser.parse_args()
    try:
        return judge(args)
    except CheckFailure as failure:
        print(f"{CHECK_NAME}: FAIL: {args.level}: {failure}", file=sys.stderr)
        return 1
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"{CHECK_NAME}: FAIL: {args.level}: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
