# -----------------------------------------------------------------------------
# pin_table.py : pin table of a block from its LEF abstract
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("lef", help="abstract of the block")
parser.add_argument("--output", help="reStructuredText file to write; standard output without it")
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"pin_table.py: {arguments.lef}: {text}")


# -----------------------------------------------------------------------------
# Reader
# -----------------------------------------------------------------------------

# Statements outside the pins that carry nothing for the table
SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"}
PIN_SKIPPED = {"SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA",
               "ANTENNAPARTIALCUTAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXCUTCAR"}

try:
    text = re.sub(r"#[^\n]*", "", Path(arguments.lef).read_text())
except OSError as error:
    fail(f"cannot read ({error.strerror})")
statements = []
for number, line in enumerate(text.splitlines(), 1):
    for statement in line.split(";"):
        words = statement.split()
        if words:
            statements.append((number, words))

macro = None
size = None
pins = {}
ended = []
position = 0


def next_statement():
    global position
    if position >= len(statements):
        fail("ends inside a group")
    position += 1
    return statements[position - 1]


while position < len(statements):
    number, words = next_statement()
    keyword = words[0]
    if keyword in SKIPPED:
        continue
    if keyword == "UNITS":
        while next_statement()[1] != ["END", "UNITS"]:
            pass
    elif keyword == "MACRO":
        if macro is not None:
            fail(f"line {number}: a second macro {words[1]}")
        macro = words[1]
    elif keyword == "SIZE":
        if len(words) != 4 or words[2] != "BY":
            fail(f"line {number}: SIZE is unreadable")
        size = (float(words[1]), float(words[3]))
    elif keyword == "PIN":
        name = words[1]
        pin = {"direction": None, "use": None, "shapes": []}
        layer = None
        while True:
            number, words = next_statement()
            keyword = words[0]
            if words == ["END"] or keyword == "PORT":
                continue
            if keyword == "END":
                if words[1:] != [name]:
                    fail(f"line {number}: END {' '.join(words[1:])} inside pin {name}")
                break
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None or len(words) != 5:
                    fail(f"line {number}: RECT without a layer or with {len(words) - 1} numbers")
                pin["shapes"].append((layer, tuple(float(word) for word in words[1:])))
            elif keyword in PIN_SKIPPED:
                continue
            else:
                fail(f"line {number}: {keyword} inside pin {name} is not read")
        if name in pins:
            fail(f"pin {name} given twice")
        pins[name] = pin
    elif keyword == "OBS":
        while next_statement()[1] != ["END"]:
            pass
    elif keyword == "END" and words[1:] in ([macro], ["LIBRARY"]):
        ended.append(words[1])
    else:
        fail(f"line {number}: {keyword} is not read")

if macro is None or size is None:
    fail("no macro with a size")
if ended != [macro, "LIBRARY"]:
    fail("does not end with the macro's END and END LIBRARY")
if not pins:
    fail("no pins")


# -----------------------------------------------------------------------------
# Edges and positions
# -----------------------------------------------------------------------------

def edge_of(name, shapes):
    width, height = size
    edges = set()
    for layer, (left, bottom, right, top) in shapes:
        touched = [edge for edge, on in (("west", left == 0), ("east", right == width),
                                          ("south", bottom == 0), ("north", top == height)) if on]
        if len(touched) != 1:
            fail(f"pin {name}: a shape on {layer} touches {len(touched)} edges")
        edges.add(touched[0])
    if len(edges) != 1:
        fail(f"pin {name}: shapes on the edges {sorted(edges)}")
    return edges.pop()


def centre(name, edge, shapes):
    # Position along the edge: y on the west and east edges, x on the others
    axis = 1 if edge in ("west", "east") else 0
    positions = {round((box[axis] + box[axis + 2]) / 2, 4) for _, box in shapes}
    if len(positions) != 1:
        fail(f"pin {name}: shapes at {sorted(positions)}")
    return positions.pop()


signals = {}
supplies = {}
for name, pin in pins.items():
    if not pin["shapes"]:
        fail(f"pin {name} has no shape")
    if pin["use"] in ("POWER", "GROUND"):
        supplies[name] = pin
        continue
    edge = edge_of(name, pin["shapes"])
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    signals.setdefault(base, []).append({
        "bit": bit,
        "edge": edge,
        "layers": {layer for layer, _ in pin["shapes"]},
        "position": centre(name, edge, pin["shapes"]),
        "direction": pin["direction"],
    })

rows = []
for base, bits in signals.items():
    numbered = [bit["bit"] for bit in bits]
    if None in numbered and len(bits) > 1:
        fail(f"{base} is both a pin and a bus")
    bits.sort(key=lambda bit: -1 if bit["bit"] is None else bit["bit"])
    if len(bits) > 1 and numbered and sorted(numbered) != list(range(len(bits))):
        fail(f"bus {base} has the bits {sorted(numbered)}, not 0 upwards")
    directions = {bit["direction"] for bit in bits}
    if len(directions) != 1:
        fail(f"bus {base} has the directions {sorted(directions)}")
    by_edge = {}
    for bit in bits:
        by_edge.setdefault(bit["edge"], []).append(bit)
    for edge, group in by_edge.items():
        if group[0]["bit"] is None:
            label = base
        elif len(group) == len(bits):
            label = f"{base}[{group[-1]['bit']}:{group[0]['bit']}]"
        else:
            fail(f"bus {base} is split over the edges {sorted(by_edge)}")
        layers = sorted({layer for bit in group for layer in bit["layers"]}, key=lambda layer: int(layer[1:]))
        positions = [bit["position"] for bit in group]
        rows.append((label, directions.pop().lower(), edge, ", ".join(layers),
                     positions[0], positions[-1], min(positions), max(positions), len(group)))

EDGES = ["west", "north", "east", "south"]
rows.sort(key=lambda row: (EDGES.index(row[2]), row[6]))


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

def number(value):
    return f"{value:.3f}"


def straps(name, shapes):
    layers = {layer for layer, _ in shapes}
    if len(layers) != 1:
        fail(f"supply {name} on the layers {sorted(layers)}")
    boxes = [box for _, box in shapes]
    vertical = all(top - bottom > right - left for left, bottom, right, top in boxes)
    horizontal = all(right - left > top - bottom for left, bottom, right, top in boxes)
    if vertical == horizontal:
        fail(f"supply {name} has straps in both directions")
    axis = 0 if vertical else 1
    widths = {round(box[axis + 2] - box[axis], 4) for box in boxes}
    extents = {(round(box[1 - axis], 4), round(box[3 - axis], 4)) for box in boxes}
    if len(widths) != 1 or len(extents) != 1:
        fail(f"supply {name} has straps of several widths or lengths")
    centres = sorted(round((box[axis] + box[axis + 2]) / 2, 4) for box in boxes)
    pitches = {round(later - earlier, 4) for earlier, later in zip(centres, centres[1:])}
    if len(pitches) != 1:
        fail(f"supply {name} has straps at the pitches {sorted(pitches)}")
    return {
        "layer": layers.pop(), "count": len(boxes), "direction": "north-south" if vertical else "east-west",
        "width": widths.pop(), "pitch": pitches.pop(), "first": centres[0], "last": centres[-1],
        "extent": extents.pop(), "axis": "x" if vertical else "y",
    }


rule = ".. " + "-" * 77
lines = [
    rule,
    f".. pins.rst : pin tables of {macro}, generated from its abstract",
    rule,
    "",
    f".. Generated by scripts/pin_table.py from {arguments.lef}. Do not edit,",
    ".. run make integration-tables.",
    "",
    ".. signal pins",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "   :widths: 22 8 9 13 14 14 20",
    "",
    "   * - Pin",
    "     - Dir",
    "     - Edge",
    "     - Layers",
    "     - First bit (um)",
    "     - Last bit (um)",
    "     - Span (um)",
]
for label, direction, edge, layers, first, last, lowest, highest, count in rows:
    lines += [
        f"   * - ``{label}``",
        f"     - {direction}",
        f"     - {edge}",
        f"     - {layers}",
        f"     - {number(first)}",
    ]
    if count > 1:
        lines += [f"     - {number(last)}", f"     - {number(lowest)} to {number(highest)}"]
    else:
        lines += ["     -", "     -"]

if not supplies:
    fail("no supply pins")
lines += [
    "",
    ".. supply pins",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "   :widths: 10 8 10 12 10 10 20 20",
    "",
    "   * - Pin",
    "     - Layer",
    "     - Straps",
    "     - Direction",
    "     - Width (um)",
    "     - Pitch (um)",
    "     - Centres (um)",
    "     - Extent (um)",
]
for name, pin in sorted(supplies.items()):
    grid = straps(name, pin["shapes"])
    other = "y" if grid["axis"] == "x" else "x"
    lines += [
        f"   * - {name}",
        f"     - {grid['layer']}",
        f"     - {grid['count']}",
        f"     - {grid['direction']}",
        f"     - {number(grid['width'])}",
        f"     - {number(grid['pitch'])}",
        f"     - {grid['axis']} = {number(grid['first'])} to {number(grid['last'])}",
        f"     - {other} = {number(grid['extent'][0])} to {number(grid['extent'][1])}",
    ]
lines += ["", ".. end of the pin tables", ""]
text = "\n".join(lines)

if arguments.output:
    Path(arguments.output).write_text(text)
else:
    sys.stdout.write(text)
