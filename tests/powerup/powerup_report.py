#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# powerup_report.py : verdicts and report of the power-up runs
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

FAIL_LINE = re.compile(r"^BENCH FAIL (.*)$", re.M)
PASS_LINE = re.compile(r"^BENCH PASS$", re.M)
MISMATCH = re.compile(r"^powerup_tb: (\S+) \(([0-9a-f]{2})\) read (\S+), expected (\S+)", re.M)
ACCESS = re.compile(r"^powerup_tb: access in core cycle (\d+) with the cfg pin low, (.*)$", re.M)
HEADER = re.compile(r"^powerup_tb: case .*?, revision (\d+),", re.M)
DIRECTED = re.compile(r"^directed_([a-z]+)_(\S+)\.log$")

# Writable registers of each register map revision. Revision 0 has no wait
# counters, and its addresses 0x18 and 0x1C read 0 and ignore writes.
WRITABLE = {
    0: ["NODES", "BLOCKS", "ERRORS"],
    1: ["NODES", "BLOCKS", "ERRORS", "LOAD_WAITS", "OUTPUT_WAITS"],
    2: ["NODES", "BLOCKS", "ERRORS", "LOAD_WAITS", "OUTPUT_WAITS"],
    3: ["NODES", "BLOCKS", "ERRORS", "LOAD_WAITS", "OUTPUT_WAITS"],
}


def read_log(path, revision):
    """Verdict of one run: 'pass', 'fail' or 'none', with the reason. A run
    of another revision than the set's has no verdict."""
    if not path.is_file():
        return "none", "no log"
    text = path.read_text(errors="replace")
    header = HEADER.search(text)
    if header and int(header.group(1)) != revision:
        return "none", "run of revision %s, expected %d" % (header.group(1), revision)
    failures = FAIL_LINE.findall(text)
    if failures:
        return "fail", failures[0]
    if PASS_LINE.search(text):
        return "pass", ""
    return "none", "no verdict"


def unexpected_runs(name, folder, registers, starts, lines):
    """Directed logs in the folder that the revision does not list fail the
    target, so that no run goes unjudged."""
    status = 0
    for path in sorted(folder.glob("directed_*.log")):
        match = DIRECTED.match(path.name)
        if not match or match.group(1) not in starts or match.group(2) not in registers:
            lines.append("%-5s FAIL %s: not a run of this revision" % (name, path.name))
            status = 1
    return status


def details(path):
    """Registers that changed and the first access seen with the cfg pin low."""
    text = path.read_text(errors="replace")
    changed = ["%s read %s" % (name, value) for name, _, value, _ in MISMATCH.findall(text)]
    accesses = ACCESS.findall(text)
    first = "core cycle %s, %s" % accesses[0] if accesses else "no access seen"
    return ", ".join(changed) if changed else "no register changed", first


def judge_released(name, revision, folder, starts, seeds, lines):
    """The directed and four-state runs must fail on the fault, the random
    seeds are counted, and any other outcome fails the target."""
    registers = WRITABLE[revision]
    status = unexpected_runs(name, folder, registers, starts, lines)

    for start in starts:
        for register in registers:
            path = folder / ("directed_%s_%s.log" % (start, register))
            verdict, reason = read_log(path, revision)
            if verdict == "fail" and "spurious" in reason:
                changed, first = details(path)
                lines.append("%-5s directed %-7s %-12s failed as it must: %s (%s)"
                             % (name, start, register, changed, first))
            else:
                lines.append("%-5s directed %-7s %-12s FAIL: %s, see %s"
                             % (name, start, register, reason or "passed", path))
                status = 1

    writes = []
    reads = []
    for seed in range(1, seeds + 1):
        path = folder / "random" / ("seed_%d.log" % seed)
        verdict, reason = read_log(path, revision)
        if verdict == "pass":
            continue
        if verdict == "fail" and "spurious write" in reason:
            changed, first = details(path)
            writes.append("seed %d: %s (%s)" % (seed, changed, first))
        elif verdict == "fail" and "spurious access" in reason:
            reads.append("seed %d: %s" % (seed, details(path)[1]))
        else:
            lines.append("%-5s random seed %d FAIL: %s, see %s" % (name, seed, reason or "passed", path))
            status = 1
    lines.append("%-5s random   %d seeds: %d with a changed register, %d more with an access while the cfg pin "
                 "was low and no register changed, %d clean"
                 % (name, seeds, len(writes), len(reads), seeds - len(writes) - len(reads)))
    lines.extend("%-5s   %s" % (name, entry) for entry in writes)
    lines.extend("%-5s   %s" % (name, entry) for entry in reads)

    path = folder / "unknown.log"
    verdict, reason = read_log(path, revision)
    if verdict == "fail" and "access unknown" in reason:
        lines.append("%-5s four-state failed as it must: %s" % (name, reason))
    else:
        lines.append("%-5s four-state FAIL: %s, see %s" % (name, reason or "passed", path))
        status = 1
    return status


def judge_clean(name, revision, folder, starts, seeds, lines):
    """Every run must pass."""
    registers = WRITABLE[revision]
    status = unexpected_runs(name, folder, registers, starts, lines)
    runs = [folder / ("directed_%s_%s.log" % (start, register)) for start in starts for register in registers]
    runs += [folder / "random" / ("seed_%d.log" % seed) for seed in range(1, seeds + 1)]
    runs.append(folder / "unknown.log")
    failed = 0
    for path in runs:
        verdict, reason = read_log(path, revision)
        if verdict != "pass":
            failed += 1
            status = 1
            lines.append("%-5s FAIL %s: %s" % (name, path.relative_to(folder), reason))
    directed = len(starts) * len(registers)
    lines.append("%-5s %d of %d runs passed (revision %d, directed %s: %d, random seeds: %d, four-state: 1)"
                 % (name, len(runs) - failed, len(runs), revision, "/".join(starts), directed, seeds))
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--expect", choices=["released", "clean"], required=True)
    parser.add_argument("--starts", default="deposit,ports")
    parser.add_argument("--seeds", type=int, default=0)
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--set", nargs=3, action="append", required=True, dest="sets",
                        metavar=("NAME", "REVISION", "FOLDER"))
    args = parser.parse_args()

    starts = [start for start in args.starts.split(",") if start]
    judge = judge_released if args.expect == "released" else judge_clean
    lines = []
    status = 0
    for name, revision, folder in args.sets:
        if int(revision) not in WRITABLE:
            parser.error("no register map revision %s" % revision)
        status |= judge(name, int(revision), pathlib.Path(folder), starts, args.seeds, lines)
    lines.append("%s: %s" % (args.title, "PASS" if status == 0 else "FAIL"))
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
