import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("old_trace")
parser.add_argument("new_trace")
parser.add_argument("report")
parser.add_argument("--cell-threshold-ps", type=float, default=2.0)
parser.add_argument("--move-threshold-ps", type=float, default=10.0)
args = parser.parse_args()

FIGURES = {"clock_arrival", "data_delay", "arrival", "port_arrival", "slack"}
COLUMNS = ("part", "instance", "cell", "from", "to", "edge", "wire", "delay", "arrival", "slew", "load", "fanout", "net")


def fail(message):
    print(f"trace_compare: FAIL {message}")
    sys.exit(1)


def number(text):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed number {text}")


# TRACE READER
def read_trace(trace_path):
    if not os.path.isfile(trace_path):
        fail(f"missing trace {trace_path}")
    header = None
    ports = {}
    paths = {}
    current = None
    with open(trace_path) as trace:
        for count, line in enumerate(trace, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "trace" and len(words) == 4 and header is None:
                header = (words[1], words[3])
            elif key == "port" and len(words) == 3:
                port = words[1]
                ports[port] = words[2]
                current = None
            elif key == "path" and len(words) == 3 and ports:
                current = {"direction": ports[port], "rows": {"clock": [], "data": []}, "loads": {}}
                paths[(port, words[1], words[2])] = current
            elif current is None:
                fail(f"unparsed line {trace_path}:{count}: {line.rstrip()}")
            elif key == "none" and len(words) == 1:
                current["none"] = True
            elif key in FIGURES and len(words) == 2:
                current[key] = number(words[1])
            elif key == "check" and len(words) == 3:
                current["check"] = (words[1], number(words[2]))
            elif key in ("register", "start", "end") and len(words) >= 2:
                current["register"] = words[1]
                if key == "register" and len(words) >= 3:
                    current["register_cell"] = words[2]
            elif key == "clock_pin" and len(words) == 4:
                current["clock_pin"] = words[1]
            elif key == "part" and tuple(words) == COLUMNS:
                continue
            elif key in ("clock", "data") and len(words) == len(COLUMNS):
                row = dict(zip(COLUMNS, words))
                for column in ("wire", "delay", "arrival", "slew", "load", "fanout"):
                    row[column] = number(row[column])
                current["rows"][key].append(row)
            elif key == "loads" and len(words) >= 2:
                current["loads"][words[1]] = set(words[2:])
            else:
                fail(f"unparsed line {trace_path}:{count}: {line.rstrip()}")
    if header is None:
        fail(f"{trace_path} has no trace line")
    if not ports:
        fail(f"{trace_path} has no ports")
    for key, figures in paths.items():
        if "none" not in figures and ("arrival" not in figures or "data_delay" not in figures):
            fail(f"{trace_path}: {' '.join(key)} has no arrival or data delay")
    return header, ports, paths


def change(old, new, key):
    if old.get(key) is None or new.get(key) is None:
        return None
    return new[key] - old[key]


def signed(value):
    return "-" if value is None else f"{value:+.2f}"


def plain(value):
    return "-" if value is None else f"{value:.2f}"


# The figure that the model's arc follows: clock-to-output for an output, and for an input the
# setup (late) or hold (early) time at the pin, without the SDC's external delay.
def arc_figure(path, view):
    if path["direction"] == "output":
        return path["arrival"]
    if path.get("clock_arrival") is None or path.get("check", (None, None))[1] is None:
        return path["data_delay"]
    margin = path["check"][1]
    if view == "late":
        return path["data_delay"] + margin - path["clock_arrival"]
    return path["clock_arrival"] + margin - path["data_delay"]


# CELL DIFFERENCES
def stage(row):
    return row["wire"] + row["delay"]


def cell_changes(old, new):
    lines = []
    for part in ("clock", "data"):
        old_rows = {row["instance"]: row for row in old["rows"][part]}
        new_rows = {row["instance"]: row for row in new["rows"][part]}
        listed = 0.0
        rest = 0
        for row in old["rows"][part]:
            if row["instance"] not in new_rows:
                listed -= stage(row)
                lines.append(f"{part:5} removed  {row['instance']} {row['cell']} "
                             f"(delay {plain(row['delay'])}, wire {plain(row['wire'])})")
        for row in new["rows"][part]:
            name = row["instance"]
            if name not in old_rows:
                listed += stage(row)
                lines.append(f"{part:5} added    {name} {row['cell']} (delay {plain(row['delay'])}, wire {plain(row['wire'])})")
                continue
            before = old_rows[name]
            moves = {column: row[column] - before[column] for column in ("delay", "wire")}
            resized = row["cell"] != before["cell"]
            if not resized and all(abs(value) <= args.cell_threshold_ps for value in moves.values()):
                rest += stage(row) != stage(before)
                continue
            listed += stage(row) - stage(before)
            kind = "resized" if resized else "changed"
            cells = f"{before['cell']} -> {row['cell']}" if resized else row["cell"]
            text = (f"{part:5} {kind:8} {name} {cells}: delay {plain(before['delay'])} -> {plain(row['delay'])} "
                    f"({signed(moves['delay'])}), wire {signed(moves['wire'])}, slew {plain(before['slew'])} -> {plain(row['slew'])}")
            if row["load"] is not None and before["load"] is not None:
                text += f", load {before['load']:.3f} -> {row['load']:.3f} fF on {row['net']}"
            if row["fanout"] is not None and before["fanout"] is not None and row["fanout"] != before["fanout"]:
                text += f", fanout {before['fanout']:.0f} -> {row['fanout']:.0f}"
            lines.append(text)
        remainder = sum(map(stage, new["rows"][part])) - sum(map(stage, old["rows"][part])) - listed
        if rest and abs(remainder) >= 0.01:
            lines.append(f"{part:5} {rest} other {'stage moves' if rest == 1 else 'stages move'} {remainder:+.2f} ps in all")
    for net in sorted(old["loads"].keys() & new["loads"].keys()):
        gained = sorted(new["loads"][net] - old["loads"][net])
        lost = sorted(old["loads"][net] - new["loads"][net])
        if gained:
            lines.append(f"net   {net} gained {' '.join(gained)}")
        if lost:
            lines.append(f"net   {net} lost {' '.join(lost)}")
    return lines


old_header, old_ports, old_paths = read_trace(args.old_trace)
new_header, new_ports, new_paths = read_trace(args.new_trace)
if old_header[1] != new_header[1]:
    fail(f"the traces are of corners {old_header[1]} and {new_header[1]}")
only = sorted(set(old_ports) ^ set(new_ports))
if only:
    fail(f"ports traced in one trace only: {' '.join(only)}")
only = sorted(set(old_paths) ^ set(new_paths))
if only:
    fail(f"paths in one trace only: {', '.join(' '.join(key) for key in only)}")

# JOIN
results = []
details = []
moved_register = {}
for key in sorted(old_paths, key=lambda key: (list(old_ports).index(key[0]), key[1] != "late", key[2])):
    port, view, edge = key
    old = old_paths[key]
    new = new_paths[key]
    if old.get("none") or new.get("none"):
        if old.get("none") != new.get("none"):
            fail(f"{port} {view} {edge} has a path in one trace only")
        continue
    old_figure = arc_figure(old, view)
    new_figure = arc_figure(new, view)
    total = new_figure - old_figure
    clock = change(old, new, "clock_arrival")
    data = change(old, new, "data_delay")
    check = None
    if "check" in old and "check" in new:
        check = new["check"][1] - old["check"][1]
    results.append((port, view, edge, old_figure, new_figure, total, clock, data, check))
    moved_register[(port, view, edge)] = old.get("register") != new.get("register")
    lines = []
    if old.get("register") != new.get("register"):
        lines.append(f"register {old.get('register', '-')} -> {new.get('register', '-')}")
    elif old.get("register_cell") != new.get("register_cell"):
        lines.append(f"register {new.get('register')} resized {old.get('register_cell')} -> {new.get('register_cell')}")
    lines += cell_changes(old, new)
    details.append((f"{port} {view} {edge}", lines))

if not results:
    fail("no path was traced in both")
largest = max(results, key=lambda result: abs(result[5]))

# REPORT
with open(args.report, "w") as report:
    report.write(f"Traced paths of {new_header[0]} against {old_header[0]} at {new_header[1]}\n\n")
    report.write("An output's figure is its clock-to-output, the clock arrival at the launching register plus the data "
                 "delay from that clock pin. An input's figure is its setup (late) or hold (early) time at the pin, "
                 "from the data delay, the capturing register's clock arrival and its library check, so a later clock "
                 "lowers a setup figure and a later data path lowers a hold figure. Cells are listed "
                 f"when added, removed, resized, or when their delay or the wire into them moves more than "
                 f"{args.cell_threshold_ps:.1f} ps.\n\n")
    report.write(f"{'port':18} {'path':11} {'old':>9} {'new':>9} {'change':>8} {'clock':>8} {'data':>8} {'check':>8}\n")
    for port, view, edge, old_figure, new_figure, total, clock, data, check in results:
        report.write(f"{port:18} {view + ' ' + edge:11} {old_figure:9.2f} {new_figure:9.2f} {total:+8.2f} "
                     f"{signed(clock):>8} {signed(data):>8} {signed(check):>8}\n")
    # CAUSES BY PORT GROUP
    # A path that moved past the threshold is put down to a new register when its launching or
    # capturing register changed, else to whichever of clock arrival and data delay moved more.
    groups = {}
    for port, view, edge, old_figure, new_figure, total, clock, data, check in results:
        if abs(total) <= args.move_threshold_ps:
            continue
        group = groups.setdefault(port.split("[")[0], {"paths": 0, "low": total, "high": total, "register": 0,
                                                        "clock": 0, "data": 0, "clock_sum": 0.0, "data_sum": 0.0})
        group["paths"] += 1
        group["low"] = min(group["low"], total)
        group["high"] = max(group["high"], total)
        group["clock_sum"] += clock or 0.0
        group["data_sum"] += data or 0.0
        if moved_register[(port, view, edge)]:
            group["register"] += 1
        elif abs(clock or 0.0) >= abs(data or 0.0):
            group["clock"] += 1
        else:
            group["data"] += 1
    report.write(f"\nCauses of the paths that moved more than {args.move_threshold_ps:.1f} ps, by port group\n\n")
    report.write(f"{'group':16} {'paths':>5} {'change':>17} {'register':>8} {'clock':>6} {'data':>6} "
                 f"{'mean clock':>10} {'mean data':>10}\n")
    for name in sorted(groups):
        group = groups[name]
        count = group["paths"]
        report.write(f"{name:16} {count:5} {group['low']:+8.1f}..{group['high']:+7.1f} {group['register']:8} "
                     f"{group['clock']:6} {group['data']:6} {group['clock_sum'] / count:+10.1f} "
                     f"{group['data_sum'] / count:+10.1f}\n")
    for name, lines in details:
        report.write(f"\n{name}\n")
        report.write("".join(f"  {line}\n" for line in lines) if lines else "  no cell or net differs\n")

port, view, edge, _, _, total, clock, data, check = largest
print(f"trace_compare: {len(results)} paths of {len(old_ports)} ports joined, largest change {total:+.2f} ps on "
      f"{port} {view} {edge} (clock {signed(clock)}, data {signed(data)}"
      f"{'' if check is None else ', check ' + signed(check)})")
