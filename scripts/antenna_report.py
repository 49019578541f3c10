#!/usr/bin/env python3
"""Markers of the kit's antenna deck (or its strict copy) with their ratios.

Reads the .lyrdb that klayout writes and lists each net that has markers,
with its worst ratio against the rule's limit. Fails (exit 1) when a ratio
is over MARGIN times its rule's limit (220 for metal at the default 1.1), or
on a marker whose rule gives no ratio; exit 2 when the report can't be read.

What the deck writes: each marker is a gate polygon (GatPoly over Activ) of
a net that breaks the rule, with the net's ratios as tagged float values,
one for each layer ('m1_ratio', 'v1_ratio', ... 'tm2_ratio', the layer's
area on the net over the net's gate area) and the cumulative one that the
rule judges ('sum_m1_m3' for Ant.b_Metal3, 'sum_v1_v2' for Ant.d_Via2;
Ant.b_Metal1 judges 'm1_ratio'). Every gate of a net carries the same
values, so markers are grouped by them into nets; the deck names no net.
Ant.a and Ant.c (poly and contact ratios, from antenna_check) and Ant.g to
Ant.i (diode size and wells) carry no ratio: those markers are listed with
their area and fail as they stand.

In klayout's deep mode a marker belongs to the cell that holds its whole
net, in that cell's coordinates: a net inside a macro's GDS (the partition)
is reported in the macro's cell, a net that the top's wiring joins in the
top cell. Markers are listed with their cell, and in the top cell's
coordinates where the cell is placed once.
"""

import argparse
import math
import re
import sys
import xml.etree.ElementTree as ElementTree

# the kit's limits (sg13g2_tech_default.json), where a category's
# description gives none
KIT_LIMITS = {"Ant.a": 200.0, "Ant.b": 200.0, "Ant.c": 20.0, "Ant.d": 20.0, "Ant.e": 20000.0, "Ant.f": 500.0}

METALS = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5", "TopMetal1": "tm1", "TopMetal2": "tm2"}
VIAS = {"Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}
LAYER_ORDER = ["m1", "v1", "m2", "v2", "m3", "v3", "m4", "v4", "m5", "tv1", "tm1", "tv2", "tm2"]

TAGGED = re.compile(r"^\[#?(?P<tag>[^\]]+)\]\s*(?P<kind>\w+):\s*(?P<value>.*)$")
GEOMETRY = re.compile(r"^(?P<kind>polygon|box|edge-pair|edge|path|text|label):\s*(?P<shape>.*)$")
NUMBER = re.compile(r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


class InputError(Exception):
    pass


# klayout's fixpoint transformations: the point (x, y) rotated or mirrored
ROTATIONS = {
    "r0": lambda x, y: (x, y), "r90": lambda x, y: (-y, x), "r180": lambda x, y: (-x, -y), "r270": lambda x, y: (y, -x),
    "m0": lambda x, y: (x, -y), "m45": lambda x, y: (y, x), "m90": lambda x, y: (-x, y), "m135": lambda x, y: (-y, -x),
}


def parse_trans(text):
    """A reference's transformation as written in the report, 'r0 *1 10.08,161.2'."""
    match = re.fullmatch(r"\s*(r0|r90|r180|r270|m0|m45|m90|m135)(?:\s+\*(\S+))?\s+(\S+),(\S+)\s*", text or "")
    if not match:
        raise InputError(f"cannot read the transformation {text!r}")
    code, magnification, dx, dy = match.groups()
    rotate, scale, dx, dy = ROTATIONS[code], float(magnification or 1), float(dx), float(dy)

    def apply(point):
        x, y = rotate(*point)
        return (x * scale + dx, y * scale + dy)
    return apply


def placements(cells, name, seen=()):
    """Every transformation from the cell's coordinates to its top cell's:
    [(top, function)], one for each path up."""
    if name in seen:
        raise InputError(f"the cell {name} contains itself")
    references = cells.get(name, [])
    if not references:
        return [(name, lambda point: point)]
    found = []
    for parent, trans in references:
        for top, outer in placements(cells, parent, seen + (name,)):
            found.append((top, lambda point, outer=outer, trans=trans: outer(trans(point))))
    return found


def ratio_tag(category):
    """The tagged value that a category judges, or None for rules without one."""
    match = re.fullmatch(r"Ant\.([bedf])_(\w+)", category)
    if not match:
        return None
    rule, layer = match.groups()
    if rule in "be" and layer in METALS:
        short = METALS[layer]
        return "m1_ratio" if short == "m1" else f"sum_m1_{short}"
    if rule in "df" and layer in VIAS:
        short = VIAS[layer]
        return "sum_v1" if short == "v1" else f"sum_v1_{short}"
    return None


def rule_of(category):
    return category.split("_", 1)[0]


def limit_of(category, description):
    """The rule's limit: the last number of the description ('... = 200.0.'),
    else the kit's value for the rule."""
    numbers = NUMBER.findall(description or "")
    if numbers:
        return float(numbers[-1])
    if rule_of(category) in KIT_LIMITS:
        return KIT_LIMITS[rule_of(category)]
    raise InputError(f"no limit for category {category} ({description!r})")


def points(shape):
    """Vertices of a polygon or box as written in the report."""
    values = [float(number) for number in NUMBER.findall(shape)]
    if len(values) < 4 or len(values) % 2:
        raise InputError(f"cannot read the shape {shape!r}")
    vertices = list(zip(values[0::2], values[1::2]))
    if len(vertices) == 2:  # a box: two corners
        (x0, y0), (x1, y1) = vertices
        vertices = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return vertices


def area(vertices):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(vertices, vertices[1:] + vertices[:1]))) / 2


def unquote(name):
    name = (name or "").strip()
    return name[1:-1] if len(name) >= 2 and name[0] == name[-1] == "'" else name


def read_markers(path):
    """Categories {name: description}, cells {name: [(parent, transformation)]}
    and markers [(category, cell, shape, vertices, {tag: value})]."""
    try:
        root = ElementTree.parse(path).getroot()
    except FileNotFoundError:
        raise InputError(f"missing input {path}")
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"cannot read {path}: {error}")
    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        raise InputError(f"{path} is not a klayout report database")

    categories = {}

    def walk(parent, prefix):
        for category in parent.findall("category"):
            name = prefix + unquote(category.findtext("name"))
            categories[name] = category.findtext("description") or ""
            sub = category.find("categories")
            if sub is not None:
                walk(sub, name + ".")

    walk(root.find("categories"), "")
    if not any(rule_of(name) in KIT_LIMITS for name in categories):
        raise InputError(f"{path} has no antenna rule (categories: {', '.join(categories) or 'none'})")

    cells = {}
    for cell in (root.find("cells") if root.find("cells") is not None else []):
        name = cell.findtext("name")
        references = cell.find("references")
        cells[name] = [(ref.findtext("parent"), parse_trans(ref.findtext("trans")))
                       for ref in (references if references is not None else [])]

    markers = []
    for item in root.find("items").findall("item"):
        category = unquote(item.findtext("category"))
        cell = item.findtext("cell") or ""
        if cell not in cells:
            raise InputError(f"{path}: a marker in unknown cell {cell!r}")
        if category not in categories:
            raise InputError(f"{path}: a marker of unknown category {category!r}")
        shape, vertices, tags = None, None, {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            tagged = TAGGED.match(text)
            if tagged:
                try:
                    tags[tagged["tag"]] = float(tagged["value"])
                except ValueError:
                    tags[tagged["tag"]] = tagged["value"]
                continue
            geometry = GEOMETRY.match(text)
            if geometry and shape is None:
                shape = geometry["shape"]
                if geometry["kind"] in ("polygon", "box"):
                    vertices = points(shape)
        if shape is None:
            raise InputError(f"{path}: a marker of {category} has no shape")
        markers.append((category, cell, shape, vertices, tags))
    return categories, cells, markers


def describe(vertices):
    xs = [x for x, _ in vertices]
    ys = [y for _, y in vertices]
    return f"({min(xs):.2f}, {min(ys):.2f})-({max(xs):.2f}, {max(ys):.2f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lyrdb", help="the antenna deck's report")
    parser.add_argument("--margin", type=float, default=1.1, help="fail over this times the rule's limit (1.1: 220 for 200)")
    parser.add_argument("--out", help="write the report here too")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    def finish(status):
        if args.out:
            with open(args.out, "w") as stream:
                stream.write("\n".join(lines) + "\n")
        return status

    try:
        categories, cells, markers = read_markers(args.lyrdb)
        limits = {name: limit_of(name, description) for name, description in categories.items() if rule_of(name) in KIT_LIMITS}
    except InputError as error:
        say(f"ANTENNA STRICT FAIL: {error}")
        return finish(2)

    in_cells = {}
    for _, cell, *_ in markers:
        in_cells[cell] = in_cells.get(cell, 0) + 1
    say(f"antenna report {args.lyrdb}: {len(markers)} markers"
        + (f" ({', '.join(f'{count} in {cell}' for cell, count in in_cells.items())})" if in_cells else ""))
    counts = {}
    for category, *_ in markers:
        counts[category] = counts.get(category, 0) + 1
    for category in sorted(counts):
        limit = f", limit {limits[category]:g}" if category in limits else ""
        say(f"  {category:18} {counts[category]:5}{limit}")

    # nets: markers with the same per-layer ratios; markers without any, alone
    nets = {}
    for category, cell, shape, vertices, tags in markers:
        layer_ratios = tuple(round(tags[f"{layer}_ratio"], 6) if isinstance(tags.get(f"{layer}_ratio"), float) else None
                             for layer in LAYER_ORDER)
        key = (cell, layer_ratios) if any(value is not None for value in layer_ratios) else ("shape", cell, category, shape)
        net = nets.setdefault(key, {"cell": cell, "gates": {}, "judged": [], "unjudged": [],
                                    "ratios": dict(zip(LAYER_ORDER, layer_ratios))})
        net["gates"][shape] = vertices
        tag = ratio_tag(category)
        value = tags.get(tag) if tag else None
        if isinstance(value, float) and math.isfinite(value) and category in limits:
            net["judged"].append((value / limits[category], value, category))
        else:
            net["unjudged"].append(category)

    over, standing, unjudged = [], [], []
    for net in nets.values():
        if net["judged"]:
            worst = max(net["judged"])
            net["worst"] = worst
            first = min((category for _, value, category in net["judged"]
                         if value > args.margin * limits[category]), default=None,
                        key=lambda category: list(categories).index(category))
            net["first_over"] = first
            (over if first else standing).append(net)
        if net["unjudged"]:
            unjudged.append(net)

    def where(cell, vertices):
        """The marker's box in its cell, and in the top cell's coordinates
        where the cell is placed once"""
        if not vertices:
            return f"in {cell}"
        found = placements(cells, cell)
        if len(found) == 1 and found[0][0] == cell:
            return f"at {describe(vertices)} in {cell}"
        if len(found) == 1:
            top, trans = found[0]
            return f"at {describe([trans(point) for point in vertices])} in {top} ({describe(vertices)} in {cell})"
        return f"at {describe(vertices)} in {cell} (placed {len(found)} times)"

    def net_line(net):
        gates = [gate for gate in net["gates"].values() if gate]
        place = where(net["cell"], [point for gate in gates for point in gate])
        ratios = ", ".join(f"{layer} {value:.1f}" for layer, value in net["ratios"].items() if value and value >= 0.05)
        count = len(net["gates"])
        return f"{count} gate{'s' if count != 1 else ''} {place}; by layer: {ratios or 'none given'}"

    say()
    say(f"Nets over {args.margin:g} times the limit ({args.margin * KIT_LIMITS['Ant.b']:g} for metal, "
        f"{args.margin * KIT_LIMITS['Ant.d']:g} for vias): {len(over)}")
    for net in sorted(over, key=lambda net: -net["worst"][0]):
        share, value, category = net["worst"]
        say(f"  OVER   {value:9.1f} of {limits[category]:g} ({category}, over from {net['first_over']}): {net_line(net)}")
    say(f"Nets over the limit that may stand (up to {args.margin:g} times): {len(standing)}")
    for net in sorted(standing, key=lambda net: -net["worst"][0]):
        share, value, category = net["worst"]
        say(f"  stands {value:9.1f} of {limits[category]:g} ({category}): {net_line(net)}")
    if unjudged:
        say(f"Markers with no ratio in the report (their rule gives none; the area is the marker's): {len(unjudged)}")
        for net in unjudged:
            for shape, vertices in net["gates"].items():
                size = f", area {area(vertices):.4f} um2" if vertices else ""
                say(f"  NO RATIO {', '.join(sorted(set(net['unjudged'])))} {where(net['cell'], vertices) if vertices else shape}{size}")
    say()

    worst = max((net["worst"][1] for net in over + standing), default=None)
    if over or unjudged:
        parts = []
        if over:
            parts.append(f"{len(over)} net{'s' if len(over) != 1 else ''} over {args.margin:g} times the limit")
        if unjudged:
            parts.append(f"{len(unjudged)} marker group{'s' if len(unjudged) != 1 else ''} without a ratio")
        say(f"ANTENNA STRICT FAIL: {' and '.join(parts)}, worst ratio {worst:.1f}" if worst is not None
            else f"ANTENNA STRICT FAIL: {' and '.join(parts)}")
        return finish(1)
    if standing:
        say(f"ANTENNA STRICT PASS: {len(standing)} net{'s' if len(standing) != 1 else ''} over the limit and "
            f"within {args.margin:g} times it, worst ratio {worst:.1f}")
    else:
        say("ANTENNA STRICT PASS: no marker")
    return finish(0)


if __name__ == "__main__":
    sys.exit(main())
