# Metal-only change on a routed level: the connections of a plan file, routed
# with every other net held as it is
#
# Run as: openroad -python -exit -threads N flow/lib/metal_eco.py, with
#   ECO_START    the released database (6_final.odb)
#   ECO_PLAN     the plan: "instance pin net" lines, "reroute net" for a net
#                routed again with no pin change, "clear net" for a net that
#                new wiring keeps clear of, '#' comments
#   ECO_OUT      the database written (6_1_fill.odb of the revision's variant)
#   ECO_REPORTS  folder for the router's DRC report and the change summary
import os
import sys
import time

import odb
from openroad import Design, Tech

start_time = time.time()


def say(text):
    print(f"ECO [{time.time() - start_time:6.1f} s] {text}", flush=True)


def fail(text):
    print(f"ECO ERROR: {text}", flush=True)
    sys.exit(1)


def tcl(design, command):
    # evalTclString reports a Tcl error without raising it
    design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_message]")
    if design.evalTclString("set ::eco_status") != "0":
        fail(f"{command.split()[0]}: {design.evalTclString('set ::eco_message')}")


for name in ("ECO_START", "ECO_PLAN", "ECO_OUT", "ECO_REPORTS"):
    if not os.environ.get(name):
        fail(f"{name} is not set")
start = os.environ["ECO_START"]
plan_path = os.environ["ECO_PLAN"]
reports = os.environ["ECO_REPORTS"]
os.makedirs(reports, exist_ok=True)
for path in (start, plan_path):
    if not os.path.isfile(path):
        fail(f"{path} is not there")

tech = Tech()
design = Design(tech)
design.readDb(start)
block = design.getBlock()
say(f"{block.getName()} from {start}, {len(block.getInsts())} instances, {len(block.getNets())} nets")

# Plan
plan = []
reroute = []
clear_lines = []
with open(plan_path) as lines:
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) == 2 and words[0] == "reroute":
            reroute.append((number, words[1]))
            continue
        if len(words) == 2 and words[0] == "clear":
            clear_lines.append((number, words[1]))
            continue
        if len(words) != 3:
            fail(f"{plan_path}:{number}: expected 'instance pin net', 'reroute net' or 'clear net', read '{line}'")
        plan.append((number, *words))
if not plan:
    fail(f"{plan_path} holds no connection")

# Cells keep their masters and places; only pins change nets
masters = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
           for inst in block.getInsts()}
spares_used = set()
old_nets = set()
new_nets = set()
created = set()
for number, inst_name, pin_name, net_name in plan:
    inst = block.findInst(inst_name)
    if inst is None:
        fail(f"{plan_path}:{number}: no instance {inst_name}")
    iterm = inst.findITerm(pin_name)
    if iterm is None:
        fail(f"{plan_path}:{number}: {inst_name} ({inst.getMaster().getName()}) has no pin {pin_name}")
    if inst_name.startswith("spare_"):
        spares_used.add(inst_name)
    elif not iterm.isInputSignal():
        fail(f"{plan_path}:{number}: only inputs of working cells may move, {inst_name}/{pin_name} is not one")
    inst.setDoNotTouch(False)
    net = block.findNet(net_name)
    if net is None:
        if not net_name.startswith("eco_"):
            fail(f"{plan_path}:{number}: net {net_name} is not there, and a new net's name starts with eco_")
        net = odb.dbNet_create(block, net_name)
        net.setSigType("SIGNAL")
        created.add(net_name)
    old = iterm.getNet()
    if old is not None:
        if old.getName() == net_name:
            fail(f"{plan_path}:{number}: {inst_name}/{pin_name} is on {net_name} already")
        old.setDoNotTouch(False)
        old_nets.add(old.getName())
        iterm.disconnect()
    iterm.connect(net)
    new_nets.add(net_name)
# Nets whose released wiring covers a pin that the plan connects are routed
# again as well
moved = set()
for number, net_name in reroute:
    net = block.findNet(net_name)
    if net is None or net.isSpecial():
        fail(f"{plan_path}:{number}: no signal net {net_name} to reroute")
    moved.add(net_name)
clear = set()
for number, net_name in clear_lines:
    net = block.findNet(net_name)
    if net is None or net.isSpecial() or net.getWire() is None:
        fail(f"{plan_path}:{number}: no routed signal net {net_name} to keep clear of")
    clear.add(net_name)
touched = sorted(old_nets | new_nets | moved)
if clear & set(touched):
    fail(f"{plan_path}: nets both routed and kept clear of: {' '.join(sorted(clear & set(touched)))}")
extended = new_nets - created - old_nets
say(f"{len(plan)} connections on {len(spares_used)} spares: {len(old_nets)} nets cut, "
    f"{len(extended)} extended, {len(created)} made, {len(moved - old_nets - new_nets)} moved, {len(touched)} to route")

for name in touched:
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    net.clearGuides()
    # A spare group's tie net may be left with its tie cell alone, which
    # needs no wiring; any other net needs a driver and a load
    pins = list(net.getITerms())
    if len(pins) + len(net.getBTerms()) < 2:
        if not (len(pins) == 1 and not net.getBTerms() and pins[0].getInst().getName().startswith("spare_")
                and pins[0].isOutputSignal()):
            fail(f"net {name} is left with fewer than two pins")
        say(f"{name} keeps only {pins[0].getInst().getName()}, so it has no wiring")

# Every other net is held as special wiring, which both routers treat as
# fixed shapes, and gets its own wire back after routing. The router
# otherwise reroutes neighbours and clock trunks as well.
held = []
shapes = 0
patches = 0
layer_by_id = {layer.getId(): layer for layer in tech.getDB().getTech().getLayers()}
for net in block.getNets():
    if net.getName() in new_nets or net.getName() in old_nets or net.getName() in moved or net.isSpecial():
        continue
    net.clearGuides()
    wire = net.getWire()
    if wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(special, via, x, y, "NONE")
            else:
                box = shape.getBox()
                # a shape type other than NONE keeps the router from
                # extending the box's ends by half a width
                odb.dbSBox_create(special, shape.getTechLayer(), box.xMin(), box.yMin(),
                                  box.xMax(), box.yMax(), "COREWIRE")
            shapes += 1
    # Patches (wire opcode 14 and three operands: the box's corners against
    # the last point) are not among the path shapes
    layer = None
    x = y = 0
    since_path = 0
    for index in range(wire.length()):
        opcode = wire.getOpcode(index) & 0x1F
        data = wire.getData(index)
        since_path += 1
        if opcode == 0:
            layer = layer_by_id.get(data)
            since_path = 0
        elif opcode in (1, 2, 7, 8):
            since_path = 99
        elif opcode == 4:
            x = data
        elif opcode == 5:
            y = data
        elif opcode == 14:
            if layer is None or since_path > 3:
                fail(f"net {net.getName()}: a patch that does not follow a path's first point")
            x1, y1, x2, y2 = data, wire.getData(index + 1), wire.getData(index + 2), wire.getData(index + 3)
            odb.dbSBox_create(special, layer, x + x1, y + y1, x + x2, y + y2, "COREWIRE")
            patches += 1
    wire.detach()
    net.setSpecial()
    held.append((net, wire, special))
say(f"{len(held)} nets held as {shapes} fixed shapes and {patches} patches")

# New wiring keeps clear of the nets that the plan names with 'clear': each
# of their wires longer than clear_length gets an obstruction clear_halo
# wider on every side, on its own layer, while the routers run, so that no
# new wire runs along it and couples onto it. Short wires get none, since a
# halo there would take the access to the pins beside them.
keepouts = []
clear_length = block.micronsToDbu(10.0)
clear_halo = block.micronsToDbu(2.0)
for net, wire, special in held:
    if net.getName() not in clear:
        continue
    for box in special.getWires():
        layer = box.getTechLayer()
        if box.isVia() or layer is None or layer.getType() != "ROUTING" or layer.getRoutingLevel() < 2:
            continue
        if max(box.getDX(), box.getDY()) <= clear_length:
            continue
        keepouts.append(odb.dbObstruction_create(block, layer, box.xMin() - clear_halo, box.yMin() - clear_halo,
                                                 box.xMax() + clear_halo, box.yMax() + clear_halo))
say(f"{len(keepouts)} keep-outs beside the wiring of {len(clear)} nets kept clear")

# Routing on the signal layers. The router's pin access is not run again:
# it rewrites the access points of every pin, which crashes on a database
# read from .odb, and the released access points serve.
tcl(design, "set_routing_layers -signal Metal2-Metal5")
# The held wiring is invisible to the global router, so its guides are
# steered to Metal4 and Metal5, which have the most room left
tcl(design, "set_global_routing_layer_adjustment Metal2 0.9")
tcl(design, "set_global_routing_layer_adjustment Metal3 0.9")
tcl(design, "set_global_routing_layer_adjustment Metal4-Metal5 0.2")
tcl(design, "global_route -allow_congestion")
say("global route done")
drc_report = os.path.join(reports, "eco_drc.rpt")
tcl(design, f"detailed_route -no_pin_access -droute_end_iter 6 -drc_report_iter_step 1 -output_drc {drc_report} -verbose 1")
say("detailed route done")

for keepout in keepouts:
    odb.dbObstruction_destroy(keepout)
for net, wire, special in held:
    odb.dbSWire_destroy(special)
    net.clearSpecial()
    wire.attach(net)

for name in touched:
    net = block.findNet(name)
    if net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1:
        fail(f"net {name} was not routed")
violations = 0
if os.path.isfile(drc_report):
    with open(drc_report) as report:
        violations = sum(1 for line in report if line.startswith("violation type"))
if violations:
    fail(f"{violations} violations after detailed routing, in {drc_report}")

for name in spares_used:
    block.findInst(name).setDoNotTouch(True)

# Wiring of the routed nets by layer, and the fill that it displaces
layer_length = {}
layers_used = set()
routed_boxes = []
for name in touched:
    wire = block.findNet(name).getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for via_box in via.getBoxes():
                    layer = via_box.getTechLayer().getName()
                    box = odb.Rect(via_box.xMin() + x, via_box.yMin() + y, via_box.xMax() + x, via_box.yMax() + y)
                    routed_boxes.append((layer, box))
                    layers_used.add(layer)
            else:
                layer = shape.getTechLayer().getName()
                layers_used.add(layer)
                layer_length[layer] = layer_length.get(layer, 0) + shape.getLength()
                routed_boxes.append((layer, shape.getBox()))

def layer_order(name):
    layer = tech.getDB().getTech().findLayer(name)
    return layer.getNumber() if layer else 0


fill_gap = block.micronsToDbu(1.0)
removed = {}
for fill in list(block.getFills()):
    layer = fill.getTechLayer().getName()
    rect = fill.getRect()
    for box_layer, box in routed_boxes:
        if box_layer != layer:
            continue
        if (rect.xMin() < box.xMax() + fill_gap and rect.xMax() > box.xMin() - fill_gap and
                rect.yMin() < box.yMax() + fill_gap and rect.yMax() > box.yMin() - fill_gap):
            odb.dbFill_destroy(fill)
            removed[layer] = removed.get(layer, 0) + 1
            break

# The frozen parts, counted again
changed_cells = [name for name, (master, location, orient) in masters.items()
         if (inst := block.findInst(name)) is None or inst.getMaster().getName() != master
         or inst.getLocation() != location or inst.getOrient() != orient]
added = len(block.getInsts()) - len(masters)
if changed_cells or added:
    fail(f"cells changed: {len(changed_cells)} moved, resized or removed, {added} added")

summary = os.path.join(reports, "eco_summary.txt")
with open(summary, "w") as out:
    out.write(f"plan {plan_path}\nstart {start}\n")
    out.write(f"spares used {len(spares_used)}: {' '.join(sorted(spares_used))}\n")
    out.write(f"nets cut {len(old_nets)}: {' '.join(sorted(old_nets))}\n")
    out.write(f"nets extended {len(extended)}: {' '.join(sorted(extended))}\n")
    out.write(f"nets made {len(created)}: {' '.join(sorted(created))}\n")
    out.write(f"nets moved {len(moved)}: {' '.join(sorted(moved))}\n")
    out.write(f"nets routed {len(touched)}\n")
    out.write(f"nets kept clear {len(clear)}: {' '.join(sorted(clear))}, {len(keepouts)} wires\n")
    for layer in sorted(layer_length):
        out.write(f"wire {layer} {block.dbuToMicrons(layer_length[layer]):.2f} um\n")
    out.write(f"layers drawn {' '.join(sorted(layers_used, key=layer_order))}\n")
    for layer in sorted(removed):
        out.write(f"fill removed {layer} {removed[layer]}\n")
    out.write(f"router violations {violations}\n")
with open(os.path.join(reports, "spares_used.txt"), "w") as out:
    out.write("".join(f"{name}\n" for name in sorted(spares_used)))
for line in open(summary):
    say(line.rstrip())

design.writeDb(os.environ["ECO_OUT"])
say(f"wrote {os.environ['ECO_OUT']}")
