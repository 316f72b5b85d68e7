import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("old_dir", help="folder with the previous release's models")
parser.add_argument("new_dir", help="folder with the new release's models")
parser.add_argument("report")
parser.add_argument("--threshold-ps", type=float, default=10.0)
args = parser.parse_args()

CORNERS = ("slow", "fast", "typical")
VIEWS = {"late": "pia_{}.lib", "early": "pia_{}_early.lib"}
COMPARED = {"cell_rise", "cell_fall", "rise_constraint", "fall_constraint"}
TABLES = COMPARED | {"rise_transition", "fall_transition"}
TOKENS = re.compile(r'[ \t\r\f]*(?:/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([^\s(){}:;,"]+)|([(){}:;,])|(\n))', re.S)

failures = []


def fail(message):
    failures.append(message)


# LIBERTY READER
def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKENS.match(text, position)
        if match is None:
            if text[position:].strip():
                raise ValueError(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
            return
        line += match.group(0).count("\n")
        position = match.end()
        string, word, mark, newline = match.groups()
        if newline:
            yield ("newline", "\n", line)
        elif string is not None:
            yield ("word", string[1:-1], line)
        elif word is not None:
            yield ("word", word, line)
        elif mark is not None:
            yield ("mark", mark, line)


def parse(path):
    with open(path) as source:
        stream = list(tokens(source.read(), path))
    stream.append(("end", "", stream[-1][2] if stream else 1))
    index = 0

    def peek(skip_newlines=True):
        nonlocal index
        while skip_newlines and stream[index][0] == "newline":
            index += 1
        return stream[index]

    def take(kind=None, value=None):
        nonlocal index
        token = peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise ValueError(f"{path}:{token[2]}: expected {value or kind}, found {token[1]!r}")
        index += 1
        return token

    def mark(value, skip_newlines=True):
        token = peek(skip_newlines)
        return token[0] == "mark" and token[1] == value

    def statements(closing):
        body = []
        while peek()[0] != "end" if closing is None else not mark(closing):
            name = take("word")[1]
            if mark(":"):
                take("mark", ":")
                body.append((name, take("word")[1], None))
                if mark(";", False):
                    take("mark", ";")
                continue
            take("mark", "(")
            values = []
            while not mark(")"):
                if mark(","):
                    take("mark")
                    continue
                values.append(take("word")[1])
            take("mark", ")")
            if mark("{", False):
                take("mark", "{")
                body.append((name, values, statements("}")))
                take("mark", "}")
            else:
                if mark(";", False):
                    take("mark", ";")
                body.append((name, values, None))
        return body

    return statements(None)


def numbers(values, path, where):
    text = ",".join(values)
    try:
        return [float(item) for item in text.replace(" ", "").split(",") if item != ""]
    except ValueError:
        raise ValueError(f"{path}: unparsed numbers in {where}: {text[:60]}")


# ARCS
# Each table is kept whole with its axes, so that every entry is compared and not one chosen point.
# A timing group is keyed by its pin, related pin, timing type and sense, and by the table name.
def read_arcs(path):
    arcs = {}
    tree = parse(path)
    cells = [body for name, _, body in tree if name == "library" and body is not None]
    cells = [body for library in cells for name, _, body in library if name == "cell" and body is not None]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")

    def pins(body):
        for name, values, inner in body:
            if inner is None:
                continue
            if name == "pin":
                yield values[0], inner
            elif name == "bus":
                yield from pins(inner)

    for pin, body in pins(cells[0]):
        for name, _, timing in body:
            if name != "timing" or timing is None:
                continue
            attributes = {key: value for key, value, inner in timing if inner is None and isinstance(value, str)}
            arc = (pin, attributes.get("related_pin", "-"), attributes.get("timing_type", "combinational"),
                   attributes.get("timing_sense", "-"))
            for table, _, content in timing:
                if table not in TABLES or content is None:
                    continue
                where = f"{pin} {arc[1]} {arc[2]} {table}"
                entries = {key: values for key, values, inner in content if inner is None}
                if "values" not in entries:
                    raise ValueError(f"{path}: {where} has no values")
                values = numbers(entries["values"], path, where)
                axes = tuple(tuple(numbers(entries[axis], path, where)) for axis in ("index_1", "index_2") if axis in entries)
                size = 1
                for axis in axes:
                    size *= len(axis)
                if not values or len(values) != size:
                    raise ValueError(f"{path}: {where} has {len(values)} values for axes of {size}")
                key = arc + (table,)
                if key in arcs:
                    raise ValueError(f"{path}: {where} appears twice")
                arcs[key] = (axes, values)
    if not arcs:
        raise ValueError(f"{path}: no timing arcs")
    return arcs


def arc_name(key):
    return " ".join(part for part in key if part != "-")


def table_point(axes, index):
    if not axes:
        return "-"
    if len(axes) == 1:
        return f"{axes[0][index]:g}"
    row, column = divmod(index, len(axes[1]))
    return f"{axes[0][row]:g}/{axes[1][column]:g}"


def load(folder):
    models = {}
    for corner in CORNERS:
        for view, pattern in VIEWS.items():
            path = os.path.join(folder, pattern.format(corner))
            if not os.path.isfile(path):
                fail(f"missing model {path}")
                continue
            try:
                models[(corner, view)] = read_arcs(path)
            except (ValueError, IndexError) as error:
                fail(f"unparsed model: {error}")
    return models


old_models = load(args.old_dir)
new_models = load(args.new_dir)

# PAIRING
# Each arc keeps, per corner, the entry that moved most as (old, new, difference, table point).
moves = {}
compared = 0
for corner in CORNERS:
    for view in VIEWS:
        if (corner, view) not in old_models or (corner, view) not in new_models:
            continue
        old = old_models[(corner, view)]
        new = new_models[(corner, view)]
        label = VIEWS[view].format(corner)
        for key in sorted(set(old) - set(new)):
            fail(f"{label}: arc only in the old release: {arc_name(key)}")
        for key in sorted(set(new) - set(old)):
            fail(f"{label}: arc only in the new release: {arc_name(key)}")
        for key in sorted(set(old) & set(new)):
            old_axes, old_values = old[key]
            new_axes, new_values = new[key]
            if old_axes != new_axes:
                fail(f"{label}: {arc_name(key)} has other table axes in the new release")
                continue
            if key[-1] not in COMPARED:
                continue
            compared += 1
            differences = [b - a for a, b in zip(old_values, new_values)]
            point = max(range(len(differences)), key=lambda i: abs(differences[i]))
            moves.setdefault((view, key), {})[corner] = (old_values[point], new_values[point], differences[point],
                                                         table_point(old_axes, point))

# MOVED ARCS
def largest(items):
    return max(((abs(figures[2]), figures[2], item, corner) for item, corners in items
                for corner, figures in corners.items()), default=None)


def describe(move):
    if move is None:
        return "none"
    _, difference, (view, key), corner = move
    return f"{difference:+.2f} ps on {key[0]} {key[2]} {key[4]} at {corner} {view}"


moved = {item: corners for item, corners in moves.items()
         if any(abs(figures[2]) > args.threshold_ps for figures in corners.values())}
moved_pins = sorted({key[0] for _, key in moved})
largest_move = largest(moves.items())
largest_rest = largest(item for item in moves.items() if item[0] not in moved)

# REPORT
with open(args.report, "w") as report:
    report.write(f"Timing models of {args.new_dir} against {args.old_dir}\n\n")
    report.write("An arc is one delay or constraint table of a timing group (pin, related pin, timing type, table) "
                 "in the late or the early model. Every entry of each table is compared, and each corner below "
                 "shows the entry that moved most, with its load in fF ('-' for a scalar). Slew tables are "
                 "paired but not compared.\n\n")
    report.write(f"Arcs compared: {compared} in {len(old_models.keys() & new_models.keys())} models\n")
    report.write(f"Arcs moved more than {args.threshold_ps:.1f} ps: {len(moved)}, on {len(moved_pins)} pins\n")
    report.write(f"Largest move: {describe(largest_move)}\n")
    report.write(f"Largest move under the threshold: {describe(largest_rest)}\n")
    if failures:
        report.write(f"\nFailures: {len(failures)}\n")
        report.write("".join(f"  {failure}\n" for failure in failures))
    report.write("\n")
    header = f"{'pin':18} {'related':8} {'type':13} {'table':15} {'view':5}"
    for corner in CORNERS:
        header += f" | {corner + ' old':>12} {'new':>9} {'diff':>7} {'load':>6}"
    report.write(header + "\n")
    for (view, key), corners in sorted(moved.items(), key=lambda item: (item[0][1], item[0][0])):
        row = f"{key[0]:18} {key[1]:8} {key[2]:13} {key[4]:15} {view:5}"
        for corner in CORNERS:
            if corner in corners:
                old, new, difference, load_point = corners[corner]
                row += f" | {old:12.2f} {new:9.2f} {difference:+7.2f} {load_point:>6}"
            else:
                row += f" | {'-':>12} {'-':>9} {'-':>7} {'-':>6}"
        report.write(row + "\n")
    if not moved:
        report.write("No arc moved more than the threshold.\n")

# SUMMARY
if not compared:
    fail("no arc was compared")
for failure in failures:
    print(f"compare_models: FAIL {failure}")
if failures:
    sys.exit(f"compare_models: FAIL {len(failures)} failures, report in {args.report}")
print(f"compare_models: {compared} arcs compared, {len(moved)} moved more than {args.threshold_ps:.1f} ps "
      f"({' '.join(moved_pins) or 'none'}), largest {describe(largest_move)}")
