#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

UTILIZATION = 0.53
HALO = 40.0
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


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "regions": {}, "groups": {}, "special": []}
    section = None
    statement = ""
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                design["dbu"] = int(match.group(1))
                continue
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                design["die"] = [int(value) for value in match.groups()]
                continue
            match = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS|REGIONS|GROUPS)\b", line)
            if match:
                section = match.group(1)
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement += " " + line
            if not line.endswith(";"):
                continue
            parse_statement(design, section, statement.strip())
            statement = ""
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
    elif section == "SPECIALNETS":
        name = text.split()[1]
        for layer in re.findall(r"(?:\+ ROUTED|NEW) (\S+) \d+ (?:\+ \S+ \S+ )*\( \S+ \S+ \) \( \S+ \S+ \)", text):
            design["special"].append((name, layer))
    elif section == "REGIONS":
        name = text.split()[1]
        design["regions"][name] = [
            [int(value) for value in box] for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        ]
    elif section == "GROUPS":
        fields = text.split()
        region = re.search(r"\+ REGION (\S+)", text)
        members = [field for field in fields[2:] if not field.startswith("+")]
        if region:
            members = members[: members.index(region.group(1))] if region.group(1) in members else members
        design["groups"][fields[1]] = {"members": members, "region": region.group(1) if region else None}


def outline(level):
    text = subprocess.run(["tclsh", os.path.join(ROOT, "flow/lib/outline.tcl"), "all"],
                          capture_output=True, text=True, check=True).stdout
    values = {}
    for line in text.splitlines():
        key, value = line.split(None, 1)
        values[key] = value
    return values


def odb_to_def(odb, level):
    work = os.path.join(ROOT, "build/flow", level)
    os.makedirs(work, exist_ok=True)
    path = os.path.join(work, "check_floorplan.def")
    script = os.path.join(work, "check_floorplan_def.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\nwrite_def {path}\nexit\n")
    subprocess.run(["openroad", "-no_init", "-exit", script], check=True, capture_output=True)
    return path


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


def check_utilization(result, level, design, sizes, lines, other_area):
    dbu = design["dbu"]
    cells = 0.0
    macros = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master not in sizes:
            continue
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13") or master == "fec_core":
            macros += width * height
        elif not re.match(r"sg13g2_(fill|decap|antenna)", master):
            cells += width * height
    core_area = float(lines["core_width"]) * float(lines["core_height"])
    if level == "fec_core":
        used = cells + macros + other_area
    else:
        used = cells + other_area
    utilization = used / core_area
    # placement comes before the tree, repair and scan growth that the outline allows for
    low = UTILIZATION / 1.35
    result.check(low <= utilization <= UTILIZATION + 0.01, "utilization over both levels",
                 f"{100 * utilization:.1f}% now, {100 * UTILIZATION:.0f}% planned after the tree and repair "
                 f"(window {100 * low:.1f} to {100 * UTILIZATION + 1:.1f}%)")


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


def check_loop_cluster(result, design, sizes):
    """The loop cluster: cells inside their arm of the L, and how full it is."""
    dbu = design["dbu"]
    arms = [name for name in design["groups"] if name.startswith("loop_cluster")]
    result.check(bool(arms), "loop cluster region", ", ".join(sorted(arms)) if arms else "missing")
    outside = []
    members = 0
    area = 0.0
    region_area = 0.0
    for arm in arms:
        group = design["groups"][arm]
        boxes = [[value / dbu for value in box] for box in design["regions"].get(group["region"], [])]
        region_area += sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
        for name in group["members"]:
            component = design["components"].get(name)
            if not component or component["x"] is None:
                continue
            members += 1
            box = component_box(component, sizes, dbu)
            area += (box[2] - box[0]) * (box[3] - box[1])
            x = (box[0] + box[2]) / 2
            y = (box[1] + box[3]) / 2
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes):
                outside.append(name)
    if arms:
        result.check(not outside, "loop cluster cells inside their region",
                     f"{members} cells, {100 * area / region_area:.0f}% of {region_area / 1e6:.3f} mm2"
                     + (f"; {len(outside)} outside" if outside else ""))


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
    scan_flops = {name for name, c in components.items() if re.match(r"sg13g2_sdf", c["master"])}
    result.check(bool(scan_flops), "scan flops", f"{len(scan_flops)}")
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
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["fec_core", "fec_top"])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--odb")
    parser.add_argument("--config", required=True)
    parser.add_argument("--other-level", help="the other level's placed DEF, for utilization over both")
    args = parser.parse_args()

    path = args.def_file or odb_to_def(args.odb, args.level)
    design = read_def(path)
    config = read_config(args.config)
    lines = outline(args.level)

    lef_paths = [os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
    lef_paths += [os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lef", f"{name}.lef")
                  for name in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
                               "RM_IHPSG13_2P_512x32_c2_bm_bist")]
    sizes = read_lef_sizes(lef_paths)

    # the other level's cells: placed if given, else its synthesis count
    other = "fec_top" if args.level == "fec_core" else "fec_core"
    other_area = 0.0
    if args.other_level:
        other_design = read_def(args.other_level)
        for component in other_design["components"].values():
            if component["master"] in sizes and not re.match(r"sg13g2_(fill|decap|antenna)", component["master"]):
                width, height = sizes[component["master"]]
                other_area += width * height
    else:
        counts = os.path.join(ROOT, "build/flow", other, "cells.json")
        if os.path.exists(counts):
            data = json.load(open(counts))
            other_area = data["area_um2"] + (data["macro_area_um2"] if other == "fec_core" else 0.0)

    result = Result()
    check_outline(result, args.level, design, lines)
    check_utilization(result, args.level, design, sizes, lines, other_area)
    if args.level == "fec_core":
        check_macros(result, design, sizes)
        check_loop_cluster(result, design, sizes)
    check_pins(result, args.level, design, lines)
    check_layers(result, design, config)
    check_chains(result, args.level, design)

    print(f"{len(result.passes)} passed, {len(result.failures)} failed")
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
