# -----------------------------------------------------------------------------
# liberty_summary.py : clock latency and port timing of the top's views
# -----------------------------------------------------------------------------

import argparse
import bisect
import re
import sys
import textwrap
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("views", nargs="+", help="Liberty view of the top, one a corner (NAME_CORNER.lib)")
parser.add_argument("--clock-slew", type=float, default=20.0, help="transition at the clock pins, ps")
parser.add_argument("--data-slew", type=float, default=20.0, help="transition at the data inputs, ps")
parser.add_argument("--load", type=float, default=10.0, help="load on every output, fF")
parser.add_argument("--update", help="document whose generated block is replaced with the tables")
parser.add_argument("--grade", default="", help="speed grade whose blocks of the document are replaced, such as g950")
arguments = parser.parse_args()

BLOCKS = ["clock", "port"]


class LibertyError(Exception):
    pass


# -----------------------------------------------------------------------------
# Reader
# -----------------------------------------------------------------------------

TOKEN = re.compile(r'''
    (?P<space>[ \t\r\n]+|\\\r?\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<punct>[{}();:,])
  | (?P<word>[A-Za-z0-9_.+\-!'\[\]]+)
''', re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def attribute(self, name, default=None):
        return self.attributes.get(name, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            tokens.append(("value", value[1:-1], line))
        elif kind == "word":
            tokens.append(("value", value, line))
        elif kind == "punct":
            tokens.append((value, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def parse(path):
    tokens = tokenize(Path(path).read_text(), path)
    position = 0

    def expect(kind):
        nonlocal position
        if position >= len(tokens):
            raise LibertyError(f"{path}: ends where {kind!r} was expected")
        token = tokens[position]
        if token[0] != kind:
            raise LibertyError(f"{path}:{token[2]}: {token[1]!r} where {kind!r} was expected")
        position += 1
        return token

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def arguments_list():
        expect("(")
        values = []
        while peek() != ")":
            values.append(expect("value")[1])
            if peek() == ",":
                expect(",")
            elif peek() != ")":
                raise LibertyError(f"{path}:{tokens[position][2]}: {tokens[position][1]!r} in an argument list")
        expect(")")
        return values

    def body(group):
        while peek() != "}":
            name, line = expect("value")[1:]
            if peek() == ":":
                expect(":")
                value = expect("value")[1]
                expect(";")
                if name in group.attributes:
                    raise LibertyError(f"{path}:{line}: {name} given twice in {group.kind}")
                group.attributes[name] = value
            elif peek() == "(":
                values = arguments_list()
                if peek() == "{":
                    expect("{")
                    child = Group(name, values, line)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    expect(";")
                    group.complex.append((name, values))
            else:
                raise LibertyError(f"{path}:{line}: statement {name} is neither an attribute nor a group")

    name, line = expect("value")[1:]
    library = Group(name, arguments_list(), line)
    expect("{")
    body(library)
    expect("}")
    if position != len(tokens):
        raise LibertyError(f"{path}:{tokens[position][2]}: text after the library group")
    if library.kind != "library":
        raise LibertyError(f"{path}: the first group is {library.kind}, not library")
    return library


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def numbers(text, where):
    try:
        return [float(item) for item in text.split(",")]
    except ValueError:
        raise LibertyError(f"{where}: {text!r} is not a list of numbers")


def complex_value(group, name):
    found = [values for key, values in group.complex if key == name]
    if len(found) > 1:
        raise LibertyError(f"line {group.line}: {name} given {len(found)} times")
    return found[0] if found else None


class Table:
    def __init__(self, group, templates, where):
        where = f"{where}, {group.kind} at line {group.line}"
        if len(group.args) != 1:
            raise LibertyError(f"{where}: a table names one template")
        name = group.args[0]
        self.variables = []
        self.indices = []
        if name != "scalar":
            if name not in templates:
                raise LibertyError(f"{where}: no template {name}")
            template = templates[name]
            for number in (1, 2, 3):
                variable = template.attribute(f"variable_{number}")
                if variable is None:
                    break
                index = complex_value(group, f"index_{number}") or complex_value(template, f"index_{number}")
                if index is None or len(index) != 1:
                    raise LibertyError(f"{where}: no index_{number}")
                self.variables.append(variable)
                self.indices.append(numbers(index[0], where))
        rows = complex_value(group, "values")
        if rows is None:
            raise LibertyError(f"{where}: no values")
        self.values = [numbers(row, where) for row in rows]
        self.where = where
        shape = [len(index) for index in self.indices]
        if not shape:
            if len(self.values) != 1 or len(self.values[0]) != 1:
                raise LibertyError(f"{where}: a scalar table holds one value")
        elif len(shape) == 1:
            if len(self.values) != 1 or len(self.values[0]) != shape[0]:
                raise LibertyError(f"{where}: values do not match index_1")
        elif len(shape) == 2:
            if len(self.values) != shape[0] or any(len(row) != shape[1] for row in self.values):
                raise LibertyError(f"{where}: values do not match index_1 and index_2")
        else:
            raise LibertyError(f"{where}: three-dimensional tables are not read")
        for index in self.indices:
            if any(later <= earlier for earlier, later in zip(index, index[1:])):
                raise LibertyError(f"{where}: index {index} does not rise")

    def lookup(self, point):
        coordinates = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in point:
                raise LibertyError(f"{self.where}: no reference value for {variable}")
            value = point[variable]
            if not index[0] <= value <= index[-1]:
                raise LibertyError(f"{self.where}: {variable} {value} lies outside {index[0]} to {index[-1]}")
            coordinates.append(value)
        if not coordinates:
            return self.values[0][0]
        if len(coordinates) == 1:
            return interpolate(self.indices[0], self.values[0], coordinates[0])
        column = [interpolate(self.indices[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indices[0], column, coordinates[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    lower = upper - 1
    share = (x - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


# -----------------------------------------------------------------------------
# Arcs of one view
# -----------------------------------------------------------------------------

INTERFACES = [
    ("load", "ld_"),
    ("output", "out_"),
    ("control", "ctl_"),
    ("register", "reg_"),
    ("scan", "scan_"),
    ("reset", None),
]
RESETS = {"core_rst_n", "cfg_rst_n"}
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


def interface_of(pin):
    if pin in RESETS:
        return "reset"
    for name, prefix in INTERFACES:
        if prefix and pin.startswith(prefix):
            return name
    raise LibertyError(f"pin {pin} belongs to no interface")


def time_scale(library):
    unit = library.attribute("time_unit")
    scales = {"1ps": 1.0, "1ns": 1000.0}
    if unit not in scales:
        raise LibertyError(f"time_unit {unit!r} is not read")
    return scales[unit]


def load_scale(library):
    unit = complex_value(library, "capacitive_load_unit")
    if not unit or len(unit) != 2:
        raise LibertyError("no capacitive_load_unit")
    scales = {"ff": 1.0, "pf": 1000.0}
    if unit[1].lower() not in scales:
        raise LibertyError(f"capacitive_load_unit {unit} is not read")
    return float(unit[0]) * scales[unit[1].lower()]


def read_view(path):
    try:
        library = parse(path)
        return summarize(library)
    except LibertyError as error:
        sys.exit(f"liberty_summary.py: {path}: {error}")
    except OSError as error:
        sys.exit(f"liberty_summary.py: {path}: cannot read ({error.strerror})")


def summarize(library):
    scale = time_scale(library)
    capacitance = load_scale(library)
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells, where one was expected")
    cell = cells[0]

    pins = list(cell.children("pin"))
    for bus in cell.children("bus"):
        pins.extend(bus.children("pin"))
        if any(group.kind != "pin" for group in bus.groups):
            raise LibertyError(f"bus {bus.args} holds a group other than pin")
    for group in cell.groups:
        if group.kind not in ("pin", "bus", "pg_pin"):
            raise LibertyError(f"cell group {group.kind} at line {group.line} is not read")

    clocks = {pin.args[0] for pin in pins if pin.attribute("clock") == "true"}
    if not clocks:
        raise LibertyError("no clock pin")
    point_of_clock = {"input_net_transition": arguments.clock_slew / scale}
    point_of_data = {
        "related_pin_transition": arguments.clock_slew / scale,
        "constrained_pin_transition": arguments.data_slew / scale,
    }
    point_of_output = {
        "input_net_transition": arguments.clock_slew / scale,
        "total_output_net_capacitance": arguments.load / capacitance,
    }

    clock_rows = {}
    ports = {}
    silent = []
    for pin in pins:
        name = pin.args[0]
        where = f"pin {name}"
        direction = pin.attribute("direction")
        timings = pin.children("timing")
        if any(group.kind != "timing" for group in pin.groups):
            raise LibertyError(f"{where}: holds a group other than timing")

        def table(timing, kind, point):
            groups = timing.children(kind)
            if len(groups) != 1:
                raise LibertyError(f"{where}: {len(groups)} {kind} tables in the timing group at line {timing.line}")
            return Table(groups[0], templates, where).lookup(point) * scale

        # Clock pins
        if name in clocks:
            row = {}
            for timing in timings:
                kind = timing.attribute("timing_type")
                if kind not in CLOCK_TYPES:
                    raise LibertyError(f"{where}: timing_type {kind} on a clock pin")
                if kind == "minimum_period":
                    row["period"] = max(table(timing, "rise_constraint", {}), table(timing, "fall_constraint", {}))
                elif kind.endswith("clock_tree_path"):
                    # Every register takes the rising edge, so the rising arc is the latency.
                    row[kind] = table(timing, "cell_rise", point_of_clock)
            try:
                row["capacitance"] = float(pin.attribute("capacitance")) * capacitance
            except (TypeError, ValueError):
                raise LibertyError(f"{where}: no capacitance")
            if "min_clock_tree_path" not in row or "max_clock_tree_path" not in row:
                raise LibertyError(f"{where}: no clock tree path arcs")
            clock_rows[name] = row
            continue

        interface = interface_of(name)
        if not timings:
            silent.append(name)
            continue

        # Inputs: setup and hold against the related clock
        if direction == "input":
            seen = set()
            for timing in timings:
                kind = timing.attribute("timing_type")
                clock = timing.attribute("related_pin")
                if kind not in ("setup_rising", "hold_rising") or clock not in clocks:
                    raise LibertyError(f"{where}: {kind} arc on {clock} at line {timing.line}")
                if timing.attribute("sdf_cond") is not None:
                    raise LibertyError(f"{where}: a constraint arc with an sdf_cond")
                if (kind, clock) in seen:
                    raise LibertyError(f"{where}: {kind} on {clock} given twice")
                seen.add((kind, clock))
                value = max(table(timing, "rise_constraint", point_of_data),
                            table(timing, "fall_constraint", point_of_data))
                entry = ports.setdefault((interface, clock), new_entry())
                field = "setup" if kind == "setup_rising" else "hold"
                entry[field] = max(entry[field], value)
                entry[field + "_pins"].add(name)
                entry["inputs"].add(name)

        # Outputs: a late arc and an early arc, marked with an sdf_cond
        elif direction == "output":
            by_clock = {}
            for timing in timings:
                kind = timing.attribute("timing_type")
                clock = timing.attribute("related_pin")
                if kind != "rising_edge" or clock not in clocks:
                    raise LibertyError(f"{where}: {kind} arc on {clock} at line {timing.line}")
                side = "early" if timing.attribute("sdf_cond") is not None else "late"
                arcs = by_clock.setdefault(clock, {})
                if side in arcs:
                    raise LibertyError(f"{where}: two {side} clock-to-output arcs on {clock}")
                arcs[side] = timing
            for clock, arcs in by_clock.items():
                if set(arcs) != {"early", "late"}:
                    raise LibertyError(f"{where}: only the {', '.join(arcs)} arc on {clock}")
                late = [table(arcs["late"], kind, point_of_output) for kind in ("cell_rise", "cell_fall")]
                early = [table(arcs["early"], kind, point_of_output) for kind in ("cell_rise", "cell_fall")]
                if min(early) > min(late) or max(early) > max(late):
                    raise LibertyError(f"{where}: the early arc on {clock} is slower than the late one")
                entry = ports.setdefault((interface, clock), new_entry())
                entry["late"] = max(entry["late"], max(late))
                entry["early"] = min(entry["early"], min(early))
                entry["outputs"].add(name)
        else:
            raise LibertyError(f"{where}: direction {direction}")

    return {"clocks": clock_rows, "ports": ports, "silent": silent}


def new_entry():
    return {
        "setup": float("-inf"), "hold": float("-inf"), "late": float("-inf"), "early": float("inf"),
        "inputs": set(), "outputs": set(), "setup_pins": set(), "hold_pins": set(),
    }


# -----------------------------------------------------------------------------
# Tables of the document
# -----------------------------------------------------------------------------

def corner_of(path):
    match = re.search(r"_([A-Z]+)\.lib$", Path(path).name)
    if not match:
        raise SystemExit(f"liberty_summary.py: {path}: no corner in the file name")
    return match.group(1)


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell != "" else "     -" for cell in row[1:])
    return lines


def bus_names(pins):
    groups = {}
    for pin in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        if match:
            groups.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            groups.setdefault(pin, None)
    names = []
    for name, bits in sorted(groups.items()):
        if bits is None:
            names.append(f"``{name}``")
        else:
            bits.sort()
            if len(bits) == 1:
                names.append(f"``{name}[{bits[0]}]``")
            elif bits == list(range(bits[0], bits[-1] + 1)):
                names.append(f"``{name}[{bits[-1]}:{bits[0]}]``")
            else:
                names.append(f"``{name}`` ({len(bits)} bits)")
    return joined(names)


def joined(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def verb(pins):
    return "has" if len(pins) == 1 else "have"


def block_marks(name):
    name = f"{arguments.grade} {name}" if arguments.grade else name
    return (f".. begin of the {name} tables generated by scripts/liberty_summary.py",
            f".. end of the {name} tables")


def document(views):
    corners = list(views)
    order = [name for name, _ in INTERFACES]
    keys = set()
    for view in views.values():
        keys |= set(view["ports"])
    keys = sorted(keys, key=lambda key: (order.index(key[0]), key[1]))
    for name in order:
        if not any(key[0] == name for key in keys):
            raise SystemExit(f"liberty_summary.py: no arc of the {name} interface in the views")
    for corner, view in views.items():
        if set(view["ports"]) != set(keys) or set(view["clocks"]) != set(views[corners[0]]["clocks"]):
            raise SystemExit(f"liberty_summary.py: the {corner} view has other interfaces or clocks")
    names = " and ".join(corners)
    sources = ", ".join(Path(path).name for path in arguments.views)
    ps = lambda value: f"{value:.1f}"
    blocks = {}

    # Clock pins
    begin, end = block_marks("clock")
    lines = [
        begin,
        f".. from {sources}; do not edit, run make {arguments.grade + '-' if arguments.grade else ''}integration-tables",
        "",
        *textwrap.wrap(f"The latencies are those of the rising edge at a transition of "
                       f"{arguments.clock_slew:g} ps on the clock pin.", 76),
        "",
    ]
    rows = []
    for clock in sorted(views[corners[0]]["clocks"]):
        for corner in corners:
            row = views[corner]["clocks"][clock]
            least = row["min_clock_tree_path"]
            most = row["max_clock_tree_path"]
            rows.append([f"``{clock}``", corner, ps(least), ps(most), ps(most - least),
                         ps(row["period"]) if "period" in row else "",
                         f"{row['capacitance']:.2f}"])
    lines += list_table(["Clock", "Corner", "Least latency (ps)", "Most latency (ps)", "Spread (ps)",
                         "Minimum period (ps)", "Pin capacitance (fF)"], rows, [14, 10, 15, 15, 13, 16, 17])
    lines += ["", end]
    blocks["clock"] = lines

    # Ports
    begin, end = block_marks("port")
    lines = [
        begin,
        f".. from {sources}; do not edit, run make {arguments.grade + '-' if arguments.grade else ''}integration-tables",
        "",
        *textwrap.wrap(f"Every time is read from the view's tables at a transition of "
                       f"{arguments.clock_slew:g} ps on the clock pins and {arguments.data_slew:g} ps "
                       f"on the data inputs, with {arguments.load:g} fF on every output, and is the "
                       f"worst of the rising and falling data edges.", 76),
        "",
        *textwrap.wrap(f"The setup and hold times of the inputs, worst per interface, are listed "
                       f"in the following table ({names}).", 76),
        "",
    ]
    rows = []
    for key in keys:
        entries = [views[corner]["ports"][key] for corner in corners]
        if not entries[0]["inputs"]:
            continue
        row = [key[0], f"``{key[1]}``", bus_names(entries[0]["inputs"])]
        row += [ps(entry["setup"]) if entry["setup_pins"] else "none" for entry in entries]
        row += [ps(entry["hold"]) if entry["hold_pins"] else "none" for entry in entries]
        rows.append(row)
    lines += list_table(["Interface", "Clock", "Inputs"] + [f"Setup {corner} (ps)" for corner in corners]
                        + [f"Hold {corner} (ps)" for corner in corners], rows,
                        [11, 12, 29] + [12] * (2 * len(corners)))

    lines += ["", *textwrap.wrap(f"The clock-to-output times of the outputs, latest and earliest "
                                 f"per interface, are listed in the following table ({names}).", 76), ""]
    rows = []
    for key in keys:
        entries = [views[corner]["ports"][key] for corner in corners]
        if not entries[0]["outputs"]:
            continue
        row = [key[0], f"``{key[1]}``", bus_names(entries[0]["outputs"])]
        row += [ps(entry["late"]) for entry in entries]
        row += [ps(entry["early"]) for entry in entries]
        rows.append(row)
    lines += list_table(["Interface", "Clock", "Outputs"] + [f"Latest {corner} (ps)" for corner in corners]
                        + [f"Earliest {corner} (ps)" for corner in corners], rows,
                        [11, 12, 29] + [12] * (2 * len(corners)))

    no_hold, no_setup = [], []
    for key in keys:
        entry = views[corners[0]]["ports"][key]
        no_hold += sorted(entry["inputs"] - entry["hold_pins"])
        no_setup += sorted(entry["inputs"] - entry["setup_pins"])
    silent = sorted(set().union(*(view["silent"] for view in views.values())))
    notes = []
    if no_hold:
        notes.append(f"{bus_names(no_hold)} {verb(no_hold)} no hold arc")
    if no_setup:
        notes.append(f"{bus_names(no_setup)} {verb(no_setup)} no setup arc")
    if silent:
        notes.append(f"{bus_names(silent)} {verb(silent)} no arc at all")
    if notes:
        lines += ["", *textwrap.wrap(f"In the views {', and '.join(notes)}.", 76,
                                     break_on_hyphens=False, break_long_words=False)]
    lines += ["", end]
    blocks["port"] = lines
    return {name: "\n".join(lines) + "\n" for name, lines in blocks.items()}


views = {}
for path in arguments.views:
    corner = corner_of(path)
    if corner in views:
        sys.exit(f"liberty_summary.py: corner {corner} given twice")
    views[corner] = read_view(path)
blocks = document(views)

if not arguments.update:
    sys.stdout.write("\n".join(blocks[name] for name in BLOCKS))
    sys.exit(0)

target = Path(arguments.update)
text = target.read_text()
for name in BLOCKS:
    begin, end = block_marks(name)
    if text.count(begin) != 1 or text.count(end + "\n") != 1:
        sys.exit(f"liberty_summary.py: {target} needs exactly one {name} block")
    start = text.index(begin)
    stop = text.index(end + "\n") + len(end) + 1
    if stop < start:
        sys.exit(f"liberty_summary.py: the {name} block of {target} ends before it begins")
    text = text[:start] + blocks[name] + text[stop:]
target.write_text(text)
print(f"liberty_summary.py: {', '.join(BLOCKS)} tables of {target} rewritten")
