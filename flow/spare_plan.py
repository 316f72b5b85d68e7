import itertools
import os
import re
import sys

import odb


def fail(message):
    print(f"spare_plan: FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: spare_plan.py FINAL_DB TABLE OUTPUT")
final_db, table_path, output_path = sys.argv[1:4]
for path in (final_db, table_path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")


def plain(name):
    return name.replace("\\", "")


# TABLE
range_list = r"\d+(?:\.\.\d+)?(?:,\d+(?:\.\.\d+)?)*"
name_pattern = re.compile(rf"[^\s\[\]/]+(?:\[{range_list}\][^\s\[\]/]*)*")
cells = {}
order = []
with open(table_path) as table:
    for number, line in enumerate(table, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "cell" and len(words) == 3 and words[1] not in cells:
            cells[words[1]] = {"function": words[2], "pins": []}
            order.append(words[1])
            continue
        if words[0] in ("in", "out") and len(words) >= 3 and order:
            targets = [word for word in words[2:] if word not in ("...", "none")]
            if all(name_pattern.fullmatch(word.removeprefix("port:")) or re.fullmatch(r"[^\s/]+/\w+", word)
                   for word in targets):
                cells[order[-1]]["pins"].append((words[0], words[1], targets))
                continue
        fail(f"unparsed line {number} of {table_path}: {line.strip()}")
if not cells:
    fail(f"no cell in {table_path}")

db = odb.dbDatabase.create()
odb.read_db(db, final_db)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(a, b):
    return (abs(a[0] - b[0]) + abs(a[1] - b[1])) / dbu


# REGISTERS
# A register is looked up by its whole name and then by the part before "$", as a change of flop
# type in resynthesis renames only that suffix.
registers = {}
config_points = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not (master.isSequential() or master.isBlock()) or inst.getName().startswith("spare_"):
        continue
    name = plain(inst.getName())
    point = centre(inst.getBBox())
    registers[name] = point
    registers.setdefault(name.split("$")[0], point)
    if name.startswith("u_config.") and master.isSequential():
        config_points.append(point)
if not config_points:
    fail(f"no flop under u_config. in {final_db}")
config_centre = (sum(x for x, _ in config_points) / len(config_points),
                 sum(y for _, y in config_points) / len(config_points))
ports = {plain(bterm.getName()): centre(bterm.getBBox()) for bterm in block.getBTerms()}


def expand(word):
    parts = re.split(r"\[([\d.,]+)\]", word)
    choices = []
    for index, part in enumerate(parts):
        if index % 2 == 0:
            choices.append([part])
            continue
        values = []
        for span in part.split(","):
            low, _, high = span.partition("..")
            values += [str(value) for value in range(int(low), int(high or low) + 1)]
        choices.append([f"[{value}]" for value in values])
    return ["".join(combination) for combination in itertools.product(*choices)]


# TARGETS
missing = []
for name in order:
    resolved = []
    for direction, pin, targets in cells[name]["pins"]:
        points = []
        partners = []
        for word in targets:
            if word.split("/")[0] in cells:
                partners.append(word.split("/")[0])
            elif word.startswith("port:"):
                if word[5:] in ports:
                    points.append(ports[word[5:]])
                else:
                    missing.append(word)
            else:
                for register in expand(word):
                    point = registers.get(register, registers.get(register.split("$")[0]))
                    if point is None:
                        missing.append(register)
                    else:
                        points.append(point)
        target = None
        if points:
            target = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        resolved.append((direction, pin, target, partners))
    cells[name]["pins"] = resolved
if missing:
    fail(f"{len(missing)} of the registers and ports in {table_path} are not in {final_db}, "
         f"for example {' '.join(missing[:3])}")

# SPARES
# A spare is free while its inputs sit on its island's tie nets and its output drives nothing.
spare_pattern = re.compile(r"spare_x(\d+)y(\d+)_(?!tielo_)\w+_\d+")
islands = {}
used = 0
for inst in block.getInsts():
    match = spare_pattern.fullmatch(inst.getName())
    if match is None:
        continue
    island = f"x{match.group(1)}y{match.group(2)}"
    entry = islands.setdefault(island, {"grid": (int(match.group(1)), int(match.group(2))),
                                        "boxes": [], "free": {}})
    entry["boxes"].append(inst.getBBox())
    free = True
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.isInputSignal() and not net.getName().startswith(f"spare_{island}_tie_"):
            free = False
        if iterm.isOutputSignal() and len(net.getITerms()) + len(net.getBTerms()) > 1:
            free = False
    if not free:
        used += 1
        continue
    function = re.sub(r"_ASAP7_75t_[A-Z]+$", "", inst.getMaster().getName())
    entry["free"].setdefault(function, []).append((inst.getName(), centre(inst.getBBox())))
if not islands:
    fail(f"no spare cells in {final_db}")
for island in islands.values():
    boxes = island["boxes"]
    island["centre"] = ((min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) / 2,
                        (min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) / 2)
    island["distance"] = distance(island["centre"], config_centre)

need = {}
for name in order:
    need.setdefault(cells[name]["function"], []).append(name)
for function, names in need.items():
    if not any(function in island["free"] for island in islands.values()):
        fail(f"no island holds a free {function} (for {' '.join(names)})")

# ISLANDS
# The candidates are every island alone and every pair of neighbours on the grid, diagonals
# included. The one whose farther island is nearest the registers is taken.
def holds(group):
    return all(sum(len(islands[island]["free"].get(function, [])) for island in group) >= len(names)
               for function, names in need.items())


def neighbours(a, b):
    (ax, ay), (bx, by) = islands[a]["grid"], islands[b]["grid"]
    return max(abs(ax - bx), abs(ay - by)) == 1


groups = [(island,) for island in islands]
groups += [pair for pair in itertools.combinations(sorted(islands), 2) if neighbours(*pair)]
fitting = [group for group in groups if holds(group)]
if not fitting:
    nearest = min(islands, key=lambda island: islands[island]["distance"])
    short = []
    for function, names in sorted(need.items()):
        best = max(sum(len(islands[island]["free"].get(function, [])) for island in group)
                   for group in groups if nearest in group)
        if best < len(names):
            short.append(f"{function} {best} of {len(names)}")
    fail(f"no island or pair of neighbouring islands holds the change, around {nearest} the mix has "
         f"{', '.join(short)}")
chosen = min(fitting, key=lambda group: (max(islands[island]["distance"] for island in group), len(group),
                                         sum(islands[island]["distance"] for island in group)))
chosen = tuple(sorted(chosen, key=lambda island: islands[island]["distance"]))

# ASSIGNMENT
# Spares are first dealt out in table order, nearest island first, then pairs of cells of one
# function swap spares (or a cell moves to a free one) while the total length falls.
pool = {}
for function in need:
    pool[function] = [(island, name, point) for island in chosen
                      for name, point in islands[island]["free"].get(function, [])]
assignment = {}
for function, names in need.items():
    for name, spare in zip(names, pool[function]):
        assignment[name] = spare


def pin_lengths(name):
    point = assignment[name][2]
    lengths = []
    for direction, pin, target, partners in cells[name]["pins"]:
        length = distance(point, target) if target is not None else 0.0
        if direction == "in":
            length += sum(distance(point, assignment[partner][2]) for partner in partners)
        if target is not None or direction == "in":
            lengths.append((pin, length))
    return lengths


def total():
    return sum(length for name in order for _, length in pin_lengths(name))


best = total()
improved = True
while improved:
    improved = False
    for function, names in need.items():
        for name in names:
            for spare in pool[function]:
                if spare == assignment[name]:
                    continue
                holder = next((other for other in names if assignment[other] == spare), None)
                previous = assignment[name]
                assignment[name] = spare
                if holder is not None:
                    assignment[holder] = previous
                length = total()
                if length < best - 1e-6:
                    best = length
                    improved = True
                else:
                    assignment[name] = previous
                    if holder is not None:
                        assignment[holder] = spare

# REPORT
rows = [["Cell", "Function", "Island", "Spare", "Pins (um)", "Length (um)"]]
for name in order:
    island, spare, _ = assignment[name]
    lengths = pin_lengths(name)
    rows.append([name, cells[name]["function"], island, spare,
                 ", ".join(f"{pin} {length:.1f}" for pin, length in lengths),
                 f"{sum(length for _, length in lengths):.1f}"])
rows.append(["Total", "", "", "", "", f"{best:.1f}"])

island_rows = [["Island", "Centre (um)", "Distance (um)", "Spares taken"]]
for island in chosen:
    taken = sum(1 for name in order if assignment[name][0] == island)
    x, y = islands[island]["centre"]
    island_rows.append([island, f"{x / dbu:.1f}, {y / dbu:.1f}", f"{islands[island]['distance']:.1f}", str(taken)])


def list_table(title, table_rows):
    text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in table_rows:
        text.append(f"   * - {row[0]}")
        text += [f"     - {value}" if value else "     -" for value in row[1:]]
    return text


island_words = " and ".join(chosen)
if len(chosen) == 1:
    choice = f"island {island_words}. This is the island nearest"
else:
    choice = f"islands {island_words}. These are the neighbouring islands nearest"
lines = [
    f"The {len(order)} cells of {os.path.basename(table_path)} are placed on free spares of {choice} "
    f"the centroid of the {len(config_points)} configuration registers, at "
    f"({config_centre[0] / dbu:.1f}, {config_centre[1] / dbu:.1f}) um, that can hold the change.",
    "",
]
lines += list_table("Islands", island_rows)
lines += ["", "Every length is the Manhattan distance from the spare's centre to the centroid of the registers "
          "that a pin reaches, or to the other spare for a net between two ECO cells, which is counted at the "
          "input that it drives.", ""]
lines += list_table("Spares", rows)
with open(output_path, "w") as output:
    output.write("\n".join(lines) + "\n")

free_left = sum(len(spares) for island in chosen for spares in islands[island]["free"].values()) - len(order)
distances = " and ".join(f"{islands[island]['distance']:.1f}" for island in chosen)
print(f"spare_plan: {len(order)} cells on {island_words} of {len(islands)} islands ({distances} um from the centroid of "
      f"{len(config_points)} configuration registers), {best:.1f} um of wire, {free_left} free spares left there, "
      f"{used} spares already in use in the block")
