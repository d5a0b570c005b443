#!/usr/bin/env python3
"""Partition floorplan of the 1.2 GHz grade in the outline of release 1.x."""

import importlib.util
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# The grade keeps the partition's slot in the die, so the core width is the
# one that release 1.x's netlist set (die 100.278 um wide), and the height
# follows from it as before.
CORE_WIDTH = 98.118


def load_release_generator():
    path = os.path.join(HERE, "..", "bank", "floorplan.py")
    spec = importlib.util.spec_from_file_location("bank_floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    generator = load_release_generator()
    release_plan = generator.plan

    # size the core at the fixed width
    def plan(cell_area, sizes):
        core, macros, blocked, placeable = release_plan(0.0, sizes)
        width = generator.snap_up(CORE_WIDTH, generator.SITE_WIDTH)
        while core[2] - core[0] < width - 1e-6:
            needed = (placeable + 0.001) * generator.UTILIZATION
            core, macros, blocked, placeable = release_plan(needed, sizes)
        if cell_area > placeable * generator.UTILIZATION:
            print(f"floorplan: {cell_area:.1f} um2 of cells exceed {100 * generator.UTILIZATION:.0f}% "
                  f"of the fixed outline's {placeable:.1f} um2", file=sys.stderr)
        return core, macros, blocked, placeable

    generator.plan = plan
    return generator.main()


if __name__ == "__main__":
    sys.exit(main())
