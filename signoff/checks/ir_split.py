#!/usr/bin/env python3
"""Static IR drop of the partition and the top against their shares of each rail"""

import argparse
import json
import re
import sys

import levels

LIMITS_PCT = {"cmb_bank": 1.0, "cmb_top": 2.0}
RAIL_LIMIT_PCT = 3.0
REPORTS = {entry["design"]: f"{entry['signoff']}/report.json" for entry in levels.LEVELS.values()}


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    return value if isinstance(value, (int, float)) else None


def rail_drops(report):
    """Drop of each supply net in percent, from the items of the IR check."""
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*(-?[\d.]+(?:[eE][-+]?\d+)?) %", item.get("text", ""))
        if found and value:
            drops[found.group(1)] = float(value.group(1))
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", default=REPORTS["cmb_bank"], help="the partition's report.json")
    parser.add_argument("--top", default=REPORTS["cmb_top"], help="the top's report.json")
    args = parser.parse_args()
    paths = {"cmb_bank": args.bank, "cmb_top": args.top}

    # each level's own share
    misses = 0
    rails = {}
    for design, path in paths.items():
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            print(f"FAIL ir {design}: cannot read {path}: {error}")
            misses += 1
            continue
        worst = figure(report, "ir_drop_pct")
        if worst is None:
            print(f"FAIL ir {design}: {path} has no figure ir_drop_pct (verdict {report.get('verdict')})")
            misses += 1
            continue
        drops = rail_drops(report)
        if not drops:
            print(f"FAIL ir {design}: {path} gives no drop for any supply net")
            misses += 1
            continue
        rails[design] = drops
        passed = worst <= LIMITS_PCT[design]
        misses += not passed
        detail = ", ".join(f"{net} {value:.3f}%" for net, value in sorted(drops.items()))
        print(f"{'PASS' if passed else 'FAIL'} ir {design}: worst {worst:.3f}% (at most {LIMITS_PCT[design]:.0f}%), {detail}")

    # both levels on each rail
    if len(rails) == len(paths):
        nets = sorted(set(rails["cmb_bank"]) | set(rails["cmb_top"]))
        for net in nets:
            if net not in rails["cmb_bank"] or net not in rails["cmb_top"]:
                print(f"FAIL ir rail {net}: reported by one level only")
                misses += 1
                continue
            total = rails["cmb_bank"][net] + rails["cmb_top"][net]
            passed = total <= RAIL_LIMIT_PCT
            misses += not passed
            print(f"{'PASS' if passed else 'FAIL'} ir rail {net}: partition {rails['cmb_bank'][net]:.3f}% + "
                  f"top {rails['cmb_top'][net]:.3f}% = {total:.3f}% (at most {RAIL_LIMIT_PCT:.0f}%)")
    else:
        print("FAIL ir rails: not every level has a drop to add")
        misses += 1
    print(f"{'PASS' if not misses else 'FAIL'} ir: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
