#!/usr/bin/env python3
"""Timing of each routed level with its own constraints and with the hand-off constraints"""

import argparse
import os
import shutil
import subprocess
import sys

import levels
import timer_libs

MODES = ("func", "shift")
RUNS = [("slow", "max"), ("fast", "min")]
TOLERANCE_PS = 0.1
FIGURES = ("wns_ps", "tns_ps", "ports", "port_slack_sum_ps")
# variables with which the layout flow changes the constraints for its own repair
LAYOUT_ONLY_VARIABLES = ("SCAN_ENABLE_FREE", "TOP_INPUT_MARGIN")


def level_inputs(level, corner, handoff):
    """Abstracts, Liberty, routed layout and handed-over parasitics of one level at one corner."""
    entry = levels.LEVELS[level]
    # The layout and the hand-off read the first release of each cell group,
    # so a later release that would override its delays is left out.
    libraries = [path for path in levels.cell_libraries(corner) if not path.endswith("_250407.lib.gz")]
    if level == "top":
        libraries.append(levels.partition_library(corner))
    return {"lefs": levels.lefs(level), "libraries": libraries,
            "def": f"{entry['build']}/final.def",
            "spef": os.path.join(handoff, entry["design"], f"{entry['design']}_{corner}.spef")}


def time_once(label, sdc, check, inputs, log_path, args):
    """WNS and TNS in ps of one session, or None when it did not finish."""
    environment = dict(os.environ, TIMING_LEFS=" ".join(inputs["lefs"]), TIMING_LIBS=" ".join(inputs["libraries"]),
                       TIMING_DEF=inputs["def"], TIMING_SPEF=inputs["spef"], TIMING_SDC=sdc, TIMING_CHECK=check)
    for name in LAYOUT_ONLY_VARIABLES:
        environment.pop(name, None)
    print(f"handoff: {label} with {sdc}, log in {log_path}")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(args.timer.split() + ["signoff/checks/handoff_sdc.tcl"], env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except (OSError, subprocess.SubprocessError) as error:
        print(f"FAIL handoff {label}: the timer did not run: {error}")
        return None
    figures = {}
    done = False
    with open(log_path) as log:
        for line in log:
            words = line.split()
            if line.startswith("FIGURE") and len(words) == 3:
                try:
                    figures[words[1]] = float(words[2])
                except ValueError:
                    pass
            done = done or line.strip() == "HANDOFF DONE"
    if result.returncode != 0 or not done or set(figures) != set(FIGURES):
        print(f"FAIL handoff {label}: the timer ended with exit {result.returncode} before its last figure")
        return None
    return figures


def mutate(handoff, recipe, out, folder="mutated"):
    """Copies of constraints changed by a sed recipe, and how many it changed."""
    changed = 0
    copies = {}
    for key, path in handoff.items():
        copy = os.path.join(out, folder, os.path.basename(path))
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(path, copy)
        subprocess.run(["sed", "-i", "-f", recipe, copy], check=True)
        if subprocess.run(["cmp", "-s", path, copy]).returncode != 0:
            print(f"handoff: {path} replaced by a copy changed by {recipe}")
            changed += 1
        copies[key] = copy
    return copies, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", nargs="+", default=list(levels.LEVELS), choices=list(levels.LEVELS))
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--handoff", default="build/handoff", help="hand-off folder, with one folder of views a level")
    parser.add_argument("--mutate", metavar="SED", help="time with copies of the hand-off constraints changed by a sed recipe")
    parser.add_argument("--mutate-own", metavar="SED", help="time with copies of the project's constraints changed by a sed recipe")
    parser.add_argument("--timer", default=os.environ.get("CHECKS_TIMER", ""))
    parser.add_argument("--out", default="build/checks/handoff_sdc")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if not args.timer:
        print("FAIL handoff: no timer command given")
        return 2
    os.makedirs(args.out, exist_ok=True)

    # every input, or no run at all
    handoff = {}
    own = {}
    needed = []
    for level in args.levels:
        design = levels.LEVELS[level]["design"]
        for mode in args.modes:
            own[level, mode] = levels.LEVELS[level]["sdc"][mode]
            needed.append(own[level, mode])
            for corner, _ in RUNS:
                handoff[level, mode, corner] = os.path.join(args.handoff, design, f"{design}_{mode}_{corner}.sdc")
                needed.append(handoff[level, mode, corner])
        for corner, _ in RUNS:
            inputs = level_inputs(level, corner, args.handoff)
            needed += inputs["lefs"] + inputs["libraries"] + [inputs["def"], inputs["spef"]]
    absent = levels.missing(sorted(set(needed)))
    if absent:
        for path in absent:
            print(f"FAIL handoff: missing {path}")
        print("FAIL handoff: not run, inputs missing")
        return 2
    if args.mutate:
        handoff, changed = mutate(handoff, args.mutate, args.out)
        if not changed:
            print(f"FAIL handoff: recipe {args.mutate} changed none of the hand-off constraints")
            return 2
    if args.mutate_own:
        own, changed = mutate(own, args.mutate_own, args.out, "mutated_own")
        if not changed:
            print(f"FAIL handoff: recipe {args.mutate_own} changed none of the project's constraints")
            return 2

    # Liberty as sign-off's timer reads it
    views = {}
    for level in args.levels:
        for corner, _ in RUNS:
            libraries = level_inputs(level, corner, args.handoff)["libraries"]
            views[level, corner] = timer_libs.timer_views(libraries, os.path.join(args.out, "liberty"))

    # each level, mode and corner with both sets of constraints
    misses = 0
    table = []
    for level in args.levels:
        design = levels.LEVELS[level]["design"]
        for mode in args.modes:
            folder = os.path.join(args.out, design, mode)
            os.makedirs(folder, exist_ok=True)
            for corner, check in RUNS:
                analysis = "setup" if check == "max" else "hold"
                label = f"{design} {mode} {corner} {analysis}"
                inputs = dict(level_inputs(level, corner, args.handoff), libraries=views[level, corner])
                mine = time_once(f"{label} own", own[level, mode], check, inputs,
                                 os.path.join(folder, f"{corner}_own.log"), args)
                written = time_once(f"{label} hand-off", handoff[level, mode, corner], check, inputs,
                                    os.path.join(folder, f"{corner}_handoff.log"), args)
                if mine is None or written is None:
                    misses += 1
                    continue
                gaps = [abs(mine[name] - written[name]) for name in FIGURES]
                equal = max(gaps) <= TOLERANCE_PS and mine["ports"] > 0
                met = mine["wns_ps"] >= 0 and written["wns_ps"] >= 0
                passed = equal and met
                table.append((design, mode, corner, analysis, mine["wns_ps"], written["wns_ps"], mine["tns_ps"],
                              written["tns_ps"], "yes" if equal else "no", "yes" if met else "no"))
                print(f"{'PASS' if passed else 'FAIL'} handoff {label}: own WNS {mine['wns_ps']:.2f} ps TNS "
                      f"{mine['tns_ps']:.2f} ps, hand-off WNS {written['wns_ps']:.2f} ps TNS {written['tns_ps']:.2f} ps")
                print(f"  slack summed over the timed ports: own {mine['port_slack_sum_ps']:.2f} ps at "
                      f"{mine['ports']:.0f} ports, hand-off {written['port_slack_sum_ps']:.2f} ps at {written['ports']:.0f}")
                if not equal:
                    print(f"  the two sets of constraints differ by up to {max(gaps):.2f} ps, more than {TOLERANCE_PS} ps")
                if not met:
                    print(f"  {analysis} is missed: WNS below 0 ps")

    # summary table
    print("| level | mode | corner | check | own WNS ps | hand-off WNS ps | own TNS ps | hand-off TNS ps | equal | met |")
    for row in table:
        print("| {} | {} | {} | {} | {:.2f} | {:.2f} | {:.2f} | {:.2f} | {} | {} |".format(*row))
    runs = 2 * len(args.levels) * len(args.modes)
    unequal = sum(row[8] == "no" for row in table)
    missed = sum(row[9] == "no" for row in table)
    passed = not misses and not unequal and not missed and len(table) == runs
    print(f"{'PASS' if passed else 'FAIL'} handoff: {len(table)} of {runs} runs timed, {unequal} with the two sets "
          f"more than {TOLERANCE_PS} ps apart, {missed} with a negative WNS, {misses} not timed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
