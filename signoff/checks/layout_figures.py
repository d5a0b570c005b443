#!/usr/bin/env python3
"""Utilization, clock tree, insertion delay and skew of each level's layout"""

import argparse
import os
import re
import subprocess
import sys

import levels

FIGURES = ("utilization_pct", "insertion_flop_min_ps", "insertion_flop_max_ps", "skew_setup_ps", "skew_hold_ps")


def run_corner(level, corner, def_file, spef, args):
    folder = os.path.join(args.out, level)
    os.makedirs(folder, exist_ok=True)
    libraries = levels.cell_libraries(corner)
    if level == "top":
        libraries.append(levels.partition_library(corner))
    absent = levels.missing(levels.lefs(level) + libraries + [spef, levels.LEVELS[level]["sdc"]["func"]])
    if absent:
        print(f"FAIL layout {level} {corner}: missing {', '.join(absent)}")
        return None
    environment = dict(os.environ, LAYOUT_LEFS=" ".join(levels.lefs(level)), LAYOUT_DEF=def_file,
                       LAYOUT_LIBS=" ".join(libraries), LAYOUT_SDC=levels.LEVELS[level]["sdc"]["func"],
                       LAYOUT_SPEF=spef, LAYOUT_CLOCK="clk")
    log_path = os.path.join(folder, f"{corner}.log")
    print(f"layout: timing {level} at the {corner} corner, log in {log_path}")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(args.timer.split() + ["signoff/checks/layout_figures.tcl"], env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except (OSError, subprocess.SubprocessError) as error:
            print(f"FAIL layout {level} {corner}: the timer did not run: {error}")
            return None
    figures = {}
    done = False
    with open(log_path) as log:
        for line in log:
            found = re.match(r"FIGURE (\w+) (-?[\d.]+)$", line.strip())
            if found:
                figures[found.group(1)] = float(found.group(2))
            elif line.startswith(("TREE", "layout:")):
                print("  " + line.rstrip())
            done = done or line.strip() == "LAYOUT DONE"
    if result.returncode != 0 or not done:
        print(f"FAIL layout {level} {corner}: the timer ended with exit {result.returncode} before its last figure")
        figures["incomplete"] = 1
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["bank", "top", "all"], default="all")
    parser.add_argument("--def", dest="def_file", help="layout to read in place of the level's final DEF")
    parser.add_argument("--spef", help="parasitics to read at both corners in place of the level's own")
    parser.add_argument("--timer", default=os.environ.get("CHECKS_TIMER", ""))
    parser.add_argument("--out", default="build/checks/layout")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if not args.timer:
        print("FAIL layout: no timer command given")
        return 2

    misses = 0
    for level in (["bank", "top"] if args.level == "all" else [args.level]):
        design = levels.LEVELS[level]["design"]
        def_file = args.def_file or levels.final_def(level)
        if not os.path.isfile(def_file):
            print(f"FAIL layout {design}: no layout: {def_file}")
            misses += 1
            continue
        print(f"layout: {design} from {def_file}")

        # each corner in a session of its own
        results = {}
        for corner in levels.CORNERS:
            spef = args.spef or levels.first([levels.signoff_spef(level, corner), levels.flow_spef(level)])
            results[corner] = run_corner(level, corner, def_file, spef, args)
        if any(figures is None for figures in results.values()):
            misses += 1
            continue
        slow, fast = results["slow"], results["fast"]

        # judge the tree, then print the figures
        tree = slow.get("clock_buffers", 0) > 0 and slow.get("clock_sinks_on_port", 1) == 0
        print(f"{'PASS' if tree else 'FAIL'} layout {design} clock tree: {slow.get('clock_buffers', 0):.0f} buffers, "
              f"{slow.get('clock_gates', 0):.0f} gates, {slow.get('clock_sinks', 0):.0f} sinks, "
              f"{slow.get('clock_sinks_on_port', 0):.0f} of them on the port itself")
        absent = [f"{name} ({corner})" for corner, figures in results.items() for name in FIGURES if name not in figures]
        complete = not absent and not any("incomplete" in figures for figures in results.values())
        if absent:
            print(f"FAIL layout {design}: figures missing: {', '.join(absent)}")
        print(f"  utilization {slow.get('utilization_pct', float('nan')):.1f}% "
              f"({slow.get('cell_area_um2', 0):.0f} um2 of cells in {slow.get('placeable_area_um2', 0):.0f} um2 of rows, "
              f"core {slow.get('core_area_um2', 0):.0f} um2)")
        print("  | corner | flop insertion ps | macro insertion ps | setup skew ps | hold skew ps |")
        for corner, figures in results.items():
            macro = (f"{figures['insertion_macro_min_ps']:.0f} to {figures['insertion_macro_max_ps']:.0f}"
                     if "insertion_macro_min_ps" in figures else "none")
            print(f"  | {corner} | {figures.get('insertion_flop_min_ps', float('nan')):.0f} to "
                  f"{figures.get('insertion_flop_max_ps', float('nan')):.0f} | {macro} | "
                  f"{figures.get('skew_setup_ps', float('nan')):.1f} | {figures.get('skew_hold_ps', float('nan')):.1f} |")
        passed = tree and complete
        misses += not passed
        print(f"{'PASS' if passed else 'FAIL'} layout {design}")
    print(f"{'PASS' if not misses else 'FAIL'} layout: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
