"""Layer-by-layer comparison of two GDS files of one level.

Usage: $PYTHON_EXE scripts/gds_compare.py OLD.gds NEW.gds [--top NAME] [--layers FILE.lyp]

Compares the top cell's own shapes on every layer and datatype (XOR, as area
and as polygon count), the top cell's instances (cell and placement), and the
content of every cell below it. Prints one line per layer that differs and a
summary line; exits 1 if a file or the top cell is missing, 0 otherwise (the
comparison reports, the sign-off configuration's frozen table judges).
"""
import argparse
import hashlib
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("--top")
parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
args = parser.parse_args()

for path in (args.old, args.new):
    if not os.path.isfile(path):
        print(f"GDS COMPARE FAIL: {path} is not there")
        sys.exit(1)

# layer names from the kit's layer properties
names = {}
if os.path.isfile(args.layers):
    text = open(args.layers).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", block)
        source = re.search(r"<source>\s*(\d+)/(\d+)", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1).strip()


def load(path):
    layout = db.Layout()
    layout.read(path)
    if args.top:
        top = layout.cell(args.top)
    else:
        tops = list(layout.top_cells())
        top = tops[0] if len(tops) == 1 else None
    if top is None:
        print(f"GDS COMPARE FAIL: no single top cell{' ' + args.top if args.top else ''} in {path}")
        sys.exit(1)
    return layout, top


old_layout, old_top = load(args.old)
new_layout, new_top = load(args.new)
print(f"old {args.old} top {old_top.name}")
print(f"new {args.new} top {new_top.name}")


def layer_map(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((i, layout.get_info(i)) for i in layout.layer_indexes())}


old_layers = layer_map(old_layout)
new_layers = layer_map(new_layout)


# instances of the top cell, by cell and placement
def instances(layout, top):
    found = {}
    for inst in top.each_inst():
        key = (layout.cell(inst.cell_index).name, str(inst.cplx_trans))
        found.setdefault(key, []).append(inst)
    return found


old_insts = instances(old_layout, old_top)
new_insts = instances(new_layout, new_top)
only_old = [inst for key, group in old_insts.items() for inst in group[len(new_insts.get(key, [])):]]
only_new = [inst for key, group in new_insts.items() for inst in group[len(old_insts.get(key, [])):]]


# The top cell's own shapes, and the flattened shapes of the instances that
# only one file has (vias and fill cells), compared layer by layer: what both
# files place alike cancels out.
def region(layout, top, layers, key, extra):
    result = db.Region()
    if key not in layers:
        return result, 0
    index = layers[key]
    result.insert(top.shapes(index))
    count = top.shapes(index).size()
    for inst in extra:
        cell_region = db.Region(layout.cell(inst.cell_index).begin_shapes_rec(index))
        if not cell_region.is_empty():
            result.insert(cell_region.transformed(inst.trans))
            count += cell_region.count()
    return result, count


differing = []
print(f"{'layer':<26} {'xor polygons':>12} {'xor area um2':>13}")
for key in sorted(set(old_layers) | set(new_layers)):
    old_region, old_count = region(old_layout, old_top, old_layers, key, only_old)
    new_region, new_count = region(new_layout, new_top, new_layers, key, only_new)
    if old_count == 0 and new_count == 0:
        continue
    xor = old_region ^ new_region
    polygons = xor.count()
    area = xor.area() * old_layout.dbu * old_layout.dbu
    label = f"{names.get(key, '?')} {key[0]}/{key[1]}"
    if polygons:
        differing.append(label)
        print(f"{label:<26} {polygons:>12} {area:>13.3f}")

by_cell = {}
for side, group in (("old", only_old), ("new", only_new)):
    for inst in group:
        name = (old_layout if side == "old" else new_layout).cell(inst.cell_index).name
        by_cell.setdefault(name, {"old": 0, "new": 0})[side] += 1
print(f"top-cell instances: {sum(len(g) for g in old_insts.values())} old, {sum(len(g) for g in new_insts.values())} new, "
      f"{len(only_old)} only in old, {len(only_new)} only in new")
for name in sorted(by_cell):
    print(f"  {name:<40} only in old {by_cell[name]['old']:>5}, only in new {by_cell[name]['new']:>5}")


# cells below the top, by content
def digest(layout, cell):
    hasher = hashlib.sha1()
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        shapes = sorted(str(shape.polygon if shape.is_polygon() or shape.is_box() or shape.is_path() else shape)
                        for shape in cell.shapes(index).each())
        if shapes:
            info = layout.get_info(index)
            hasher.update(f"{info.layer}/{info.datatype}".encode())
            hasher.update("\n".join(shapes).encode())
    for inst in sorted(f"{layout.cell(i.cell_index).name} {i.cplx_trans}" for i in cell.each_inst()):
        hasher.update(inst.encode())
    return hasher.hexdigest()


old_cells = {old_layout.cell(i).name: old_layout.cell(i) for i in old_top.called_cells()}
new_cells = {new_layout.cell(i).name: new_layout.cell(i) for i in new_top.called_cells()}
changed_cells = [name for name in sorted(set(old_cells) & set(new_cells))
                 if digest(old_layout, old_cells[name]) != digest(new_layout, new_cells[name])]
print(f"cells below the top: {len(old_cells)} old, {len(new_cells)} new, "
      f"{len(set(old_cells) ^ set(new_cells))} in one file only, {len(changed_cells)} changed"
      + (f" ({', '.join(changed_cells)})" if changed_cells else ""))
print(f"GDS COMPARE: top-cell layers that differ: {', '.join(differing) if differing else 'none'}")
