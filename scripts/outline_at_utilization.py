#!/usr/bin/env python3
"""Outline that a utilization target gives, from the routed areas of both levels."""
import argparse
import json
import math
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_X = 10.08
MARGIN_Y = 11.34


def snap(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("areas", nargs=2, help="layout_area.tcl output of the partition, then of the top")
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--aspect", type=float, default=2.0)
    args = parser.parse_args()

    try:
        core, top = (json.load(open(path)) for path in args.areas)
    except (OSError, ValueError) as error:
        print(f"OUTLINE FAIL: {error}")
        return 2

    cells = core["cells_um2"] + top["cells_um2"]
    srams = core["srams_um2"] + top["srams_um2"]
    used = cells + srams
    current = top["core_um2"]
    area = used / args.utilization
    width = snap(math.sqrt(area * args.aspect), 2 * SITE_WIDTH)
    height = snap(width / args.aspect, ROW_HEIGHT)

    rows = [
        ("standard cells, both levels (fill aside)", f"{cells:,.0f} um2"),
        ("SRAMs", f"{srams:,.0f} um2"),
        ("utilization of the current top core", f"{100 * used / current:.1f}% of {current:,.0f} um2"),
        (f"core at {100 * args.utilization:.0f}%", f"{area:,.0f} um2"),
        (f"core outline, {args.aspect:g}:1", f"{width:,.2f} x {height:,.2f} um"),
        ("die outline", f"{width + 2 * MARGIN_X:,.2f} x {height + 2 * MARGIN_Y:,.2f} um"),
    ]
    for label, value in rows:
        print(f"{label:45s} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
