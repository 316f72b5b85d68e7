import math
import os
import re
import sys

import odb


def fail(message):
    print(f"split_nets: ERROR: {message}")
    sys.exit(1)


def setting(name):
    if name not in os.environ:
        fail(f"setting {name} is not set")
    return os.environ[name]


input_db, output_db, report_path = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, input_db)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
max_loads = int(setting("SPLIT_MAX_LOADS"))
root_pattern = re.compile(setting("SPLIT_ROOTS"))
any_max_loads = int(setting("SPLIT_ANY_MAX_LOADS"))


def plain(name):
    return name.replace("\\", "")


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV", "HB"))


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def loads_of(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def centre(iterm):
    box = iterm.getInst().getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# NETS
# The gates that read a root register, and the buffer trees below them, which the timing-driven
# placer has built. Every net among them with more loads than the limit is split.
roots = [net for net in block.getNets() if root_pattern.fullmatch(plain(net.getName()))]
if not roots:
    fail(f"no net matches {root_pattern.pattern}")
targets = {}
for root in roots:
    for iterm in loads_of(root):
        inst = iterm.getInst()
        if inst.getMaster().isSequential() or is_buffer(inst) or inst.isDoNotTouch():
            continue
        stack = [output_net(inst)]
        while stack:
            net = stack.pop()
            if net is None or net.getId() in targets:
                continue
            loads = loads_of(net)
            if len(loads) > max_loads:
                targets[net.getId()] = net
            for load in loads:
                if is_buffer(load.getInst()):
                    stack.append(output_net(load.getInst()))
if not targets:
    fail(f"no net below {root_pattern.pattern} has more than {max_loads} loads")
below_roots = len(targets)

# Elsewhere, every buffer net of the placer's trees with more loads than the wider limit. Clock nets
# and the spares' tie nets are left out.
for net in block.getNets():
    if net.getId() in targets or net.isDoNotTouch() or net.getSigType() != "SIGNAL":
        continue
    loads = loads_of(net)
    if len(loads) <= any_max_loads or any(load.getMTerm().getName() == "CLK" for load in loads):
        continue
    driver = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(driver) == 1 and is_buffer(driver[0].getInst()):
        targets[net.getId()] = net


def bisect(loads, parts):
    # Halve along the longer side of the loads' bounding box, with the parts in proportion.
    if parts == 1:
        return [loads]
    xs = [centre(load)[0] for load in loads]
    ys = [centre(load)[1] for load in loads]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(loads, key=lambda load: (centre(load)[axis], load.getInst().getName()))
    first = parts // 2
    cut = round(len(ordered) * first / parts)
    return bisect(ordered[:cut], first) + bisect(ordered[cut:], parts - first)


# SPLIT
# Each group of loads gets a copy of the net's driver, with the same inputs, at the group's centre.
# The original driver keeps the first group and moves to its centre.
lines = []
added = 0
for net in sorted(targets.values(), key=lambda net: net.getName()):
    driver = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(driver) != 1:
        fail(f"{plain(net.getName())} has {len(driver)} drivers")
    driver_inst = driver[0].getInst()
    loads = loads_of(net)
    parts = math.ceil(len(loads) / max_loads)
    groups = bisect(loads, parts)
    sizes = []
    for index, group in enumerate(groups):
        x = round(sum(centre(load)[0] for load in group) / len(group))
        y = round(sum(centre(load)[1] for load in group) / len(group))
        if index == 0:
            inst = driver_inst
        else:
            inst = odb.dbInst_create(block, driver_inst.getMaster(), f"split_{plain(driver_inst.getName())}_{index}")
            copy = odb.dbNet_create(block, f"split_{plain(net.getName())}_{index}")
            copy.setSigType("SIGNAL")
            for iterm in driver_inst.getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    inst.findITerm(iterm.getMTerm().getName()).connect(iterm.getNet())
            output_iterm = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0]
            output_iterm.connect(copy)
            for load in group:
                load.disconnect()
                load.connect(copy)
            added += 1
        inst.setLocation(x - inst.getMaster().getWidth() // 2, y - inst.getMaster().getHeight() // 2)
        inst.setPlacementStatus("PLACED")
        sizes.append(len(group))
    lines.append(f"split {plain(net.getName())} {driver_inst.getMaster().getName()} {len(loads)} loads into "
                 f"{' '.join(str(size) for size in sizes)}")

block.globalConnect(False, False)

with open(report_path, "w") as report:
    report.write(f"split_roots {len(roots)}\n")
    report.write(f"split_nets {len(targets)}\n")
    report.write(f"split_nets_below_roots {below_roots}\n")
    report.write(f"split_copies {added}\n")
    for line in lines:
        report.write(line + "\n")

odb.write_db(db, output_db)
print(f"split_nets: {below_roots} nets below {len(roots)} root nets and {len(targets) - below_roots} other buffer nets "
      f"over {any_max_loads} loads split into groups of at most {max_loads} loads, {added} driver copies added")
