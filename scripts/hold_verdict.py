#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# hold_verdict.py : hold at FF in both modes from a sign-off report
# -----------------------------------------------------------------------------

"""Print the hold items at FF of each mode from a sign-off report.json and
fail unless the level passed sign-off and every one of them passed."""

import argparse
import json
import sys

MODES = ("func", "shift")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        items = report["checks"]["slack"]["items"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {args.report}: {error}")
        return 1

    status = 0
    if verdict != "PASS":
        print(f"FAIL {report.get('name', args.report)}: sign-off verdict {verdict}")
        status = 1
    for mode in MODES:
        found = [item for item in items if item["name"] in (f"hold/{mode}/FF", f"output_hold/{mode}/FF")]
        if len(found) != 2:
            print(f"FAIL no hold items at FF in mode {mode}")
            status = 1
        for item in found:
            word = "hold" if item["status"] == "pass" else "FAIL"
            print(f"{word} {item['name']}: {item['text']}")
            if item["status"] != "pass":
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
