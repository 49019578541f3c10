#!/usr/bin/env python3
"""Clock-to-output of a level's timing models, slow against typical against fast."""
import argparse
import re
import sys

# The first value of each clock-to-output table (the smallest load)
ARC = re.compile(r'pin\("([^"]+)"\)\s*\{[^{}]*?timing\(\)\s*\{\s*related_pin\s*:\s*"(\w+)";\s*timing_type\s*:\s*rising_edge;'
                 r'\s*cell_rise\(\w+\)\s*\{\s*index_1\([^)]*\);\s*values\("([\d.eE+-]+)')


def arcs(path):
    return {f"{clock} to {pin}": float(value) for pin, clock, value in ARC.findall(open(path).read())}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slow")
    parser.add_argument("typical")
    parser.add_argument("fast")
    args = parser.parse_args()
    try:
        slow, typical, fast = (arcs(path) for path in (args.slow, args.typical, args.fast))
    except OSError as error:
        print(f"FAIL  clock to output: {error}")
        return 1
    shared = sorted(set(slow) & set(typical) & set(fast))
    if not shared:
        print("FAIL  clock to output: no clock-to-output arc read from the models")
        return 1

    # A fast model written beside the slow corner carries the slow figures
    unordered = [arc for arc in shared if not fast[arc] < typical[arc] < slow[arc]]
    worst = max(shared, key=lambda arc: slow[arc])
    status = "FAIL" if unordered or len(shared) != len(slow) else "PASS"
    print(f"{status}  clock to output: {len(shared)} arcs, {worst} {slow[worst]:.3f}, {typical[worst]:.3f} and "
          f"{fast[worst]:.3f} ns at slow, typical and fast, out of order {unordered[:5]}")
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
