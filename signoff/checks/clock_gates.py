#!/usr/bin/env python3
"""Clock gate edge check: top bench runs with a checker on every clock gate"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

import levels

CHECKER = "cmb_clock_gate_check.sv"
VIOLATION = "gated clock rose while clk is low"


def sources():
    """RTL, macro models, bench files and clock period of the top, from its design description.
    The checker comes from the same tree as the bench, so a release's patched copy brings its own."""
    entry = levels.LEVELS["top"]
    with open(entry["json"]) as handle:
        design = json.load(handle)
    with open(entry["config"], "rb") as handle:
        config = tomllib.load(handle)
    models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    benches = [path for path in design["bench"]["files"] if path.endswith("tb/cmb_tb.sv")]
    if not design["files"] or not models or len(benches) != 1:
        raise ValueError(f"no RTL files, no macro models or no single bench in {entry['json']}")
    checker = os.path.join(os.path.dirname(benches[0]), os.path.basename(CHECKER))
    if not os.path.isfile(checker):
        raise ValueError(f"no checker {checker}")
    period = design["clocks"][0]["period_ns"]
    return design["files"], models, checker, design["bench"], period


def mutate(files, recipes, folder):
    """Copy the RTL files that a sed recipe names and apply the recipe to the copy."""
    targets = {}
    for recipe in recipes:
        target, script = recipe.split("=", 1)
        matches = [path for path in files if path == target or path.endswith("/" + target)]
        if len(matches) != 1:
            raise ValueError(f"{target} is not one RTL file of the top")
        copy = os.path.join(folder, "mutated", os.path.basename(target))
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(matches[0], copy)
        subprocess.run(["sed", "-i", "-f", script, copy], check=True)
        with open(matches[0]) as before, open(copy) as after:
            if before.read() == after.read():
                raise ValueError(f"recipe {script} changed nothing in {target}")
        print(f"clock gates: {matches[0]} replaced by a copy changed by {script}")
        targets[matches[0]] = copy
    return [targets.get(path, path) for path in files]


def run_case(name, plusargs, listing, bench_top, period, args):
    """One bench run; returns True when it ends in BENCH PASS with no gate edge out of place."""
    log_path = os.path.join(args.out, f"{name}.log")
    print(f"clock gates: run {name}, log in {log_path}")
    command = args.simulator.split() + ["rtl", listing, bench_top, "1"] + plusargs + [f"+period_ns={period}"]
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    with open(log_path) as log:
        lines = log.read().splitlines()
    violations = [line for line in lines if VIOLATION in line]
    for line in violations[:4]:
        print("  " + line.strip())
    verdict = next((line for line in reversed(lines) if line.strip() in ("BENCH PASS", "BENCH FAIL")), None)
    if verdict is None:
        print(f"FAIL clock gates {name}: the run gave no verdict (exit {result.returncode})")
        return False
    passed = verdict.strip() == "BENCH PASS" and not violations and result.returncode == 0
    print(f"{'PASS' if passed else 'FAIL'} clock gates {name}: {verdict.strip()}, "
          f"{len(violations)} gated clock edges while clk is low, exit {result.returncode}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/checks/clock_gates")
    parser.add_argument("--simulator", default=os.environ.get("CHECKS_SIMULATOR", ""))
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--runs", nargs="+", default=["stalls"], help="bench runs by test name")
    parser.add_argument("--mutate", action="append", default=[], metavar="RTL=SED",
                        help="run on a copy of an RTL file changed by a sed recipe")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    if not args.simulator:
        print("FAIL clock gates: no simulator command given")
        return 2

    try:
        os.makedirs(args.out, exist_ok=True)
        files, models, checker, bench, period = sources()
        if args.mutate:
            files = mutate(files, args.mutate, args.out)
        cell_models = [path for path in args.cell_models if os.path.isfile(path)]
        if len(cell_models) != len(args.cell_models):
            raise ValueError(f"missing cell model file among {args.cell_models}")
        listing = os.path.join(args.out, "files.f")
        with open(listing, "w") as handle:
            handle.write("\n".join(files + models + cell_models + [checker] + bench["files"]) + "\n")

        # pick the bench's own plusargs for each named run
        runs = {}
        for entry in bench["plusargs"]:
            match = re.match(r"\+test=(\S+)", entry)
            if match:
                runs[match.group(1)] = entry.split()
        missing = [name for name in args.runs if name not in runs]
        if missing:
            raise ValueError(f"no bench run named {' '.join(missing)}")
        results = [run_case(name, runs[name], listing, bench["top"], period, args) for name in args.runs]
    except (OSError, ValueError, KeyError, subprocess.SubprocessError) as error:
        print(f"FAIL clock gates: cannot run: {error}")
        return 2

    passed = all(results)
    print(f"{'PASS' if passed else 'FAIL'} clock gates: {sum(results)} of {len(results)} runs with every gated "
          f"clock rising only with clk (release {levels.RELEASE})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
