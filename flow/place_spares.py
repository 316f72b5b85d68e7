import math
import os
import sys

import odb


def fail(message):
    print(f"place_spares: ERROR: {message}")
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


def um(value):
    return round(float(value) * dbu)


# MIX
mix = []
for item in setting("SPARE_MIX").split():
    function, count = item.split(":")
    master = db.findMaster(f"{function}_ASAP7_75t_L")
    if master is None:
        fail(f"no LVT master for {function}")
    mix += [(function, master)] * int(count)
tie_master = db.findMaster("TIELOx1_ASAP7_75t_L")
ties_per_island = int(setting("SPARE_TIES"))
island_rows = int(setting("SPARE_ROWS"))
site_gap = 1   # one free site beside every spare, for pin access when it is wired in

if any(inst.getName().startswith("spare_") for inst in block.getInsts()):
    fail("the database already holds spare cells")

# KEEP-OUTS
# Macros with their halos and a clearance, the soft blockages of the channels, and a band along
# every core edge where the pins' buffers go.
core = block.getCoreArea()
clearance = um(setting("SPARE_CLEARANCE_UM"))
edge = um(setting("SPARE_EDGE_UM"))
keep_outs = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    halo = inst.getHalo()
    grow = [clearance] * 4
    if halo is not None:
        grow = [clearance + halo.xMin(), clearance + halo.yMin(), clearance + halo.xMax(), clearance + halo.yMax()]
    keep_outs.append((box.xMin() - grow[0], box.yMin() - grow[1], box.xMax() + grow[2], box.yMax() + grow[3]))
for blockage in block.getBlockages():
    box = blockage.getBBox()
    keep_outs.append((box.xMin() - clearance, box.yMin() - clearance, box.xMax() + clearance, box.yMax() + clearance))
inner = (core.xMin() + edge, core.yMin() + edge, core.xMax() - edge, core.yMax() - edge)


def clear(x1, y1, x2, y2):
    if x1 < inner[0] or y1 < inner[1] or x2 > inner[2] or y2 > inner[3]:
        return False
    return all(x2 <= k[0] or x1 >= k[2] or y2 <= k[1] or y1 >= k[3] for k in keep_outs)


# ROWS AND FIXED CELLS
rows = sorted(block.getRows(), key=lambda row: (row.getBBox().yMin(), row.getBBox().xMin()))
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
fixed = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
        continue
    box = inst.getBBox()
    fixed.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))


def row_segments(y, x1, x2):
    segments = [(row.getBBox().xMin(), row.getBBox().xMax(), row) for row in rows if row.getBBox().yMin() == y]
    return [(max(a, x1), min(b, x2), row) for a, b, row in segments if min(b, x2) > max(a, x1)]


# GRID
# The pitch is the largest that divides the core into whole steps at no more than the maximum.
max_pitch = um(setting("SPARE_MAX_PITCH_UM"))
columns = math.ceil(core.dx() / max_pitch)
grid_rows = math.ceil(core.dy() / max_pitch)
pitch_x = core.dx() / columns
pitch_y = core.dy() / grid_rows

cells_width = sum(master.getWidth() + site_gap * site_width for _, master in mix)
cells_width += ties_per_island * (tie_master.getWidth() + site_gap * site_width)
# Room for a tap in every row, as tapcell puts one every 25 um
tap_width = max(end - start for spans in fixed.values() for start, end in spans)
island_width = (math.ceil(cells_width / island_rows / site_width) + 4) * site_width + tap_width
island_height = island_rows * row_height



def snapped(x, y):
    x0 = core.xMin() + ((x - island_width // 2 - core.xMin()) // site_width) * site_width
    y0 = core.yMin() + ((y - core.yMin()) // row_height) * row_height - (island_rows // 2) * row_height
    return x0, y0


# An island whose grid point falls in a keep-out moves to the clear place nearest that point within
# its own grid cell, and is left out only where the cell has none.
islands = []
moved = []
skipped = []
search_step = 10 * site_width
for row_index in range(grid_rows):
    for column in range(columns):
        name = f"x{column}y{row_index}"
        centre_x = core.xMin() + round((column + 0.5) * pitch_x)
        centre_y = core.yMin() + round((row_index + 0.5) * pitch_y)
        x0, y0 = snapped(centre_x, centre_y)
        if clear(x0, y0, x0 + island_width, y0 + island_height):
            islands.append((name, x0, y0))
            continue
        cell_x = (core.xMin() + round(column * pitch_x), core.xMin() + round((column + 1) * pitch_x))
        cell_y = (core.yMin() + round(row_index * pitch_y), core.yMin() + round((row_index + 1) * pitch_y))
        best = None
        y = cell_y[0] + island_height // 2
        while y <= cell_y[1] - island_height // 2:
            x = cell_x[0] + island_width // 2
            while x <= cell_x[1] - island_width // 2:
                cx0, cy0 = snapped(x, y)
                if cx0 >= cell_x[0] and cy0 >= cell_y[0] and clear(cx0, cy0, cx0 + island_width, cy0 + island_height):
                    distance = math.hypot(x - centre_x, y - centre_y)
                    if best is None or distance < best[0]:
                        best = (distance, cx0, cy0)
                x += search_step
            y += row_height
        if best is None:
            skipped.append(name)
        else:
            islands.append((name, best[1], best[2]))
            moved.append(f"{name}:{best[0] / dbu:.1f}")

# PLACEMENT
# Cells go left to right along the island's rows, past any tap, each fixed and kept from every repair.
function_count = {}
placed = []
tie_loads = []
tie_nets = []
for name, x0, y0 in islands:
    queue = [(f"spare_{name}_tielo_{k}", "TIELOx1", tie_master) for k in range(ties_per_island)]
    counters = {}
    for function, master in mix:
        index = counters.get(function, 0)
        counters[function] = index + 1
        queue.append((f"spare_{name}_{function.lower()}_{index}", function, master))
    island_insts = []
    for r in range(island_rows):
        y = y0 + r * row_height
        segments = row_segments(y, x0, x0 + island_width)
        if not segments:
            fail(f"island {name} has no row at y {y / dbu:.3f}")
        taken = sorted(fixed.get(y, []))
        for start, end, row in segments:
            x = start
            while queue and x < end:
                inst_name, function, master = queue[0]
                width = master.getWidth()
                blocked = [t for t in taken if t[0] < x + width + site_width and t[1] > x - site_width]
                if blocked:
                    x = max(t[1] for t in blocked) + site_width
                    continue
                if x + width > end or x + width > x0 + island_width:
                    break
                inst = odb.dbInst_create(block, master, inst_name)
                inst.setOrient(row.getOrient())
                inst.setLocation(x, y)
                inst.setPlacementStatus("FIRM")
                island_insts.append((inst, function))
                queue.pop(0)
                x += width + site_gap * site_width
    if queue:
        fail(f"island {name} holds only {len(island_insts)} of {len(island_insts) + len(queue)} cells")

    # TIES
    # Inputs are shared round the island's tie cells in turn, so every tie net has about the same load.
    ties = [inst for inst, function in island_insts if function == "TIELOx1"]
    nets = []
    for k, tie in enumerate(ties):
        net = odb.dbNet_create(block, f"spare_{name}_tie_{k}")
        net.setSigType("SIGNAL")
        tie.findITerm("L").connect(net)
        nets.append(net)
    loads = [0] * len(nets)
    turn = 0
    for inst, function in island_insts:
        if function == "TIELOx1":
            continue
        function_count[function] = function_count.get(function, 0) + 1
        for iterm in inst.getITerms():
            if iterm.getSigType() != "SIGNAL" or not iterm.isInputSignal():
                continue
            iterm.connect(nets[turn % len(nets)])
            loads[turn % len(nets)] += 1
            turn += 1
    tie_loads += loads
    tie_nets += nets
    placed += [inst for inst, _ in island_insts]

# SUPPLIES
# The spares are then marked dont_touch, which repair, resizing, scan and the tree respect, and
# which also bars any later change of their connections until it is cleared.
block.globalConnect(False, False)
for inst in placed:
    inst.setDoNotTouch(True)
for net in tie_nets:
    net.setDoNotTouch(True)

# COVERAGE
# Largest distance from a point of the standard-cell area to the nearest island centre, on a 2 um grid.
centres = [(x0 + island_width / 2, y0 + island_height / 2) for _, x0, y0 in islands]
# Macros and the channels' blockages hold no standard cell, so their points are left out.
macro_boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
macro_boxes += [blockage.getBBox() for blockage in block.getBlockages()]
worst = 0.0
step = um(2.0)
y = core.yMin()
while y <= core.yMax():
    x = core.xMin()
    while x <= core.xMax():
        inside = any(b.xMin() <= x <= b.xMax() and b.yMin() <= y <= b.yMax() for b in macro_boxes)
        if not inside:
            nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
            worst = max(worst, nearest)
        x += step
    y += step

spares = len(placed) - ties_per_island * len(islands)
with open(report_path, "w") as report:
    report.write(f"spare_islands {len(islands)}\n")
    report.write(f"spare_grid {columns} x {grid_rows}\n")
    report.write(f"spare_pitch_um {pitch_x / dbu:.2f} {pitch_y / dbu:.2f}\n")
    report.write(f"spare_moved {' '.join(moved) if moved else 'none'}\n")
    report.write(f"spare_skipped {' '.join(skipped) if skipped else 'none'}\n")
    report.write(f"spare_island_um {island_width / dbu:.2f} {island_height / dbu:.2f}\n")
    report.write(f"spare_cells {spares}\n")
    report.write(f"spare_tie_cells {ties_per_island * len(islands)}\n")
    report.write(f"spare_tie_loads_max {max(tie_loads)}\n")
    report.write(f"spare_coverage_um {worst / dbu:.1f}\n")
    for function in sorted(function_count):
        report.write(f"spare_mix {function} {function_count[function] // len(islands)}\n")
    for name, x0, y0 in islands:
        report.write(f"spare_island {name} {x0 / dbu:.3f} {y0 / dbu:.3f}\n")

odb.write_db(db, output_db)
print(f"place_spares: {spares} spares and {ties_per_island * len(islands)} tie cells in {len(islands)} islands "
      f"on a {columns} x {grid_rows} grid ({pitch_x / dbu:.1f} x {pitch_y / dbu:.1f} um), {len(moved)} moved off keep-outs and "
      f"{len(skipped)} left out, every point within {worst / dbu:.1f} um of an island")
