#!/usr/bin/env python3
"""A level's GDS read back in KLayout against its abstract."""
import argparse
import re
import sys

import klayout.db as db

# Drawing layers of the kit that the level must hold, and TopMetal2, which
# belongs to the chip and must be absent
EXPECTED = {"Activ": (1, 0), "GatPoly": (5, 0), "Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0),
            "Metal4": (50, 0), "Metal5": (67, 0), "TopMetal1": (126, 0)}
ABSENT = {"TopMetal2": (134, 0)}


def lef_size(path):
    text = open(path).read()
    found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not found:
        raise ValueError(f"{path}: no SIZE")
    return float(found.group(1)), float(found.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    view = args.gds.rsplit("/", 1)[-1]

    try:
        width, height = lef_size(args.lef)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL  {view}: {error}")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"FAIL  {view}: top cells {tops}, expected {args.top}")
        return 1
    top = layout.top_cell()
    box = top.dbbox()
    present = {}
    for name, (layer, datatype) in {**EXPECTED, **ABSENT}.items():
        index = layout.find_layer(layer, datatype)
        present[name] = index is not None and not top.bbox_per_layer(index).empty()

    missing = [name for name in EXPECTED if not present[name]]
    unwanted = [name for name in ABSENT if present[name]]
    size_ok = abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 and \
        abs(box.width() - width) < 1e-3 and abs(box.height() - height) < 1e-3
    ok = size_ok and not missing and not unwanted
    print(f"{'PASS' if ok else 'FAIL'}  {view}: top cell {top.name}, box ({box.left:.3f}, {box.bottom:.3f}) to "
          f"({box.right:.3f}, {box.top:.3f}) against the abstract's {width} by {height}, "
          f"layers missing {missing}, present but the chip's {unwanted}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
