# -----------------------------------------------------------------------------
# hold_compare.py : hold of listed clock-leaf sinks before and after a change
# -----------------------------------------------------------------------------

import argparse
import re
import sys

SINK = re.compile(r"^sink (\S+) +(\S+) +(\S+)$")
LEAF = re.compile(r"^leaf (\S+) +(\d+) sinks, worst hold (\S+) ps$")
MODE = re.compile(r"^# corner (\w+), mode (\w+), parasitics (.+)$")


def read_survey(path):
    sinks = {}
    mode = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            match = MODE.match(line)
            if match:
                mode = match.group(2)
                continue
            match = SINK.match(line)
            if match:
                leaf, inst, slack = match.groups()
                sinks[(leaf, inst)] = None if slack == "INF" else float(slack)
                continue
            if LEAF.match(line):
                continue
            sys.exit(f"hold_compare.py: FAIL {path}:{number} unparsed line: {line}")
    if mode is None:
        sys.exit(f"hold_compare.py: FAIL {path} names no mode")
    if not sinks:
        sys.exit(f"hold_compare.py: FAIL {path} lists no sink")
    return mode, sinks


def by_mode(paths):
    surveys = {}
    for path in paths:
        mode, sinks = read_survey(path)
        if mode in surveys:
            sys.exit(f"hold_compare.py: FAIL mode {mode} given twice")
        surveys[mode] = sinks
    return surveys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs="+", required=True)
    parser.add_argument("--after", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    before = by_mode(args.before)
    after = by_mode(args.after)
    if sorted(before) != sorted(after):
        sys.exit(f"hold_compare.py: FAIL modes {sorted(before)} before, {sorted(after)} after")

    failures = []
    rows = []
    for mode in sorted(before):
        for key, slack in sorted(before[mode].items()):
            if key not in after[mode]:
                failures.append(f"{mode}: sink {key[1]} of {key[0]} is gone")
                continue
            late = after[mode][key]
            delta = None if slack is None or late is None else late - slack
            rows.append((mode, key[0], key[1], slack, late, delta))
            if late is not None and late < 0.0:
                failures.append(f"{mode}: {key[1]} misses hold by {-late:.1f} ps")
        for key, late in sorted(after[mode].items()):
            if key not in before[mode]:
                rows.append((mode, key[0], key[1], None, late, None))
                if late is not None and late < 0.0:
                    failures.append(f"{mode}: new sink {key[1]} misses hold by {-late:.1f} ps")

    def text(value):
        return "-" if value is None else f"{value:.1f}"

    with open(args.output, "w") as handle:
        handle.write("mode\tleaf\tsink\tbefore_ps\tafter_ps\tchange_ps\n")
        for row in rows:
            handle.write("\t".join(list(row[:3]) + [text(value) for value in row[3:]]) + "\n")

    for mode in sorted(before):
        mode_rows = [row for row in rows if row[0] == mode]
        known = [row for row in mode_rows if row[5] is not None]
        added = [row for row in mode_rows if row[3] is None]
        worst_after = min(row[4] for row in mode_rows if row[4] is not None)
        loss = min((row[5] for row in known), default=0.0)
        print(f"{mode}: {len(known)} sinks of the base, {len(added)} new; worst hold after "
              f"{worst_after:.1f} ps, largest change {loss:+.1f} ps")
    for failure in failures:
        print(f"FAIL {failure}")
    print("hold compare: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
