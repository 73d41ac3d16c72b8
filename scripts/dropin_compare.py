# -----------------------------------------------------------------------------
# dropin_compare.py : a speed grade's layout against the released one
# -----------------------------------------------------------------------------

# A grade drops into the cluster's floorplan only if it keeps the released
# die, the places and orientations of its macros (the tiles and SRAMs at the
# top), its pins and its power grid. This compares those sections of two
# DEF files and lists every difference. Standard cells, signal nets and
# wires are the grade's own and are not compared. Exit 1 on any difference
# or on a section that is missing or unread.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("released", help="DEF of the released layout")
parser.add_argument("grade", help="DEF of the grade's layout")
parser.add_argument("--macros", help="regular expression of the macro masters; a level without macros has none")
parser.add_argument("--report", required=True)
args = parser.parse_args()

failures = []


def section(text, name, path):
    """The statements of one DEF section, as text between its header and END."""
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        failures.append(f"{path}: no {name} section")
        return int(0), ""
    return int(match.group(1)), match.group(2)


def read(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        failures.append(f"{path}: {error.strerror}")
        return None
    facts = {}
    die = re.search(r"^DIEAREA (.*) ;$", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M)
    if not die or not units:
        failures.append(f"{path}: no DIEAREA or UNITS")
    facts["die"] = (units.group(1) if units else None, die.group(1) if die else None)

    count, body = section(text, "COMPONENTS", path)
    macros = {}
    components = 0
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        components += 1
        match = re.match(r"- (\S+) (\S+)(.*)$", statement)
        if not match:
            failures.append(f"{path}: component statement not understood: {statement[:80]}")
            continue
        name, master, rest = match.groups()
        if args.macros and re.fullmatch(args.macros, master):
            place = re.search(r"\+ (FIXED|PLACED|FIRM) (\( -?\d+ -?\d+ \) \S+)", rest)
            macros[name] = (master, place.group(2) if place else "unplaced")
    if components != count:
        failures.append(f"{path}: COMPONENTS declares {count}, {components} read")
    facts["macros"] = macros

    count, body = section(text, "PINS", path)
    pins = {}
    for statement in body.split(";\n"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"- (\S+) \+ NET (\S+) (.*)$", statement)
        if not match:
            failures.append(f"{path}: pin statement not understood: {statement[:80]}")
            continue
        pins[match.group(1)] = match.group(3).rstrip(" ;")
    if len(pins) != count:
        failures.append(f"{path}: PINS declares {count}, {len(pins)} read")
    facts["pins"] = pins

    count, body = section(text, "SPECIALNETS", path)
    nets = {}
    for statement in re.split(r";\n", body):
        lines = statement.strip().splitlines()
        if not lines:
            continue
        match = re.match(r"- (\S+) ", lines[0].strip())
        if not match:
            failures.append(f"{path}: special net statement not understood: {lines[0][:80]}")
            continue
        shapes = [" ".join(line.split()).removeprefix("+ ROUTED ").removeprefix("NEW ") for line in lines[1:]]
        nets[match.group(1)] = sorted(shape for shape in shapes if shape and not shape.startswith("+ USE"))
    if len(nets) != count:
        failures.append(f"{path}: SPECIALNETS declares {count}, {len(nets)} read")
    facts["grid"] = nets
    return facts


released = read(args.released)
grade = read(args.grade)
lines = []
if released and grade:
    if released["die"] != grade["die"]:
        failures.append(f"die {grade['die']} is not the released {released['die']}")
    lines.append(f"die          {released['die'][1]}")

    names = sorted(set(released["macros"]) | set(grade["macros"]))
    moved = [name for name in names if released["macros"].get(name) != grade["macros"].get(name)]
    for name in moved:
        failures.append(f"macro {name}: {grade['macros'].get(name, 'missing')} is not the released "
                        f"{released['macros'].get(name, 'missing')}")
    lines.append(f"macros       {len(released['macros'])} released, {len(grade['macros'])} in the grade, "
                 f"{len(moved)} differ")
    if args.macros and not released["macros"]:
        failures.append("the released layout has no macro of the given masters")

    names = sorted(set(released["pins"]) | set(grade["pins"]))
    changed = [name for name in names if released["pins"].get(name) != grade["pins"].get(name)]
    for name in changed[:20]:
        failures.append(f"pin {name}: {grade['pins'].get(name, 'missing')[:100]} is not the released "
                        f"{released['pins'].get(name, 'missing')[:100]}")
    lines.append(f"pins         {len(released['pins'])} released, {len(grade['pins'])} in the grade, "
                 f"{len(changed)} differ")

    for net in sorted(set(released["grid"]) | set(grade["grid"])):
        ours = grade["grid"].get(net)
        theirs = released["grid"].get(net)
        if ours is None or theirs is None:
            failures.append(f"supply net {net} is missing from the {'grade' if ours is None else 'release'}")
            continue
        extra = len(set(ours) - set(theirs))
        missing = len(set(theirs) - set(ours))
        if extra or missing or len(ours) != len(theirs):
            failures.append(f"supply net {net}: {extra} shapes added, {missing} taken away")
        lines.append(f"grid {net:7s} {len(theirs)} released shapes and vias, {len(ours)} in the grade")

with open(args.report, "w") as handle:
    handle.write(f"released {args.released}\ngrade    {args.grade}\n")
    for line in lines:
        handle.write(line + "\n")
    for failure in failures:
        handle.write(f"FAIL {failure}\n")
    handle.write(f"{len(failures)} failures\n")
with open(args.report) as handle:
    sys.stdout.write(handle.read())
sys.exit(1 if failures else 0)
