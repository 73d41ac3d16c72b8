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


def read_log(path):
    """Verdict of one run: 'pass', 'fail' or 'none', with the reason."""
    if not path.is_file():
        return "none", "no log"
    text = path.read_text(errors="replace")
    failures = FAIL_LINE.findall(text)
    if failures:
        return "fail", failures[0]
    if PASS_LINE.search(text):
        return "pass", ""
    return "none", "no verdict"


def details(path):
    """Registers that changed and the first access seen with the cfg pin low."""
    text = path.read_text(errors="replace")
    changed = ["%s read %s" % (name, value) for name, _, value, _ in MISMATCH.findall(text)]
    accesses = ACCESS.findall(text)
    first = "core cycle %s, %s" % accesses[0] if accesses else "no access seen"
    return ", ".join(changed) if changed else "no register changed", first


def judge_released(name, folder, registers, starts, seeds, lines):
    """The directed and four-state runs must fail on the fault, the random
    seeds are counted, and any other outcome fails the target."""
    status = 0

    for start in starts:
        for register in registers:
            path = folder / ("directed_%s_%s.log" % (start, register))
            verdict, reason = read_log(path)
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
        verdict, reason = read_log(path)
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
    verdict, reason = read_log(path)
    if verdict == "fail" and "access unknown" in reason:
        lines.append("%-5s four-state failed as it must: %s" % (name, reason))
    else:
        lines.append("%-5s four-state FAIL: %s, see %s" % (name, reason or "passed", path))
        status = 1
    return status


def judge_clean(name, folder, registers, starts, seeds, lines):
    """Every run must pass."""
    status = 0
    runs = [folder / ("directed_%s_%s.log" % (start, register)) for start in starts for register in registers]
    runs += [folder / "random" / ("seed_%d.log" % seed) for seed in range(1, seeds + 1)]
    runs.append(folder / "unknown.log")
    failed = 0
    for path in runs:
        verdict, reason = read_log(path)
        if verdict != "pass":
            failed += 1
            status = 1
            lines.append("%-5s FAIL %s: %s" % (name, path.relative_to(folder), reason))
    directed = len(starts) * len(registers)
    lines.append("%-5s %d of %d runs passed (directed %s: %d, random seeds: %d, four-state: 1)"
                 % (name, len(runs) - failed, len(runs), "/".join(starts), directed, seeds))
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--expect", choices=["released", "clean"], required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--starts", default="deposit,ports")
    parser.add_argument("--seeds", type=int, default=0)
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("sets", nargs="+", help="NAME=FOLDER")
    args = parser.parse_args()

    registers = args.registers.split()
    starts = [start for start in args.starts.split(",") if start]
    judge = judge_released if args.expect == "released" else judge_clean
    lines = []
    status = 0
    for entry in args.sets:
        name, _, folder = entry.partition("=")
        status |= judge(name, pathlib.Path(folder), registers, starts, args.seeds, lines)
    lines.append("%s: %s" % (args.title, "PASS" if status == 0 else "FAIL"))
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
