# -----------------------------------------------------------------------------
# arc_compare.py : two tile views compared arc by arc for hold
# -----------------------------------------------------------------------------

import argparse
import bisect
import glob
import gzip
import os
import re
import sys
from pathlib import Path


class LibertyError(Exception):
    pass


# -----------------------------------------------------------------------------
# Reader
# -----------------------------------------------------------------------------

TOKEN = re.compile(r'''
    (?P<space>[ \t\r\n]+|\\\r?\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\\n]|\\.|\\\n)*")
  | (?P<punct>[{}();:,])
  | (?P<word>[A-Za-z0-9_.+\-!'\[\]]+)
''', re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.end = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def attribute(self, name, default=None):
        return self.attributes.get(name, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return Path(path).read_text()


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
            tokens.append(("value", value[1:-1].replace("\\\n", ""), line))
        elif kind == "word":
            tokens.append(("value", value, line))
        elif kind == "punct":
            tokens.append((value, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def parse(path):
    tokens = tokenize(read_text(path), path)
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

    # Groups are read iteratively, because a kit library nests deep enough
    # to make a recursive reader slow.
    name, line = expect("value")[1:]
    library = Group(name, arguments_list(), line)
    expect("{")
    stack = [library]
    while stack:
        group = stack[-1]
        if peek() == "}":
            group.end = expect("}")[2]
            stack.pop()
            if stack:
                stack[-1].groups.append(group)
            continue
        name, line = expect("value")[1:]
        if peek() == ":":
            expect(":")
            value = expect("value")[1]
            # The kit's libraries end some attributes at the line break.
            if peek() == ";":
                expect(";")
            if name in group.attributes:
                raise LibertyError(f"{path}:{line}: {name} given twice in {group.kind}")
            group.attributes[name] = value
        elif peek() == "(":
            values = arguments_list()
            if peek() == "{":
                expect("{")
                stack.append(Group(name, values, line))
            else:
                if peek() == ";":
                    expect(";")
                group.complex.append((name, values))
        else:
            raise LibertyError(f"{path}:{line}: statement {name} is neither an attribute nor a group")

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
        return [float(item) for item in text.split(",") if item.strip()]
    except ValueError:
        raise LibertyError(f"{where}: {text!r} is not a list of numbers")


def complex_value(group, name):
    found = [values for key, values in group.complex if key == name]
    if len(found) > 1:
        raise LibertyError(f"line {group.line}: {name} given {len(found)} times")
    return found[0] if found else None


def interpolate(index, values, x, extrapolate):
    if len(index) == 1:
        return values[0]
    if not extrapolate and not index[0] <= x <= index[-1]:
        raise ValueError(x)
    upper = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    lower = upper - 1
    share = (x - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


class Table:
    def __init__(self, group, templates, where):
        self.where = f"{where}, {group.kind} at line {group.line}"
        if len(group.args) != 1:
            raise LibertyError(f"{self.where}: a table names one template")
        name = group.args[0]
        self.variables = []
        self.indices = []
        if name != "scalar":
            if name not in templates:
                raise LibertyError(f"{self.where}: no template {name}")
            template = templates[name]
            for number in (1, 2, 3):
                variable = template.attribute(f"variable_{number}")
                if variable is None:
                    break
                index = complex_value(group, f"index_{number}") or complex_value(template, f"index_{number}")
                if index is None or len(index) != 1:
                    raise LibertyError(f"{self.where}: no index_{number}")
                self.variables.append(variable)
                self.indices.append(numbers(index[0], self.where))
        rows = complex_value(group, "values")
        if rows is None:
            raise LibertyError(f"{self.where}: no values")
        self.values = [numbers(row, self.where) for row in rows]
        shape = [len(index) for index in self.indices]
        if not shape:
            if len(self.values) != 1 or len(self.values[0]) != 1:
                raise LibertyError(f"{self.where}: a scalar table holds one value")
        elif len(shape) == 1:
            if len(self.values) != 1 or len(self.values[0]) != shape[0]:
                raise LibertyError(f"{self.where}: values do not match index_1")
        elif len(shape) == 2:
            if len(self.values) != shape[0] or any(len(row) != shape[1] for row in self.values):
                raise LibertyError(f"{self.where}: values do not match index_1 and index_2")
        else:
            raise LibertyError(f"{self.where}: three-dimensional tables are not read")
        for index in self.indices:
            if any(later <= earlier for earlier, later in zip(index, index[1:])):
                raise LibertyError(f"{self.where}: index {index} does not rise")

    def lookup(self, point, extrapolate=False):
        coordinates = []
        for variable in self.variables:
            if variable not in point:
                raise LibertyError(f"{self.where}: no reference value for {variable}")
            coordinates.append(point[variable])
        try:
            if not coordinates:
                return self.values[0][0]
            if len(coordinates) == 1:
                return interpolate(self.indices[0], self.values[0], coordinates[0], extrapolate)
            column = [interpolate(self.indices[1], row, coordinates[1], extrapolate) for row in self.values]
            return interpolate(self.indices[0], column, coordinates[0], extrapolate)
        except ValueError:
            ranges = ", ".join(f"{variable} {value:g} in {index[0]:g} to {index[-1]:g}"
                               for variable, value, index in zip(self.variables, coordinates, self.indices))
            raise LibertyError(f"{self.where}: point outside the table ({ranges})")

    def grid(self):
        """Every index point of the table with its value."""
        if not self.variables:
            return [({}, self.values[0][0])]
        if len(self.variables) == 1:
            return [({self.variables[0]: x}, value) for x, value in zip(self.indices[0], self.values[0])]
        return [({self.variables[0]: x, self.variables[1]: y}, value)
                for x, row in zip(self.indices[0], self.values) for y, value in zip(self.indices[1], row)]

    def clipped_lookup(self, point):
        # Templates of two views differ in their last index by a few
        # thousandths of a ps, so a point within 1 % of the span past an
        # edge is taken at the edge instead of failing the comparison.
        near = dict(point)
        for variable, index in zip(self.variables, self.indices):
            span = (index[-1] - index[0]) or 1.0
            value = near[variable]
            if index[0] - 0.01 * span <= value < index[0]:
                near[variable] = index[0]
            elif index[-1] < value <= index[-1] + 0.01 * span:
                near[variable] = index[-1]
        return self.lookup(near)


# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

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


# -----------------------------------------------------------------------------
# Arcs of one view
# -----------------------------------------------------------------------------

DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
COMPARED_TABLES = DELAY_TABLES + CONSTRAINT_TABLES + tuple("min_" + kind for kind in DELAY_TABLES + CONSTRAINT_TABLES)
UNCOMPARED_TABLES = ("rise_transition", "fall_transition")

# Timing types by class
EDGE_TYPES = {"rising_edge", "falling_edge"}
HOLD_TYPES = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
SETUP_TYPES = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
INSERTION_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}
CLOCK_CHECK_TYPES = {"min_pulse_width", "minimum_period"}
THROUGH_TYPES = {"combinational", "combinational_rise", "combinational_fall"}


class Arc:
    def __init__(self, timing, pin, group, related, kind, sense, when, early, tables, capacitance):
        self.timing = timing
        self.pin = pin
        self.group = group
        self.related = related
        self.kind = kind
        self.sense = sense
        self.when = when
        self.early = early
        self.tables = tables
        self.capacitance = capacitance
        self.role = None

    @property
    def key(self):
        return (self.pin, self.related, self.kind, self.sense, self.when, self.early)

    @property
    def name(self):
        words = [self.pin, "from", self.related, self.kind]
        if self.sense:
            words.append(self.sense)
        if self.when:
            words.append(f"when {self.when}")
        if self.kind in EDGE_TYPES or self.kind in THROUGH_TYPES:
            words.append("early" if self.early else "late")
        return " ".join(words)


class View:
    def __init__(self, path):
        self.path = path
        library = parse(path)
        self.scale = time_scale(library)
        self.capacitance_scale = load_scale(library)
        templates = {group.args[0]: group for group in library.children("lu_table_template")}
        cells = library.children("cell")
        if len(cells) != 1:
            raise LibertyError(f"{len(cells)} cells, where one was expected")
        cell = cells[0]
        self.cell = cell.args[0]

        pins = [(pin, pin.args[0], pin.attribute("direction")) for pin in cell.children("pin")]
        for bus in cell.children("bus"):
            for pin in bus.children("pin"):
                pins.append((pin, bus.args[0], pin.attribute("direction") or bus.attribute("direction")))
            if any(group.kind != "pin" for group in bus.groups):
                raise LibertyError(f"bus {bus.args[0]} holds a group other than pin")
        for group in cell.groups:
            if group.kind not in ("pin", "bus", "pg_pin"):
                raise LibertyError(f"cell group {group.kind} at line {group.line} is not read")

        self.directions = {}
        self.capacitances = {}
        self.clocks = set()
        for pin, _, direction in pins:
            name = pin.args[0]
            if name in self.directions:
                raise LibertyError(f"pin {name} given twice")
            self.directions[name] = direction
            try:
                self.capacitances[name] = float(pin.attribute("capacitance")) * self.capacitance_scale
            except (TypeError, ValueError):
                raise LibertyError(f"pin {name}: no capacitance")
            if pin.attribute("clock") == "true":
                self.clocks.add(name)
        if not self.clocks:
            raise LibertyError("no clock pin")

        self.arcs = {}
        for pin, group_name, direction in pins:
            name = pin.args[0]
            for group in pin.groups:
                if group.kind != "timing":
                    raise LibertyError(f"pin {name}: group {group.kind} at line {group.line} is not read")
                arc = self.read_arc(group, name, group_name, templates)
                if arc.key in self.arcs:
                    raise LibertyError(f"pin {name}: arc {arc.name} given twice")
                self.arcs[arc.key] = arc
        self.assign_roles()

    def read_arc(self, timing, pin, group_name, templates):
        where = f"pin {pin}, timing at line {timing.line}"
        kind = timing.attribute("timing_type", "combinational")
        related = timing.attribute("related_pin", pin if kind in INSERTION_TYPES else None)
        if related is None:
            raise LibertyError(f"{where}: no related_pin")
        # The views carry an output's early times in a second group marked
        # with an sdf_cond, as their header says, so that marks the early arc.
        early = timing.attribute("min_delay_flag") == "true" or timing.attribute("sdf_cond") is not None
        tables = {}
        for group in timing.groups:
            if group.kind in COMPARED_TABLES:
                if group.kind in tables:
                    raise LibertyError(f"{where}: two {group.kind} tables")
                tables[group.kind] = Table(group, templates, where)
            elif group.kind not in UNCOMPARED_TABLES:
                raise LibertyError(f"{where}: table {group.kind} is not read")
        if not tables:
            raise LibertyError(f"{where}: no delay or constraint table")
        return Arc(timing, pin, group_name, related, kind, timing.attribute("timing_sense", ""),
                   timing.attribute("when", ""), early, tables, self.capacitances[pin])

    def assign_roles(self):
        # An edge or through arc with no early sibling serves both sides of
        # the top's timing, so it is held to the hold rule as well.
        for arc in self.arcs.values():
            direction = self.directions[arc.pin]
            if arc.kind in EDGE_TYPES or arc.kind in THROUGH_TYPES:
                if direction not in ("output", "inout"):
                    raise LibertyError(f"pin {arc.pin}: {arc.kind} arc on a pin of direction {direction}")
                sibling = (arc.pin, arc.related, arc.kind, arc.sense, arc.when, True)
                if arc.early or sibling not in self.arcs:
                    arc.role = "early output" if arc.kind in EDGE_TYPES else "early through"
                else:
                    arc.role = "late output" if arc.kind in EDGE_TYPES else "late through"
            elif arc.kind in HOLD_TYPES:
                arc.role = "hold"
            elif arc.kind in SETUP_TYPES:
                arc.role = "setup"
            elif arc.kind in INSERTION_TYPES:
                arc.role = "insertion"
            elif arc.kind in CLOCK_CHECK_TYPES:
                arc.role = "clock check"
            else:
                raise LibertyError(f"pin {arc.pin}: timing_type {arc.kind} is not read")


# Which way each class hurts the top's hold: +1 when a larger new value is
# worse, -1 when a smaller one is. An insertion move counts either way,
# because the top's tree is balanced on the view's latency and any move
# shifts the tile's clock against the top's flops.
HOLD_SIDE = {"early output": -1, "early through": -1, "hold": +1, "insertion": 0}
SETUP_SIDE = {"late output": +1, "late through": +1, "setup": +1, "clock check": +1}
ROLE_ORDER = ["early output", "early through", "hold", "insertion",
              "late output", "late through", "setup", "clock check"]


def hold_loss(role, change):
    """How much the change hurts the top's hold, in ps; negative when it helps."""
    if role == "insertion":
        return abs(change)
    return HOLD_SIDE[role] * change


def setup_loss(role, change):
    return SETUP_SIDE[role] * change


# -----------------------------------------------------------------------------
# Port drivers of the constraints
# -----------------------------------------------------------------------------

DRIVER = re.compile(r'^\s*set_driving_cell\s+(.*?)\[(get_ports|all_inputs)\s*([^\]]*)\]\s*$')


def port_drivers(constraints):
    """Driver cell, pin and input slew of the clock and of the data inputs."""
    drivers = {}
    for number, line in enumerate(Path(constraints).read_text().splitlines(), 1):
        match = DRIVER.match(line)
        if not match:
            if "set_driving_cell" in line and not line.lstrip().startswith("#"):
                raise LibertyError(f"{constraints}:{number}: set_driving_cell not read")
            continue
        words = match.group(1).split()
        options = dict(zip(words[::2], words[1::2]))
        if len(words) % 2 or "-lib_cell" not in options or "-pin" not in options:
            raise LibertyError(f"{constraints}:{number}: set_driving_cell without -lib_cell and -pin")
        slew = max(float(options.get("-input_transition_rise", 0.0)), float(options.get("-input_transition_fall", 0.0)))
        target = "data" if match.group(2) == "all_inputs" else "clock"
        drivers[target] = (options["-lib_cell"], options["-pin"], slew)
    for target in ("clock", "data"):
        if target not in drivers:
            raise LibertyError(f"{constraints}: no set_driving_cell for the {target} inputs")
    return drivers


class Driver:
    """Output transition of a kit cell, the larger of rise and fall."""

    def __init__(self, libraries, cell_name, pin_name, input_slew):
        self.name = cell_name
        for path in libraries:
            library = libraries[path]
            cells = [cell for cell in library.children("cell") if cell.args[0] == cell_name]
            if not cells:
                continue
            templates = {group.args[0]: group for group in library.children("lu_table_template")}
            self.scale = time_scale(library)
            self.capacitance_scale = load_scale(library)
            self.input_slew = input_slew
            pins = [pin for pin in cells[0].children("pin") if pin.args[0] == pin_name]
            if len(pins) != 1:
                raise LibertyError(f"{path}: cell {cell_name} has no pin {pin_name}")
            self.tables = [Table(group, templates, f"{cell_name}/{pin_name}")
                           for timing in pins[0].children("timing") for group in timing.groups
                           if group.kind in UNCOMPARED_TABLES]
            if not self.tables:
                raise LibertyError(f"{path}: no transition table at {cell_name}/{pin_name}")
            return
        raise LibertyError(f"no library of {', '.join(libraries)} holds {cell_name}")

    def slew(self, load):
        point = {"input_net_transition": self.input_slew / self.scale,
                 "total_output_net_capacitance": load / self.capacitance_scale}
        # The constraints give the driver no input slew, so the timer takes
        # 0 ps, below the kit's first index of 5 ps, and extrapolates.
        return max(table.lookup(point, extrapolate=True) for table in self.tables) * self.scale


def kit_libraries(corner):
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise LibertyError("FLOW_HOME is not set, so the port drivers cannot be read; give --slew and --clock-slew")
    pattern = os.path.join(home, "platforms", "asap7", "lib", "NLDM", f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_*.lib*")
    found = sorted(glob.glob(pattern))
    if not found:
        raise LibertyError(f"no buffer library of corner {corner} in the kit")
    return {path: parse(path) for path in found}


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def rank(row):
    """Hold loss first, then the value that is tighter for the top."""
    if row.hold is not None:
        if row.arc.role == "insertion":
            return (round(row.hold, 6), float("-inf"))
        return (round(row.hold, 6), HOLD_SIDE[row.arc.role] * row.new)
    return (round(row.setup, 6), row.new)


class Row:
    def __init__(self, old_arc, new_arc, table, old, new, where):
        self.arc = old_arc
        self.new_arc = new_arc
        self.table = table
        self.old = old
        self.new = new
        self.where = where
        self.change = new - old
        role = old_arc.role
        self.hold = hold_loss(role, self.change) if role in HOLD_SIDE else None
        self.setup = setup_loss(role, self.change) if role in SETUP_SIDE else None

    @property
    def loss(self):
        return self.hold if self.hold is not None else self.setup


def pin_slew(pin, view, slews):
    clock, data = slews
    chosen = clock if pin in view.clocks else data
    return chosen(view.capacitances[pin]) if callable(chosen) else chosen


def point_of(arc, view, slews, load):
    related_slew = pin_slew(arc.related, view, slews)
    constrained_slew = pin_slew(arc.pin, view, slews)
    return {
        "related_pin_transition": related_slew / view.scale,
        "constrained_pin_transition": constrained_slew / view.scale,
        "input_net_transition": related_slew / view.scale,
        "total_output_net_capacitance": (load + arc.capacitance) / view.capacitance_scale,
    }


def compare_arc(old_arc, new_arc, old_view, new_view, slews, load, whole):
    """One row an arc: the table and point where the change hurts most."""
    if set(old_arc.tables) != set(new_arc.tables):
        raise LibertyError(f"{old_arc.name}: tables {sorted(old_arc.tables)} in the old view, "
                           f"{sorted(new_arc.tables)} in the new")
    rows = []
    for kind in sorted(old_arc.tables):
        old_table = old_arc.tables[kind]
        new_table = new_arc.tables[kind]
        if whole:
            if old_table.variables != new_table.variables:
                raise LibertyError(f"{old_arc.name}: {kind} on {old_table.variables} in the old view, "
                                   f"{new_table.variables} in the new")
            for point, value in old_table.grid():
                new_value = new_table.clipped_lookup(point) * new_view.scale
                where = ", ".join(f"{variable} {x:g}" for variable, x in point.items())
                rows.append(Row(old_arc, new_arc, kind, value * old_view.scale, new_value, where))
        else:
            old_value = old_table.lookup(point_of(old_arc, old_view, slews, load)) * old_view.scale
            new_value = new_table.lookup(point_of(new_arc, new_view, slews, load)) * new_view.scale
            rows.append(Row(old_arc, new_arc, kind, old_value, new_value, ""))
    return max(rows, key=rank)


def pin_rows(old_view, new_view):
    """Capacitance of every clock pin, listed with its change."""
    rows = []
    for pin in sorted(old_view.clocks):
        rows.append((pin, "capacitance", "fF", old_view.capacitances[pin], new_view.capacitances[pin]))
    return rows


def check_pins(old_view, new_view):
    problems = []
    for pin in sorted(set(old_view.directions) | set(new_view.directions)):
        if pin not in new_view.directions:
            problems.append(f"pin {pin} is missing in the new view")
        elif pin not in old_view.directions:
            problems.append(f"pin {pin} is missing in the old view")
        elif old_view.directions[pin] != new_view.directions[pin]:
            problems.append(f"pin {pin} is {old_view.directions[pin]} in the old view, "
                            f"{new_view.directions[pin]} in the new")
    if old_view.clocks != new_view.clocks:
        problems.append(f"clock pins {sorted(old_view.clocks)} in the old view, {sorted(new_view.clocks)} in the new")
    for key in sorted(set(old_view.arcs) | set(new_view.arcs), key=str):
        if key not in new_view.arcs:
            problems.append(f"arc {old_view.arcs[key].name} is missing in the new view")
        elif key not in old_view.arcs:
            problems.append(f"arc {new_view.arcs[key].name} is missing in the old view")
        elif old_view.arcs[key].role != new_view.arcs[key].role:
            problems.append(f"arc {old_view.arcs[key].name} is {old_view.arcs[key].role} in the old view, "
                            f"{new_view.arcs[key].role} in the new")
    return problems


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def arc_label(row):
    return f"{row.arc.related} {row.arc.kind} {row.table}"


def report_lines(arguments, old_view, new_view, slews, slew_notes, rows, worse):
    lines = [
        f"old view   {arguments.old}",
        f"new view   {arguments.new}",
        f"cell       {old_view.cell}",
    ]
    if arguments.whole:
        lines.append("tables     compared point by point on the old view's index points")
    else:
        for target, view in (("old", old_view), ("new", new_view)):
            timed = {arc.pin for arc in view.arcs.values()} | {arc.related for arc in view.arcs.values()}
            for kind, pins in (("clock", sorted(view.clocks)),
                               ("data", [pin for pin, direction in view.directions.items()
                                         if direction == "input" and pin not in view.clocks and pin in timed])):
                values = [pin_slew(pin, view, slews) for pin in pins]
                spread = f"{min(values):.2f}" if max(values) - min(values) < 0.005 else \
                    f"{min(values):.2f} to {max(values):.2f}"
                lines.append(f"{kind + ' slew':10} {spread} ps at the {len(values)} timed {kind} input(s) of the {target} view")
        for note in slew_notes:
            lines.append(f"           {note}")
        lines.append(f"load       {arguments.load:.2f} fF on every output, plus the pin's own capacitance")
    lines.append(f"tolerance  {arguments.tolerance:.2f} ps")
    lines.append("A change is new less old. Hold loss is how much the change hurts the top's hold: "
                 "an earlier output, a larger hold requirement, or a clock insertion moved either way.")
    lines.append("")

    # Clock pin
    lines.append("Clock pins")
    lines.append(f"  {'pin':10} {'attribute':36} {'old':>9} {'new':>9} {'change':>8}  unit  class")
    for row in sorted((row for row in rows if row.arc.role in ("insertion", "clock check")),
                      key=lambda row: (row.arc.pin, row.arc.kind, row.table)):
        verdict = classify(row, arguments.tolerance)
        lines.append(f"  {row.arc.pin:10} {row.arc.kind + ' ' + row.table:36} {row.old:9.2f} {row.new:9.2f} "
                     f"{row.change:8.2f}  ps    {verdict}")
    for pin, attribute, unit, old, new in pin_rows(old_view, new_view):
        lines.append(f"  {pin:10} {attribute:36} {old:9.4f} {new:9.4f} {new - old:8.4f}  {unit:5} listed")
    lines.append("")

    # Pin groups
    lines.append("Pin groups, worst bit of each group and class (a setup row is ranked by its setup loss)")
    lines.append(f"  {'group':14} {'bits':>4} {'class':13} {'old_ps':>8} {'new_ps':>8} {'change':>7}  "
                 f"{'verdict':12} {'worst bit':22} arc")
    groups = {}
    for row in rows:
        if row.arc.role in ("insertion", "clock check"):
            continue
        groups.setdefault((row.arc.group, row.arc.role), []).append(row)
    bits = {}
    for arc in old_view.arcs.values():
        bits.setdefault(arc.group, set()).add(arc.pin)
    order = {role: number for number, role in enumerate(ROLE_ORDER)}
    for group, role in sorted(groups, key=lambda key: (key[0], order[key[1]])):
        row = max(groups[(group, role)], key=rank)
        lines.append(f"  {group:14} {len(bits[group]):4} {role:13} {row.old:8.2f} {row.new:8.2f} {row.change:7.2f}  "
                     f"{classify(row, arguments.tolerance):12} {row.arc.pin:22} {arc_label(row)}")
    timed = {arc.pin for view in (old_view, new_view) for arc in view.arcs.values()}
    silent = sorted(set(old_view.directions) - timed)
    if silent:
        lines.append(f"  pins without arcs in either view: {' '.join(silent)}")
    lines.append("")

    # Worst arc and the arcs over the tolerance
    hold_rows = [row for row in rows if row.hold is not None]
    worst = max(hold_rows, key=rank)
    lines.append("Worst arc for hold")
    lines.append(f"  {worst.arc.name}, {worst.table}{' at ' + worst.where if worst.where else ''}: "
                 f"{worst.old:.2f} ps old, {worst.new:.2f} ps new, change {worst.change:+.2f} ps, "
                 f"hold loss {worst.hold:+.2f} ps")
    lines.append("")
    if worse:
        lines.append(f"Arcs worse for hold by more than {arguments.tolerance:g} ps")
        for row in sorted(worse, key=lambda row: -row.hold):
            lines.append(f"  WORSE {row.arc.name}, {row.table}{' at ' + row.where if row.where else ''}: "
                         f"{row.old:.2f} -> {row.new:.2f} ps, hold loss {row.hold:+.2f} ps")
        lines.append("")
    return lines


def classify(row, tolerance):
    if row.hold is not None:
        if row.hold > tolerance:
            return "worse"
        if row.hold < -tolerance:
            return "better"
        return "neutral"
    if abs(row.change) <= tolerance:
        return "neutral"
    return "setup worse" if row.setup > 0 else "setup better"


def write_table(path, rows, tolerance):
    with open(path, "w") as handle:
        handle.write("pin\tgroup\tclass\trelated_pin\ttiming_type\ttiming_sense\twhen\ttable\tpoint\t"
                     "old_ps\tnew_ps\tchange_ps\thold_loss_ps\tverdict\n")
        for row in rows:
            arc = row.arc
            hold = "" if row.hold is None else f"{row.hold:.3f}"
            handle.write(f"{arc.pin}\t{arc.group}\t{arc.role}\t{arc.related}\t{arc.kind}\t{arc.sense}\t{arc.when}\t"
                         f"{row.table}\t{row.where}\t{row.old:.3f}\t{row.new:.3f}\t{row.change:.3f}\t{hold}\t"
                         f"{classify(row, tolerance)}\n")


# -----------------------------------------------------------------------------
# Damaged copies for the probes
# -----------------------------------------------------------------------------

SIDES = {"early": True, "late": False}


def find_arc(view, text):
    fields = text.split(":")
    if len(fields) < 2:
        raise LibertyError(f"{text!r} is not PIN:TIMING_TYPE[:early|late]")
    pin, kind = fields[:2]
    found = [arc for arc in view.arcs.values() if arc.pin == pin and arc.kind == kind
             and (len(fields) < 3 or arc.early == SIDES[fields[2]])]
    if len(found) != 1:
        raise LibertyError(f"{len(found)} arcs match {text!r}, where one was expected")
    return found[0]


def damaged_copy(path, shifts, drops, out):
    view = View(path)
    lines = Path(path).read_text().splitlines(keepends=True)
    shift_number = lambda match, by: f"{float(match.group()) + by:.3f}"
    for text in shifts:
        target, _, by = text.rpartition(":")
        arc = find_arc(view, target)
        for table in arc.timing.groups:
            if table.kind not in COMPARED_TABLES:
                continue
            for number in range(table.line - 1, table.end):
                if "index_" in lines[number]:
                    continue
                lines[number] = re.sub(r'"[^"]*"', lambda string: re.sub(
                    r"-?[0-9.]+(?:e-?[0-9]+)?", lambda match: shift_number(match, float(by)), string.group()),
                    lines[number])
    for text in drops:
        arc = find_arc(view, text)
        start, end = arc.timing.line - 1, arc.timing.end
        if not lines[start].lstrip().startswith("timing") or lines[end - 1].strip() != "}":
            raise LibertyError(f"timing group of {arc.name} does not stand on lines of its own")
        lines[start:end] = [""] * (end - start)
    Path(out).write_text("".join(lines))


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("old", help="reference Liberty view of the tile")
parser.add_argument("new", nargs="?", help="Liberty view of the tile to compare with it")
parser.add_argument("--slew", type=float, help="transition at the data inputs, ps (default: the constraints' driver)")
parser.add_argument("--clock-slew", type=float, help="transition at the clock pin, ps (default: the constraints' driver)")
parser.add_argument("--load", type=float, default=10.0, help="load on every output, fF")
parser.add_argument("--whole", action="store_true", help="compare every point of every table")
parser.add_argument("--tolerance", type=float, default=0.5, help="hold loss allowed, ps")
parser.add_argument("--constraints", default="constraints/attn_tile.sdc", help="constraints that name the port drivers")
parser.add_argument("--corner", help="corner of the kit's driver library (default: from the view's library name)")
parser.add_argument("--report", help="report file, also printed")
parser.add_argument("--table", help="every arc compared, tab separated")
parser.add_argument("--copy", help="write a damaged copy of the old view here instead of comparing")
parser.add_argument("--shift", action="append", default=[], metavar="PIN:TYPE[:SIDE]:PS",
                    help="in the copy, every value of the arc's delay or constraint tables moved by PS")
parser.add_argument("--drop", action="append", default=[], metavar="PIN:TYPE[:SIDE]",
                    help="in the copy, the arc removed")
arguments = parser.parse_args()
if arguments.copy is None and arguments.new is None:
    parser.error("a new view is needed unless --copy is given")


def hard_fail(problems):
    lines = [f"FAIL {problem}" for problem in problems]
    text = "\n".join(lines) + "\n"
    if arguments.report:
        Path(arguments.report).write_text(text)
    sys.stdout.write(text)
    sys.exit(2)


def main():
    if arguments.copy:
        try:
            damaged_copy(arguments.old, arguments.shift, arguments.drop, arguments.copy)
        except (LibertyError, OSError, ValueError, KeyError) as error:
            hard_fail([f"damaged copy: {error}"])
        sys.exit(0)

    for path in (arguments.old, arguments.new):
        if not os.path.isfile(path):
            hard_fail([f"{path} is missing"])
    try:
        old_view = View(arguments.old)
    except (LibertyError, OSError) as error:
        hard_fail([f"old view: {error}"])
    try:
        new_view = View(arguments.new)
    except (LibertyError, OSError) as error:
        hard_fail([f"new view: {error}"])

    problems = check_pins(old_view, new_view)
    if problems:
        hard_fail(problems[:40] + ([f"{len(problems) - 40} more differences not listed"] if len(problems) > 40 else []))

    # Slews at the pins
    # Without --slew and --clock-slew, every input pin takes the transition
    # of its driver in the constraints at the pin's own capacitance in each
    # view, as the timer would.
    slew_notes = []
    slews = [arguments.clock_slew, arguments.slew]
    if not arguments.whole and None in slews:
        try:
            drivers = port_drivers(arguments.constraints)
            corner = arguments.corner or re.sub(r".*_", "", Path(arguments.old).stem)
            libraries = kit_libraries(corner)
            for number, target in enumerate(("clock", "data")):
                if slews[number] is None:
                    cell, pin, input_slew = drivers[target]
                    slews[number] = Driver(libraries, cell, pin, input_slew).slew
                    slew_notes.append(f"{target} pins driven by {cell} of {arguments.constraints} at {corner}, "
                                      f"input slew {input_slew:g} ps")
        except (LibertyError, OSError, ValueError) as error:
            hard_fail([f"port drivers: {error}"])

    # Arcs
    rows = []
    problems = []
    for key, old_arc in old_view.arcs.items():
        try:
            rows.append(compare_arc(old_arc, new_view.arcs[key], old_view, new_view, slews, arguments.load,
                                    arguments.whole))
        except LibertyError as error:
            problems.append(str(error))
    if problems:
        hard_fail(problems[:40] + ([f"{len(problems) - 40} more not listed"] if len(problems) > 40 else []))
    if not rows or not any(row.hold is not None for row in rows):
        hard_fail([f"{len(rows)} arcs compared, none of them on the hold side"])

    worse = [row for row in rows if row.hold is not None and row.hold > arguments.tolerance]
    lines = report_lines(arguments, old_view, new_view, slews, slew_notes, rows, worse)
    lines.append(f"arcs: {len(rows)} compared, {len(worse)} worse for hold by more than {arguments.tolerance:g} ps")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        Path(arguments.report).write_text(text)
    if arguments.table:
        write_table(arguments.table, rows, arguments.tolerance)
    sys.stdout.write(text)
    sys.exit(1 if worse else 0)


main()
