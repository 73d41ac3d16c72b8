# -----------------------------------------------------------------------------
# handoff_readback.py : hand-off views read back and compared
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

FAILURES = []


def fail(text):
    FAILURES.append(text)


def finish(report, lines):
    lines += [f"FAIL {text}" for text in FAILURES]
    lines.append(f"{len(FAILURES)} failures")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if FAILURES else 0)


# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------

def check_manifest(args):
    import hashlib

    path = os.path.join(args.folder, "MANIFEST")
    if not os.path.isfile(path):
        finish(args.report, [f"FAIL {path} is missing"])
    lines = open(path).read().splitlines()
    commit = lines[0].split() if lines else []
    if len(commit) != 2 or commit[0] != "commit" or not re.fullmatch(r"[0-9a-f]{40}(-dirty)?", commit[1]):
        fail(f"first line of {path} is no commit")
    listed = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) != 3:
            fail(f"{path}: line not understood: {line}")
            continue
        listed[words[0]] = (int(words[1]), words[2])
    report = [f"manifest {path}", f"commit   {commit[1] if len(commit) == 2 else '?'}", ""]
    present = set()
    for root, _, files in os.walk(args.folder):
        for file in files:
            present.add(os.path.relpath(os.path.join(root, file), args.folder))
    for name in sorted(present - {"MANIFEST"} - set(listed)):
        fail(f"{name} is not in the manifest")
    for name, (size, digest) in sorted(listed.items()):
        file = os.path.join(args.folder, name)
        if not os.path.isfile(file):
            fail(f"{name} is listed but missing")
            continue
        hasher = hashlib.sha256()
        with open(file, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
        if os.path.getsize(file) != size or hasher.hexdigest() != digest:
            fail(f"{name} differs from the manifest")
        report.append(f"{name:26} {size:>11} {digest[:16]}")
    report.append("")
    finish(args.report, report)


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def read_lef(path):
    """Macro name, size and pins as {name: [(layer, x0, y0, x1, y1)]}."""
    macro, size, pins = None, None, {}
    pin, layer, in_port = None, None, False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "PORT" and pin:
                in_port = True
            elif words[0] == "LAYER" and in_port:
                layer = words[1]
            elif words[0] == "RECT" and in_port:
                if len(words) != 5:
                    raise ValueError(f"{path}:{number}: RECT not understood")
                pins[pin].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and in_port:
                in_port = False
            elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                pin = None
    if macro is None or size is None or not pins:
        raise ValueError(f"{path}: no macro, size or pins")
    return macro, size, pins


# -----------------------------------------------------------------------------
# Pins against labels and sides
# -----------------------------------------------------------------------------

def kit_layers(lyt):
    """Metal name to (pin, label) layer and datatype from the kit's LEF/DEF map."""
    text = open(lyt).read()
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not found:
        raise ValueError(f"{lyt}: no LEF/DEF layer map")
    layers = {}
    for entry in re.findall(r"'([^']+)'", found.group(1)):
        name, number = [part.strip() for part in entry.split(":")]
        layer, datatype = map(int, number.split("/"))
        metal, _, purpose = name.partition(".")
        if purpose in ("PIN", "LABEL"):
            layers.setdefault(metal, {})[purpose] = (layer, datatype)
    return layers


def pin_sides(settings):
    """[(regexp, side, name)] from the pin_sides list of the top's settings."""
    text = open(settings).read()
    block = re.search(r"set pin_sides \{(.*?)\n\}", text, re.S)
    if not block:
        raise ValueError(f"{settings}: no pin_sides")
    sides = []
    for side, names in re.findall(r"(west|south|north|east)\s*\{([^}]*)\}", block.group(1)):
        for name in names.split():
            pattern = re.escape(name).replace(r"\[\*\]", r"\[\d+\]")
            sides.append((re.compile(pattern + "$"), side, name))
    return sides


def edge_of(rect, size, tolerance=0.001):
    _, x0, y0, x1, y1 = rect
    width, height = size
    touched = [side for side, hit in (("west", x0 <= tolerance), ("east", x1 >= width - tolerance),
                                      ("south", y0 <= tolerance), ("north", y1 >= height - tolerance)) if hit]
    return touched[0] if len(touched) == 1 else "+".join(touched) or "inside"


def check_pins(args):
    import klayout.db as db

    macro, size, pins = read_lef(args.lef)
    layers = kit_layers(args.lyt)
    sides = pin_sides(args.settings)

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [macro]:
        fail(f"GDS top cells {tops}, LEF macro {macro}")
    top = layout.cell(macro)
    if top is None:
        finish(args.report, [f"GDS has no cell {macro}"])

    # Labels of the top cell by layer
    labels = {}
    by_number = {purposes["LABEL"]: metal for metal, purposes in layers.items() if "LABEL" in purposes}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        metal = by_number.get((info.layer, info.datatype))
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            if metal is None:
                fail(f"label {text.string} on {info.layer}/{info.datatype}, which is no label layer of the kit")
                continue
            labels.setdefault(text.string, []).append((metal, text.x * layout.dbu, text.y * layout.dbu))

    # Pin shapes of the top cell by metal
    shapes = {}
    for metal, purposes in layers.items():
        if "PIN" in purposes:
            index = layout.find_layer(*purposes["PIN"])
            shapes[metal] = db.Region(top.shapes(index)) if index is not None else db.Region()

    # Every pin drawn on the same metal and labelled inside one of its shapes
    lines = [f"LEF   {args.lef}", f"GDS   {args.gds}", f"macro {macro} {size[0]} x {size[1]} um", ""]
    supply, signal, side_counts = 0, 0, {}
    for name, rects in sorted(pins.items()):
        if not rects:
            fail(f"pin {name} has no shape")
            continue
        for metal, x0, y0, x1, y1 in rects:
            if metal not in shapes:
                fail(f"pin {name} on {metal}, which has no pin layer in the kit map")
                continue
            box = db.Region(db.Box(round(x0 / layout.dbu), round(y0 / layout.dbu),
                                   round(x1 / layout.dbu), round(y1 / layout.dbu)))
            if not (box - shapes[metal]).is_empty():
                fail(f"pin {name} shape {x0} {y0} {x1} {y1} on {metal} is not drawn on the GDS pin layer")
        inside = [(metal, x, y) for metal, x, y in labels.get(name, [])
                  if any(metal == rect[0] and rect[1] <= x <= rect[3] and rect[2] <= y <= rect[4] for rect in rects)]
        if not inside:
            where = labels.get(name)
            fail(f"pin {name} ({rects[0][0]}) has no label inside its shape"
                 + (f", its label is on {where[0][0]} at {where[0][1]:.3f} {where[0][2]:.3f}" if where else ""))
        if name in ("VDD", "VSS"):
            supply += 1
            continue
        signal += 1
        expected = [side for pattern, side, _ in sides if pattern.match(name)]
        edge = edge_of(rects[0], size)
        side_counts[edge] = side_counts.get(edge, 0) + 1
        if not expected:
            fail(f"pin {name} has no side in the pin list")
        elif edge != expected[0]:
            fail(f"pin {name} is on the {edge} edge, the pin list puts it {expected[0]}")

    for name in sorted(set(labels) - set(pins)):
        metal, x, y = labels[name][0]
        fail(f"label {name} on {metal} at {x:.3f} {y:.3f} has no LEF pin")
    for pattern, side, text in sides:
        if not any(pattern.match(name) for name in pins):
            fail(f"the pin list names {text} ({side}), which the LEF lacks")

    lines.append(f"pins    {signal} signal and {supply} supply, {sum(len(v) for v in labels.values())} labels")
    lines.append("edges   " + ", ".join(f"{side} {count}" for side, count in sorted(side_counts.items())))
    lines.append("")
    finish(args.report, lines)


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.groups = {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"Liberty text not understood near: {text[position:position + 60]!r}")
            return
        position = match.end()
        quoted, punctuation, word = match.groups()
        yield quoted if quoted is not None else punctuation or word


def bare(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    """The library as a tree of groups, with simple and complex attributes."""
    stream = list(tokens(open(path).read()))
    root = Group("root", [])
    stack, index = [root], 0
    while index < len(stream):
        word = stream[index]
        if word == "}":
            stack.pop()
            index += 1
            if index < len(stream) and stream[index] == ";":
                index += 1
            continue
        following = stream[index + 1] if index + 1 < len(stream) else None
        if following == ":":
            stack[-1].attributes[word] = bare(stream[index + 2])
            index += 3
            if stream[index] == ";":
                index += 1
            continue
        if following != "(":
            raise ValueError(f"{path}: unexpected {word!r} after {stack[-1].kind}")
        end = stream.index(")", index)
        values = [bare(item) for item in stream[index + 2:end] if item != ","]
        index = end + 1
        if index < len(stream) and stream[index] == "{":
            group = Group(word, values)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].attributes.setdefault(word, values)
            if index < len(stream) and stream[index] == ";":
                index += 1
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


def interpolate(axis, point):
    """Lower index and weight on the axis, extrapolating linearly at the ends."""
    if len(axis) == 1:
        return 0, 0.0
    low = max(0, min(len(axis) - 2, sum(1 for value in axis if value <= point) - 1))
    return low, (point - axis[low]) / (axis[low + 1] - axis[low])


def table_value(table, templates, point):
    """A table at {variable: value}, with the template's variables."""
    values = numbers(table.attributes["values"])
    if table.args == ["scalar"]:
        return values[0]
    template = templates[table.args[0]]
    variables = [template.attributes[f"variable_{n}"] for n in (1, 2) if f"variable_{n}" in template.attributes]
    axes = []
    for n, variable in enumerate(variables, 1):
        source = table.attributes.get(f"index_{n}") or template.attributes[f"index_{n}"]
        axes.append(numbers(source))
    if len(axes) == 1:
        low, weight = interpolate(axes[0], point[variables[0]])
        return values[low] + weight * (values[low + 1] - values[low]) if len(axes[0]) > 1 else values[0]
    rows, columns = axes
    if len(values) != len(rows) * len(columns):
        raise ValueError(f"table of {len(values)} values on a {len(rows)} x {len(columns)} template")
    row, row_weight = interpolate(rows, point[variables[0]])
    column, column_weight = interpolate(columns, point[variables[1]])
    at = lambda r, c: values[r * len(columns) + c]
    top = at(row, column) + column_weight * (at(row, column + 1) - at(row, column))
    bottom = at(row + 1, column) + column_weight * (at(row + 1, column + 1) - at(row + 1, column))
    return top + row_weight * (bottom - top)


# -----------------------------------------------------------------------------
# Liberty arcs against flat timing
# -----------------------------------------------------------------------------

INTERFACES = [("load", "ld_"), ("output", "out_"), ("register", "reg_"), ("control", "ctl_"),
              ("scan", "scan_"), ("reset", "")]


def interface_of(port):
    return next(name for name, prefix in INTERFACES if port.startswith(prefix))


def model_arcs(library, load, derate):
    """Direction, clocks and late and early values of every pin of the
    hand-off cell, at zero slews and the given load. An input's late value is its setup and its
    early value its hold; an output's are its clock-to-output times. The early
    output group is the one with an sdf_cond."""
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in the library")
    pins = [(pin, None) for pin in cells[0].find("pin")]
    pins += [(pin, bus) for bus in cells[0].find("bus") for pin in bus.find("pin")]
    arcs = {}
    for pin, bus in pins:
        name = pin.args[0]
        direction = pin.attributes.get("direction") or (bus.attributes.get("direction") if bus else None)
        # A timer counts the pin's own capacitance, which is the block's
        # wire and driver behind the pin, into the net that the arc drives.
        own = float(pin.attributes.get("capacitance", 0.0)) if direction == "output" else 0.0
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                 "input_net_transition": 0.0, "total_output_net_capacitance": load + own}
        # One entry for each related clock; a pin with no arc keeps one
        # without a clock
        entries = {}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                value = max(table_value(table, templates, point) for table in timing.groups
                            if table.kind in ("rise_constraint", "fall_constraint"))
                slot = "late" if kind == "setup_rising" else "early"
            elif kind == "rising_edge":
                tables = [table_value(table, templates, point) for table in timing.groups
                          if table.kind in ("cell_rise", "cell_fall")]
                slot = "early" if "sdf_cond" in timing.attributes else "late"
                value = min(tables) * derate[0] if slot == "early" else max(tables) * derate[1]
            elif kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            else:
                fail(f"{name}: arc {kind} not understood")
                continue
            entry = entries.setdefault(clock, {"direction": direction, "clock": clock, "late": None, "early": None})
            if entry[slot] is not None:
                fail(f"{name}: two {slot} arcs to {clock}")
            entry[slot] = value
        arcs[name] = entries or {None: {"direction": direction, "clock": None, "late": None, "early": None}}
    return arcs


def read_table(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]
    if not rows or any(len(row) != len(header) for row in rows):
        raise ValueError(f"{path}: empty or ragged table")
    return rows


def check_arcs(args):
    library = read_liberty(args.liberty)
    arcs = model_arcs(library, args.load, args.derate)
    flat = read_table(args.flat)

    # Which side of an arc is unsafe: a model setup, hold or late output time
    # below the flat one, or an early output time above it.
    names = {"input": ("setup", "hold"), "output": ("clock-to-output late", "clock-to-output early")}
    worst = {}
    rows = []
    timed = {}
    for row in flat:
        timed.setdefault(row["port"], set()).add(row["clock"])
    for row in flat:
        port, direction, clock = row["port"], row["direction"], row["clock"]
        entries = arcs.get(port)
        if entries is None:
            fail(f"{port}: not in the Liberty")
            continue
        related = {name for name in entries if name is not None}
        if related - timed[port]:
            fail(f"{port}: related to {sorted(related)} in the Liberty, timed on {sorted(timed[port])}")
        model = entries.get(clock) or next(iter(entries.values()))
        if related and clock not in related:
            model = {"direction": model["direction"], "late": None, "early": None}
        if model["direction"] != direction:
            fail(f"{port}: {model['direction']} in the Liberty, {direction} in the netlist")
            continue
        if float(row["clock_slew"]) != 0.0:
            fail(f"{port}: clock slew {row['clock_slew']} ps at the clock pin, the comparison assumes 0")
        for slot, label in zip(("late", "early"), names[direction]):
            flat_value = None if row[slot] == "none" else float(row[slot])
            model_value = model[slot]
            if flat_value is None and model_value is None:
                continue
            if flat_value is None or model_value is None:
                fail(f"{port}: {label} on {clock} "
                     + ("missing in the Liberty" if model_value is None else "has no flat path"))
                continue
            difference = model_value - flat_value
            optimism = -difference if slot == "late" or direction == "input" else difference
            if optimism > args.tolerance:
                fail(f"{port}: {label} {model_value:.1f} ps in the Liberty, {flat_value:.1f} ps flat")
            rows.append((port, label, model_value, flat_value, difference))
            key = (interface_of(port), label)
            if key not in worst or abs(difference) > abs(worst[key][3]):
                worst[key] = (port, model_value, flat_value, difference)
    for port in sorted(set(arcs) - {row["port"] for row in flat} - {"core_clk", "cfg_clk", "scan_en"}):
        if any(entry["late"] is not None or entry["early"] is not None for entry in arcs[port].values()):
            fail(f"{port}: arcs in the Liberty but no port in the flat table")

    with open(args.table, "w") as handle:
        handle.write("port\tarc\tliberty_ps\tflat_ps\tdifference_ps\n")
        for port, label, model_value, flat_value, difference in rows:
            handle.write(f"{port}\t{label}\t{model_value:.2f}\t{flat_value:.2f}\t{difference:.2f}\n")

    lines = [f"Liberty {args.liberty}", f"flat    {args.flat}",
             f"load    {args.load} fF, zero slews, delay arcs derated {args.derate[0]} early and {args.derate[1]} late",
             "a difference is Liberty less flat", "",
             f"{'interface':10} {'arc':22} {'liberty_ps':>10} {'flat_ps':>9} {'diff_ps':>8}  port"]
    for interface, _ in INTERFACES:
        for label in ("setup", "hold", "clock-to-output late", "clock-to-output early"):
            if (interface, label) in worst:
                port, model_value, flat_value, difference = worst[(interface, label)]
                lines.append(f"{interface:10} {label:22} {model_value:10.1f} {flat_value:9.1f} {difference:8.1f}  {port}")
    lines.append(f"\n{len(rows)} arcs compared, unsafe side allowed {args.tolerance:.1f} ps\n")
    finish(args.report, lines)


# -----------------------------------------------------------------------------
# Slack of the hand-off views against sign-off
# -----------------------------------------------------------------------------

def check_slack(args):
    figures = json.load(open(args.signoff))["figures"]
    lines = [f"sign-off {args.signoff}", "",
             f"{'mode':6} {'check':6} {'corner':6} {'readback_ps':>11} {'signoff_ps':>10} {'diff_ps':>8}"]
    for result in args.results:
        found = {}
        for line in open(result):
            words = line.split()
            if len(words) == 4 and words[0] in ("func", "shift") and words[1] in ("setup", "hold"):
                found[(words[0], words[1])] = words[2:]
        if not found:
            fail(f"{result}: no slack line")
        for (mode, check), (corner, value) in sorted(found.items()):
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in figures:
                fail(f"{args.signoff}: no figure {key}")
                continue
            signoff = figures[key] * 1000
            readback = float(value)
            lines.append(f"{mode:6} {check:6} {corner:6} {readback:11.1f} {signoff:10.1f} {readback - signoff:8.1f}")
            if readback < 0:
                fail(f"{mode} {check} at {corner}: slack {readback:.1f} ps on the hand-off views")
            if abs(readback - signoff) > args.tolerance:
                fail(f"{mode} {check} at {corner}: {readback:.1f} ps on the hand-off views, "
                     f"{signoff:.1f} ps at sign-off")
    lines.append("")
    finish(args.report, lines)


# -----------------------------------------------------------------------------
# Damaged views for the probes
# -----------------------------------------------------------------------------

def drop_arc(args):
    text = open(args.liberty).read()
    start = text.find(f'pin("{args.pin}")')
    pattern = re.compile(r'\n\s*timing\(\) \{[^{}]*timing_type : ' + args.type + r';(?:[^{}]*\{[^{}]*\})*[^{}]*\}')
    match = pattern.search(text, start) if start >= 0 else None
    if not match:
        sys.exit(f"handoff_readback.py: no {args.type} arc at pin {args.pin}")
    open(args.out, "w").write(text[:match.start()] + text[match.end():])


def shorten_arc(args):
    """The late clock-to-output group of one output, every delay less by ps."""
    text = open(args.liberty).read()
    start = text.find(f'pin("{args.pin}")')
    end = text.find('pin("', start + 1) if start >= 0 else -1
    if start < 0:
        sys.exit(f"handoff_readback.py: no pin {args.pin}")
    body = text[start:end if end > 0 else len(text)]
    groups = list(re.finditer(r'timing\(\) \{[^{}]*timing_type : rising_edge;((?:[^{}]*\{[^{}]*\})*)[^{}]*\}', body))
    late = [group for group in groups if "sdf_cond" not in group.group(0)]
    if len(late) != 1:
        sys.exit(f"handoff_readback.py: {len(late)} late clock-to-output groups at {args.pin}")
    shift = lambda values: ",".join(f"{float(value) - args.by:.2f}" for value in values.group(1).split(","))
    shorter = re.sub(r'(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)(\);)',
                     lambda table: table.group(1)
                     + re.sub(r'"([^"]*)"', lambda row: '"' + shift(row) + '"', table.group(2)) + table.group(3),
                     late[0].group(0))
    if shorter == late[0].group(0):
        sys.exit(f"handoff_readback.py: no delay table at {args.pin}")
    body = body[:late[0].start()] + shorter + body[late[0].end():]
    open(args.out, "w").write(text[:start] + body + text[start + len(text[start:end if end > 0 else len(text)]):])


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

manifest = commands.add_parser("manifest")
manifest.add_argument("folder")
manifest.add_argument("--report", required=True)
manifest.set_defaults(run=check_manifest)

pins = commands.add_parser("pins")
pins.add_argument("lef")
pins.add_argument("gds")
pins.add_argument("--lyt", required=True)
pins.add_argument("--settings", required=True)
pins.add_argument("--report", required=True)
pins.set_defaults(run=check_pins)

arcs = commands.add_parser("arcs")
arcs.add_argument("liberty")
arcs.add_argument("flat")
arcs.add_argument("--load", type=float, required=True)
arcs.add_argument("--derate", type=float, nargs=2, required=True, metavar=("EARLY", "LATE"))
arcs.add_argument("--tolerance", type=float, required=True)
arcs.add_argument("--table", required=True)
arcs.add_argument("--report", required=True)
arcs.set_defaults(run=check_arcs)

slack = commands.add_parser("slack")
slack.add_argument("signoff")
slack.add_argument("results", nargs="+")
slack.add_argument("--tolerance", type=float, required=True)
slack.add_argument("--report", required=True)
slack.set_defaults(run=check_slack)

drop = commands.add_parser("drop-arc")
drop.add_argument("liberty")
drop.add_argument("out")
drop.add_argument("--pin", required=True)
drop.add_argument("--type", required=True)
drop.set_defaults(run=drop_arc)

shorten = commands.add_parser("shorten-arc")
shorten.add_argument("liberty")
shorten.add_argument("out")
shorten.add_argument("--pin", required=True)
shorten.add_argument("--by", type=float, required=True)
shorten.set_defaults(run=shorten_arc)

options = parser.parse_args()
for name in ("lef", "gds", "liberty", "flat", "signoff"):
    if hasattr(options, name) and not os.path.isfile(getattr(options, name)):
        sys.exit(f"handoff_readback.py: {getattr(options, name)} is missing")
for name in getattr(options, "results", []):
    if not os.path.isfile(name):
        sys.exit(f"handoff_readback.py: {name} is missing")
options.run(options)
