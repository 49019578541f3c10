#!/usr/bin/env python3
"""Static IR drop of each rail summed over the partition and the top."""

import argparse
import json
import math
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Rails and the supply net that carries each at either level. The partition's
# own VDD pin is VDD_SW at the top, and VDD exists at the top only.
RAILS = [
    ("VDD_SW", "VDD", "VDD_SW"),
    ("VSS", "VSS", "VSS"),
    ("VDD", None, "VDD"),
]

# signoff writes each net's worst drop as the text of item drop/NET of its ir
# check, for example "0.81234 % (at most 1.2), 9.75 mV at u_buf (12.5, 340)"
DROP_TEXT = re.compile(r"^\s*([-+0-9.eE]+) % \(at most [-+0-9.eE]+\), ([-+0-9.eE]+) mV\b")


class InputError(Exception):
    pass


def share_of(level):
    """The level's ir_drop_pct from its locked limits."""
    path = os.path.join(ROOT, "signoff", f"{level}.limits.toml")
    try:
        with open(path, "rb") as stream:
            return float(tomllib.load(stream)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"no ir_drop_pct in {path}: {error}")


def read_drops(folder, level):
    """Worst drop of every analysed net of one run: {net: (percent, millivolts)}."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    if not isinstance(report, dict):
        raise InputError(f"{path} is not a signoff report")
    # a revision's configuration (fec_core_rev2) judges the same level
    name = report.get("name")
    if not isinstance(name, str) or not (name == level or name.startswith(level + "_rev")):
        raise InputError(f"{path} is the run of {name!r}, not {level}")

    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise InputError(f"{path} has no ir check (verdict {report.get('verdict')})")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        net = name[len("drop/"):]
        if item.get("status") not in ("pass", "fail"):
            raise InputError(f"{path}: {name} is {item.get('status')}: {item.get('text')}")
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise InputError(f"{path}: cannot read the drop of {name} from {item.get('text')!r}")
        percent, millivolts = float(match[1]), float(match[2])
        if not (math.isfinite(percent) and math.isfinite(millivolts)) or percent < 0 or millivolts < 0:
            raise InputError(f"{path}: {name} gives {percent} % and {millivolts} mV")
        drops[net] = (percent, millivolts)

    # The check's own figure is the worst net, so it must agree with the items
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is None:
        raise InputError(f"{path}: the ir check gives no ir_drop_pct (status {check.get('status')})")
    if not drops or not math.isclose(figure, max(percent for percent, _ in drops.values()), rel_tol=1e-4):
        raise InputError(f"{path}: ir_drop_pct {figure} is not the worst of the items {drops}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("core", nargs="?", default="build/signoff/fec_core", help="output folder of the partition's run")
    parser.add_argument("top", nargs="?", default="build/signoff/fec_top", help="output folder of the top's run")
    args = parser.parse_args()

    try:
        core_share, top_share = share_of("fec_core"), share_of("fec_top")
        core, top = read_drops(args.core, "fec_core"), read_drops(args.top, "fec_top")
        for rail, core_net, top_net in RAILS:
            if core_net and core_net not in core:
                raise InputError(f"{args.core}: no drop/{core_net} for rail {rail}")
            if top_net not in top:
                raise InputError(f"{args.top}: no drop/{top_net} for rail {rail}")
    except InputError as error:
        print(f"IR SUM FAIL: {error}")
        return 2

    # Both levels are judged at the same nominal supply, so their shares add.
    # The small margin keeps float rounding of the sum from deciding.
    limit = core_share + top_share
    print(f"partition {args.core} (share {core_share:g}%), top {args.top} (share {top_share:g}%)\n")
    print(f"{'rail':8}{'fec_core':>8}{'%':>9}{'mV':>8}   {'fec_top':>8}{'%':>9}{'mV':>8}   {'sum %':>8}{'mV':>8}")
    failed = []
    over_share = False
    worst = None
    for rail, core_net, top_net in RAILS:
        core_drop = core[core_net] if core_net else (0.0, 0.0)
        top_drop = top[top_net]
        total = (core_drop[0] + top_drop[0], core_drop[1] + top_drop[1])

        cells = []
        for drop, share, net in ((core_drop, core_share, core_net), (top_drop, top_share, top_net)):
            if net is None:
                cells.append(f"{'-':>8}{'':>17}   ")
                continue
            mark = "*" if drop[0] > share else " "
            over_share |= drop[0] > share
            cells.append(f"{net:>8}{drop[0]:9.4f}{drop[1]:8.2f}{mark}  ")
        over = total[0] > limit + 1e-9
        print(f"{rail:8}{cells[0]}{cells[1]}{total[0]:8.4f}{total[1]:8.2f}   {'over' if over else 'ok'}")

        if over:
            failed.append(rail)
        if worst is None or total[0] > worst[1]:
            worst = (rail, total[0])
    if over_share:
        print("* over the level's own share, which that level's signoff run judges")
    print()

    if failed:
        print(f"IR SUM FAIL: {', '.join(failed)} over {limit:g}% summed, worst {worst[0]} at {worst[1]:.4f}%")
        return 1
    print(f"IR SUM PASS: worst {worst[0]} at {worst[1]:.4f}% of {limit:g}% summed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
