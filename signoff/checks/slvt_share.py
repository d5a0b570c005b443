#!/usr/bin/env python3
"""SLVT share of the cells of each level and of the whole design"""

import argparse
import os
import re
import sys

import levels
import netlist

LIMIT_PCT = 28.0
PARTITION_COPIES = 8
LEVELS = {
    "cmb_bank": levels.netlists("bank"),
    "cmb_top": levels.netlists("top"),
}
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path, design):
    """Standard cells and SLVT cells of one level's own netlist."""
    modules = netlist.read([path])
    if design not in modules:
        raise ValueError(f"no module {design} in {path}")
    cells = 0
    slvt = 0
    for master, _ in modules[design].instances.values():
        found = CELL.match(master)
        if not found or PHYSICAL.match(master):
            continue
        cells += 1
        slvt += found.group(1) == "SL"
    if cells == 0:
        raise ValueError(f"no standard cells in {path}")
    return cells, slvt


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", help="netlist of the partition")
    parser.add_argument("--top", help="netlist of the top level")
    args = parser.parse_args()
    chosen = {"cmb_bank": args.bank, "cmb_top": args.top}

    # count each level
    figures = {}
    misses = 0
    for design, candidates in LEVELS.items():
        path = chosen[design] or next((path for path in candidates if os.path.isfile(path)), candidates[0])
        if not os.path.isfile(path):
            print(f"FAIL slvt {design}: netlist missing: {path}")
            misses += 1
            continue
        print(f"slvt: counting {path}")
        try:
            cells, slvt = count(path, design)
        except (OSError, ValueError) as error:
            print(f"FAIL slvt {design}: cannot read: {error}")
            misses += 1
            continue
        share = 100.0 * slvt / cells
        passed = share <= LIMIT_PCT
        misses += not passed
        figures[design] = (cells, slvt)
        print(f"{'PASS' if passed else 'FAIL'} slvt {design}: {slvt} of {cells} cells, {share:.1f}% (at most {LIMIT_PCT:.0f}%)")

    # whole design, with every copy of the partition
    if len(figures) == len(LEVELS):
        cells = figures["cmb_top"][0] + PARTITION_COPIES * figures["cmb_bank"][0]
        slvt = figures["cmb_top"][1] + PARTITION_COPIES * figures["cmb_bank"][1]
        share = 100.0 * slvt / cells
        passed = share <= LIMIT_PCT
        misses += not passed
        print(f"{'PASS' if passed else 'FAIL'} slvt overall: {slvt} of {cells} cells, {share:.1f}% (at most {LIMIT_PCT:.0f}%)")
    else:
        print("FAIL slvt overall: not every level could be counted")
        misses += 1
    print(f"{'PASS' if not misses else 'FAIL'} slvt: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
