# -----------------------------------------------------------------------------
# ir_total.py : static drop of tile and top added per rail
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--limit", type=float, required=True, help="total drop per rail, percent")
parser.add_argument("reports", nargs="+", help="report.json of each level, tile first")
args = parser.parse_args()

# Each level's ir check gives one item per rail, such as
# "0.20929 % (at most 1), 1.46 mV at ...". The drops of the levels add.
item_pattern = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\)")

totals = {}
failures = []
for path in args.reports:
    try:
        with open(path) as handle:
            report = json.load(handle)
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError) as error:
        failures.append(f"{path}: no ir check ({error})")
        continue
    rails = 0
    for item in items:
        if not item["name"].startswith("drop/"):
            continue
        match = item_pattern.match(item["text"])
        if not match:
            failures.append(f"{path}: unread item {item['name']}: {item['text']}")
            continue
        rail = item["name"].split("/", 1)[1]
        drop = float(match.group(1))
        totals.setdefault(rail, []).append(drop)
        rails += 1
        print(f"{report.get('name', path):16s} {rail:4s} {drop:7.3f} %")
    if not rails:
        failures.append(f"{path}: no drop item")

levels = len(args.reports)
for rail, drops in sorted(totals.items()):
    total = sum(drops)
    if len(drops) != levels:
        failures.append(f"{rail}: found in {len(drops)} of {levels} reports")
    verdict = "PASS" if total <= args.limit else "FAIL"
    if verdict == "FAIL":
        failures.append(f"{rail}: {total:.3f} % over {args.limit:.1f} %")
    print(f"{'total':16s} {rail:4s} {total:7.3f} % (at most {args.limit:.1f}) {verdict}")
if not totals:
    failures.append("no rail found")

for failure in failures:
    print(f"FAIL {failure}")
sys.exit(1 if failures else 0)
