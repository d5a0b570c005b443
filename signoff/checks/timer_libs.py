#!/usr/bin/env python3
"""Liberty files as sign-off's timer reads them"""

import argparse
import gzip
import os
import re
import sys

# The kit's clock gates give their falling CLK to GCLK arc the condition
# below. Where scan_en holds a gate open, the condition is true and the timer
# then drops the gate's default arc, so no rising edge reaches the registers
# behind it. Sign-off times with the condition taken out, and so do these copies.
GATE_CONDITION = re.compile(r'(timing_type\s*:\s*combinational_fall\s*;\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;')


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def timer_views(paths, folder):
    """The given Liberty files, with a mended copy in folder for each that holds the condition."""
    views = []
    for path in paths:
        text, count = GATE_CONDITION.subn(r"\1", read(path))
        if not count:
            views.append(path)
            continue
        name = os.path.basename(path)
        copy = os.path.join(folder, name[:-3] if name.endswith(".gz") else name)
        os.makedirs(folder, exist_ok=True)
        with open(copy, "w") as handle:
            handle.write(text)
        print(f"timer_libs: {copy} with {count} clock gate arcs unconditioned", file=sys.stderr)
        views.append(copy)
    return views


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the mended copies")
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()
    missing = [path for path in args.libraries if not os.path.isfile(path)]
    if missing:
        print(f"timer_libs: missing {' '.join(missing)}", file=sys.stderr)
        return 2
    print(" ".join(timer_views(args.libraries, args.out)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
