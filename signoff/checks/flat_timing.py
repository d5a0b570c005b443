#!/usr/bin/env python3
"""Flat timing of both levels with extracted parasitics, and the partition budgets in it"""

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import tomllib

import levels

INSTANCES = [f"u_bank{index}" for index in range(8)]
MODES = ("func", "shift")
RUNS = [("slow", "max"), ("fast", "min"), ("slow", "min"), ("fast", "max")]
ANALYSES = {"max": "setup", "min": "hold"}
PARTITION_CONFIG = levels.LEVELS["bank"]["config"]
PARTITION_CLOCK = "clk"
PORT_GROUPS = ("host0", "host1", "fetch", "apb")


def load_config(path):
    """A sign-off configuration with the files that it includes."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    merged = {"timing": {"clock": [], "port": []}}
    for included in [config.get("include")] if isinstance(config.get("include"), str) else config.get("include", []):
        inner = load_config(included)
        for key in ("clock", "port"):
            merged["timing"][key] += inner["timing"][key]
    for key in ("clock", "port"):
        merged["timing"][key] += config.get("timing", {}).get(key, [])
    return merged


def budgets(config, mode):
    """Period and a function giving each port's input or output budget in ns for one mode."""
    periods = [clock["period_ns"] for clock in config["timing"]["clock"]
               if mode in clock.get("modes", MODES) and any(fnmatch.fnmatch(PARTITION_CLOCK, name) for name in clock["name"])]
    if not periods:
        raise ValueError(f"no period for {PARTITION_CLOCK} in mode {mode}")

    def lookup(port, key):
        for entry in config["timing"]["port"]:
            if key in entry and mode in entry.get("modes", MODES) and any(
                    fnmatch.fnmatchcase(port, name) or fnmatch.fnmatchcase(port.split("[")[0], name) for name in entry["name"]):
                return entry[key]
        return None

    return periods[0], lookup


def run_session(mode, corner, check, inputs, args):
    folder = os.path.join(args.out, mode)
    os.makedirs(folder, exist_ok=True)
    libraries = levels.cell_libraries(corner)
    environment = dict(os.environ, FLAT_LIBS=" ".join(libraries), FLAT_TOP_NETLIST=inputs["top_netlist"],
                       FLAT_PARTITION_NETLIST=inputs["partition_netlist"], FLAT_TOP_SPEF=inputs[f"top_{corner}"],
                       FLAT_PARTITION_SPEF=inputs[f"partition_{corner}"], FLAT_INSTANCES=" ".join(INSTANCES),
                       FLAT_SDC=inputs[f"sdc_{mode}"], FLAT_CHECK=check, FLAT_PORT_GROUPS=" ".join(args.port_groups))
    absent = levels.missing(libraries)
    if absent:
        print(f"FAIL flat {mode} {corner}: missing {', '.join(absent)}")
        return None
    log_path = os.path.join(folder, f"{corner}_{ANALYSES[check]}.log")
    print(f"flat: {mode} mode at the {corner} corner ({ANALYSES[check]}), log in {log_path}")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(args.timer.split() + ["signoff/checks/flat_timing.tcl"], env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except (OSError, subprocess.SubprocessError) as error:
        print(f"FAIL flat {mode} {corner}: the timer did not run: {error}")
        return None
    figures, means, ports, groups = {}, {}, [], []
    done = False
    with open(log_path) as log:
        for line in log:
            words = line.split()
            if line.startswith("FIGURE") and len(words) == 3:
                figures[words[1]] = float(words[2])
            elif line.startswith("MEAN") and len(words) == 4:
                means[words[1]] = float(words[2])
            elif line.startswith("PORTGROUP") and len(words) == 5:
                groups.append((words[1], words[2], words[3], int(words[4])))
            elif line.startswith("PORT") and len(words) == 5:
                ports.append((words[1], words[2], words[3], words[4]))
            elif line.startswith("flat:") or line.startswith("Found"):
                print("  " + line.rstrip())
            done = done or line.strip() == "FLAT DONE"
    if result.returncode != 0 or not done or "wns_ps" not in figures or len(means) != len(INSTANCES):
        print(f"FAIL flat {mode} {corner}: the timer ended with exit {result.returncode} before its last figure")
        return None
    empty = sorted({group for group, _, _, count in groups if not count})
    if len(groups) != 2 * len(args.port_groups) or empty:
        print(f"FAIL flat {mode} {corner}: {len(groups)} of {2 * len(args.port_groups)} port groups timed, "
              f"none of the top's ports in {', '.join(empty) or 'none'}")
        return None
    return figures, means, ports, groups


def judge_ports(mode, check, means, ports, config):
    """Slack of each partition pin against its budget, from the partition's mean clock arrival."""
    period, lookup = budgets(config, mode)
    slacks = []
    unclocked = set()
    for name, kind, late, early in ports:
        instance, port = name.split("/", 1)
        if port == PARTITION_CLOCK:
            continue
        budget = lookup(port, "input_ns" if kind == "input" else "output_ns")
        if budget is None:
            raise ValueError(f"no {kind} budget for {port} in mode {mode}")
        arrival = late if check == "max" else early
        if arrival == "INF":
            unclocked.add(name)
            continue
        arrival = float(arrival) - means[instance]
        if kind == "input" and check == "max":
            slack = 1000 * budget[1] - arrival
        elif kind == "input":
            slack = arrival - 1000 * budget[0]
        elif check == "max":
            slack = 1000 * (period - budget[1]) - arrival
        else:
            slack = arrival + 1000 * budget[0]
        slacks.append((slack, name, kind))
    return sorted(slacks), unclocked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", default=None)
    parser.add_argument("--partition-netlist", default=None)
    parser.add_argument("--top-parasitics", default=None, help="folder of the top's SS.spef and FF.spef")
    parser.add_argument("--partition-parasitics", default=None, help="folder of the partition's SS.spef and FF.spef")
    parser.add_argument("--mutate-sdc", metavar="SED", help="time with copies of the constraints changed by a sed recipe")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--timer", default=os.environ.get("CHECKS_TIMER", ""))
    parser.add_argument("--out", default="build/checks/flat")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--show", type=int, default=5, help="worst partition pins listed per run")
    parser.add_argument("--port-groups", nargs="+", default=list(PORT_GROUPS), help="port prefixes timed as groups")
    args = parser.parse_args()
    if not args.timer:
        print("FAIL flat: no timer command given")
        return 2
    os.makedirs(args.out, exist_ok=True)

    # every input, or no run at all
    top_parasitics = args.top_parasitics or f"{levels.LEVELS['top']['signoff']}/parasitics"
    partition_parasitics = args.partition_parasitics or f"{levels.LEVELS['bank']['signoff']}/parasitics"
    inputs = {
        "top_netlist": args.top_netlist or f"{levels.LEVELS['top']['signoff']}/layout/final.v",
        "partition_netlist": args.partition_netlist or f"{levels.LEVELS['bank']['signoff']}/layout/final.v",
    }
    for corner, label in levels.CORNERS.items():
        inputs[f"top_{corner}"] = os.path.join(top_parasitics, f"{label}.spef")
        inputs[f"partition_{corner}"] = os.path.join(partition_parasitics, f"{label}.spef")
    for mode in MODES:
        inputs[f"sdc_{mode}"] = levels.LEVELS["top"]["sdc"][mode]
    absent = levels.missing(list(inputs.values()) + [PARTITION_CONFIG])
    if absent:
        for path in absent:
            print(f"FAIL flat: missing {path}")
        print("FAIL flat: not run, inputs missing")
        return 2
    if args.mutate_sdc:
        for mode in MODES:
            copy = os.path.join(args.out, f"mutated_{os.path.basename(inputs[f'sdc_{mode}'])}")
            shutil.copyfile(inputs[f"sdc_{mode}"], copy)
            subprocess.run(["sed", "-i", "-f", args.mutate_sdc, copy], check=True)
            if subprocess.run(["cmp", "-s", inputs[f"sdc_{mode}"], copy]).returncode == 0:
                print(f"FAIL flat: recipe {args.mutate_sdc} changed nothing in {inputs[f'sdc_{mode}']}")
                return 2
            print(f"flat: {inputs[f'sdc_{mode}']} replaced by a copy changed by {args.mutate_sdc}")
            inputs[f"sdc_{mode}"] = copy
    config = load_config(PARTITION_CONFIG)
    print(f"flat: {inputs['top_netlist']} with {len(INSTANCES)} copies of {inputs['partition_netlist']}")

    # one session for each mode, corner and analysis
    misses = 0
    table = []
    for mode in args.modes:
        for corner, check in RUNS:
            result = run_session(mode, corner, check, inputs, args)
            if result is None:
                misses += 1
                continue
            figures, means, ports, port_groups = result
            try:
                slacks, unclocked = judge_ports(mode, check, means, ports, config)
            except ValueError as error:
                print(f"FAIL flat {mode} {corner}: {error}")
                misses += 1
                continue
            analysis = ANALYSES[check]
            with open(os.path.join(args.out, mode, f"{corner}_{analysis}_budgets.tsv"), "w") as table_file:
                table_file.write("pin\tdirection\tslack_ps\n")
                table_file.writelines(f"{name}\t{kind}\t{slack:.1f}\n" for slack, name, kind in slacks)
            wns, tns = figures["wns_ps"], figures["tns_ps"]
            failing = [entry for entry in slacks if entry[0] < 0]
            worst = f"{slacks[0][0]:.1f} ps at {slacks[0][1]}" if slacks else "none"
            table.append((mode, corner, analysis, wns, tns, len(slacks), len(failing), worst))
            passed = wns >= 0 and not failing and slacks
            misses += not passed
            print(f"{'PASS' if wns >= 0 else 'FAIL'} flat {mode} {corner} {analysis}: WNS {wns:.1f} ps, TNS {tns:.1f} ps")
            print(f"{'PASS' if not failing and slacks else 'FAIL'} flat {mode} {corner} partition budgets: "
                  f"{len(failing)} of {len(slacks)} pins miss, worst {worst}")
            if unclocked:
                groups = sorted({name.split("/", 1)[1].split("[")[0] for name in unclocked})
                print(f"  {len(unclocked)} pins carry no clocked path and are not judged: {', '.join(groups)}")
            for slack, name, kind in slacks[:args.show]:
                print(f"  {slack:9.1f} ps  {name} ({kind})")
            print(f"  worst slack at the top's ports ({analysis}):")
            for group, direction, slack, count in port_groups:
                shown = "no clocked path" if slack == "INF" else f"{float(slack):.1f} ps"
                print(f"  {group:6} {direction:6} {count:4} ports  {shown}")

    # summary table
    print("| mode | corner | check | WNS ps | TNS ps | partition pins | missing budget | worst pin slack |")
    for row in table:
        print("| {} | {} | {} | {:.1f} | {:.1f} | {} | {} | {} |".format(*row))
    passed = not misses and len(table) == len(RUNS) * len(args.modes)
    print(f"{'PASS' if passed else 'FAIL'} flat: {len(table)} of {len(RUNS) * len(args.modes)} runs timed, {misses} misses")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
