# Reading routed wires of an OpenROAD database in Python, for eco/held_route.py and
# eco/status_splice.py.
import sys

import odb

D = odb.dbWireDecoder
PATCH_OPCODE = 14  # the opcode of a patch (RECT) in a wire's opcode stream, low five bits


def tcl_runner(design, label):
    """A function that runs a Tcl command and stops on its error, which evalTclString alone
    only returns as its result."""
    def run(command):
        result = design.evalTclString(
            "if {[catch {%s} result]} {set result \"TCL_ERROR: $result\"} else {set result}" % command)
        if result.startswith("TCL_ERROR: "):
            sys.exit("%s: %s: %s" % (label, command, result[len("TCL_ERROR: "):]))
        return result
    return run


def path_shapes(wire):
    """The wire's segments and vias, as the path iterator gives them (dbShape)."""
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(path_shape):
            yield path_shape.shape


def patch_opcodes(wire):
    return [i for i in range(wire.length()) if wire.getOpcode(i) & 31 == PATCH_OPCODE]


def patches(wire, label):
    """The wire's patches as (layer, opcode index, x1, y1, x2, y2). The decoder gives each
    patch's layer and the point that it hangs on; its four offsets are read from the opcodes,
    since the decoder's getRect takes output arguments that Python cannot pass. The k-th patch
    of the decoder is the k-th patch opcode."""
    opcodes = patch_opcodes(wire)
    result = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op == D.POINT:
            point = decoder.getPoint()
        elif op == D.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif op == D.RECT:
            if len(result) >= len(opcodes) or point is None:
                sys.exit("%s: net %s: a patch without its opcode or point" % (label, wire.getNet().getName()))
            i = opcodes[len(result)]
            x1, y1, x2, y2 = (wire.getData(i + k) for k in range(4))
            result.append((decoder.getLayer(), i, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
    if len(result) != len(opcodes):
        sys.exit("%s: net %s: %d patch opcodes, %d decoded" % (
            label, wire.getNet().getName(), len(opcodes), len(result)))
    return result


def wire_shapes(wire, label):
    """Segments, vias and patches, sorted, to compare two wires."""
    shapes = []
    for shape in path_shapes(wire):
        name = shape.getTechVia().getName() if shape.isVia() else shape.getTechLayer().getName()
        shapes.append((name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for layer, _, x1, y1, x2, y2 in patches(wire, label):
        shapes.append(("patch " + layer.getName(), x1, y1, x2, y2))
    return sorted(shapes)
