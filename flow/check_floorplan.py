import argparse
import math
import re
import sys
from pathlib import Path

import odb

TARGET_UTILISATION = 0.52
UTILISATION_TOLERANCE = 0.01
TARGET_ASPECT = 1.5
ALLOWED_LAYERS = {f"M{level}" for level in range(1, 8)} | {f"V{level}" for level in range(0, 7)}
REMOVED_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}
PIN_LAYERS = {"M4", "M5", "M6"}
FLUSH_UM = 0.1
MIN_SPARE_ISLANDS = 24
MAX_TIE_LOADS = 32
SPARE_REACH_UM = 28.0

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def read_settings(path):
    settings = {}
    joined = path.read_text().replace("\\\n", " ")
    for number, line in enumerate(joined.splitlines(), 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        match = re.fullmatch(r"(\w+)\s*:?=\s*(.*)", text)
        if not match:
            raise SystemExit(f"check_floorplan: FAIL unparsed line {number} of {path}: {line}")
        settings[match.group(1)] = match.group(2).strip()
    return settings


def read_report(path):
    figures = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) == 2:
            figures[parts[0]] = float(parts[1])
    return figures


parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--floorplan-report", required=True)
args = parser.parse_args()
for name in [args.db, args.settings, args.floorplan_report]:
    if not Path(name).is_file():
        print(f"check_floorplan: FAIL missing input {name}")
        sys.exit(1)

# FLOW SETTINGS
settings = read_settings(Path(args.settings))
for key in ["CORE_UTILISATION", "ASPECT_RATIO", "CORE_WIDTH_UM", "CORE_HEIGHT_UM", "MAX_ROUTING_LAYER", "PIN_LAYER_HORIZONTAL", "PIN_LAYER_VERTICAL",
            "MACRO_HALO_UM", "MACRO_PIN_HALO_UM"]:
    check(key in settings, f"setting {key} is missing")
if not failures:
    check(abs(float(settings["CORE_UTILISATION"]) - TARGET_UTILISATION) < 1e-6,
          f"CORE_UTILISATION is {settings['CORE_UTILISATION']}, not {TARGET_UTILISATION}")
    check(abs(float(settings["ASPECT_RATIO"]) - TARGET_ASPECT) < 1e-6, f"ASPECT_RATIO is {settings['ASPECT_RATIO']}")
    check(settings["MAX_ROUTING_LAYER"] in ALLOWED_LAYERS, f"MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']} is above M7")
    for key in ["PIN_LAYER_HORIZONTAL", "PIN_LAYER_VERTICAL"]:
        check(settings[key] in PIN_LAYERS, f"{key} {settings[key]} is not M4, M5 or M6")
    check(float(settings["MACRO_HALO_UM"]) > 0 and float(settings["MACRO_PIN_HALO_UM"]) > 0, "macro halos are zero")

# FLOORPLAN FIGURES
figures = read_report(Path(args.floorplan_report))
if check("utilisation" in figures and "aspect_ratio" in figures, "floorplan report lacks utilisation or aspect_ratio"):
    check(abs(figures["utilisation"] - TARGET_UTILISATION) <= UTILISATION_TOLERANCE,
          f"floorplan utilisation {figures['utilisation']:.3f} is not within {UTILISATION_TOLERANCE} of {TARGET_UTILISATION}")
    check(abs(figures["aspect_ratio"] - TARGET_ASPECT) <= 0.02, f"aspect ratio {figures['aspect_ratio']:.3f}")

db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
middle_x = (core.xMin() + core.xMax()) / 2
middle_y = (core.yMin() + core.yMax()) / 2

# FIXED OUTLINE
if "CORE_WIDTH_UM" in settings and "CORE_HEIGHT_UM" in settings:
    for axis, size, key in [("width", core.dx(), "CORE_WIDTH_UM"), ("height", core.dy(), "CORE_HEIGHT_UM")]:
        check(abs(size / dbu - float(settings[key])) < 0.5 / dbu,
              f"core {axis} {size / dbu:.3f} um is not the fixed {key} of {settings[key]} um")

# LAYERS
names = {layer.getName() for layer in tech.getLayers()}
check(not names & REMOVED_LAYERS, f"technology still has {sorted(names & REMOVED_LAYERS)}")
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                layers = [box.getTechLayer()]
            else:
                via = box.getTechVia() or box.getBlockVia()
                layers = [via.getBottomLayer(), via.getTopLayer()]
            for layer in layers:
                check(layer.getName() in ALLOWED_LAYERS, f"{net.getName()} has a shape on {layer.getName()}")

# MACROS
ladder, store = [], []
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    name = inst.getName().replace("\\", "")
    box = inst.getBBox()
    check(inst.getOrient() == "MY", f"{name} is {inst.getOrient()}, not MY")
    halo = inst.getHalo()
    check(halo is not None, f"{name} has no halo")
    north = abs(box.yMax() - core.yMax()) <= FLUSH_UM * dbu
    south = abs(box.yMin() - core.yMin()) <= FLUSH_UM * dbu
    check(north or south, f"{name} is flush with neither the north nor the south core edge")
    if master.getName() == "fakeregfile_128x64":
        ladder.append((name, north))
        check(box.xMax() <= middle_x, f"{name} is not in the west half")
    elif master.getName() == "fakeram_256x64":
        store.append((name, north))
        check(box.xMin() >= core.xMin() + 0.4 * (core.xMax() - core.xMin()), f"{name} is not in the centre or east")
    else:
        check(False, f"{name} is an unplanned macro ({master.getName()})")
for group, label in [(ladder, "ladder"), (store, "store")]:
    check(len(group) == 4, f"{len(group)} {label} banks, not 4")
    check(sum(north for _, north in group) == 2, f"{label} banks are not two north and two south")

soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
check(len(soft) >= 2, f"{len(soft)} soft blockages, expected one in each ladder channel")
for blockage in soft:
    box = blockage.getBBox()
    check(min(box.getDX(), box.getDY()) >= 10 * dbu, "a blocked channel is narrower than 10 um")

# PINS
sides = {"west": r"(cmd|rsp)_\w+", "east": r"fill_\w+", "south": r"s_axi_\w+", "north": r"clk|rst_n|scan_\w+"}
for term in block.getBTerms():
    name = term.getName().replace("\\", "")
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    pins = list(term.getBPins())
    if not check(len(pins) == 1, f"port {name} has {len(pins)} pins"):
        continue
    boxes = list(pins[0].getBoxes())
    box = boxes[0]
    check(box.getTechLayer().getName() in PIN_LAYERS, f"port {name} is on {box.getTechLayer().getName()}")
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    die = block.getDieArea()
    side = min([("west", x - die.xMin()), ("east", die.xMax() - x), ("south", y - die.yMin()),
                ("north", die.yMax() - y)], key=lambda item: item[1])[0]
    expected = [edge for edge, pattern in sides.items() if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))]
    check(expected == [side], f"port {name} is on the {side} edge, expected {expected}")
    if side == "south":
        check(x <= middle_x, f"port {name} is not in the west half of the south edge")
    match = re.fullmatch(r"fill_data\[(\d+)\]", name)
    if match:
        check((int(match.group(1)) < 128) == (y > middle_y), f"port {name} is in the wrong half of the east edge")
    if name == "clk":
        check(abs(x - middle_x) <= 5 * dbu, "clk is not at the centre of the north edge")

# SCAN
scan_enable = block.findBTerm("scan_en").getNet()
plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
check(not plain, f"{len(plain)} flops have no scan twin, first {plain[:1]}")
# An SE pin may sit below the scan-enable buffer tree, a few buffers from the port
def from_scan_enable(net, depth=8):
    while net is not None and depth >= 0:
        if net.getName() == scan_enable.getName():
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
        depth -= 1
    return False


for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master.startswith(("SDF", "ICG")):
        check(from_scan_enable(inst.findITerm("SE").getNet()), f"{inst.getName()}/SE is not driven from scan_en")

# CHAINS
# Once stitched, each chain runs from scan_in[i] through SI and QN of its flops to scan_out[i].
def reaches_scan_out(net, depth=4):
    if any(bterm.getName().startswith("scan_out") for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if depth and iterm.isInputSignal() and master.startswith(("BUF", "INV", "HB")):
            output = iterm.getInst().findITerm("Y").getNet()
            if output is not None and reaches_scan_out(output, depth - 1):
                return True
    return False


def chain_from(port):
    length = 0
    last = None
    net = block.findBTerm(port).getNet()
    seen = set()
    while net is not None:
        if length and reaches_scan_out(net):
            return length, last
        followers = [iterm.getInst() for iterm in net.getITerms()
                     if iterm.getMTerm().getName() == "SI" and iterm.getInst().getMaster().getName().startswith("SDF")]
        if len(followers) != 1 or followers[0].getName() in seen:
            return None, last
        last = followers[0]
        seen.add(last.getName())
        length += 1
        net = last.findITerm("QN").getNet()
    return None, last


scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
first_in = block.findBTerm("scan_in[0]").getNet()
stitched = first_in is not None and any(iterm.getMTerm().getName() == "SI" for iterm in first_in.getITerms())
if stitched:
    lengths = []
    for chain in range(8):
        length, last = chain_from(f"scan_in[{chain}]")
        if check(length is not None, f"chain {chain} does not reach scan_out[{chain}]"):
            lengths.append(length)
            check(not (last is not None and re.search(r"u_reset_sync\.chain\\?\[0\\?\]", last.getName())),
                  f"chain {chain} ends on the first stage of the reset synchroniser")
    if len(lengths) == 8:
        check(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")
        check(sum(lengths) == len(scan_flops), f"chains hold {sum(lengths)} of {len(scan_flops)} scan flops")

# SPARE CELLS
# Every island holds the settings' mix and tie cells, fixed, LVT and kept from repair, with every
# input on one of its own tie nets and no output on a net.
islands = {}
for inst in block.getInsts():
    match = re.fullmatch(r"spare_(x\d+y\d+)_(\w+)_(\d+)", inst.getName())
    if inst.getName().startswith("spare_") and check(match, f"{inst.getName()} is not named by island and function"):
        islands.setdefault(match.group(1), []).append(inst)
if "SPARE_MIX" in settings and "SPARE_TIES" in settings and "SPARE_MAX_PITCH_UM" in settings:
    expected = {}
    for item in settings["SPARE_MIX"].split():
        function, count = item.split(":")
        expected[function] = int(count)
    expected["TIELOx1"] = int(settings["SPARE_TIES"])
    check(len(islands) >= MIN_SPARE_ISLANDS, f"{len(islands)} spare islands, fewer than {MIN_SPARE_ISLANDS}")
    keep_outs = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    keep_outs += [blockage.getBBox() for blockage in block.getBlockages()]
    centres = {}
    for island, insts in sorted(islands.items()):
        mix = {}
        for inst in insts:
            function = inst.getMaster().getName().replace("_ASAP7_75t_L", "")
            mix[function] = mix.get(function, 0) + 1
            check(inst.getMaster().getName().endswith("_ASAP7_75t_L"), f"{inst.getName()} is not LVT")
            check(not inst.getMaster().isSequential(), f"{inst.getName()} is a flop")
            check(inst.getPlacementStatus() == "FIRM", f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
            check(inst.isDoNotTouch(), f"{inst.getName()} is not dont_touch")
            box = inst.getBBox()
            check(all(box.xMax() <= k.xMin() or box.xMin() >= k.xMax() or box.yMax() <= k.yMin() or box.yMin() >= k.yMax()
                      for k in keep_outs), f"{inst.getName()} overlaps a macro or a channel")
            for iterm in inst.getITerms():
                if iterm.getSigType() != "SIGNAL":
                    continue
                net = iterm.getNet()
                if iterm.isOutputSignal() and function != "TIELOx1":
                    check(net is None, f"{inst.getName()}/{iterm.getMTerm().getName()} drives {net.getName() if net else ''}")
                elif iterm.isInputSignal():
                    tie = [t for t in net.getITerms() if t.isOutputSignal()] if net else []
                    check(net is not None and net.getName().startswith(f"spare_{island}_tie_") and len(tie) == 1
                          and tie[0].getInst().getMaster().getName().startswith("TIELO"),
                          f"{inst.getName()}/{iterm.getMTerm().getName()} is not tied low within its island")
                else:
                    loads = len(net.getITerms()) - 1 if net else 0
                    check(0 < loads <= MAX_TIE_LOADS, f"{inst.getName()} ties {loads} inputs, not 1 to {MAX_TIE_LOADS}")
        check(mix == expected, f"island {island} holds {mix}, not the mix {expected}")
        xs = [(i.getBBox().xMin() + i.getBBox().xMax()) / 2 for i in insts]
        ys = [(i.getBBox().yMin() + i.getBBox().yMax()) / 2 for i in insts]
        centres[island] = (sum(xs) / len(xs), sum(ys) / len(ys))
    pitch = float(settings["SPARE_MAX_PITCH_UM"]) * dbu
    for island, (x, y) in centres.items():
        nearest = min((math.hypot(x - a, y - b) for other, (a, b) in centres.items() if other != island), default=0)
        check(0 < nearest <= pitch, f"island {island} is {nearest / dbu:.1f} um from its nearest neighbour, over {pitch / dbu:.0f}")
    if centres:
        worst = 0.0
        step = 2 * dbu
        for y in range(core.yMin(), core.yMax() + 1, step):
            for x in range(core.xMin(), core.xMax() + 1, step):
                if any(k.xMin() <= x <= k.xMax() and k.yMin() <= y <= k.yMax() for k in keep_outs):
                    continue
                worst = max(worst, min(math.hypot(x - a, y - b) for a, b in centres.values()))
        check(worst <= SPARE_REACH_UM * dbu, f"a standard-cell point lies {worst / dbu:.1f} um from the nearest island, over {SPARE_REACH_UM}")
else:
    check(False, "settings SPARE_MIX, SPARE_TIES or SPARE_MAX_PITCH_UM are missing")

for failure in failures:
    print(f"check_floorplan: FAIL {failure}")
if failures:
    sys.exit(1)
print(f"check_floorplan: pass ({len(ladder) + len(store)} macros, {len(list(block.getBTerms()))} ports, "
      f"{'eight chains' if stitched else 'chains not stitched yet'}, {len(islands)} spare islands)")
