import os
import sys

import odb

# Every signal net that kept its wires becomes special for the route, with each segment and via as a
# special shape, so that the routers leave it as it is. Its own wire is detached and kept in the
# database, and restore_wires.py puts it back once the other nets are routed.
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_ODB"])
block = db.getChip().getBlock()


def fail(message):
    sys.exit(f"hold_wires: ERROR: {message}")


# Opcodes of OpenDB's wire encoding (dbWireCodec.h)
WIRE_OPCODE_MASK = 0x1F
WIRE_SHORT = 1
WIRE_JUNCTION = 2
WIRE_X = 4
WIRE_Y = 5
WIRE_VWIRE = 13
WIRE_RECT = 14
decoder = odb.dbWireDecoder


# Nets that an earlier attempt found too close to the new wires are routed again with them
released = {line.strip() for line in open(os.environ["RELEASED_NETS"]) if line.strip()}
held_wires = []
open_nets = []
patch_count = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is not None and net.getName() in released:
        odb.dbWire_destroy(wire)
        wire = None
    if wire is None:
        if net.getITermCount() + net.getBTermCount() > 1:
            open_nets.append(net.getName())
        continue
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via is None:
                    fail(f"{net.getName()}: a via shape without a via")
                shapes.append(("via", via, path_shape.point.getX(), path_shape.point.getY()))
            else:
                box = shape.getBox()
                shapes.append(("box", shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # The router's patches are not among the path shapes, and the decoder's patch call takes
    # references that Python cannot pass, so they are read from the wire's own opcodes: a point is
    # set by X and Y entries or by a junction to an earlier entry, and a patch is four offsets from it.
    # Their layers come from the decoder, patch by patch. On the trial X21 a new wire missed a patch
    # left out here by a corner spacing that only sign-off saw.
    patches = []
    x = y = 0
    points = {}
    index = 0
    while index < wire.length():
        opcode = wire.getOpcode(index) & WIRE_OPCODE_MASK
        data = wire.getData(index)
        if opcode == WIRE_X:
            x = data
        elif opcode == WIRE_Y:
            y = data
        elif opcode in (WIRE_JUNCTION, WIRE_SHORT, WIRE_VWIRE):
            x, y = points[data]
        elif opcode == WIRE_RECT:
            offsets = [data] + [wire.getData(index + step) for step in (1, 2, 3)]
            patches.append((x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]))
            index += 3
        points[index] = (x, y)
        index += 1
    layers = []
    wires = odb.dbWireDecoder()
    wires.begin(wire)
    while True:
        opcode = wires.next()
        if opcode == decoder.END_DECODE:
            break
        if opcode == decoder.RECT:
            layers.append(wires.getLayer())
    if len(layers) != len(patches):
        fail(f"{net.getName()}: {len(patches)} patches in the opcodes, {len(layers)} from the decoder")
    for layer, box in zip(layers, patches):
        shapes.append(("box", layer) + box)
    patch_count += len(patches)

    special = odb.dbSWire_create(net, "ROUTED")
    for item in shapes:
        if item[0] == "via":
            odb.dbSBox_create(special, item[1], item[2], item[3], "NONE")
        else:
            odb.dbSBox_create(special, item[1], item[2], item[3], item[4], item[5], "NONE")
    wire.detach()
    net.clearGuides()
    net.clearTracks()
    net.setSpecial()
    held_wires.append(f"{net.getName()} {wire.getId()}\n")

# ACCESS POINTS
# The router writes its access points back at the end, and crashed doing so over those of the start
# database, so they are cleared here. Nothing after the route reads them.
for inst in block.getInsts():
    for iterm in inst.getITerms():
        iterm.clearPrefAccessPoints()
for point in list(block.getAccessPoints()):
    odb.dbAccessPoint_destroy(point)

odb.write_db(db, os.environ["OUT_ODB"])
with open(os.environ["HELD_WIRES"], "w") as handle:
    handle.write("".join(held_wires))
with open(os.environ["OPEN_NETS"], "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(open_nets)))
print(f"hold_wires: {len(held_wires)} nets held as special with {patch_count} patches, {len(open_nets)} nets left to route")
