#!/usr/bin/env python3
"""Partition fast view with the scan inputs held to their shift budget"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "top"))
from budget_views import hold_to_budget, load_config, matches  # noqa: E402

MODE = "shift"
SCAN_INPUTS = ["scan_in*"]


def shift_floor(ports, port):
    """The shift entry's minimum input delay for the port, in ps."""
    for entry in ports:
        if "input_ns" in entry and MODE in entry.get("modes", [MODE]) and matches(port, entry["name"]):
            return 1000.0 * entry["input_ns"][0]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the partition's timing views")
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    _, ports = load_config(args.config)
    corner = "fast"
    with open(os.path.join(args.views, f"cmb_bank_{corner}.mean")) as handle:
        mean = float(handle.read().split()[0])
    with open(os.path.join(args.views, f"cmb_bank_{corner}.lib")) as handle:
        lines = handle.read().split("\n")
    if not any(re.match(r'\s*time_unit\s*:\s*"1ps"', line) for line in lines):
        print(f"scan_hold_view: FAIL, cmb_bank_{corner}.lib is not in ps")
        return 1

    # A scan input must not change before the partition's mean clock arrival
    # plus its shift budget's minimum, which the flat run checks at the top's
    # driver. The view's own hold check ends at the first scan flop and allows
    # less, so the top's hold repair left four pins short of the budget in
    # grade run G10. Functional inputs keep the view's own check, because
    # delay cells there sit on the paths that setup binds.
    def floor_of(pin):
        if not matches(pin, SCAN_INPUTS):
            return None
        budget = shift_floor(ports, pin)
        if budget is None:
            raise ValueError(f"no {MODE} input budget for {pin}")
        return mean + budget

    try:
        rows, raised, unbudgeted = hold_to_budget(lines, "hold_rising", floor_of)
    except ValueError as error:
        print(f"scan_hold_view: FAIL, {error}")
        return 1
    scan_rows = rows
    if scan_rows == 0:
        print(f"scan_hold_view: FAIL, cmb_bank_{corner}.lib has no hold table on a scan input")
        return 1

    os.makedirs(args.out, exist_ok=True)
    path = os.path.join(args.out, f"cmb_bank_{corner}.lib")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"scan_hold_view: {corner} corner, mean clock arrival {mean:.1f} ps, {raised} hold values in "
          f"{scan_rows} scan input table rows raised to the shift budget, {len(unbudgeted)} other pins kept, "
          f"written to {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
