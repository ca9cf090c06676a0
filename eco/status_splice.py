# The status handshake ECO's routed wires, copied into the edited database (openroad -python).
# eco/held_route.py routed the changed nets in a session of its own from the edited DEF; this
# step copies each changed net's wire from that session's database into 6_1_edit.odb opcode by
# opcode, with layers, vias, pins and junctions looked up by name, and stops unless every copied
# net has the same segments, vias and patches as its source and nothing else changed. It then
# reads the antenna margin of every routed net of the result and writes 6_1_eco.odb.
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_wires import D, patches, tcl_runner, wire_shapes  # noqa: E402

build = os.environ["STATUS_BUILD"]

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(build, "6_1_edit.odb"))
block = design.getBlock()
db_tech = block.getDb().getTech()
tcl = tcl_runner(design, "status_splice")

routed_db = odb.dbDatabase.create()
odb.read_db(routed_db, os.path.join(build, "6_1_route.odb"))
routed = routed_db.getChip().getBlock()
changed = sorted(set(open(os.path.join(build, "6_1_edit.nets")).read().split()))


def copy_wire(source, target_net):
    wire = odb.dbWire_create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    junctions = {}
    patch_offsets = [source.getData(i + k) for _, i, *_ in patches(source, "status_splice") for k in range(4)]
    found = 0
    name = target_net.getName()

    def layer():
        found_layer = db_tech.findLayer(decoder.getLayer().getName())
        if found_layer is None:
            sys.exit("status_splice: net %s: no layer %s" % (name, decoder.getLayer().getName()))
        return found_layer

    def junction():
        value = decoder.getJunctionValue()
        if value not in junctions:
            sys.exit("status_splice: net %s: branch from unknown junction %d" % (name, value))
        return junctions[value]

    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op == D.PATH:
            if decoder.peek() == D.RULE:
                sys.exit("status_splice: net %s: a path with a non-default rule" % name)
            encoder.newPath(layer(), decoder.getWireType())
        elif op == D.JUNCTION:
            if decoder.peek() == D.RULE:
                sys.exit("status_splice: net %s: a branch with a non-default rule" % name)
            encoder.newPath(junction(), decoder.getWireType())
        elif op == D.SHORT:
            encoder.newPathShort(junction(), layer(), decoder.getWireType())
        elif op == D.VWIRE:
            encoder.newPathVirtualWire(junction(), layer(), decoder.getWireType())
        elif op == D.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif op == D.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif op == D.TECH_VIA:
            via = db_tech.findVia(decoder.getTechVia().getName())
            if via is None:
                sys.exit("status_splice: net %s: no via %s" % (name, decoder.getTechVia().getName()))
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif op == D.VIA:
            sys.exit("status_splice: net %s: a generated via, which this copy does not carry" % name)
        elif op == D.RECT:
            encoder.addRect(*patch_offsets[4 * found:4 * found + 4])
            found += 1
        elif op == D.ITERM:
            iterm = decoder.getITerm()
            inst = block.findInst(iterm.getInst().getName())
            target = inst.findITerm(iterm.getMTerm().getName()) if inst else None
            if target is None or target.getNet() is None or target.getNet().getName() != name:
                sys.exit("status_splice: net %s: pin %s/%s is not on it here" % (
                    name, iterm.getInst().getName(), iterm.getMTerm().getName()))
            encoder.addITerm(target)
        elif op == D.BTERM:
            bterm = block.findBTerm(decoder.getBTerm().getName())
            if bterm is None or bterm.getNet().getName() != name:
                sys.exit("status_splice: net %s: port %s is not on it here" % (name, decoder.getBTerm().getName()))
            encoder.addBTerm(bterm)
        elif op == D.RULE:
            sys.exit("status_splice: net %s: a non-default rule" % name)
        else:
            sys.exit("status_splice: net %s: opcode %d not handled" % (name, op))
    if 4 * found != len(patch_offsets):
        sys.exit("status_splice: net %s: %d patches copied of %d" % (name, found, len(patch_offsets) // 4))
    encoder.end()
    return wire


# every other net's wires, to compare after the copy
before = {net.getName(): net.getWire().length() for net in block.getNets()
          if net.getName() not in changed and net.getWire() is not None}
for name in changed:
    net = block.findNet(name)
    source_net = routed.findNet(name)
    if net is None or source_net is None:
        sys.exit("status_splice: net %s is missing from one of the databases" % name)
    if net.getWire() is not None:
        sys.exit("status_splice: net %s has wires before the copy" % name)
    if source_net.getWire() is None:
        sys.exit("status_splice: net %s was not routed" % name)
    copied = copy_wire(source_net.getWire(), net)
    if wire_shapes(copied, "status_splice") != wire_shapes(source_net.getWire(), "status_splice"):
        sys.exit("status_splice: net %s: copied shapes differ from the routed ones" % name)
after = {net.getName(): net.getWire().length() for net in block.getNets()
         if net.getName() not in changed and net.getWire() is not None}
if before != after:
    sys.exit("status_splice: wires of nets outside the ECO changed")
print("status_splice: %d nets copied with their shapes unchanged" % len(changed))

tcl("source flow/common/antenna_margin.tcl")
pins = [pin for pin in tcl("join [antenna_pins_near_limit 0.9] \\n").split("\n") if pin]
if pins:
    sys.exit("status_splice: %d pins near an antenna limit: %s" % (len(pins), " ".join(pins)))
odb.write_db(block.getDb(), os.path.join(build, "6_1_eco.odb"))
print("status_splice: 6_1_eco.odb written")
