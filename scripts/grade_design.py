# -----------------------------------------------------------------------------
# grade_design.py : design list of a speed grade
# -----------------------------------------------------------------------------

# Copies a design list with the grade's period of one clock, the grade's
# functional constraints as the flow's, and a plusarg added to every bench
# run, so that the testbench runs at the grade's clock.

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design JSON of the function that the grade implements")
parser.add_argument("--clock", required=True, help="PORT=NS, the grade's period of that clock")
parser.add_argument("--plusarg", required=True, help="added to every bench run")
parser.add_argument("--sdc", required=True, help="the grade's functional constraints, as the flow reads them")
parser.add_argument("--output", required=True)
args = parser.parse_args()

port, _, period = args.clock.partition("=")
try:
    period = float(period)
except ValueError:
    sys.exit(f"grade_design.py: --clock {args.clock} is not PORT=NS")

with open(args.design) as handle:
    design = json.load(handle)

try:
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        sys.exit(f"grade_design.py: {args.design} has {len(clocks)} clocks on {port}")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    bench = design["bench"]
    runs = bench["plusargs"]
    if not runs:
        sys.exit(f"grade_design.py: {args.design} has no bench runs")
    bench["plusargs"] = [f"{run} {args.plusarg}" for run in runs]
    design["flow"]["sdc"] = [args.sdc]
except (KeyError, TypeError) as error:
    sys.exit(f"grade_design.py: {args.design} lacks clocks or bench runs ({error})")

with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
