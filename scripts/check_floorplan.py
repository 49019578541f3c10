#!/usr/bin/env python3
"""Hold a placed or routed level and its flow settings to the floorplan and scan targets.

A database (--odb) is read through OpenROAD's Python: this script runs itself
under "openroad -python" to write the level's DEF and a summary (cell areas, the
core, whether it is routed, and the module hierarchy) into a temporary folder.
"""

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# Utilization over both levels (specification, Floorplan): standard cells
# without fill, decap and tap cells, plus the SRAMs, over the top's core.
UTILIZATION = 0.53
# At most a point over 53%, at any stage. The die-area goal in the lock,
# 4,223,000 to 4,310,000 um2, puts the first full pass's used area (spec,
# "Outline from the first full pass") at 53% to 54% of the core: 54% is the
# most that the goal still counts as an outline sized for 53%.
UTILIZATION_HIGH = UTILIZATION + 0.01
# Routed levels have the kind of areas that the outline was derived from
# (make outline-final), so they must also come to no more than a point under
# 53%. Lower, the areas have moved by more than the goal is wide (about 2% of
# area, a point of utilization), and the outline is to be derived again.
UTILIZATION_LOW_ROUTED = UTILIZATION - 0.01
# Placed levels come before the tree, the repair and the ECO that the outline
# allows for (the first full pass grew 31% in standard cells from the scan
# netlist), so placement may sit well under 53%.
UTILIZATION_LOW_PLACED = UTILIZATION / 1.35
NOT_USED = re.compile(r"sg13g2_(fill|decap|tap)")

HALO = 40.0

# The loop cluster (specification, Floorplan; design review R2 and R3): the
# cells of these RTL modules, in an L west of row C and under it, at least
# 0.65 mm2, next to the partition's south-west pins (the ports sym_* and dec_*).
# Its area is counted as the 20 um bins that its cells cover; the pins must
# each have a loop cell within 60 um, about the first 13 rows above the
# partition's south edge (the pins sit 11 um below the first row).
LOOP_MODULES = ("sym_in", "tcm_engine", "dec_out")
LOOP_AREA = 0.65e6
LOOP_BIN = 20.0
LOOP_PORTS = re.compile(r"(sym|dec)_")
LOOP_PIN_REACH = 60.0
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_LAYERS = {"Metal1", "Metal4", "Metal5", "TopMetal1"}

# Pins face the logic: pins are on the long bottom edge in R0 (DEF N)
ORIENTATION = {
    ("RM_IHPSG13_1P_512x64_c2_bm_bist", 0): "N",
    ("RM_IHPSG13_1P_512x64_c2_bm_bist", 1): "N",
    ("RM_IHPSG13_1P_512x64_c2_bm_bist", 2): "FS",
    ("RM_IHPSG13_1P_512x64_c2_bm_bist", 3): "FS",
    ("RM_IHPSG13_1P_512x32_c2_bm_bist", 0): "N",
    ("RM_IHPSG13_1P_512x32_c2_bm_bist", 1): "N",
    ("RM_IHPSG13_1P_512x32_c2_bm_bist", 2): "FS",
    ("RM_IHPSG13_1P_512x32_c2_bm_bist", 3): "FS",
    ("RM_IHPSG13_2P_512x32_c2_bm_bist", None): "N",
}

SCAN_CHAINS = {"fec_core": {"clk": list(range(8))}, "fec_top": {"clk": [8], "aclk": [9]}}
SYNCHRONIZER_FIRST_STAGE = re.compile(r"meta_q")


class Result:
    def __init__(self):
        self.failures = []
        self.passes = []

    def check(self, ok, what, detail=""):
        line = what + (f": {detail}" if detail else "")
        (self.passes if ok else self.failures).append(line)
        print(("pass  " if ok else "FAIL  ") + line)

    def info(self, what, detail=""):
        print("info  " + what + (f": {detail}" if detail else ""))


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_config(path):
    """Variables of a level's config.mk and the files it includes."""
    values = {}
    text = open(path).read()
    for include in re.findall(r"^include\s+\S*?(\.\./lib/\S+)", text, re.M):
        values.update(read_config(os.path.normpath(os.path.join(os.path.dirname(path), include))))
    for name, value in re.findall(r"^(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", text, re.M):
        values[name] = value.strip()
    return values


NET_WIRING = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": [], "routed": False}
    section = None
    statement = ""
    wiring = False
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    design["dbu"] = int(match.group(1))
                    continue
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    design["die"] = [int(value) for value in match.groups()]
                    continue
                match = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS)\b", line)
                if match:
                    section = match.group(1)
                continue
            if line.startswith("END "):
                section = None
                continue
            # a routed net's wires follow its connections: only whether it has
            # any is kept
            if section == "NETS" and (wiring or line.startswith(("+", "NEW "))):
                if not design["routed"] and NET_WIRING.match(line):
                    design["routed"] = True
                wiring = True
            else:
                statement += " " + line
            if not line.endswith(";"):
                continue
            parse_statement(design, section, statement.strip())
            statement = ""
            wiring = False
    return design


def parse_statement(design, section, text):
    if not text.startswith("- "):
        return
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "x": int(x), "y": int(y), "orient": orient}
        else:
            name, master = text.split()[1:3]
            design["components"][name] = {"master": master, "x": None, "y": None, "orient": None}
    elif section == "PINS":
        name = text.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        use = re.search(r"\+ USE (\S+)", text)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    elif section == "NETS":
        name = text.split()[1]
        # connections only: a routed DEF follows them with wires, whose points
        # have the same form
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
        if not design["routed"] and NET_WIRING.search(text):
            design["routed"] = True
    elif section == "SPECIALNETS":
        name = text.split()[1]
        for layer in re.findall(r"(?:\+ ROUTED|NEW) (\S+) \d+ (?:\+ \S+ \S+ )*\( \S+ \S+ \) \( \S+ \S+ \)", text):
            design["special"].append((name, layer))


def outline(level):
    text = subprocess.run(["tclsh", os.path.join(ROOT, "flow/lib/outline.tcl"), "all"],
                          capture_output=True, text=True, check=True).stdout
    values = {}
    for line in text.splitlines():
        key, value = line.split(None, 1)
        values[key] = value
    return values


def cell_class(master, is_block):
    """What a cell counts as in utilization: cell, sram, block (the partition at the top) or unused."""
    if NOT_USED.match(master):
        return "unused"
    if master.startswith("RM_IHPSG13"):
        return "sram"
    return "block" if is_block else "cell"


def export_odb(odb_path, summary_path, def_path):
    """Under openroad -python: a database's summary and, if asked for, its DEF."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    areas = {"cell": 0.0, "sram": 0.0, "block": 0.0, "unused": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        areas[cell_class(master.getName(), master.isBlock())] += master.getWidth() * master.getHeight() / dbu ** 2
    core = block.getCoreArea()
    rows = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows()) / dbu ** 2
    routed = any(net.getWire() is not None for net in block.getNets()
                 if net.getSigType() not in ("POWER", "GROUND"))

    # instance path (as in the instance names, / between levels) to RTL module;
    # hierarchical synthesis names each module MODULE$PATH
    modules = {}

    def walk(module, prefix):
        for child in module.getChildren():
            path = prefix + child.getName().replace("\\", "")
            modules[path] = child.getMaster().getName().split("$")[0]
            walk(child.getMaster(), path + "/")

    walk(block.getTopModule(), "")
    summary = {
        "odb": odb_path,
        "cells_um2": areas["cell"], "srams_um2": areas["sram"], "blocks_um2": areas["block"],
        "fill_um2": areas["unused"],
        "core": [core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu],
        "core_um2": core.dx() * core.dy() / dbu ** 2,
        "rows_um2": rows,
        "routed": routed,
        "modules": modules,
    }
    with open(summary_path, "w") as handle:
        json.dump(summary, handle)
    if def_path:
        odb.write_def(block, def_path)


def read_odbs(requests, work):
    """Summaries of databases (and the paths of their DEFs, if asked for), each from a session of
    openroad -python, the sessions side by side. requests: (database, whether its DEF is wanted)."""
    runs = []
    for number, (odb_path, with_def) in enumerate(requests):
        stem = os.path.join(work, f"{number}_{os.path.basename(odb_path)}")
        outputs = [stem + ".json"] + ([stem + ".def"] if with_def else [])
        command = ["openroad", "-python", "-no_init", "-exit", os.path.abspath(__file__),
                   "--export", os.path.abspath(odb_path)] + outputs
        runs.append((odb_path, outputs, subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                                         text=True)))
    found = []
    for odb_path, outputs, run in runs:
        log = run.communicate()[0]
        if run.returncode != 0 or not all(os.path.exists(output) for output in outputs):
            sys.exit(f"check_floorplan.py: could not read {odb_path} (exit {run.returncode}):\n{log[-3000:]}")
        found.append((json.load(open(outputs[0])), outputs[1] if len(outputs) > 1 else None))
    return found


def read_area_file(path):
    """A level's areas as scripts/layout_area.tcl writes them (routed unless it says not)."""
    summary = json.load(open(path))
    summary.setdefault("routed", True)
    return summary


def netlist_modules(path, top):
    """Instance path to RTL module from a hierarchical netlist, as module_paths in flow/lib/query.tcl."""
    children = {}
    module = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"module\s+\\?(\S+?)\s*\(", line)
            if match:
                module = match.group(1)
                children[module] = []
                continue
            match = re.match(r"\s+\\?(\S+)\s+\\?(\S+)\s+\($", line.rstrip("\n"))
            if module and match:
                children[module].append(match.groups())
    modules = {}
    queue = [(top, "")]
    while queue:
        module, prefix = queue.pop()
        for kind, name in children.get(module, []):
            if kind not in children:
                continue
            modules[prefix + name] = kind.split("$")[0]
            queue.append((kind, prefix + name + "/"))
    return modules


def def_summary(design, sizes, level, netlist):
    """What a DEF gives of the summary: areas from the cells' LEF sizes, no core area."""
    areas = {"cell": 0.0, "sram": 0.0, "block": 0.0, "unused": 0.0}
    for component in design["components"].values():
        master = component["master"]
        if master in sizes:
            width, height = sizes[master]
            areas[cell_class(master, False)] += width * height
    return {
        "cells_um2": areas["cell"], "srams_um2": areas["sram"], "blocks_um2": areas["block"],
        "fill_um2": areas["unused"], "core": None, "core_um2": None, "rows_um2": None,
        "routed": design["routed"],
        "modules": netlist_modules(netlist, level) if netlist else None,
    }


def channel_index(name):
    match = re.search(r"\\?\[(\d+)\\?\]", name)
    return int(match.group(1)) if match else None


def check_outline(result, level, design, lines):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    want = [float(value) for value in lines[f"{level}.die_area"].split()]
    result.check(all(abs(a - b) < 0.01 for a, b in zip(die, want)), "outline as derived",
                 f"die {die[2]:.2f} x {die[3]:.2f} um, derived {want[2]:.2f} x {want[3]:.2f} ({lines['source']})")
    if level == "fec_top":
        width = float(lines["core_width"])
        height = float(lines["core_height"])
        result.check(abs(width / height - 2.0) < 0.02, "outline 2:1, long side west to east",
                     f"{width:.1f} x {height:.1f} um")
        result.check(float(lines["strip_height"]) <= height / 10, "strip at most a tenth of the core height",
                     f"{lines['strip_height']} of {height:.1f} um")


def mm2(value):
    return f"{value / 1e6:.3f} mm2"


def check_utilization(result, level, design, summary, top, lines):
    """Standard cells and SRAMs of both levels over the top's core; each level alone for information."""
    used = summary["cells_um2"] + summary["srams_um2"]
    if level == "fec_core":
        if summary["core_um2"]:
            own, over = summary["core_um2"], "its core"
        else:
            dbu = design["dbu"]
            own = (design["die"][2] - design["die"][0]) * (design["die"][3] - design["die"][1]) / dbu ** 2
            over = "its die (a DEF has no core area)"
        result.info("utilization of the partition alone",
                    f"{100 * used / own:.1f}%: cells {mm2(summary['cells_um2'])} and SRAMs "
                    f"{mm2(summary['srams_um2'])} over {over}, {mm2(own)}")
    else:
        result.info("utilization of the top alone",
                    f"cells {mm2(summary['cells_um2'])} in the strip's rows, {mm2(summary['rows_um2'])} "
                    f"({100 * summary['cells_um2'] / summary['rows_um2']:.1f}%)" if summary["rows_um2"]
                    else f"cells {mm2(summary['cells_um2'])}")
        result.info("utilization over both levels", "judged in the partition's run, given the top's database")
        return

    if top is None:
        # the top not built yet: its synthesis count over the outline it will get
        counts = os.path.join(ROOT, "build/flow/fec_top/cells.json")
        core = float(lines["core_width"]) * float(lines["core_height"])
        if not os.path.exists(counts):
            result.check(False, "utilization over both levels", f"no top's database (--top-odb) and no {counts}")
            return
        top_cells = json.load(open(counts))["area_um2"]
        utilization = (used + top_cells) / core
        low = UTILIZATION_LOW_ROUTED if summary["routed"] else UTILIZATION_LOW_PLACED
        result.check(low <= utilization <= UTILIZATION_HIGH, "utilization over both levels",
                     f"{100 * utilization:.1f}%, estimate with the top's synthesis count ({mm2(top_cells)}) "
                     f"over the derived top core {lines['core_width']} x {lines['core_height']} um; "
                     f"window {100 * low:.1f} to {100 * UTILIZATION_HIGH:.1f}%")
        return

    top_used = top["cells_um2"] + top["srams_um2"]
    utilization = (used + top_used) / top["core_um2"]
    routed = summary["routed"] and top["routed"]
    low = UTILIZATION_LOW_ROUTED if routed else UTILIZATION_LOW_PLACED
    result.check(low <= utilization <= UTILIZATION_HIGH, "utilization over both levels",
                 f"{100 * utilization:.1f}%: cells {mm2(summary['cells_um2'] + top['cells_um2'])} "
                 f"(partition {mm2(summary['cells_um2'])}, top {mm2(top['cells_um2'])}) and SRAMs "
                 f"{mm2(summary['srams_um2'] + top['srams_um2'])} over the top's core, {mm2(top['core_um2'])}; "
                 f"{'routed' if routed else 'placed'}, window {100 * low:.1f} to {100 * UTILIZATION_HIGH:.1f}%")


def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component["x"] / dbu
    y = component["y"] / dbu
    return [x, y, x + width, y + height]


def check_macros(result, design, sizes):
    dbu = design["dbu"]
    macros = {name: c for name, c in design["components"].items() if c["master"].startswith("RM_IHPSG13")}
    package = open(os.path.join(ROOT, "rtl/fec_pkg.sv")).read()
    channels = int(re.search(r"NUM_CHANNELS\s*=\s*(\d+)", package).group(1))
    result.check(len(macros) == 3 + 2 * channels, "SRAMs, two per channel and three more",
                 f"{len(macros)} found for {channels} channels")
    wrong = []
    for name, component in sorted(macros.items()):
        key = (component["master"], None if "2P" in component["master"] else channel_index(name))
        want = ORIENTATION.get(key)
        if component["orient"] != want:
            wrong.append(f"{name} {component['orient']} (pins must face the logic: {want})")
    result.check(not wrong, "macro orientation", "; ".join(wrong) if wrong else f"{len(macros)} macros")

    boxes = {name: component_box(c, sizes, dbu) for name, c in macros.items()}
    overlaps = [f"{a} and {b}" for a in boxes for b in boxes if a < b and boxes_overlap(boxes[a], boxes[b])]
    result.check(not overlaps, "macros apart", "; ".join(overlaps))

    inside = []
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith("RM_IHPSG13") or master not in sizes or component["x"] is None:
            continue
        if re.match(r"sg13g2_(fill|decap)", master):
            continue
        box = component_box(component, sizes, dbu)
        for macro, macro_box in boxes.items():
            halo = [macro_box[0] - HALO, macro_box[1] - HALO, macro_box[2] + HALO, macro_box[3] + HALO]
            if boxes_overlap(box, halo):
                inside.append(f"{name} in the halo of {macro}")
                break
    result.check(not inside, f"keep-outs ({HALO:.0f} um halos)",
                 f"{len(inside)} cells, first {inside[:3]}" if inside else "no cell in a halo")


def scan_path_buffers(design, names):
    """Of the named cells, the buffers and delay cells that feed only scan inputs (SCD), through such cells."""
    components = design["components"]
    drives = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if pin == "X" and inst in components and BUFFER.match(components[inst]["master"]):
                drives[inst] = net

    def scan_only(inst, seen):
        net = drives.get(inst)
        if net is None or inst in seen:
            return False
        seen.add(inst)
        for load, pin in design["nets"][net]:
            pin = pin.replace("\\", "")
            if load == inst or pin == "SCD":
                continue
            if load != "PIN" and pin == "A" and BUFFER.match(components[load]["master"]) and scan_only(load, seen):
                continue
            return False
        return True

    return {name for name in names if BUFFER.match(components[name]["master"]) and scan_only(name, set())}


def check_loop_cluster(result, design, sizes, modules):
    """The loop cluster from where its cells were placed: in the L, clear of the macros, its area, by its pins."""
    dbu = design["dbu"]
    if not modules:
        result.check(False, "loop cluster cells", "no module hierarchy: none in the database and no netlist given")
        return
    roots = {path + "/": module for path, module in modules.items() if module in LOOP_MODULES}
    prefixes = tuple(roots)
    cells = {}
    raw = {}
    for name, component in design["components"].items():
        plain = name.replace("\\", "")
        if component["x"] is not None and component["master"] in sizes and plain.startswith(prefixes):
            cells[plain] = component_box(component, sizes, dbu)
            raw[plain] = name
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in cells.values())
    found = {module: sum(1 for root in roots.values() if root == module) for module in LOOP_MODULES}
    result.check(bool(cells), "loop cluster cells",
                 f"{len(cells)} cells, {mm2(area)}, in " + ", ".join(f"{found[m]} {m}" for m in LOOP_MODULES))
    if not cells:
        return

    macros = {}
    row_c = []
    for name, component in design["components"].items():
        if component["master"].startswith("RM_IHPSG13") and component["x"] is not None:
            macros[name.replace("\\", "")] = component_box(component, sizes, dbu)
            # row C: SV0, SV1 and CW, the two-port macros
            if "_2P_" in component["master"]:
                row_c.append(macros[name.replace("\\", "")])

    # no loop cell on a macro or in its halo
    inside = []
    for name, box in cells.items():
        for macro, macro_box in macros.items():
            halo = [macro_box[0] - HALO, macro_box[1] - HALO, macro_box[2] + HALO, macro_box[3] + HALO]
            if boxes_overlap(box, halo):
                inside.append(f"{name} at {box[0]:.1f} {box[1]:.1f} in {macro}" +
                              ("" if boxes_overlap(box, macro_box) else "'s halo"))
                break
    result.check(not inside, f"loop cluster clear of the macros and their {HALO:.0f} um halos",
                 f"{len(inside)} cells, first {inside[:3]}" if inside else f"{len(macros)} macros")

    # The L: west of row C (its west edge less the halo) or under it (its
    # bottom less the halo), so that no loop path runs past a macro. Buffers
    # and delay cells that feed only scan inputs belong to the scan chain, whose
    # hold repair names them after the flop they feed: they may sit anywhere
    # on the chain's way into the cluster.
    if not row_c:
        result.check(False, "loop cluster in the L west of row C and under it", "no two-port SRAM (row C) found")
    else:
        west = min(box[0] for box in row_c) - HALO
        south = min(box[1] for box in row_c) - HALO
        outside = [name for name, box in cells.items() if not (box[2] <= west + 1e-6 or box[3] <= south + 1e-6)]
        scan = scan_path_buffers(design, [raw[name] for name in outside]) if outside else set()
        outside = [f"{name} at {cells[name][0]:.1f} {cells[name][1]:.1f}" for name in outside
                   if raw[name] not in scan]
        arm_east = max((box[2] for box in cells.values() if box[3] <= south + 1e-6), default=None)
        arm_north = max((box[3] for box in cells.values() if box[2] <= west + 1e-6), default=None)
        reach = (f"the south band to x = {arm_east:.1f}" if arm_east is not None else "nothing in the south band") + \
            ", " + (f"the west arm to y = {arm_north:.1f} um" if arm_north is not None else "no west arm")
        scan_note = (f"; {len(scan)} buffers on scan inputs elsewhere: "
                     + ", ".join(sorted(name.replace("\\", "") for name in scan)[:3])) if scan else ""
        result.check(not outside, "loop cluster in the L west of row C and under it",
                     (f"every cell west of x = {west:.1f} or south of y = {south:.1f} um; {reach}" if not outside
                      else f"{len(outside)} cells east of x = {west:.1f} and north of y = {south:.1f} um, "
                           f"first {outside[:3]}") + scan_note)

    # its area: the bins of a 20 um grid that its cells cover
    bins = {}
    for box in cells.values():
        for i in range(int(box[0] // LOOP_BIN), int(math.ceil(box[2] / LOOP_BIN - 1e-9))):
            for j in range(int(box[1] // LOOP_BIN), int(math.ceil(box[3] / LOOP_BIN - 1e-9))):
                bins.setdefault((i, j), []).append(box)
    covered = len(bins) * LOOP_BIN ** 2
    result.check(covered >= LOOP_AREA, "loop cluster area",
                 f"{mm2(covered)} in {len(bins)} bins of {LOOP_BIN:.0f} um that hold loop cells (at least "
                 f"{mm2(LOOP_AREA)}), {mm2(area)} of cells, {100 * area / covered:.0f}% of it")

    # next to its ports, the partition's south-west pins
    far = []
    worst = 0.0
    ports = 0
    for name, pin in design["pins"].items():
        if not LOOP_PORTS.match(name) or pin["x"] is None:
            continue
        ports += 1
        x = pin["x"] / dbu
        y = pin["y"] / dbu
        # the cells in the bins around the pin, or all of them if none is there
        span = int(math.ceil(LOOP_PIN_REACH / LOOP_BIN))
        near = [box for i in range(int(x // LOOP_BIN) - span, int(x // LOOP_BIN) + span + 1)
                for j in range(int(y // LOOP_BIN) - span, int(y // LOOP_BIN) + span + 1)
                for box in bins.get((i, j), [])]
        distance = min(math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))
                       for box in (near or cells.values()))
        worst = max(worst, distance)
        if distance > LOOP_PIN_REACH:
            far.append(f"{name} {distance:.0f} um")
    result.check(ports and not far, "loop cluster at the south-west pins",
                 f"{ports} sym_* and dec_* pins, each within {worst:.1f} um of a loop cell "
                 f"(at most {LOOP_PIN_REACH:.0f} um)" if ports and not far
                 else (f"{len(far)} of {ports} pins farther than {LOOP_PIN_REACH:.0f} um from every loop cell: "
                       + "; ".join(far[:4])) if ports else "no sym_* or dec_* pin placed")


def check_pins(result, level, design, lines):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    core_lly = float(lines[f"{level}.core_area"].split()[1])
    strip_top = core_lly + float(lines["strip_height"])
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            if pin["x"] is None and pin["use"] not in ("POWER", "GROUND"):
                wrong.append(f"{name} unplaced")
            continue
        x = pin["x"] / dbu
        y = pin["y"] / dbu
        side = ("west" if abs(x - die[0]) < 1 else "east" if abs(x - die[2]) < 1
                else "south" if abs(y - die[1]) < 1 else "north" if abs(y - die[3]) < 1 else "inside")
        base = re.sub(r"\\?\[.*", "", name)
        if level == "fec_core":
            want = "south"
            in_band = True
        elif re.match(r"(sym|dec)_", base):
            want = "west"
            in_band = core_lly <= y <= strip_top
        elif base.startswith("m_axis_"):
            want = "east"
            in_band = core_lly <= y <= strip_top
        else:
            want = "south"
            in_band = True
        if side != want or not in_band:
            wrong.append(f"{name} {side} at {x:.1f} {y:.1f} (wanted {want}"
                         + ("" if in_band else " within the strip") + ")")
        if pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(TOP_SIGNAL_LAYER):
            wrong.append(f"{name} on {pin['layer']}")
    placed = sum(1 for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    result.check(not wrong, "pin sides", "; ".join(wrong[:6]) if wrong else f"{placed} signal pins")


def check_layers(result, design, config):
    top = config.get("MAX_ROUTING_LAYER", "")
    result.check(top in LAYERS and LAYERS.index(top) <= LAYERS.index(TOP_SIGNAL_LAYER),
                 "signal routing up to Metal5", f"MAX_ROUTING_LAYER {top or 'unset'}")
    high = sorted({layer for _, layer in design["special"] if layer not in SUPPLY_LAYERS})
    result.check(not high, "grid on Metal5 and TopMetal1 (with the rails)",
                 f"also on {', '.join(high)}" if high else "TopMetal2 left to the chip")


BUFFER = re.compile(r"sg13g2_(buf|dlygate)")


def check_chains(result, level, design):
    components = design["components"]
    # spare flops stay out of the chains (specification, Spare cells and metal-only changes)
    spares = {name for name, c in components.items() if name.startswith("spare_") and re.match(r"sg13g2_sdf", c["master"])}
    scan_flops = {name for name, c in components.items() if re.match(r"sg13g2_sdf", c["master"])} - spares
    result.check(bool(scan_flops), "scan flops", f"{len(scan_flops)}, spares aside ({len(spares)})")
    pin_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin.replace("\\", ""))] = net

    def loads(net):
        """Terminals that a net reaches, through buffers and delay cells."""
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"][current]:
                if inst != "PIN" and BUFFER.match(components[inst]["master"]) and pin == "A":
                    queue.append(pin_net.get((inst, "X")))
                else:
                    found.append((inst, pin.replace("\\", "")))
        return found

    enable = {inst for inst, pin in loads(pin_net.get(("PIN", "scan_en"))) if pin == "SCE"}
    loose = scan_flops - enable
    result.check(not loose, "scan enable on every scan flop", f"{len(loose)} without" if loose else "")

    chained = set()
    lengths = {}
    ends = []
    for bits in SCAN_CHAINS[level].values():
        for bit in bits:
            port_out = f"scan_out[{bit}]"
            terms = loads(pin_net.get(("PIN", f"scan_in[{bit}]")))
            chain = []
            complete = False
            while True:
                if ("PIN", port_out) in terms:
                    complete = True
                    break
                step = [inst for inst, pin in terms if pin == "SCD"]
                if len(step) != 1 or step[0] in chain:
                    break
                chain.append(step[0])
                terms = loads(pin_net.get((step[0], "Q")))
            if not complete or not chain:
                result.check(False, f"chain {bit}", "broken between scan_in and scan_out"
                             + (f" after {len(chain)} flops" if chain else ""))
                continue
            lengths[bit] = len(chain)
            chained.update(chain)
            for position, name in enumerate(chain):
                if not SYNCHRONIZER_FIRST_STAGE.search(name):
                    continue
                owner = name.rsplit("/", 1)[0]
                if position + 1 == len(chain):
                    ends.append(f"chain {bit} ends on {name}")
                elif chain[position + 1].rsplit("/", 1)[0] != owner:
                    ends.append(f"chain {bit}: {name} is followed by {chain[position + 1]}")
    missing = scan_flops - chained
    result.check(not missing, "every scan flop on a chain",
                 f"{len(missing)} left out" if missing else f"{len(chained)} in {len(lengths)} chains")
    result.check(not ends, "every synchronizer's first stage followed by its own second stage",
                 "; ".join(ends))
    if len(lengths) > 1 and level == "fec_core":
        low, high = min(lengths.values()), max(lengths.values())
        result.check(high <= 1.1 * low + 2, "chains balanced", f"{low} to {high} flops")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--export":
        # the database reader, run by read_odbs under openroad -python
        odb_path, summary_path = sys.argv[2:4]
        export_odb(odb_path, summary_path, sys.argv[4] if len(sys.argv) > 4 else "")
        return 0

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["fec_core", "fec_top"])
    parser.add_argument("--def", dest="def_file",
                        help="a placed DEF in place of a database; its module hierarchy comes from --netlist, "
                             "by default the .v file of the same name beside it, and for the partition the "
                             "top's areas from --top-area, by default fec_top.area.json beside it")
    parser.add_argument("--odb")
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", help="hierarchical netlist for the module hierarchy, if the layout has none")
    parser.add_argument("--top-odb", help="the top's database (partition only): utilization over both levels")
    parser.add_argument("--top-area", help="the top's areas as scripts/layout_area.tcl writes them, "
                                           "in place of --top-odb")
    args = parser.parse_args()
    if bool(args.def_file) == bool(args.odb):
        parser.error("give one of --def and --odb")
    if args.level != "fec_core" and (args.top_odb or args.top_area):
        parser.error("--top-odb and --top-area are for the partition's run")

    lef_paths = [os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
    lef_paths += [os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lef", f"{name}.lef")
                  for name in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
                               "RM_IHPSG13_2P_512x32_c2_bm_bist")]
    sizes = read_lef_sizes(lef_paths)

    with tempfile.TemporaryDirectory(prefix="check_floorplan.") as work:
        requests = ([(args.odb, True)] if args.odb else []) + ([(args.top_odb, False)] if args.top_odb else [])
        summaries = read_odbs(requests, work)
        if args.odb:
            summary, path = summaries.pop(0)
            design = read_def(path)
        else:
            design = read_def(args.def_file)
            netlist = args.netlist or os.path.splitext(args.def_file)[0] + ".v"
            summary = def_summary(design, sizes, args.level, netlist if os.path.exists(netlist) else None)
        if args.netlist and args.odb:
            summary["modules"] = netlist_modules(args.netlist, args.level)
        top = None
        if args.top_odb:
            top = summaries.pop(0)[0]
        elif args.top_area:
            top = read_area_file(args.top_area)
        elif args.def_file and args.level == "fec_core":
            beside = os.path.join(os.path.dirname(args.def_file), "fec_top.area.json")
            top = read_area_file(beside) if os.path.exists(beside) else None
    config = read_config(args.config)
    lines = outline(args.level)

    result = Result()
    check_outline(result, args.level, design, lines)
    check_utilization(result, args.level, design, summary, top, lines)
    if args.level == "fec_core":
        check_macros(result, design, sizes)
        check_loop_cluster(result, design, sizes, summary["modules"])
    check_pins(result, args.level, design, lines)
    check_layers(result, design, config)
    check_chains(result, args.level, design)

    print(f"{len(result.passes)} passed, {len(result.failures)} failed")
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
