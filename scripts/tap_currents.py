#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tap_currents.py    current of each supply tap of the top
# ----------------------------------------------------------------------

# A tap is a supply pin shape of the top, where sign-off's static
# analysis holds the rail at its ideal voltage. The current that the tap
# feeds is the sum over the solver's segments with one node on the
# shape and the other off it, since the segments between two nodes of
# one shape carry none. The taps of a rail must add up to the current
# that the rail draws.

from __future__ import annotations

import argparse
import csv
import json
import os
import pathlib
import re
import subprocess
import sys

from run_database import run_database

NAME        = "tap_currents"
TOLERANCE   = 0.01
EPSILON_UM  = 1e-4
HEADER      = ["Node0 Layer", "Node0 X location", "Node0 Y location",
               "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

DUMP_TCL = r"""
read_db $::env(TAP_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(TAP_DUMP) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "tap [$bterm getName] [[$box getTechLayer] getName] [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]"
    }
  }
}
close $out
"""


class CheckFailure(Exception):
    pass


# ======================================================================
# Inputs
# ======================================================================

def sign_off_database(run: pathlib.Path, root: pathlib.Path) -> tuple[pathlib.Path, dict]:
    report_path = run / "report.json"
    if not report_path.is_file():
        raise CheckFailure(f"{report_path} not found")
    report = json.loads(report_path.read_text())
    status = report.get("checks", {}).get("ir", {}).get("status")
    if status not in ("pass", "fail", "open"):
        raise CheckFailure(f"the ir check of {report_path} did not run to its end (status {status})")
    odb = run_database(run, report, root, CheckFailure)
    return odb, report


def read_taps(odb: pathlib.Path, work: pathlib.Path) -> tuple[tuple, dict[str, list]]:
    work.mkdir(parents=True, exist_ok=True)
    script = work / "taps.tcl"
    dump = work / "taps.txt"
    log = work / "taps.log"
    script.write_text(DUMP_TCL)
    dump.unlink(missing_ok=True)
    environment = {**os.environ, "TAP_ODB": str(odb.resolve()), "TAP_DUMP": str(dump.resolve())}
    with open(log, "w") as stream:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=900).returncode
    if status != 0 or not dump.is_file():
        raise CheckFailure(f"openroad could not write the supply pins of {odb} (log {log})")

    die = None
    taps: dict[str, list] = {}
    for line in dump.read_text().splitlines():
        words = line.split()
        if words[0] == "die":
            die = tuple(float(value) for value in words[1:5])
        elif words[0] == "tap":
            taps.setdefault(words[1], []).append((words[2], *(float(value) for value in words[3:7])))
        else:
            raise CheckFailure(f"{dump}: unknown line {line!r}")
    if die is None or not taps:
        raise CheckFailure(f"{dump} gives no die or no supply pin")
    return die, taps


def read_currents(path: pathlib.Path) -> list[tuple]:
    if not path.is_file():
        raise CheckFailure(f"current file {path} not found")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != HEADER:
            raise CheckFailure(f"{path} does not start with the header {','.join(HEADER)}")
        for number, row in enumerate(reader, 2):
            try:
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])))
            except (IndexError, ValueError):
                raise CheckFailure(f"{path} line {number} cannot be read: {','.join(row)}") from None
    if not rows:
        raise CheckFailure(f"{path} has no segment")
    return rows


def supply(run: pathlib.Path, nets: list[str], report: dict) -> tuple[float, float]:
    """Power of the run in mW, and the supply voltage, which is the highest rail's."""
    volts = []
    for net in nets:
        log = run / "ir" / f"{net}.log"
        found = re.search(r"Supply voltage\s*:\s*(\S+) V", log.read_text()) if log.is_file() else None
        if not found:
            raise CheckFailure(f"no supply voltage in {log}")
        volts.append(float(found.group(1)))
    power = report.get("figures", {}).get("power_mw")
    if power is None:
        raise CheckFailure(f"{run / 'report.json'} holds no power_mw figure")
    if max(volts) <= 0:
        raise CheckFailure(f"no rail of {nets} has a supply voltage above 0 V")
    return power, max(volts)


# ======================================================================
# Taps
# ======================================================================

def on_shape(shape: tuple, layer: str, x: float, y: float) -> bool:
    return (layer == shape[0] and shape[1] - EPSILON_UM <= x <= shape[3] + EPSILON_UM
            and shape[2] - EPSILON_UM <= y <= shape[4] + EPSILON_UM)


def tap_current(rows: list[tuple], shape: tuple) -> tuple[float, int]:
    amperes = 0.0
    segments = 0
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        if on_shape(shape, layer0, x0, y0) != on_shape(shape, layer1, x1, y1):
            amperes += abs(current)
            segments += 1
    return amperes * 1e3, segments


def main() -> int:
    parser = argparse.ArgumentParser(description="Current of each supply tap of a level from a sign-off run.")
    parser.add_argument("--run", required=True, help="sign-off run folder of the level")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--root", default=".", help="folder that the run's input paths are relative to")
    parser.add_argument("--margin", type=float, default=1.25, help="factor on peak power for the second column")
    args = parser.parse_args()
    run = pathlib.Path(args.run)
    problems = []
    try:
        odb, report = sign_off_database(run, pathlib.Path(args.root))
        die, taps = read_taps(odb, pathlib.Path(args.work))
        print(f"{NAME}: {report.get('name')} at {odb}, currents from {run / 'ir'}")
        print(f"  {'rail':<5} {'edge':<6} {'x (um)':>9} {'y (um)':>9} {'of width':>9} {'layer':<10} "
              f"{'peak (mA)':>10} {f'{args.margin:g} x peak (mA)':>17}")
        width = die[2] - die[0]
        middle = (die[1] + die[3]) / 2
        power, volts = supply(run, sorted(taps), report)
        drawn = power / volts
        for net in sorted(taps):
            rows = read_currents(run / "ir" / f"{net}.current.csv")
            total = 0.0
            for shape in sorted(taps[net], key=lambda shape: (shape[2] > middle, shape[1])):
                milliamperes, segments = tap_current(rows, shape)
                x = (shape[1] + shape[3]) / 2
                y = (shape[2] + shape[4]) / 2
                edge = "south" if y < middle else "north"
                if not segments:
                    problems.append(f"{net}: the tap at ({x:.2f}, {y:.2f}) on {shape[0]} meets no segment")
                total += milliamperes
                print(f"  {net:<5} {edge:<6} {x:>9.2f} {y:>9.2f} {(x - die[0]) / width:>9.3f} {shape[0]:<10} "
                      f"{milliamperes:>10.2f} {milliamperes * args.margin:>17.2f}")
            print(f"  {net:<5} {'all':<6} {'':>9} {'':>9} {'':>9} {'':<10} {total:>10.2f} {total * args.margin:>17.2f}"
                  f"  (drawn {drawn:.2f} mA, {power:.2f} mW at {volts:g} V)")
            if abs(total - drawn) > TOLERANCE * drawn:
                problems.append(f"{net}: the taps feed {total:.2f} mA, the rail draws {drawn:.2f} mA")
    except CheckFailure as failure:
        problems.append(str(failure))
    except (OSError, subprocess.TimeoutExpired, json.JSONDecodeError) as error:
        problems.append(str(error))

    sys.stdout.flush()
    for problem in problems:
        print(f"{NAME}: FAIL: {problem}", file=sys.stderr)
    if problems:
        return 1
    print(f"{NAME}: PASS: every rail's taps feed the current it draws, within {TOLERANCE:.0%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
