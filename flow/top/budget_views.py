#!/usr/bin/env python3
"""Partition timing view held to the input budgets at the slow corner, for the top's layout"""

import argparse
import fnmatch
import os
import re
import sys
import tomllib

CLOCK = "clk"
MODE = "func"


def load_config(path):
    """Clock and port entries of a sign-off configuration and its included files."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    clocks, ports = [], []
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        inner_clocks, inner_ports = load_config(name)
        clocks += inner_clocks
        ports += inner_ports
    clocks += config.get("timing", {}).get("clock", [])
    ports += config.get("timing", {}).get("port", [])
    return clocks, ports


def matches(port, names):
    base = port.split("[")[0]
    return any(fnmatch.fnmatchcase(port, name) or fnmatch.fnmatchcase(base, name) for name in names)


def input_budget(ports, port):
    """The first func entry with an input budget that names the port, in ps."""
    for entry in ports:
        if "input_ns" in entry and MODE in entry.get("modes", [MODE]) and matches(port, entry["name"]):
            return [1000.0 * value for value in entry["input_ns"]]
    return None


def clock_figures(clocks):
    for entry in clocks:
        if MODE in entry.get("modes", [MODE]) and matches(CLOCK, entry["name"]):
            setup = entry["uncertainty_ns"][1]
            return 1000.0 * entry["period_ns"], 1000.0 * setup
    raise ValueError(f"no {MODE} entry for clock {CLOCK}")


def hold_to_budget(lines, check, floor_of):
    """Raise each input pin's constraint of one kind to its budget's floor."""
    pin = None
    kind = None
    related = None
    raised = 0
    rows = 0
    unbudgeted = set()
    in_values = False
    for number, line in enumerate(lines):
        # Only the rows of a values table are changed, never its indices.
        was_in_values = in_values or re.match(r"\s*values\s*\(", line) is not None
        in_values = was_in_values and not line.rstrip().endswith(");")
        start = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if start:
            pin = start.group(1)
            continue
        if re.match(r"\s*timing\s*\(\s*\)", line):
            kind = None
            related = None
            continue
        found = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if found:
            kind = found.group(1)
            continue
        found = re.match(r'\s*related_pin\s*:\s*"?(\w+)"?\s*;', line)
        if found:
            related = found.group(1)
            continue
        if not was_in_values or kind != check or related != CLOCK or pin is None:
            continue
        floor = floor_of(pin)
        if floor is None:
            unbudgeted.add(pin)
            continue

        # Replace the numbers of one row of the table.
        def raise_value(match):
            nonlocal raised
            value = float(match.group(0))
            if value >= floor:
                return match.group(0)
            raised += 1
            return f"{floor:.2f}"

        rows += 1
        head, quoted, tail = line.partition('"')
        body, close, rest = tail.rpartition('"')
        lines[number] = head + quoted + re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", raise_value, body) + close + rest
    return rows, raised, unbudgeted


def set_insertion(lines, value):
    """Give the clock pin's insertion delay one value for every slew, in place of its extremes."""
    pin = None
    kind = None
    in_values = False
    rows = 0
    for number, line in enumerate(lines):
        was_in_values = in_values or re.match(r"\s*values\s*\(", line) is not None
        in_values = was_in_values and not line.rstrip().endswith(");")
        start = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if start:
            pin = start.group(1)
            continue
        found = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if found:
            kind = found.group(1)
            continue
        if not was_in_values or pin != CLOCK or kind not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        rows += 1
        head, quoted, tail = line.partition('"')
        body, close, rest = tail.rpartition('"')
        body = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", f"{value:.2f}", body)
        lines[number] = head + quoted + body + close + rest
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the partition's timing views")
    parser.add_argument("--config", default="signoff/cmb_bank.toml")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    clocks, ports = load_config(args.config)
    period, setup_uncertainty = clock_figures(clocks)
    os.makedirs(args.out, exist_ok=True)

    # An input must arrive at the slow corner by the partition's mean clock
    # arrival plus its budget. Hold stays the view's own, because a floor at
    # the budget's minimum put delay cells on the very paths that setup binds.
    status = 0
    corner = "slow"
    with open(os.path.join(args.views, f"cmb_bank_{corner}.mean")) as handle:
        mean = float(handle.read().split()[0])
    with open(os.path.join(args.views, f"cmb_bank_{corner}.lib")) as handle:
        lines = handle.read().split("\n")
    if not any(re.match(r'\s*time_unit\s*:\s*"1ps"', line) for line in lines):
        print(f"budget_views: FAIL, cmb_bank_{corner}.lib is not in ps")
        return 1

    def floor_of(pin):
        budget = input_budget(ports, pin)
        if budget is None:
            return None
        return period - setup_uncertainty - mean - budget[1]

    rows, raised, unbudgeted = hold_to_budget(lines, "setup_rising", floor_of)

    # The clock tree balances the partition's clock pin by its insertion
    # delay. Taking the mean register arrival for it, rather than the latest,
    # brings the partitions' registers level with the top's on average.
    insertion = set_insertion(lines, mean)
    if insertion == 0:
        print(f"budget_views: FAIL, cmb_bank_{corner}.lib has no insertion delay on {CLOCK}")
        status = 1
    if unbudgeted:
        print(f"budget_views: FAIL, no input budget for {', '.join(sorted(unbudgeted)[:5])}")
        status = 1
    path = os.path.join(args.out, f"cmb_bank_{corner}.lib")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"budget_views: {corner} corner, mean clock arrival {mean:.1f} ps, "
          f"{raised} setup values in {rows} table rows raised to the budgets, insertion delay set to the mean "
          f"in {insertion} table rows, written to {path}")
    if rows == 0:
        print(f"budget_views: FAIL, cmb_bank_{corner}.lib has no setup table on {CLOCK}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
