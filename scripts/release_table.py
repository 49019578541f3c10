#!/usr/bin/env python3
"""Two builds' sign-off figures side by side, as a reStructuredText table for
a run record and the README.

Each build folder is what ``make signoff`` leaves: ``signoff/LEVEL/report.json``
for both levels, ``steps/times.txt`` and the console logs of the flat timing
and IR sum steps in ``steps/``. A figure, report or log line that is missing
stops the script with an error, never a blank cell. Where the old build is
gone, ``--old-figures`` reads its column from a CSV of figure, value and
source (runs/release-1.0.csv, transcribed from run records), and every row
of the new column must have a row there.

    python3 scripts/release_table.py --old build-1.0 --new build \
        --old-name "1.0 (run 013)" --new-name "1.1 (run 016)" \
        --old-counts old_counts.txt --new-counts new_counts.txt
    python3 scripts/release_table.py --old-figures runs/release-1.0.csv --new build ...
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

LEVELS = ("fec_core", "fec_top")


def fail(text):
    sys.exit(f"release_table: {text}")


def report(build, level):
    path = Path(build) / "signoff" / level / "report.json"
    if not path.is_file():
        fail(f"no {path}")
    return json.loads(path.read_text())


def figure(data, name, path):
    if name not in data.get("figures", {}):
        fail(f"{path}: no figure {name}")
    return data["figures"][name]


def drc_text(data, path):
    check = data.get("checks", {}).get("drc")
    if not check:
        fail(f"{path}: no drc check")
    deck = next((item for item in check["items"] if item["name"] == "deck"), None)
    if deck is None:
        fail(f"{path}: drc has no deck item")
    rules = re.search(r"ran (\d+) KLayout rules", deck["text"])
    if not rules:
        fail(f"{path}: unparsed deck item: {deck['text']}")
    extra = not any("extra rules were not run" in note for note in check.get("notes", []))
    count = int(figure(data, "drc_violations", path))
    return f"{check['status']}, {count} markers, {rules.group(1)} rules" + ("" if extra else " (no extra rules)")


def step_line(build, step, pattern):
    path = Path(build) / "steps" / f"{step}.log"
    if not path.is_file():
        fail(f"no {path}")
    matches = re.findall(pattern, path.read_text(), re.MULTILINE)
    if not matches:
        fail(f"{path}: no line matches {pattern!r}")
    return matches[-1]


def times(build):
    path = Path(build) / "steps" / "times.txt"
    if not path.is_file():
        fail(f"no {path}")
    steps = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or not fields[1].isdigit() or not fields[3].isdigit():
            fail(f"{path}: unparsed line {line!r}")
        if not re.fullmatch(r"\d\d:\d\d", fields[2]):
            fail(f"{path}: unparsed start in {line!r}")
        steps[fields[0]] = (int(fields[1]), fields[2], int(fields[3]))
    return steps


def counts(path):
    """delay cells and data buffers from scripts/buffer_counts.tcl's output"""
    text = Path(path).read_text()
    found = {}
    for key in ("delay cells", "data buffers"):
        match = re.search(rf"^{key}: (\d+)$", text, re.MULTILINE)
        if not match:
            fail(f"{path}: no line '{key}: N'")
        found[key] = int(match.group(1))
    return found


def column(build, count_file, configs, ir_log=None):
    rows = {}
    for level, config in zip(LEVELS, configs):
        data = report(build, config)
        path = f"{build}/signoff/{config}/report.json"
        rows[f"verdict, {level}"] = data.get("verdict") or fail(f"{path}: no verdict")
        rows[f"setup, {level}, slow (ns)"] = f"{figure(data, 'setup_slack_ns', path):+.3f}"
        rows[f"hold, {level}, worst corner (ns)"] = f"{figure(data, 'hold_slack_ns', path):+.3f}"
        if level == "fec_core":
            rows[f"port skew, {level} (ns)"] = f"{figure(data, 'port_skew_ns', path):.3f}"
        rows[f"clock slew, {level}, typ (ps)"] = f"{figure(data, 'clock_slew_ps', path):.1f}"
        rows[f"static IR drop, {level} (%)"] = f"{figure(data, 'ir_drop_pct', path):.2f}"
        rows[f"power, {level} (mW)"] = f"{figure(data, 'power_mw', path):.1f}"
        rows[f"cells at synthesis, {level}"] = f"{int(figure(data, 'synth_cells', path)):,}"
        rows[f"placed cells, {level}"] = f"{int(figure(data, 'placed_cells', path)):,}"
        rows[f"DRC, {level}"] = drc_text(data, path)
        if level == "fec_core" and count_file:
            for key, value in counts(count_file).items():
                rows[f"{key}, fec_core final"] = f"{value:,}"
    for corner, check in (("slow", "setup"), ("slow", "hold"), ("fast", "hold")):
        verdict = step_line(build, "signoff-flat", rf"^(FLAT TIMING (?:PASS|FAIL) \({corner}, {check}\).*)$")
        slack = re.search(rf"worst {check} slack (-?[\d.]+) ns", verdict)
        rows[f"flat {check}, {corner} (ns)"] = f"{float(slack.group(1)):+.3f}" if slack else verdict
    if ir_log:
        found = re.findall(r"IR SUM PASS: worst \S+ at ([\d.]+)% of", Path(ir_log).read_text())
        rows["IR drop over both levels (%)"] = found[-1] if found else fail(f"{ir_log}: no IR SUM PASS line")
    else:
        rows["IR drop over both levels (%)"] = step_line(build, "ir-sum", r"IR SUM PASS: worst \S+ at ([\d.]+)% of")
    steps = times(build)
    for step, (status, start, seconds) in steps.items():
        rows[f"step {step} (min)"] = f"{seconds / 60:.1f}" + ("" if status == 0 else f" (exit {status})")
    rows["make signoff, start to end (min)"] = f"{wall_minutes(steps):.0f}"
    return rows


def wall_minutes(steps):
    """from the first step's start to the last step's end; starts are HH:MM
    and a start before the first one is on the next day"""
    starts = []
    for status, start, seconds in steps.values():
        hours, minutes = (int(x) for x in start.split(":"))
        starts.append((hours * 60 + minutes, seconds))
    first = starts[0][0]
    ends = [(start if start >= first else start + 24 * 60) + seconds / 60 for start, seconds in starts]
    return max(ends) - first


def old_figures(path):
    """the old column from a CSV of figure, value, source"""
    if not Path(path).is_file():
        fail(f"no {path}")
    rows = {}
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.reader(handle), 1):
            if number == 1:
                if row != ["figure", "value", "source"]:
                    fail(f"{path}: header {row}, not figure,value,source")
                continue
            if len(row) != 3 or not all(cell.strip() for cell in row):
                fail(f"{path}: line {number} unparsed: {row}")
            rows[row[0]] = row[1]
    return rows


def table(names, columns):
    keys = []
    for rows in columns:
        keys += [key for key in rows if key not in keys]
    cells = [["figure", *names]] + [[key, *(rows.get(key, "not run") for rows in columns)] for key in keys]
    widths = [max(len(row[i]) for row in cells) for i in range(len(cells[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    old = parser.add_mutually_exclusive_group(required=True)
    old.add_argument("--old", help="the old build folder")
    old.add_argument("--old-figures", help="the old column as a CSV of figure, value, source")
    parser.add_argument("--new", required=True)
    parser.add_argument("--old-name", default="old")
    parser.add_argument("--new-name", default="new")
    parser.add_argument("--old-counts", help="scripts/buffer_counts.tcl's output on the old final partition")
    parser.add_argument("--new-counts", help="the same on the new one")
    parser.add_argument("--old-configs", default=",".join(LEVELS),
                        help="the sign-off configurations of the old build, partition first")
    parser.add_argument("--new-configs", default=",".join(LEVELS), help="the same for the new build")
    parser.add_argument("--new-ir-log", help="an IR sum log of the new build that stands in for its step's log")
    args = parser.parse_args()
    old_configs = args.old_configs.split(",")
    new_configs = args.new_configs.split(",")
    if len(old_configs) != len(LEVELS) or len(new_configs) != len(LEVELS):
        fail("--old-configs and --new-configs name one configuration for each level")
    new = column(args.new, args.new_counts, new_configs, args.new_ir_log)
    if args.old_figures:
        old = old_figures(args.old_figures)
        missing = [key for key in new if key not in old]
        if missing:
            fail(f"{args.old_figures}: no row for {', '.join(missing)}")
    else:
        old = column(args.old, args.old_counts, old_configs)
    print(table([args.old_name, args.new_name], [old, new]))


if __name__ == "__main__":
    main()
