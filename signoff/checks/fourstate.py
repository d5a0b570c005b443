#!/usr/bin/env python3
"""Four-state reset simulation of each level's RTL"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

import levels

LEVELS = {"top": "cmb_top", "bank": "cmb_bank"}


def level_sources(design):
    """RTL files of a level, its macro models and its bench."""
    entry = next(entry for entry in levels.LEVELS.values() if entry["design"] == design)
    with open(entry["json"]) as handle:
        files = json.load(handle)["files"]
    with open(entry["config"], "rb") as handle:
        config = tomllib.load(handle)
    models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    if not files or not models:
        raise ValueError(f"no RTL files or no macro models for {design}")
    return files, models


def mutate(files, recipes, folder):
    """Copy the files that a sed recipe names and apply the recipe to the copy."""
    targets = {}
    for recipe in recipes:
        target, script = recipe.split("=", 1)
        if target not in files:
            raise ValueError(f"{target} is not an RTL file of this level")
        copy = os.path.join(folder, "mutated", target)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(target, copy)
        subprocess.run(["sed", "-i", "-f", script, copy], check=True)
        with open(target) as before, open(copy) as after:
            if before.read() == after.read():
                raise ValueError(f"recipe {script} changed nothing in {target}")
        print(f"fourstate: {target} replaced by a copy changed by {script}")
        targets[target] = copy
    return [targets.get(path, path) for path in files]


def run_level(level, args):
    design = LEVELS[level]
    folder = os.path.join(args.out, level)
    os.makedirs(folder, exist_ok=True)
    files, models = level_sources(design)
    if args.mutate:
        files = mutate(files, args.mutate, folder)
    bench = f"signoff/checks/fourstate_{level}_tb.sv"
    cell_models = [path for path in args.cell_models if os.path.isfile(path)]
    if len(cell_models) != len(args.cell_models):
        raise ValueError(f"missing cell model file among {args.cell_models}")
    listing = os.path.join(folder, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(files + models + cell_models + [bench]) + "\n")

    # run the bench
    print(f"fourstate: simulating {design} from {len(files)} RTL files, log in {folder}/sim.log")
    command = args.simulator.split() + ["rtl", listing, f"fourstate_{level}_tb", str(args.seed)]
    with open(os.path.join(folder, "sim.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    with open(os.path.join(folder, "sim.log")) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith("FOURSTATE"):
            print("  " + line)

    # verdict from the bench's own last line and the exit code
    verdicts = [line for line in lines if re.match(rf"FOURSTATE (PASS|FAIL) {design}:", line)]
    if not verdicts:
        print(f"FAIL fourstate {design}: the bench gave no verdict (exit {result.returncode})")
        return False
    passed = verdicts[-1].startswith("FOURSTATE PASS") and result.returncode == 0
    print(f"{'PASS' if passed else 'FAIL'} fourstate {design}: {verdicts[-1].split(':', 1)[1].strip()}, exit {result.returncode}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["top", "bank", "all"], default="all")
    parser.add_argument("--out", default="build/checks/fourstate")
    parser.add_argument("--simulator", default=os.environ.get("CHECKS_SIMULATOR", ""))
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--mutate", action="append", default=[], metavar="RTL=SED",
                        help="run on a copy of an RTL file changed by a sed recipe")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    if not args.simulator:
        print("FAIL fourstate: no simulator command given")
        return 2

    levels = ["bank", "top"] if args.level == "all" else [args.level]
    results = {}
    for level in levels:
        try:
            results[level] = run_level(level, args)
        except (OSError, ValueError, KeyError, subprocess.SubprocessError) as error:
            print(f"FAIL fourstate {LEVELS[level]}: cannot run: {error}")
            return 2
    passed = all(results.values())
    print(f"{'PASS' if passed else 'FAIL'} fourstate: {sum(results.values())} of {len(results)} levels pass")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
