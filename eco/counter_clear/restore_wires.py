import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_ODB"])
block = db.getChip().getBlock()


def fail(message):
    sys.exit(f"restore_wires: ERROR: {message}")


# HELD NETS
# Each held net loses its special shapes and gets its own wire back. A net that the route released
# has a new wire, and its old one is dropped.
released = {line.strip() for line in open(os.environ["RELEASED_NETS"]) if line.strip()}
restored = 0
for number, line in enumerate(open(os.environ["HELD_WIRES"]), 1):
    fields = line.split()
    if len(fields) != 2:
        fail(f"unparsed line {number}: {line.rstrip()}")
    net = block.findNet(fields[0])
    wire = odb.dbWire_getWire(block, int(fields[1]))
    if net is None or wire is None:
        fail(f"line {number}: no held net {fields[0]} or wire {fields[1]}")
    if fields[0] in released:
        odb.dbWire_destroy(wire)
        continue
    if not net.isSpecial():
        fail(f"line {number}: {fields[0]} is no longer held")
    for special in list(net.getSWires()):
        odb.dbSWire_destroy(special)
    net.clearSpecial()
    wire.attach(net)
    restored += 1

# ROUTED NETS
for name in [line.strip() for line in open(os.environ["OPEN_NETS"])] + sorted(released):
    if name and block.findNet(name).getWire() is None:
        fail(f"{name} was not routed")

odb.write_db(db, os.environ["OUT_ODB"])
print(f"restore_wires: {restored} held nets have their own wires again, {len(released)} released nets were routed again")
