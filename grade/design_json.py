#!/usr/bin/env python3
"""Design description of the 1.2 GHz grade."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="release 1.1 design description")
    parser.add_argument("--period-ns", type=float, required=True, help="period of clk")
    parser.add_argument("--config", required=True, help="layout settings of the level")
    parser.add_argument("--sdc", required=True, help="functional constraints of the level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # set the core clock of the grade
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise SystemExit(f"design_json: {args.design} has no single clk entry")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    # point the flow at the grade's settings
    for path in (args.config, args.sdc):
        if not os.path.exists(path):
            raise SystemExit(f"design_json: {path} does not exist")
    design["flow"] = {"config": args.config, "sdc": [args.sdc]}

    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design_json: wrote {args.out}, clk at {args.period_ns} ns")


if __name__ == "__main__":
    main()
