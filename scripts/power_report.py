#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_report.py    idle and peak power of each level
# ----------------------------------------------------------------------

# The windows' figures come from check_power, which runs the workload on
# the final netlists of the whole block, so that every bank has its own
# activity. Sign-off's figures are of the peak window alone, each level
# in its own run, and the top's counts each bank with the bank run's
# power.

from __future__ import annotations

import argparse
import csv
import json
import pathlib
import re
import sys

NAME      = "power"
LEVELS    = ("top", "u_bank0", "u_bank1", "u_bank2", "u_bank3")
TOLERANCE = 0.01


class CheckFailure(Exception):
    pass


# ======================================================================
# check_power
# ======================================================================

def figures(path: pathlib.Path) -> dict[str, float]:
    if not path.is_file():
        raise CheckFailure(f"{path} not found")
    found = {}
    for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", path.read_text(), re.M):
        found[name] = float(value)
    return found


def window_power(path: pathlib.Path) -> dict:
    """Standard-cell and macro power of each level in one window's log, in mW."""
    if not path.is_file():
        raise CheckFailure(f"{path} not found")
    text = path.read_text()

    def value(pattern: str) -> float:
        found = re.findall(rf"^POWER {pattern} ([-0-9.e]+)$", text, re.M)
        if len(found) != 1:
            raise CheckFailure(f"{path} gives 'POWER {pattern}' {len(found)} times; "
                               "a log of check_power from before the macros were split by level has none")
        return float(found[0])

    levels = {level: {"cells": value(f"level {level}"), "macros": value(f"sram_power_in {level}")} for level in LEVELS}
    block = {"cells": value("cells"), "macros": value("sram_macros")}
    for kind in ("cells", "macros"):
        summed = sum(level[kind] for level in levels.values())
        if abs(summed - block[kind]) > TOLERANCE:
            raise CheckFailure(f"{path}: the levels' {kind} add up to {summed:.4f} mW, the block's to {block[kind]:.4f} mW")
    parasitics = re.search(r"^POWER parasitics unannotated (\d+) spare (\d+) nets (\d+)$", text, re.M)
    annotation = re.search(r"^POWER annotation saif (\d+) unannotated (\d+)$", text, re.M)
    if not parasitics or not annotation:
        raise CheckFailure(f"{path} gives no annotation counts")
    return {"levels": levels, "block": block,
            "bare_nets": int(parasitics.group(1)), "spare_nets": int(parasitics.group(2)),
            "nets": int(parasitics.group(3)),
            "unannotated_pins": int(annotation.group(2))}


# ======================================================================
# Sign-off
# ======================================================================

def sign_off_power(run: pathlib.Path) -> dict:
    """Peak power of a level's own run: standard cells, SRAMs and hardened banks, in mW."""
    report_path = run / "report.json"
    if not report_path.is_file():
        raise CheckFailure(f"{report_path} not found")
    report = json.loads(report_path.read_text())
    status = report.get("checks", {}).get("power", {}).get("status")
    if status not in ("pass", "open"):
        raise CheckFailure(f"the power check of {report_path} has status {status}")
    total = report.get("figures", {}).get("power_mw")
    if total is None:
        raise CheckFailure(f"{report_path} holds no power_mw figure")

    # Banks are listed at zero: their power is their own run's
    instances = run / "power" / "instances.tsv"
    if not instances.is_file():
        raise CheckFailure(f"{instances} not found")
    cells, macros, banks = 0.0, 0.0, 0
    with open(instances, newline="") as stream:
        for number, row in enumerate(csv.DictReader(stream, delimiter="\t"), 2):
            try:
                milliwatts = float(row["total_w"]) * 1e3
            except (KeyError, TypeError, ValueError):
                raise CheckFailure(f"{instances} line {number} cannot be read") from None
            if row["cell"] == "jpm_bank":
                banks += 1
            elif row["cell"].startswith("RM_IHPSG13_"):
                macros += milliwatts
            else:
                cells += milliwatts
    return {"cells": cells, "macros": macros, "banks": banks, "blocks": total - cells - macros, "total": total,
            "notes": report["checks"]["power"].get("notes", [])}


# ======================================================================
# Report
# ======================================================================

def main() -> int:
    parser = argparse.ArgumentParser(description="Idle and peak power of each level and of the block.")
    parser.add_argument("--power", required=True, help="output folder of check_power")
    parser.add_argument("--bank", required=True, help="sign-off run folder of the bank")
    parser.add_argument("--top", required=True, help="sign-off run folder of the top")
    parser.add_argument("--idle-limit-pct", type=float, required=True, help="idle standard-cell power limit, % of peak")
    args = parser.parse_args()
    power = pathlib.Path(args.power)
    try:
        windows = figures(power / "workload.log")
        for name in ("peak_start_ns", "peak_end_ns", "idle_start_ns", "idle_end_ns"):
            if name not in windows:
                raise CheckFailure(f"{power / 'workload.log'} gives no FIGURE {name}")
        stamp = power / "build.stamp"
        if not stamp.is_file():
            raise CheckFailure(f"{stamp} not found, so the netlists of the run are unknown")
        netlists = stamp.read_text().split()[:2]
        peak = window_power(power / "peak.power.log")
        idle = window_power(power / "idle.power.log")
        bank = sign_off_power(pathlib.Path(args.bank))
        top = sign_off_power(pathlib.Path(args.top))
        if bank["banks"] or abs(bank["blocks"]) > TOLERANCE * bank["total"]:
            raise CheckFailure(f"the bank's instances add up to {bank['cells'] + bank['macros']:.3f} mW, "
                               f"its run to {bank['total']:.3f} mW")
        if top["banks"] != 4 or abs(top["blocks"] - 4 * bank["total"]) > TOLERANCE * top["total"]:
            raise CheckFailure(f"the top's run counts {top['blocks']:.3f} mW for {top['banks']} banks, "
                               f"not 4 times the bank run's {bank['total']:.3f} mW")
    except CheckFailure as failure:
        print(f"{NAME}: FAIL: {failure}", file=sys.stderr)
        return 1
    except (OSError, json.JSONDecodeError) as error:
        print(f"{NAME}: FAIL: {error}", file=sys.stderr)
        return 1

    # Windows of the whole block
    print(f"{NAME}: the workload's windows on the final netlists {' and '.join(netlists)} (check_power)")
    print(f"  peak {windows['peak_start_ns']:.1f} to {windows['peak_end_ns']:.1f} ns, "
          f"idle {windows['idle_start_ns']:.1f} to {windows['idle_end_ns']:.1f} ns, mW")
    print(f"  {'level':<8} {'peak cells':>11} {'peak macros':>12} {'peak':>9} "
          f"{'idle cells':>11} {'idle macros':>12} {'idle':>9}")
    rows = [(level, peak["levels"][level], idle["levels"][level]) for level in LEVELS]
    rows.append(("block", peak["block"], idle["block"]))
    for level, at_peak, at_idle in rows:
        print(f"  {level:<8} {at_peak['cells']:>11.3f} {at_peak['macros']:>12.3f} "
              f"{at_peak['cells'] + at_peak['macros']:>9.3f} {at_idle['cells']:>11.3f} {at_idle['macros']:>12.3f} "
              f"{at_idle['cells'] + at_idle['macros']:>9.3f}")
    share = 100.0 * idle["block"]["cells"] / peak["block"]["cells"]
    print(f"  idle standard-cell power {share:.2f}% of peak (limit {args.idle_limit_pct:g}%)")
    print(f"  {peak['bare_nets']} of {peak['nets']} nets without parasitics besides {peak['spare_nets']} open spare outputs, "
          f"{peak['unannotated_pins'] + idle['unannotated_pins']} pins without activity")

    # Each level's own run
    print(f"{NAME}: peak window of each level's sign-off run, mW")
    print(f"  {'run':<8} {'cells':>9} {'macros':>9} {'banks':>9} {'total':>9}")
    print(f"  {'jpm_bank':<8} {bank['cells']:>9.3f} {bank['macros']:>9.3f} {'':>9} {bank['total']:>9.3f}")
    print(f"  {'jpm_top':<8} {top['cells']:>9.3f} {top['macros']:>9.3f} {top['blocks']:>9.3f} {top['total']:>9.3f}"
          f"  ({top['banks']} banks)")
    for note in top["notes"]:
        print(f"  sign-off: {note}")

    # Basis
    print("  Every figure is at the typical corner alone. The macro figures, and every total that holds them,")
    print("  rest on the kit's Liberty views of the SRAMs and are estimates (Dalkeith-JPM integration notes,")
    print("  section 9). Glitch power is not counted.")

    if share > args.idle_limit_pct:
        print(f"{NAME}: FAIL: idle standard-cell power is {share:.2f}% of peak, above {args.idle_limit_pct:g}%",
              file=sys.stderr)
        return 1
    print(f"{NAME}: PASS: idle standard-cell power {idle['block']['cells']:.3f} mW is {share:.2f}% of peak "
          f"{peak['block']['cells']:.3f} mW (limit {args.idle_limit_pct:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
