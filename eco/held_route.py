# Routing of the status handshake ECO's changed nets, with every other net held as it is
# (openroad -python, in a session of its own). The edit step (eco/status_eco.tcl) leaves the
# changed nets without wires in 6_1_edit.def. This session reads that DEF, computes pin access
# while every net is still a plain net, so that the pins of kept nets get the access points that
# their kept wires use, and then turns each routed net that the ECO keeps into special wiring, so
# that neither router moves it. The global router's guides for each changed net that existed
# before the edit are widened by the gcells of its old wires. The detailed router must end with
# no violation. The routed nets are then read for the antenna margin, and the pins near a limit
# are written out for the next round's diodes. eco/status_splice.py copies the routed wires into
# the edited database.
import bisect
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_wires import path_shapes, patches, tcl_runner  # noqa: E402

build = os.environ["STATUS_BUILD"]
platform = os.environ["PLATFORM_DIR"]
lane_views = os.environ["LANE_VIEWS"]
start = os.environ["STATUS_START"]
reports = os.path.join(build, "reports")
os.makedirs(reports, exist_ok=True)

tech = Tech()
for lef in (platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef",
            lane_views + "/bse_lane.lef"):
    if not os.path.exists(lef):
        sys.exit("held_route: missing LEF " + lef)
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.path.join(build, "6_1_edit.def"))
block = design.getBlock()
if block is None:
    sys.exit("held_route: 6_1_edit.def gave no block")


tcl = tcl_runner(design, "held_route")

changed = set(open(os.path.join(build, "6_1_edit.nets")).read().split())
for name in changed:
    net = block.findNet(name)
    if net is None:
        sys.exit("held_route: changed net %s is not in the edited DEF" % name)
    if net.getWire() is not None:
        sys.exit("held_route: changed net %s still has wires" % name)

tcl("set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5")
tcl("pin_access")

# held nets
# Each routed net that the ECO keeps becomes special wiring with the same shapes: its
# segments, vias and the router's patches.
held = vias = patch_count = 0
for net in block.getNets():
    name = net.getName()
    if name in changed or net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in path_shapes(wire):
        if shape.isVia():
            x, y = shape.getViaXY()
            via = shape.getTechVia()
            if via is None:
                sys.exit("held_route: net %s has a via that is not the technology's" % name)
            odb.dbSBox_create(swire, via, x, y, "NONE")
            vias += 1
        else:
            odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                              shape.xMax(), shape.yMax(), "NONE")
    for layer, _, x1, y1, x2, y2 in patches(wire, "held_route"):
        odb.dbSBox_create(swire, layer, x1, y1, x2, y2, "NONE")
        patch_count += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print("held_route: %d nets held as special wiring, %d vias, %d patches" % (held, vias, patch_count))

# guides
tcl("set_global_routing_layer_adjustment Metal2 0.4")
tcl("set_global_routing_layer_adjustment Metal3 0.3")
tcl("set_global_routing_layer_adjustment Metal4-Metal5 0.15")
tcl("global_route -congestion_report_file %s/congestion_held.rpt" % reports)
global_guides = os.path.join(build, "6_1_route_global.guide")
tcl("write_guides " + global_guides)

old_db = odb.dbDatabase.create()
odb.read_db(old_db, start)
old_block = old_db.getChip().getBlock()
grid = block.getGCellGrid()
grid_x = sorted(grid.getGridX())
grid_y = sorted(grid.getGridY())
die = block.getDieArea()


def gcell_span(low, high, lines, end):
    i = max(bisect.bisect_right(lines, low) - 1, 0)
    j = bisect.bisect_right(lines, high)
    return lines[i], lines[j] if j < len(lines) else end


old_guides = {}
for name in sorted(changed):
    old_net = old_block.findNet(name)
    if old_net is None or old_net.getWire() is None:
        continue
    boxes = set()
    for shape in path_shapes(old_net.getWire()):
        if shape.isVia():
            via = shape.getTechVia()
            layers = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
        else:
            layers = [shape.getTechLayer().getName()]
        x1, x2 = gcell_span(shape.xMin(), shape.xMax(), grid_x, die.xMax())
        y1, y2 = gcell_span(shape.yMin(), shape.yMax(), grid_y, die.yMax())
        for layer in layers:
            if layer != "Metal1":
                boxes.add((x1, y1, x2, y2, layer))
    old_guides[name] = boxes

lines = open(global_guides).read().split("\n")
merged = []
i = 0
seen = set()
while i < len(lines):
    name = lines[i].strip()
    if not name:
        i += 1
        continue
    if i + 1 >= len(lines) or lines[i + 1].strip() != "(":
        sys.exit("held_route: guide file line %d: no '(' after net %s" % (i + 2, name))
    j = i + 2
    body = []
    while j < len(lines) and lines[j].strip() != ")":
        body.append(lines[j].strip())
        j += 1
    if j == len(lines):
        sys.exit("held_route: guide file ends inside net %s" % name)
    for box in sorted(old_guides.get(name, ())):
        body.append("%d %d %d %d %s" % box)
    merged += [name, "("] + body + [")"]
    seen.add(name)
    i = j + 1
if seen != changed:
    sys.exit("held_route: guides for %s, nets %s" % (sorted(seen - changed), sorted(changed - seen)))
merged_guides = os.path.join(build, "6_1_route.guide")
open(merged_guides, "w").write("\n".join(merged) + "\n")
print("held_route: guides of %d nets widened by their old wires" % len(old_guides))
tcl("read_guides " + merged_guides)

drc = os.path.join(reports, "held_route_drc.rpt")
if os.path.exists(drc):
    os.remove(drc)
tcl("detailed_route -no_pin_access -output_drc %s -droute_end_iter 30 -verbose 1" % drc)
if not os.path.exists(drc):
    sys.exit("held_route: the detailed router wrote no report")
violations = open(drc).read().count("violation type")
if violations:
    sys.exit("held_route: %d violations left, see %s" % (violations, drc))
print("held_route: routed with no violation")
odb.write_db(block.getChip().getDb(), os.path.join(build, "6_1_route.odb"))

# antenna margin of the routed nets
# The detailed router writes the held nets' shapes back as plain wires as well; they go first,
# so that only the changed nets are read.
for net in block.getNets():
    if net.isSpecial() and net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
tcl("source flow/common/antenna_margin.tcl")
pins = tcl("join [antenna_pins_near_limit 0.9] \\n").split("\n")
pins = [pin for pin in pins if pin]
open(os.path.join(build, "6_1_route.antenna"), "w").write("".join(pin + "\n" for pin in pins))
print("held_route: %d pins near an antenna limit" % len(pins))
