#!/usr/bin/env python3
import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
if not path.is_file():
    sys.exit(f"cell_report: {path} is missing")
text = path.read_text()


def synthesis_report(text):
    top = text.split("=== pia ===")[-1]
    rows = re.findall(r"^\s+(\d+)\s+([\d.E+-]+)\s+(\w+_ASAP7_75t_\w+|fake\w+)\s*$", top, re.M)
    if not rows:
        sys.exit("cell_report: no cell rows in the Yosys statistics")

    count = {}
    area = {}
    for number, cell_area, name in rows:
        count[name] = count.get(name, 0) + int(number)
        area[name] = area.get(name, 0.0) + float(cell_area)

    cells = sum(number for name, number in count.items() if not name.startswith("fake"))
    macros = sum(number for name, number in count.items() if name.startswith("fake"))
    slvt = sum(number for name, number in count.items() if name.endswith("_SL"))
    flops = sum(number for name, number in count.items() if name.startswith(("DFF", "SDF")))
    gates = sum(number for name, number in count.items() if name.startswith("ICG"))
    cell_area = sum(value for name, value in area.items() if not name.startswith("fake"))
    macro_area = sum(value for name, value in area.items() if name.startswith("fake"))

    print(f"standard cells      {cells}")
    print(f"macros              {macros}")
    print(f"flops               {flops}")
    print(f"clock gates         {gates}")
    print(f"SLVT share          {100.0 * slvt / cells:.1f} %")
    print(f"cell area           {cell_area:.1f} um2")
    print(f"macro area          {macro_area:.1f} um2")


# PLACED CELLS BY ORIGIN
# Cells are told apart by the instance names that OpenROAD and the flow's own scripts give them, so
# a name that fits no part stops the report rather than being counted as logic.
PARTS = [
    ("clock tree", r"(clkbuf_|clkload|delaybuf_|sram_clock_buffer_|clock_slew_buffer_|clock_balance_)"),
    ("repair buffers", r"((place|input|output|wire|load_slew|rebuffer|max_length|max_cap|split|fanout|clone)\d*$|scan_enable_buffer_|split_\w+_\d+$)"),
    ("hold cells", r"(hold\d+$|scan_hold_buffer_)"),
    ("logic", r"(_\d+_$|.*\$_|.*_gate\.u_cell$)"),
]
PHYSICAL = ("FILL", "DECAP", "TAPCELL")


def placed_report(text):
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_]\w*)\s+\(", text, re.M)
    instances = [(master, name.lstrip("\\")) for master, name in instances if master != "module"]
    if not instances:
        sys.exit("cell_report: no instances in the netlist")

    count = {part: 0 for part, _ in PARTS}
    count["tie cells"] = 0
    count["spare cells"] = 0
    macros = 0
    for master, name in instances:
        if master.startswith(PHYSICAL):
            continue
        if master.startswith("fake"):
            macros += 1
            continue
        if name.startswith("spare_"):
            count["spare cells"] += 1
            continue
        if master.startswith(("TIEHI", "TIELO")):
            count["tie cells"] += 1
            continue
        part = next((part for part, pattern in PARTS if re.match(pattern, name)), None)
        if part is None:
            sys.exit(f"cell_report: no part for instance {name} ({master})")
        count[part] += 1

    print(f"placed cells        {sum(count.values())}")
    for part in ("logic", "clock tree", "repair buffers", "hold cells", "tie cells", "spare cells"):
        print(f"{part:<20}{count[part]}")
    print(f"macros              {macros}")


if "=== pia ===" in text:
    synthesis_report(text)
elif re.search(r"^module\s", text, re.M):
    placed_report(text)
else:
    sys.exit(f"cell_report: {path} is neither Yosys statistics nor a netlist")
