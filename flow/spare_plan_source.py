import os
import re
import sys

import odb


def fail(message):
    print(f"spare_plan_source: ERROR: {message}")
    sys.exit(1)


def setting(name):
    if name not in os.environ:
        fail(f"setting {name} is not set")
    return os.environ[name]


if len(sys.argv) != 3:
    fail("usage: spare_plan_source.py ECO_DB TABLE")
eco_db, table_path = sys.argv[1:3]
if not os.path.isfile(eco_db):
    fail(f"no database {eco_db}")
db = odb.dbDatabase.create()
odb.read_db(db, eco_db)
block = db.getChip().getBlock()

eco_prefix = "eco_clear_"
# Gates count as one level each and buffers as none, so a repair buffer never hides a register.
levels = 4


def plain(name):
    return name.replace("\\", "")


# MIX DRIVES
drive_pattern = re.compile(r"^(.+?)(x(?:p\d+|\d+)f?)$")
mix_drive = {}
for item in setting("SPARE_MIX").split():
    function = item.split(":")[0]
    match = drive_pattern.match(function)
    if match is None:
        fail(f"cannot split {function} of SPARE_MIX into gate and drive")
    mix_drive[match.group(1)] = match.group(2)


def function_of(master):
    name = re.sub(r"_ASAP7_75t_(L|SL|R)$", "", master.getName())
    match = drive_pattern.match(name)
    if match is None or match.group(1) not in mix_drive:
        return name
    return match.group(1) + mix_drive[match.group(1)]


# CELLS
eco_cells = sorted((inst for inst in block.getInsts() if inst.getName().startswith(eco_prefix)),
                   key=lambda inst: inst.getId())
if not eco_cells:
    fail(f"no cell named {eco_prefix}* in {eco_db}")
eco_ids = {inst.getId() for inst in eco_cells}


# A clock gate that synthesis named is passed through to the registers it clocks, because its own
# name will not survive a resynthesis.
def is_endpoint(inst):
    master = inst.getMaster()
    if master.isSequential() and master.getName().startswith("ICG") and re.fullmatch(r"_\d+_", inst.getName()):
        return False
    return master.isSequential() or master.isBlock()


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")]


# TRACES
# Each path stops at its first register, port or ECO cell. A path still open after the last level
# leaves a "..." in the list, so that the cone is known to be partial.
def trace(start, forward):
    found, cut = set(), False
    reached = {}
    queue = [(start, 0)]
    port_types = ("OUTPUT", "INOUT") if forward else ("INPUT", "INOUT")
    while queue:
        net, level = queue.pop(0)
        if reached.get(net.getId(), levels + 1) <= level:
            continue
        reached[net.getId()] = level
        for bterm in net.getBTerms():
            if bterm.getIoType() in port_types:
                found.add("port:" + plain(bterm.getName()))
        for iterm in net.getITerms():
            if not (iterm.isInputSignal() if forward else iterm.isOutputSignal()):
                continue
            inst = iterm.getInst()
            if inst.getId() in eco_ids:
                if net.getId() == start.getId():
                    found.add(f"{inst.getName()}/{iterm.getMTerm().getName()}" if forward else inst.getName())
                continue
            if is_endpoint(inst):
                found.add(plain(inst.getName()))
                continue
            step = 0 if is_buffer(inst) else 1
            if level + step > levels:
                cut = True
                continue
            for pin in signal_iterms(inst):
                if pin.isOutputSignal() if forward else pin.isInputSignal():
                    queue.append((pin.getNet(), level + step))
    return found, cut


# BUS COMPRESSION
# Names that differ only in their indices are written once, with each index as a list of ranges
# (u_config.counter[0..9][0..31]$_SDFF_PN0_).
index_pattern = re.compile(r"\[(\d+)\]")


def ranges(values):
    values = sorted(values)
    spans = []
    start = previous = values[0]
    for value in values[1:]:
        if value != previous + 1:
            spans.append((start, previous))
            start = value
        previous = value
    spans.append((start, previous))
    return ",".join(str(a) if a == b else f"{a}..{b}" for a, b in spans)


def collapse(tuples):
    if not tuples or not next(iter(tuples)):
        return [()]
    rests = {}
    for item in tuples:
        rests.setdefault(item[0], set()).add(item[1:])
    by_rest = {}
    for first, rest in rests.items():
        for tail in collapse(rest):
            by_rest.setdefault(tail, []).append(first)
    return sorted((ranges(firsts),) + tail for tail, firsts in by_rest.items())


def compress(names):
    groups = {}
    for name in names:
        template = index_pattern.sub("[]", name)
        indices = tuple(int(value) for value in index_pattern.findall(name))
        groups.setdefault(template, set()).add(indices)
    result = []
    for template in sorted(groups):
        for parts in collapse(groups[template]):
            text = template
            for part in parts:
                text = text.replace("[]", f"[{part}]", 1)
            result.append(text)
    return result


def tokens(found, cut):
    cells = sorted(item for item in found if item.startswith(eco_prefix))
    others = compress(item for item in found if not item.startswith(eco_prefix))
    listed = cells + others + (["..."] if cut else [])
    return " ".join(listed) if listed else "none"


# TABLE
lines = [
    "# Generated by flow/spare_plan_source.py from release 1.2's ECO database, with the settings of "
    "flow/settings.mk exported: openroad -threads 4 -no_splash -exit -python flow/spare_plan_source.py "
    "ECO_DB flow/spare_plan_counter_clear.txt (ECO_DB is the 9_final.odb of release 1.2's counter_clear run)",
    f"# Each pin lists the other ECO cells on its net and the registers and ports that it reaches through at most "
    f"{levels} gates (buffers count as none), traced back from an input and forward from the output. "
    "[a..b] covers every index of a range, and ... marks a cone that was cut at the last level.",
]
registers = set()
for inst in eco_cells:
    lines.append("")
    lines.append(f"cell {inst.getName()} {function_of(inst.getMaster())}")
    for iterm in signal_iterms(inst):
        pin = iterm.getMTerm().getName()
        found, cut = trace(iterm.getNet(), iterm.isOutputSignal())
        direction = "out" if iterm.isOutputSignal() else "in"
        registers |= {item for item in found if not item.startswith((eco_prefix, "port:"))}
        lines.append(f"  {direction:<3} {pin:<2} {tokens(found, cut)}")

with open(table_path, "w") as table:
    table.write("\n".join(lines) + "\n")
print(f"spare_plan_source: {len(eco_cells)} cells of {eco_db} with {len(registers)} registers in reach "
      f"written to {table_path}")
