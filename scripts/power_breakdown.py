# -----------------------------------------------------------------------------
# power_breakdown.py : sign-off power by cell class, unit and Vt
# -----------------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import sys
import tomllib

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "placed_cells", "cell_area_um2"]

# Sums must meet the sign-off figures within this share
TOLERANCE = 0.001

KIT_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
            "asap7sc7p5t_28_R_1x_220121a.lef"]
FLAVOURS = ["L", "SL", "R"]

# -----------------------------------------------------------------------------
# Names
# -----------------------------------------------------------------------------

master_pattern = re.compile(r"^(?P<base>[A-Za-z0-9]+)_ASAP7_75t_(?P<flavour>L|SL|R)$")
drive_pattern = re.compile(r"x(p\d+|\d+(?:p\d+)?)[A-Za-z]*$")

# Cells made by the layout carry the name of the step that made them. The
# input and output buffers of a port may also carry its name
# (input_reg_wdata_16_164710).
HOLD_NAMES = re.compile(r"^hold\d+$")
REPAIR_PREFIXES = ["load_slew", "max_length", "rebuffer", "split", "wire", "clone", "remap",
                   "input", "output"]
REPAIR_NAMES = re.compile(r"^(%s)(\d+|_\w+_\d+)$" % "|".join(REPAIR_PREFIXES))
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clk_trunk_|clkinv)")
ECO_NAMES = re.compile(r"^(_\d+__)?eco\d+$")
UNNAMED = re.compile(r"^_\d+_$")
REGISTER_NAMES = re.compile(r"\$_(S?DFF|ALDFF|DLATCH)")

CLASSES = [
    ("clock", "Clock tree buffers and inverters"),
    ("gate", "Clock gates (ICG)"),
    ("flop_x1", "Flops SDFHx1"),
    ("flop_strong", "Flops SDFHx2, x3, x4"),
    ("flop_other", "Other flops and latches"),
    ("hold", "Hold cells"),
    ("delay", "Delay cells not named hold"),
    ("repair", "Repair buffers and inverters"),
    ("spare", "Spare cells"),
    ("tie", "Tie cells"),
] + [(f"logic_{flavour}_{size}", f"Logic {flavour}, {label}")
     for flavour in FLAVOURS for size, label in (("small", "x1 and xp"), ("large", "x2 and up"))] + [
    ("physical", "Fillers and taps"),
]
MACRO_CLASSES = [
    ("tile", "Tiles at their own run"),
    ("sram", "SRAMs, Liberty"),
    ("sram_stated", "SRAMs, stated in the limits"),
]


class Failure(Exception):
    pass


def flavour_of(master):
    match = master_pattern.match(master)
    return match.group("flavour") if match else None


def small_drive(master):
    match = master_pattern.match(master)
    drive = drive_pattern.search(match.group("base")) if match else None
    if not drive:
        raise Failure(f"no drive in master {master}")
    return drive.group(1).startswith("p") or drive.group(1) == "1"


def is_buffer(master):
    return re.match(r"^(BUF|INV|CKINV)", master) is not None


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        power = report["checks"]["power"]
        figures = report["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no power check ({error})")
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Failure(f"{path}: figure {name} missing")
        values[name] = float(value)
    items = {item.get("name"): item.get("text", "") for item in power.get("items", [])}
    if "total" not in items:
        raise Failure(f"{path}: power item total missing")
    return report, values, items, power.get("notes", [])


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    rows = []
    seen = set()
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}: header {header} is not {HEADER}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                powers = [float(field) for field in fields[2:]]
                if not all(math.isfinite(power) for power in powers):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: line does not parse: {line.rstrip()[:120]}")
            internal, switching, leakage, total = powers
            # A row whose parts miss its total is damaged, however small.
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
                raise Failure(f"{path}:{number}: total of {fields[0]} is not internal + switching + leakage")
            if fields[0] in seen:
                raise Failure(f"{path}:{number}: instance {fields[0]} listed twice")
            seen.add(fields[0])
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        raise Failure(f"{path}: no instance")
    return rows


def lef_sizes(path, sizes, rename=None):
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    master = None
    with handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = rename or words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = float(words[1]) * float(words[3])
                master = None


def read_areas(folder, masters):
    sizes = {}
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    for name in KIT_LEFS:
        lef_sizes(os.path.join(kit, name), sizes)

    # Each macro's view of the run is a LEF whose macro is named signoff_view.
    for master in masters:
        if master not in sizes:
            view = os.path.join(folder, "macros", master, "signoff_view.lef")
            if os.path.exists(view):
                lef_sizes(view, sizes, rename=master)
    return sizes


def clock_ports(folder):
    path = os.path.join(folder, "power", "mode.sdc")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    ports = []
    for match in re.finditer(r"create_clock\b[^\n]*\[get_ports\s+\{?([^}\]]+)\}?\s*\]", text):
        ports += match.group(1).split()
    if not ports:
        raise Failure(f"{path}: no clock on a port")
    return ports


def clock_buffers(folder):
    """Buffers and inverters whose output net is a clock net"""
    path = os.path.join(folder, "layout", "final.v")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")

    # Buffers, inverters and clock gates by the net on their input
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    loads = {}
    for text_statement in text.split(";"):
        match = statement.match(text_statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        master = match.group(1)
        if master.startswith("ICG"):
            source, sink = "CLK", "GCLK"
        elif is_buffer(master):
            source, sink = "A", "Y"
        else:
            continue
        nets = {name: net.strip().lstrip("\\") for name, net in pin.findall(match.group(3))}
        if source in nets and sink in nets:
            loads.setdefault(nets[source], []).append((match.group(2).lstrip("\\"), master, nets[sink]))
    if not loads:
        raise Failure(f"{path}: no buffer read")

    # Nets reached from the clock ports through buffers and clock gates
    found = set()
    reached = set()
    pending = clock_ports(folder)
    while pending:
        net = pending.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, master, output in loads.get(net, []):
            if is_buffer(master):
                found.add(name)
            pending.append(output)
    return found


def read_limits(path):
    if not path:
        return {}
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"{path}: {error}")
    return limits.get("power", {}).get("macro_mw", {})


# -----------------------------------------------------------------------------
# Classes and units
# -----------------------------------------------------------------------------

def cell_class(name, master, clocked):
    flavour = flavour_of(master)
    if flavour is None:
        return None
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "physical"
    if name.startswith("spare_"):
        return "spare"
    if is_buffer(master) and (CLOCK_NAMES.match(name) or name in clocked):
        return "clock"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("SDFH"):
        return "flop_x1" if master.startswith("SDFHx1_") else "flop_strong"
    if re.match(r"^(SDFL|DFF|ASYNC_DFF|DHL|DLL)", master):
        return "flop_other"
    if HOLD_NAMES.match(name):
        return "hold"
    if master.startswith("HB"):
        return "delay"
    if master.startswith("TIE"):
        return "tie"
    if is_buffer(master) and REPAIR_NAMES.match(name):
        return "repair"
    return f"logic_{flavour}_{'small' if small_drive(master) else 'large'}"


INSERTED_UNITS = {"clock": "clock tree", "hold": "hold cells", "delay": "delay cells", "repair": "repair buffers",
                  "tie": "tie cells"}


def unit_of(name, kind):
    if kind == "physical":
        return "fillers and taps"
    if kind == "spare":
        return "spare cells"
    if CLOCK_NAMES.match(name) or HOLD_NAMES.match(name) or REPAIR_NAMES.match(name):
        return f"inserted by the layout, {INSERTED_UNITS.get(kind, 'logic')}"
    if ECO_NAMES.match(name):
        return "added by the netlist ECO"
    if UNNAMED.match(name):
        return "unnamed logic"
    if "." in name:
        return name.split(".", 1)[0]
    if REGISTER_NAMES.search(name):
        return "top-level registers"
    return name


# -----------------------------------------------------------------------------
# One sign-off folder
# -----------------------------------------------------------------------------

def zero():
    return {"cells": 0, "area_um2": 0.0, "internal_mw": 0.0, "switching_mw": 0.0, "leakage_mw": 0.0,
            "total_mw": 0.0}


def add(entry, area, internal, switching, leakage, total, cells=1):
    entry["cells"] += cells
    entry["area_um2"] += area
    entry["internal_mw"] += internal
    entry["switching_mw"] += switching
    entry["leakage_mw"] += leakage
    entry["total_mw"] += total


def close(value, reference, tolerance=TOLERANCE):
    return abs(value - reference) <= tolerance * max(abs(reference), 1e-9)


def analyse(folder, limits_path, tile_runs):
    report, figures, items, notes = read_report(folder)
    rows = read_instances(folder)
    masters = {row[1] for row in rows}
    areas = read_areas(folder, masters)
    clocked = clock_buffers(folder)
    failures = []

    # Macros and how the run counts them
    tile_power = {}
    stated_masters = []
    for note in notes:
        match = re.search(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
        if match:
            tile_power[match.group(1)] = float(match.group(2))
        match = re.search(r"the power of (.+) is only what Liberty and power\.macro_mw state", note)
        if match:
            stated_masters += [master.strip() for master in match.group(1).split(",")]
    macro_masters = {master for master in masters
                     if os.path.isdir(os.path.join(folder, "macros", master)) or master in tile_power}
    stated = read_limits(limits_path) if stated_masters else {}
    for master in stated_masters:
        if master in masters and master not in stated:
            raise Failure(f"{folder}: no stated power for {master} (power.macro_mw of the limits)")

    # The note rounds a tile's power to 1 uW. Where the tile's own run is
    # among the folders, its exact power and its parts are taken instead.
    tile_source = {}
    for master, power in tile_power.items():
        run = tile_runs.get((master, round(power, 3)))
        if run:
            tile_power[master] = run["power_mw"]
            tile_source[master] = run["name"]
    classes = {key: zero() for key, _ in CLASSES + MACRO_CLASSES}
    units = {}
    flavours = {scope: {flavour: zero() for flavour in FLAVOURS} for scope in ("all", "logic")}
    unclassed = {}
    table = zero()
    clocked_by_net = 0
    spare_flops = zero()
    for name, master, internal, switching, leakage, total in rows:
        powers = [1e3 * internal, 1e3 * switching, 1e3 * leakage, 1e3 * total]
        area = areas.get(master, 0.0)
        add(table, area, *powers)
        if master in macro_masters:
            kind = "tile" if master in tile_power else "sram"
            add(classes[kind], area, *powers)
            unit = unit_of(name, kind)
            add(units.setdefault(unit, zero()), area, *powers)
            if kind == "tile":
                add(classes[kind], 0.0, 0.0, 0.0, 0.0, tile_power[master], cells=0)
                add(units[unit], 0.0, 0.0, 0.0, 0.0, tile_power[master], cells=0)
            elif master in stated_masters:
                add(classes["sram_stated"], 0.0, 0.0, 0.0, 0.0, stated[master], cells=0)
                add(units[unit], 0.0, 0.0, 0.0, 0.0, stated[master], cells=0)
            continue
        kind = cell_class(name, master, clocked)
        if kind is None:
            unclassed[master] = unclassed.get(master, 0) + 1
            continue
        if kind == "clock" and not CLOCK_NAMES.match(name):
            clocked_by_net += 1
        add(classes[kind], area, *powers)
        add(units.setdefault(unit_of(name, kind), zero()), area, *powers)
        if kind == "spare" and re.match(r"^(SDF|DFF|DHL|DLL)", master):
            add(spare_flops, area, *powers)
        if kind != "physical":
            flavour = flavour_of(master)
            add(flavours["all"][flavour], area, *powers)
            if kind.startswith("logic_"):
                add(flavours["logic"][flavour], area, *powers)
    if classes["sram_stated"]["total_mw"]:
        for part in ("internal", "switching", "leakage"):
            classes["sram_stated"][f"{part}_mw"] = None
    for master, count in sorted(unclassed.items()):
        failures.append(f"{folder}: master {master} ({count} cells) is in no class")
    for master in sorted(masters - set(areas) - set(unclassed)):
        failures.append(f"{folder}: no LEF size for {master}")

    for master, power in tile_power.items():
        run = tile_runs.get((master, round(power, 3)))
        count = sum(1 for row in rows if row[1] == master)
        for part in ("internal", "switching", "leakage"):
            classes["tile"][f"{part}_mw"] = count * run[f"{part}_power_mw"] if run else None

    own_keys = [key for key, _ in CLASSES]
    own = zero()
    for key in own_keys:
        add(own, *[classes[key][field] for field in ("area_um2", "internal_mw", "switching_mw", "leakage_mw",
                                                     "total_mw")], cells=classes[key]["cells"])
    macro_total = sum(classes[key]["total_mw"] for key, _ in MACRO_CLASSES)
    level_total = own["total_mw"] + macro_total

    # Reconciliation with the report
    checks = []

    def check(label, value, reference, tolerance=TOLERANCE):
        verdict = close(value, reference, tolerance)
        checks.append((label, value, reference, verdict))
        if not verdict:
            digits = 0 if tolerance == 0 else 4
            failures.append(f"{folder}: {label} {value:.{digits}f} against {reference:.{digits}f} of the report")

    check("classes added up, mW", level_total, figures["power_mw"])
    check("own cells, mW", own["total_mw"], figures["power_mw"] - figures["macro_power_mw"])
    check("macros, mW", macro_total, figures["macro_power_mw"])
    check("internal of the table, mW", table["internal_mw"], figures["internal_power_mw"])
    check("switching of the table, mW", table["switching_mw"], figures["switching_power_mw"])
    check("leakage of the table, mW", table["leakage_mw"], figures["leakage_power_mw"])
    clock = classes["clock"]["total_mw"] + classes["gate"]["total_mw"]
    sequential = sum(classes[key]["total_mw"] for key in ("flop_x1", "flop_strong", "flop_other")) \
        + spare_flops["total_mw"]
    check("clock tree and gates, mW", clock, figures["clock_power_mw"])
    check("flops and spare flops, mW", sequential, figures["sequential_power_mw"])
    placed = table["cells"] - classes["physical"]["cells"] - sum(classes[key]["cells"] for key, _ in MACRO_CLASSES)
    placed_area = table["area_um2"] - classes["physical"]["area_um2"] \
        - sum(classes[key]["area_um2"] for key, _ in MACRO_CLASSES)
    # A dropped row of a small cell moves the power by far less than the
    # tolerance, so the count must be exact and the area nearly so.
    check("placed cells", placed, figures["placed_cells"], 0)
    check("placed cell area, um2", placed_area, figures["cell_area_um2"], 1e-6)

    run_text = items["total"]
    return {
        "folder": folder,
        "name": report.get("name", os.path.basename(folder)),
        "level": report.get("top", ""),
        "run": run_text,
        "notes": notes,
        "figures": figures,
        "classes": classes,
        "own": own,
        "level_total_mw": level_total,
        "units": units,
        "flavours": flavours,
        "checks": checks,
        "clocked_by_net": clocked_by_net,
        "tile_power": tile_power,
        "tile_source": tile_source,
        "from_table": {"internal_power_mw": table["internal_mw"], "switching_power_mw": table["switching_mw"],
                       "leakage_power_mw": table["leakage_mw"], "clock_power_mw": clock,
                       "sequential_power_mw": sequential,
                       "combinational_power_mw": own["total_mw"] - clock - sequential,
                       "macro_power_mw": macro_total, "power_mw": level_total},
        "stated": {master: stated[master] for master in stated_masters if master in masters},
    }, failures


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def number(value, digits=4):
    return "" if value is None else f"{value:.{digits}f}"


def share(value, whole):
    return f"{100 * value / whole:.1f}" if whole else ""


def class_rows(result):
    own_total = result["own"]["total_mw"]
    rows = []
    for key, label in CLASSES + MACRO_CLASSES:
        entry = result["classes"][key]
        if entry["cells"] == 0 and entry["total_mw"] == 0 and key.startswith(("logic_", "sram", "tile")):
            continue
        own = key in dict(CLASSES)
        rows.append([label, str(entry["cells"]) if own or entry["cells"] else "", number(entry["area_um2"], 2),
                     number(entry["internal_mw"]), number(entry["switching_mw"]), number(entry["leakage_mw"]),
                     number(entry["total_mw"]), share(entry["total_mw"], own_total) if own else ""])
    entry = result["own"]
    rows.append(["Own cells", str(entry["cells"]), number(entry["area_um2"], 2), number(entry["internal_mw"]),
                 number(entry["switching_mw"]), number(entry["leakage_mw"]), number(entry["total_mw"]), "100.0"])
    rows.append(["Level", "", "", "", "", "", number(result["level_total_mw"]), ""])
    return rows


CLASS_HEADER = ["Class", "Cells", "Area (um2)", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
                "Share of own (%)"]


def unit_rows(result):
    level_total = result["level_total_mw"]
    rows = []
    for unit, entry in sorted(result["units"].items(), key=lambda item: -item[1]["total_mw"]):
        rows.append([unit, str(entry["cells"]), number(entry["area_um2"], 2), number(entry["internal_mw"]),
                     number(entry["switching_mw"]), number(entry["leakage_mw"]), number(entry["total_mw"]),
                     share(entry["total_mw"], level_total)])
    return rows


UNIT_HEADER = ["Unit", "Cells", "Area (um2)", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
               "Share of level (%)"]


def flavour_rows(result, scope):
    entries = result["flavours"][scope]
    cells = sum(entry["cells"] for entry in entries.values())
    area = sum(entry["area_um2"] for entry in entries.values())
    leakage = sum(entry["leakage_mw"] for entry in entries.values())
    rows = []
    for flavour in FLAVOURS:
        entry = entries[flavour]
        rows.append([flavour, str(entry["cells"]), share(entry["cells"], cells), number(entry["area_um2"], 2),
                     share(entry["area_um2"], area), number(entry["leakage_mw"]), share(entry["leakage_mw"], leakage),
                     number(entry["total_mw"])])
    rows.append(["All", str(cells), "100.0", number(area, 2), "100.0", number(leakage), "100.0",
                 number(sum(entry["total_mw"] for entry in entries.values()))])
    return rows


FLAVOUR_HEADER = ["Vt", "Cells", "Cells (%)", "Area (um2)", "Area (%)", "Leakage (mW)", "Leakage (%)",
                  "Total (mW)"]


FIGURE_LABELS = [("internal_power_mw", "Internal"), ("switching_power_mw", "Switching"),
                 ("leakage_power_mw", "Leakage"), ("clock_power_mw", "Clock"),
                 ("sequential_power_mw", "Sequential"), ("combinational_power_mw", "Combinational"),
                 ("macro_power_mw", "Macro"), ("power_mw", "Total")]
FIGURE_HEADER = ["Figure", "Report (mW)", "Classes (mW)"]


def figure_rows(result):
    figures = result["figures"]
    rows = [[label, number(figures[key]), number(result["from_table"][key])] for key, label in FIGURE_LABELS]
    rows.append(["Own cells (total less macro)", number(figures["power_mw"] - figures["macro_power_mw"]),
                 number(result["own"]["total_mw"])])
    return rows


def comparison_rows(results):
    rows = []
    for key, label in CLASSES + MACRO_CLASSES:
        values = [result["classes"][key]["total_mw"] for result in results]
        if not any(values):
            continue
        rows.append([label] + [number(value) for value in values])
    rows.append(["Own cells"] + [number(result["own"]["total_mw"]) for result in results])
    rows.append(["Level"] + [number(result["level_total_mw"]) for result in results])
    return rows


def difference_rows(old, new):
    rows = []
    pairs = [(label, old["classes"][key]["total_mw"], new["classes"][key]["total_mw"])
             for key, label in CLASSES + MACRO_CLASSES]
    pairs += [("Own cells", old["own"]["total_mw"], new["own"]["total_mw"]),
              ("Level", old["level_total_mw"], new["level_total_mw"])]
    for label, before, after in pairs:
        if not before and not after:
            continue
        percent = f"{100 * (after - before) / before:+.1f}" if before else ""
        rows.append([label, number(before), number(after), f"{after - before:+.4f}", percent])
    return rows


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def text_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(cell).rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    return lines


# -----------------------------------------------------------------------------
# Documents
# -----------------------------------------------------------------------------

def describe(result):
    lines = [f"The sign-off power of {result['name']} is {result['run']}."]
    if result["tile_power"]:
        tiles = ", ".join(f"{master} at {power:.4f} mW"
                          + (f" of {result['tile_source'][master]}" if master in result["tile_source"] else "")
                          for master, power in result["tile_power"].items())
        lines.append(f"Each tile instance is counted at the power of its own run ({tiles}), "
                     "which the instance table of the top lists at zero.")
    if result["stated"]:
        stated = ", ".join(f"{master} {power} mW" for master, power in result["stated"].items())
        lines.append(f"Each SRAM adds its Liberty power, which the table holds, to the power stated for it "
                     f"in the limits ({stated} an instance), which the table does not hold.")
    return lines


def rst_document(results, pairs, sources):
    lines = [f".. Generated by scripts/power_breakdown.py from {', '.join(sources)}.", ""]
    for result in results:
        name = result["name"]
        title = f"Power of {name}"
        lines += [title, "=" * len(title), ""]
        lines += [" ".join(describe(result)), ""]
        lines += ["The sign-off figures of the run are listed below beside the same sums of the classes. "
                  "Internal, switching and leakage cover the instance table alone, without the tiles and "
                  "the stated SRAM power.", ""]
        lines += list_table(f"Sign-off power figures, {name}", FIGURE_HEADER, figure_rows(result))
        by_net = (f"{result['clocked_by_net']} more buffers and inverters drive a clock net"
                  if result["clocked_by_net"] else "no other buffer or inverter drives a clock net")
        lines += [f"The own cells are every standard cell of the level, and the shares are taken of their "
                  f"{result['own']['total_mw']:.4f} mW. The clock tree cells are those named ``clkbuf_*``, "
                  f"``clkload*``, ``clk_trunk_*`` and ``clkinv*``, and {by_net} in the netlist. Hold cells "
                  f"are named ``hold*``, delay cells are the other HB cells and spare cells are named "
                  f"``spare_*``. The repair cells are the buffers and inverters named "
                  f"{', '.join(f'``{prefix}*``' for prefix in REPAIR_PREFIXES)}.", ""]
        lines += list_table(f"Power by cell class, {name}", CLASS_HEADER, class_rows(result))
        lines += ["The units are the first level of the hierarchy. Cells made by the layout are listed "
                  "by their class.", ""]
        lines += list_table(f"Power by unit, {name}", UNIT_HEADER, unit_rows(result))
        lines += ["The Vt mix leaves fillers and taps out.", ""]
        lines += list_table(f"Vt mix of the standard cells, {name}", FLAVOUR_HEADER, flavour_rows(result, "all"))
        lines += list_table(f"Vt mix of the logic cells, {name}", FLAVOUR_HEADER, flavour_rows(result, "logic"))
        lines += ["The sums are checked against the report as follows.", ""]
        lines += list_table(f"Reconciliation, {name}", ["Sum", "Table", "Report", "Verdict"],
                            [[label, number(value), number(reference), "PASS" if ok else "FAIL"]
                             for label, value, reference, ok in result["checks"]])
    if len(results) > 1:
        lines += ["Comparison", "==========", "", "The runs are set side by side by class below.", ""]
        lines += list_table("Total power by class (mW)", ["Class"] + [result["name"] for result in results],
                            comparison_rows(results))
        for old, new in pairs:
            lines += [f"The change from {old['name']} to {new['name']} is listed below.", ""]
            lines += list_table(f"Change from {old['name']} to {new['name']}",
                                ["Class", f"{old['name']} (mW)", f"{new['name']} (mW)", "Difference (mW)",
                                 "Difference (%)"], difference_rows(old, new))
    return "\n".join(lines)


def summary(result, full=False):
    lines = [f"{result['name']}: {result['run']}"] + [f"  note: {note}" for note in result["notes"]]
    lines += text_table(FIGURE_HEADER, figure_rows(result)) + [""]
    lines += text_table(CLASS_HEADER, class_rows(result)) + [""]
    if full:
        lines += text_table(UNIT_HEADER, unit_rows(result)) + [""]
        lines += text_table(FLAVOUR_HEADER, flavour_rows(result, "all")) + [""]
        lines += text_table(FLAVOUR_HEADER, flavour_rows(result, "logic")) + [""]
    for label, value, reference, ok in result["checks"]:
        lines.append(f"{label:28s} {value:14.4f} {reference:14.4f} {'PASS' if ok else 'FAIL'}")
    return "\n".join(lines) + "\n"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("folders", nargs="*", help="sign-off output folders")
parser.add_argument("--compare", action="append", default=[], metavar="OLD:NEW", help="pair of folders")
parser.add_argument("--limits", help="limits file with the stated SRAM power (power.macro_mw)")
parser.add_argument("--rst", help="reStructuredText tables")
parser.add_argument("--json", help="classes, units and checks as JSON")
parser.add_argument("--text-dir", help="folder for a full text summary of each run")
args = parser.parse_args()

folders = list(args.folders)
pairs = []
for pair in args.compare:
    if pair.count(":") != 1:
        print(f"FAIL comparison {pair} is not OLD:NEW")
        sys.exit(1)
    old, new = pair.split(":")
    pairs.append((old, new))
    folders += [folder for folder in (old, new) if folder not in folders]
if not folders:
    print("FAIL no sign-off folder given")
    sys.exit(1)

# Tile runs first, so that a top can split its tiles' power into parts
def tile_first(folder):
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            return 0 if json.load(handle)["figures"]["macro_power_mw"] == 0 else 1
    except (OSError, ValueError, KeyError, TypeError):
        return 0

failures = []
results = {}
tile_runs = {}
for folder in sorted(folders, key=tile_first):
    try:
        result, problems = analyse(folder, args.limits, tile_runs)
    except Failure as error:
        failures.append(str(error))
        continue
    failures += problems
    results[folder] = result
    if not result["figures"]["macro_power_mw"]:
        tile_runs[(result["level"], round(result["figures"]["power_mw"], 3))] = dict(result["figures"],
                                                                                    name=result["name"])

ordered = [results[folder] for folder in folders if folder in results]
for result in ordered:
    print(summary(result))

if not failures:
    if args.text_dir:
        os.makedirs(args.text_dir, exist_ok=True)
        for result in ordered:
            with open(os.path.join(args.text_dir, f"{result['name']}.txt"), "w") as handle:
                handle.write(summary(result, full=True))
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(rst_document(ordered, [(results[old], results[new]) for old, new in pairs], folders))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(ordered, handle, indent=1)
    for old, new in pairs:
        print(f"{results[old]['name']} to {results[new]['name']}")
        print("\n".join(text_table(["Class", "Old (mW)", "New (mW)", "Difference (mW)", "Difference (%)"],
                                   difference_rows(results[old], results[new]))))

for failure in failures:
    print(f"FAIL {failure}")
print(f"power breakdown: {'FAIL' if failures else 'PASS'}, {len(ordered)} of {len(folders)} runs read")
sys.exit(1 if failures else 0)
