#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# path_compare.py : tile paths compared across three timing runs
# -----------------------------------------------------------------------------

import argparse
import re
import sys

ROW = re.compile(r"^\s*(?:(\d+)\s+)?(?:([\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
TERM = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time|library hold time)\s*$")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def fail(text):
    sys.exit(f"path_compare.py: {text}")


def parse_paths(text, scale):
    """Every path of an OpenSTA report as its start, end, stages and terms,
    with times in ps (scale 1000 for a report in ns)."""
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = block.split()[1]
        end_match = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack_match = next((SLACK.match(line) for line in block.splitlines() if SLACK.match(line)), None)
        if not end_match or not slack_match:
            fail(f"a path from {start} has no endpoint or slack")
        stages, terms, side = [], {}, "launch"
        for line in block.splitlines():
            if "data arrival time" in line:
                side = "capture"
            row = ROW.match(line)
            if row:
                stages.append({"side": side, "pin": row.group(7), "cell": row.group(8),
                               "cap": float(row.group(2)) if row.group(2) else None,
                               "slew": float(row.group(3)) * scale, "delay": float(row.group(4)) * scale,
                               "time": float(row.group(5)) * scale})
                continue
            term = TERM.match(line)
            if term:
                terms[term.group(3)] = float(term.group(1)) * scale
        kinds = re.findall(r"^(?:Startpoint|Endpoint): \S+\s*\n?\s*\(([^)]*)\)", block, re.M)
        registers = len(kinds) == 2 and all("flip-flop" in kind for kind in kinds)
        paths.append({"start": start, "end": end_match.group(1), "stages": stages, "terms": terms,
                      "slack": float(slack_match.group(1)) * scale, "registers": registers})
    return paths


def strip(name, prefix):
    return name[len(prefix):] if prefix and name.startswith(prefix) else name


def command_paths(args):
    # A path from or to a tile port starts or ends on the top's registers in
    # the flat design, so only paths between two tile registers are compared.
    lines = []
    for check, report in (("setup", args.setup), ("hold", args.hold)):
        found = parse_paths(open(report).read(), 1000.0)
        chosen = [path for path in found if path["registers"]][:args.count]
        if not chosen:
            fail(f"{report} has no path between two registers")
        for path in found[:found.index(chosen[-1]) + 1]:
            if not path["registers"]:
                print(f"path_compare.py: {check} path {path['start']} -> {path['end']} leaves out, it starts or ends at a port")
        for path in chosen:
            data_pin = [stage for stage in path["stages"] if stage["side"] == "launch"][-1]["pin"]
            lines.append(f"{check} {{{path['start']}}} {{{data_pin}}}")
    open(args.out, "w").write("\n".join(lines) + "\n")


def command_compare(args):
    signoff = {(path["start"], path["end"]): path for path in parse_paths(open(args.signoff).read(), 1000.0)
               if path["registers"]}
    alone = {(path["start"], path["end"]): path for path in parse_paths(open(args.alone).read(), 1.0)}
    flat = {}
    for path in parse_paths(open(args.flat).read(), 1.0):
        match = re.match(r"(g_tile\[\d\]\.u_tile/)", path["start"])
        if not match:
            fail(f"flat path from {path['start']} is not inside a tile")
        prefix = match.group(1)
        key = (strip(path["start"], prefix), strip(path["end"], prefix))
        flat.setdefault(key, []).append((prefix, path))
    if not signoff:
        fail(f"{args.signoff}: no path between two registers")
    lines = [f"{args.check} at {args.corner}: tile paths of sign-off's report, timed alone with the flat settings "
             f"and in each of the flat design's tile instances", "",
             f"{'signoff':>8} {'alone':>8} {'flat min':>8} {'flat max':>8} {'stage':>6} {'clock':>6}  path"]
    worst_stage = worst_clock = 0.0
    failures = []
    for key, reference in signoff.items():
        if key not in alone:
            fail(f"no path {key[0]} -> {key[1]} in the tile alone")
        if len(flat.get(key, [])) != 8:
            fail(f"{len(flat.get(key, []))} flat copies of {key[0]} -> {key[1]}, not 8")
        mine = alone[key]
        # Every launch stage alone against sign-off: the same cell, and the
        # same time from one pin of the path to the next. Sign-off's report
        # has no input pins, so a stage runs from one output pin to the next.
        launch = {stage["pin"]: stage for stage in mine["stages"] if stage["side"] == "launch"}
        stage_gap, previous, detour = 0.0, None, None
        # The clock port's row is left out: sign-off's report counts the wire
        # behind the port into it, and the other reports into the next row.
        for stage in (stage for stage in reference["stages"] if stage["side"] == "launch" and stage["cell"] != "in"):
            twin = launch.get(stage["pin"])
            # A slower net can turn the worst path between the same registers
            # onto another edge and route, so a missing pin fails that path
            # only. Another cell on the same pin means another netlist.
            if twin is None:
                detour = stage["pin"]
                break
            if twin["cell"] != stage["cell"]:
                fail(f"{stage['pin']} is {twin['cell']} in the tile alone, {stage['cell']} at sign-off")
            if previous is not None:
                step = (twin["time"] - previous[1]["time"]) - (stage["time"] - previous[0]["time"])
                stage_gap = max(stage_gap, abs(step))
            previous = (stage, twin)
        clock_gap = max(abs(mine["terms"].get(name, 0.0) - reference["terms"].get(name, 0.0))
                        for name in set(mine["terms"]) | set(reference["terms"]))
        worst_clock = max(worst_clock, clock_gap)
        if detour is None:
            worst_stage = max(worst_stage, stage_gap)
            stage_text, stage_column = f"{stage_gap:.1f}", f"{stage_gap:6.1f}"
        else:
            stage_text, stage_column = f"another route alone, not through {detour}", f"{'route':>6}"
        copies = [path["slack"] for _, path in flat[key]]
        gaps = [abs(mine["slack"] - reference["slack"])] + [abs(copy - reference["slack"]) for copy in copies]
        if detour is not None or max(gaps + [stage_gap, clock_gap]) > args.margin:
            failures.append(f"FAIL {key[0]} -> {key[1]}: slack {reference['slack']:.1f} ps at sign-off, "
                            f"{mine['slack']:.1f} alone, {min(copies):.1f} to {max(copies):.1f} flat, "
                            f"stage {stage_text}, clock {clock_gap:.1f}")
        lines.append(f"{reference['slack']:8.1f} {mine['slack']:8.1f} {min(copies):8.1f} {max(copies):8.1f} "
                     f"{stage_column} {clock_gap:6.1f}  {key[0]} -> {key[1]}")
    lines += ["", "signoff, alone, flat: slack in ps. stage: largest difference of one launch stage (clock and data), "
              "clock: largest difference of uncertainty, pessimism removal and the library check, "
              "both alone against sign-off. route: the path alone leaves sign-off's route.",
              f"largest stage difference {worst_stage:.1f} ps, "
              f"largest clock term difference {worst_clock:.1f} ps, allowed {args.margin:.1f} ps", ""]
    lines += failures + [f"{len(failures)} failures", ""]
    open(args.report, "w").write("\n".join(lines))
    print("\n".join(lines))
    if failures:
        sys.exit(1)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
paths = commands.add_parser("paths")
paths.add_argument("--setup", required=True)
paths.add_argument("--hold", required=True)
paths.add_argument("--count", type=int, default=5)
paths.add_argument("--out", required=True)
paths.set_defaults(run=command_paths)
compare = commands.add_parser("compare")
compare.add_argument("--check", required=True)
compare.add_argument("--corner", required=True)
compare.add_argument("--signoff", required=True)
compare.add_argument("--alone", required=True)
compare.add_argument("--flat", required=True)
compare.add_argument("--margin", type=float, required=True)
compare.add_argument("--report", required=True)
compare.set_defaults(run=command_compare)
options = parser.parse_args()
options.run(options)
