"""Density fill on the kit's fill datatypes, and a check of a filled GDS."""

import argparse
import json
import math
import os
import sys
import time

import klayout.db as db

FILL_DATATYPE = 22
SLIT_DATATYPE = 24
TOPMETAL2 = 134

ACTIV = 1
GATPOLY = 5
CONT = 6
NSD = 7
PSD = 14
TRANS = 26
SALBLOCK = 28
NWELL = 31
NBULAY = 32
PWELL = 46
DEVICE_LAYERS = (ACTIV, GATPOLY, CONT, NSD, PSD, TRANS, SALBLOCK, NWELL, NBULAY, PWELL)

# metal: layer, and the vias that reach it (Cont lies under drawn Metal1 in any case)
METALS = {
    "Metal1": (8, (19,)),
    "Metal2": (10, (19, 29)),
    "Metal3": (30, (29, 49)),
    "Metal4": (50, (49, 66)),
    "Metal5": (67, (66, 125)),
}

# fill pieces: the free area, cut by slits into squares of at most PIECE.
# The slits are wider than the decks' 0.42 um (AFil.b, MFil.b): the kit's
# rule values give 0.6 for metal fill and 1.0 for Activ fill.
PIECE = 4.0
MIN_WIDTH = 1.2
SLIT = {"Activ": 1.0, "Metal": 0.6}
RULE_WIDTH = 1.0
RULE_SPACE = 0.42

# clearance of fill to drawn shapes
METAL_CLEARANCE = 0.5
TRANS_CLEARANCE = 1.1
# Covers AFil.c (1.1 to Cont and GatPoly), AFil.d (1.0 to NWell) and AFil.i
# (1.5 to PWell:block) for anything a cell may draw up to its outline.
ACTIV_CLEARANCE = 1.6
EDGE_MARGIN = 1.0

# Fill is thinned in bins so that no bin goes above its layer's target, and
# the 800 um windows of the kit's rules stay well inside their maximum.
BIN = 40.0
TARGET = {"Activ": 0.45, "Metal": 0.50}

# A placed cell this large on both sides is a macro: its outline keeps fill
# out on every layer it uses, not only on Activ.
MACRO_SIZE = 20.0

# The windows are summed from bins, so a window must clear its limit by a point.
WINDOW_GUARD = 0.01


def kit_rules():
    klayout = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
    default = os.path.join(klayout, "tech", "drc", "rule_decks", "sg13g2_tech_default.json")
    process = os.path.join(klayout, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")
    with open(default) as stream:
        rules = json.load(stream)["drc_rules"]
    if os.path.exists(process):
        with open(process) as stream:
            rules.update(json.load(stream).get("drc_rules", {}))
    return rules


def density_rules(rules):
    """name: (layer, datatypes, global min, global max, window min, window max, window)"""
    metal_window = (rules["MFil_h"], rules["MFil_k"], rules["MFil_h_w"])
    table = {
        "Activ": (ACTIV, (0, 20, FILL_DATATYPE), rules["AFil_g"], rules["AFil_g1"],
                  rules["AFil_g2"], rules["AFil_g3"], rules["AFil_g_w"]),
        "GatPoly": (GATPOLY, (0, FILL_DATATYPE), rules["GFil_g"], None, None, None, None),
        "Metal1": (8, (0, FILL_DATATYPE), rules["M1_j"], rules["M1_k"]) + metal_window,
    }
    for name in ("Metal2", "Metal3", "Metal4", "Metal5"):
        table[name] = (METALS[name][0], (0, FILL_DATATYPE), rules["Mn_j"], rules["Mn_k"]) + metal_window
    table["TopMetal1"] = (126, (0, FILL_DATATYPE), rules["TM1_c"], rules["TM1_d"], None, None, None)
    return table


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path}: {len(tops)} top cells, expected one")
    return layout, tops[0]


def layer_indexes(layout, number, datatypes=None):
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and (datatypes is None or info.datatype in datatypes):
            found.append(index)
    return found


def flat(layout, cell, indexes, skip=()):
    if not indexes:
        return db.Region()
    shapes = db.RecursiveShapeIterator(layout, cell, indexes)
    if skip:
        shapes.unselect_cells(list(skip))
    region = db.Region(shapes)
    region.merge()
    return region


def um(layout, value):
    return int(round(value / layout.dbu))


def mm2(layout, area):
    return area * layout.dbu ** 2 / 1e6


def placed_cells(layout, top):
    """Outlines of placed cells with devices, and macros with the layers they use."""
    device_indexes = [index for number in DEVICE_LAYERS for index in layer_indexes(layout, number)]
    has_devices = {}
    outlines = db.Region()
    macros = []
    for instance in top.each_inst():
        cell = instance.cell
        if cell.cell_index() not in has_devices:
            has_devices[cell.cell_index()] = any(not cell.bbox_per_layer(index).empty() for index in device_indexes)
        if not has_devices[cell.cell_index()]:
            continue
        box = instance.bbox()
        outlines.insert(box)
        if box.width() >= um(layout, MACRO_SIZE) and box.height() >= um(layout, MACRO_SIZE):
            used = {layout.get_info(index).layer for index in layout.layer_indexes()
                    if not cell.bbox_per_layer(index).empty()}
            macros.append((cell.cell_index(), box, used))
    outlines.merge()
    return outlines, macros, [index for index, flag in has_devices.items() if flag]


class BinReceiver(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.areas[(ix, iy)] = value


def density_bins(layout, top, indexes, threads):
    """Merged area of the layers in each bin, through the whole hierarchy, in dbu^2."""
    chip = top.dbbox()
    receiver = BinReceiver()
    if not indexes:
        return receiver.areas
    for index in indexes:
        info = layout.get_info(index)
        if info.datatype == FILL_DATATYPE and layer_indexes(layout, info.layer, (SLIT_DATATYPE,)):
            raise RuntimeError(f"layer {info.layer} has slits, which the bins do not subtract")
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout.dbu
    processor.input("layer", db.RecursiveShapeIterator(layout, top, indexes))
    processor.tile_size(BIN, BIN)
    processor.tile_origin(chip.left, chip.bottom)
    processor.tiles(math.ceil(chip.width() / BIN), math.ceil(chip.height() / BIN))
    processor.output("bins", receiver)
    processor.queue("_output(bins, to_f(layer.area(_tile.bbox)))")
    processor.execute("density bins")
    return receiver.areas


def bin_box(layout, top, key):
    chip = top.bbox()
    size = um(layout, BIN)
    box = db.Box(chip.left + key[0] * size, chip.bottom + key[1] * size,
                 chip.left + (key[0] + 1) * size, chip.bottom + (key[1] + 1) * size)
    return box & chip


def window_starts(low, high, window):
    """The kit's window grid along one axis: a step of half a window, and one more flush with the far edge."""
    step = window / 2
    count = max(1 + math.floor((high - low - window) / step), 1)
    starts = [low + i * step for i in range(count)]
    if high - low > window + (count - 1) * step:
        starts.append(max(high - window, low))
    return starts


def densities(layout, top, areas, window):
    """Global density, and every window's, from the bins."""
    chip = top.bbox()
    total = sum(areas.values()) / chip.area()
    if window is None:
        return total, []
    chip_um = top.dbbox()
    results = []
    for x in window_starts(chip_um.left, chip_um.right, window):
        for y in window_starts(chip_um.bottom, chip_um.top, window):
            frame = db.DBox(x, y, x + window, y + window).to_itype(layout.dbu) & chip
            covered = 0.0
            for key, area in areas.items():
                box = bin_box(layout, top, key)
                overlap = box & frame
                if not overlap.empty() and box.area() > 0:
                    covered += area * overlap.area() / box.area()
            results.append((covered / frame.area(), db.DBox(x, y, x + window, y + window)))
    return total, results


def fill_pieces(layout, free, slit):
    """The free region cut into pieces of fill, each at most PIECE square and none narrower than MIN_WIDTH."""
    half = um(layout, MIN_WIDTH / 2)
    pieces = free.sized(-half).sized(half)
    box = pieces.bbox()
    pitch, slit = um(layout, PIECE + slit), um(layout, slit)
    slits = db.Region()
    for x in range(box.left - box.left % pitch, box.right + pitch, pitch):
        slits.insert(db.Box(x, box.bottom - pitch, x + slit, box.top + pitch))
    for y in range(box.bottom - box.bottom % pitch, box.top + pitch, pitch):
        slits.insert(db.Box(box.left - pitch, y, box.right + pitch, y + slit))
    pieces = (pieces - slits).sized(-half).sized(half)

    # Pieces of two free areas can meet at a corner, and the opening leaves
    # a few steps narrower than the rule: drop those pieces. Where two
    # keep-outs meet corner to corner, the pieces on either side touch at a
    # point and the markers there have no area, so grow them by one dbu or no
    # piece interacts with them.
    faults = pieces.space_check(slit).polygons(1)
    faults += pieces.width_check(um(layout, RULE_WIDTH)).polygons(1)
    return pieces - pieces.interacting(faults)


def rule_faults(layout, pieces):
    """Width and space faults of the pieces alone, as the check counts them."""
    merged = pieces.dup()
    merged.merge()
    return (merged.width_check(um(layout, RULE_WIDTH)).count()
            + merged.space_check(um(layout, RULE_SPACE)).count())


def thin(layout, top, pieces, areas, target):
    """Keep an even share of each bin's pieces, enough to bring the bin to the target."""
    chip = top.bbox()
    size = um(layout, BIN)
    groups = {}
    for polygon in pieces.each():
        centre = polygon.bbox().center()
        key = ((centre.x - chip.left) // size, (centre.y - chip.bottom) // size)
        groups.setdefault(key, []).append(polygon)
    kept = db.Region()
    for key, polygons in groups.items():
        room = target * bin_box(layout, top, key).area() - areas.get(key, 0.0)
        offered = sum(polygon.area() for polygon in polygons)
        if room <= 0:
            continue
        share = min(1.0, room / offered)
        polygons.sort(key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left))
        for i, polygon in enumerate(polygons):
            if math.floor((i + 1) * share) > math.floor(i * share):
                kept.insert(polygon)
                areas[key] = areas.get(key, 0.0) + polygon.area()
    return kept


def report_density(name, layout, top, areas, window, label):
    total, windows = densities(layout, top, areas, window)
    line = f"  {name:9s} {label}: global {100 * total:5.1f}%"
    if windows:
        low = min(windows, key=lambda item: item[0])
        high = max(windows, key=lambda item: item[0])
        line += f", windows {100 * low[0]:5.1f}% to {100 * high[0]:5.1f}%"
    print(line)
    return total, windows


def fill(args):
    start = time.time()
    layout, top = read_layout(args.input)

    # Cells of the same name are overwritten from the filled partition; cells
    # that only the old partition used are left as extra top cells and go.
    if args.partition:
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(args.partition, options)
        for cell in layout.top_cells():
            if cell.cell_index() != top.cell_index():
                cell.prune_cell()
        print(f"partition cells taken from {args.partition}")

    # TopMetal2 belongs to the chip
    for index in layer_indexes(layout, TOPMETAL2, (FILL_DATATYPE,)):
        layout.clear_layer(index)

    outlines, macros, device_cells = placed_cells(layout, top)
    macro_cells = [index for index, _, _ in macros]
    chip = db.Region(top.bbox()).sized(-um(layout, EDGE_MARGIN))
    print(f"{top.name}: {len(macros)} macros, placed cells over {mm2(layout, outlines.area()):.3f} mm2")
    rules = density_rules(kit_rules())
    trans = flat(layout, top, layer_indexes(layout, TRANS), macro_cells)
    trans = trans.sized(um(layout, TRANS_CLEARANCE))

    # metal layers
    for name, (number, vias) in METALS.items():
        step = time.time()
        areas = density_bins(layout, top, layer_indexes(layout, number, rules[name][1]), args.threads)
        report_density(name, layout, top, areas, rules[name][6], "before")
        keepout = flat(layout, top, layer_indexes(layout, number), macro_cells)
        for via in vias:
            keepout += flat(layout, top, layer_indexes(layout, via), macro_cells)
        for _, box, used in macros:
            if number in used:
                keepout.insert(box)
        keepout = keepout.sized(um(layout, METAL_CLEARANCE))
        free = chip - keepout - trans
        offered = fill_pieces(layout, free, SLIT["Metal"])
        pieces = thin(layout, top, offered, areas, TARGET["Metal"])
        faults = rule_faults(layout, pieces)
        if faults:
            raise RuntimeError(f"{name}: {faults} width or space faults among the fill pieces")
        top.shapes(layout.layer(number, FILL_DATATYPE)).insert(pieces)
        report_density(name, layout, top, areas, rules[name][6], "after ")
        print(f"  {name:9s} {pieces.count()} pieces of {offered.count()} offered,"
              f" {mm2(layout, free.area()):.3f} mm2 free, {time.time() - step:.0f} s")

    # Activ, kept out of every placed cell
    step = time.time()
    areas = density_bins(layout, top, layer_indexes(layout, ACTIV, rules["Activ"][1]), args.threads)
    report_density("Activ", layout, top, areas, rules["Activ"][6], "before")
    device_indexes = [index for number in DEVICE_LAYERS for index in layer_indexes(layout, number)]
    keepout = flat(layout, top, device_indexes, device_cells) + outlines
    for _, box, _ in macros:
        keepout.insert(box)
    keepout = keepout.sized(um(layout, ACTIV_CLEARANCE))
    free = chip - keepout
    offered = fill_pieces(layout, free, SLIT["Activ"])
    pieces = thin(layout, top, offered, areas, TARGET["Activ"])
    faults = rule_faults(layout, pieces)
    if faults:
        raise RuntimeError(f"Activ: {faults} width or space faults among the fill pieces")
    top.shapes(layout.layer(ACTIV, FILL_DATATYPE)).insert(pieces)
    report_density("Activ", layout, top, areas, rules["Activ"][6], "after ")
    print(f"  {'Activ':9s} {pieces.count()} pieces of {offered.count()} offered,"
          f" {mm2(layout, free.area()):.3f} mm2 free, {time.time() - step:.0f} s")

    layout.write(args.output)
    print(f"wrote {args.output} after {time.time() - start:.0f} s")
    return 0


def isolation(layout, fill, drawn, vias, clearance, largest):
    """Ways in which fill shapes break the fill rules or reach a net."""
    faults = {
        "touching or over a drawn shape": fill.interacting(drawn).count(),
        f"closer than {clearance} um to a drawn shape": drawn.separation_check(fill, um(layout, clearance)).count(),
        "touching a via": fill.interacting(vias).count(),
        f"closer than {RULE_SPACE} um to other fill": fill.space_check(um(layout, RULE_SPACE)).count(),
        f"narrower than {RULE_WIDTH} um": fill.width_check(um(layout, RULE_WIDTH)).count(),
    }
    limit = um(layout, largest)
    faults[f"wider than {largest} um"] = sum(
        1 for polygon in fill.each() if polygon.bbox().width() > limit or polygon.bbox().height() > limit)
    return faults


def check(args):
    failures = []
    try:
        layout, top = read_layout(args.gds)
        rules = kit_rules()
        table = density_rules(rules)
        outlines, macros, device_cells = placed_cells(layout, top)
        macro_cells = [index for index, _, _ in macros]
        print(f"{top.name}: {len(macros)} macros")

        # density
        for name, (number, datatypes, global_min, global_max, window_min, window_max, window) in table.items():
            areas = density_bins(layout, top, layer_indexes(layout, number, datatypes), args.threads)
            total, windows = report_density(name, layout, top, areas, window, "")
            if total < global_min:
                failures.append(f"{name} global density {100 * total:.1f}% below {100 * global_min:.0f}%")
            if global_max is not None and total > global_max:
                failures.append(f"{name} global density {100 * total:.1f}% above {100 * global_max:.0f}%")
            for value, box in windows:
                if value < window_min + WINDOW_GUARD:
                    failures.append(f"{name} window {box} at {100 * value:.1f}%, limit {100 * window_min:.0f}%")
                if value > window_max - WINDOW_GUARD:
                    failures.append(f"{name} window {box} at {100 * value:.1f}%, limit {100 * window_max:.0f}%")
        print("  TopMetal2 not judged: it belongs to the chip, and the block carries none of its fill")
        topmetal2 = flat(layout, top, layer_indexes(layout, TOPMETAL2, (FILL_DATATYPE,)))
        if not topmetal2.is_empty():
            failures.append(f"TopMetal2 fill: {topmetal2.count()} shapes")

        # Fill isolation, of this level's fill: a macro's own is judged with the macro.
        for name, (number, via_layers) in METALS.items():
            fill = flat(layout, top, layer_indexes(layout, number, (FILL_DATATYPE,)), macro_cells)
            others = [index for index in layer_indexes(layout, number)
                      if layout.get_info(index).datatype != FILL_DATATYPE]
            drawn = flat(layout, top, others, macro_cells)
            for _, box, used in macros:
                if number in used:
                    drawn.insert(box)
            vias = db.Region()
            for via in via_layers:
                vias += flat(layout, top, layer_indexes(layout, via), macro_cells)
            faults = isolation(layout, fill, drawn, vias, rules["MFil_c"], rules["MFil_a2"])
            print(f"  {name:9s} fill: {fill.count()} shapes, " + ", ".join(f"{n} {text}" for text, n in faults.items()))
            failures += [f"{name} fill: {n} {text}" for text, n in faults.items() if n]

        fill = flat(layout, top, layer_indexes(layout, ACTIV, (FILL_DATATYPE,)), device_cells)
        others = [index for number in DEVICE_LAYERS for index in layer_indexes(layout, number)
                  if layout.get_info(index) != db.LayerInfo(ACTIV, FILL_DATATYPE)]
        drawn = flat(layout, top, others, device_cells) + outlines
        faults = isolation(layout, fill, drawn, db.Region(), rules["AFil_c"], rules["AFil_a"])
        print(f"  {'Activ':9s} fill: {fill.count()} shapes, " + ", ".join(f"{n} {text}" for text, n in faults.items()))
        failures += [f"Activ fill: {n} {text}" for text, n in faults.items() if n]
    except Exception as error:
        print(f"FILL CHECK ERROR: {error}")
        return 2

    for failure in failures:
        print(f"  FAIL {failure}")
    print(f"FILL CHECK {'FAIL' if failures else 'PASS'}: {args.gds}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    filling = commands.add_parser("fill")
    filling.add_argument("input")
    filling.add_argument("output")
    filling.add_argument("--partition", help="overwrite the partition's cells from this GDS first")
    checking = commands.add_parser("check")
    checking.add_argument("gds")
    for command in (filling, checking):
        command.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    if args.command == "fill":
        return fill(args)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
