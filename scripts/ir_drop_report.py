#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_drop_report.py    static drop of bank and top from sign-off
# ----------------------------------------------------------------------

# Sign-off's ir check runs each level at the power of the workload's
# peak window. Static drop is linear in current, so the drop at the
# specification's margin on peak power is the measured drop times the
# margin. The bank's drop adds to the top's, which feeds the banks'
# pins, so each rail's two figures are summed against the limit.

from __future__ import annotations

import argparse
import csv
import json
import pathlib
import re
import sys

from run_database import run_database

NAME       = "ir_drop"
WINDOW_NS  = 1.0
DROP_TEXT  = re.compile(r"^([0-9.eE+-]+) % \(at most ([0-9.]+)\), ([0-9.eE+-]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)$")


class CheckFailure(Exception):
    pass


# ======================================================================
# Sign-off run
# ======================================================================

def read_run(run: pathlib.Path, root: pathlib.Path) -> dict:
    report_path = run / "report.json"
    if not report_path.is_file():
        raise CheckFailure(f"{report_path} not found")
    report = json.loads(report_path.read_text())
    ir = report.get("checks", {}).get("ir", {})
    if ir.get("status") not in ("pass", "fail", "open"):
        raise CheckFailure(f"the ir check of {report_path} did not run to its end (status {ir.get('status')})")

    # Database of the run
    odb = run_database(run, report, root, CheckFailure)

    # Power window
    command = run / "activity" / "run.log.cmd"
    log = run / "activity" / "run.log"
    if not command.is_file() or not log.is_file():
        raise CheckFailure(f"the workload's run is not in {run / 'activity'}, so its window is unknown")
    window = []
    for name in ("so_from_ns", "so_to_ns"):
        found = re.search(rf"\+{name}=(\S+)", command.read_text())
        if not found:
            raise CheckFailure(f"{command} gives no +{name}: the power is not that of a window")
        window.append(float(found.group(1)))
    peak = []
    for name in ("peak_start_ns", "peak_end_ns"):
        found = re.findall(rf"^FIGURE {name} (\S+)", log.read_text(), re.M)
        if len(found) != 1:
            raise CheckFailure(f"{log} prints FIGURE {name} {len(found)} times")
        peak.append(float(found[0]))
    if any(abs(measured - wanted) > WINDOW_NS for measured, wanted in zip(window, peak)):
        raise CheckFailure(f"the power window {window[0]:g} to {window[1]:g} ns is not the peak window "
                           f"{peak[0]:g} to {peak[1]:g} ns")

    # Drop of each rail
    rails = {}
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        found = DROP_TEXT.match(item.get("text", ""))
        if not found:
            raise CheckFailure(f"{report_path}: item {item['name']} reads '{item.get('text')}'")
        percent, limit, millivolts, instance, x, y = found.groups()
        layer, x, y = worst_point(run / "ir" / f"{net}.voltage.csv", instance, x, y)
        rails[net] = {"percent": float(percent), "limit": float(limit), "millivolts": float(millivolts),
                      "millivolts_text": millivolts,
                      "instance": instance, "x": x, "y": y, "layer": layer}
    if not rails:
        raise CheckFailure(f"{report_path} has no drop item")
    return {"name": report.get("name"), "odb": odb, "rails": rails, "status": ir["status"],
            "power": report.get("figures", {}).get("power_mw"), "window": peak}


def worst_point(path: pathlib.Path, instance: str, x: str, y: str) -> tuple[str, float, float]:
    """Layer and place of the worst point, from its row in the voltage file."""
    if not path.is_file():
        raise CheckFailure(f"voltage file {path} not found")

    # The item rounds the place to the digits that it prints
    def near(value: str, text: str) -> bool:
        decimals = len(text.partition(".")[2])
        return abs(float(value) - float(text)) <= 0.5 * 10 ** -decimals + 1e-9

    # The file escapes brackets in instance names, and the item does not
    wanted = instance.replace("\\", "")
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            try:
                if row["Instance"].replace("\\", "") == wanted and near(row["X location"], x) and near(row["Y location"], y):
                    return row["Layer"], float(row["X location"]), float(row["Y location"])
            except (KeyError, TypeError, ValueError):
                raise CheckFailure(f"{path} has a row that cannot be read: {row}") from None
    raise CheckFailure(f"{path} has no row of {instance} at ({x}, {y})")


# ======================================================================
# Report
# ======================================================================

def main() -> int:
    parser = argparse.ArgumentParser(description="Static drop of bank and top from their sign-off runs.")
    parser.add_argument("--bank", required=True, help="sign-off run folder of the bank")
    parser.add_argument("--top", required=True, help="sign-off run folder of the top")
    parser.add_argument("--root", default=".", help="folder that the runs' input paths are relative to")
    parser.add_argument("--margin", type=float, required=True, help="factor on peak power")
    parser.add_argument("--limit-pct", type=float, required=True, help="limit of the summed drop at the margin")
    args = parser.parse_args()
    problems = []
    try:
        runs = {level: read_run(pathlib.Path(path), pathlib.Path(args.root))
                for level, path in (("jpm_bank", args.bank), ("jpm_top", args.top))}
    except CheckFailure as failure:
        print(f"{NAME}: FAIL: {failure}", file=sys.stderr)
        return 1
    except (OSError, json.JSONDecodeError) as error:
        print(f"{NAME}: FAIL: {error}", file=sys.stderr)
        return 1

    print(f"{NAME}: static drop of each level at the peak window's power, from sign-off's ir check, "
          f"and {args.margin:g} times it")
    for level, run in runs.items():
        print(f"  {level}: {run['power']:.2f} mW over {run['window'][0]:g} to {run['window'][1]:g} ns, "
              f"{run['odb']}, ir {run['status']}")
    margin = f"{args.margin:g} x peak (%)"
    print(f"  {'level':<9} {'rail':<5} {'peak (%)':>9} {'peak (mV)':>10} {'limit (%)':>10} {margin:>16}  worst point (x, y um)")
    nets = sorted(set().union(*(run["rails"] for run in runs.values())))
    for net in nets:
        total = 0.0
        millivolts = 0.0
        decimals = None
        for level, run in runs.items():
            rail = run["rails"].get(net)
            if rail is None:
                problems.append(f"{level} has no drop of {net}")
                continue
            scaled = rail["percent"] * args.margin
            total += scaled
            millivolts += rail["millivolts"]
            places = len(rail["millivolts_text"].partition(".")[2])
            decimals = places if decimals is None else min(decimals, places)
            print(f"  {level:<9} {net:<5} {rail['percent']:>9.4f} {rail['millivolts_text']:>10} {rail['limit']:>10g} "
                  f"{scaled:>16.4f}  {rail['instance']} ({rail['x']:.3f}, {rail['y']:.3f}) {rail['layer']}")
        # Sign-off prints each drop in mV rounded, so the sum keeps the fewest digits
        print(f"  {'both':<9} {net:<5} {total / args.margin:>9.4f} {millivolts:>10.{decimals or 0}f} "
              f"{args.limit_pct / args.margin:>10g} {total:>16.4f}  limit {args.limit_pct:g}% at {args.margin:g} x peak")
        if total > args.limit_pct:
            problems.append(f"{net}: {total:.4f}% at {args.margin:g} times peak power, above {args.limit_pct:g}%")

    sys.stdout.flush()
    for problem in problems:
        print(f"{NAME}: FAIL: {problem}", file=sys.stderr)
    if problems:
        return 1
    worst = max(sum(run["rails"][net]["percent"] for run in runs.values()) * args.margin for net in nets)
    print(f"{NAME}: PASS: bank and top together drop at most {worst:.4f}% per rail at {args.margin:g} times "
          f"peak power (limit {args.limit_pct:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
