# -----------------------------------------------------------------------------
# eco_design.py : design list of the patched source copy
# -----------------------------------------------------------------------------

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design JSON of the released top")
parser.add_argument("copy", help="folder that holds the patched rtl/ and tb/")
parser.add_argument("--output", required=True)
parser.add_argument("--base", default="",
                    help="folder of the base's own patched copy that the design list names "
                         "(build/q6 for the derivative); its paths move to the new copy too")
parser.add_argument("--run", action="append", default=[],
                    help="plusargs of a bench run that the copy's bench adds to the base's runs")
parser.add_argument("--extend", action="append", default=[], metavar="TEST:PLUSARGS",
                    help="plusargs added to the base's run of +test=TEST, for a case of the copy's "
                         "bench that runs ahead of that test")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

# The RTL, the testbench and the model are patched, and the test cases are
# written again by the patched model into the copy. The testbench finds them
# through +cases. The specification is read from the checkout.
prefixes = ("rtl/", "tb/", "model/", "tests/cases")


def moved(path):
    base = args.base.rstrip("/")
    if base and path.startswith(base + "/"):
        path = path[len(base) + 1:]
    if path.startswith(prefixes):
        return f"{args.copy.rstrip('/')}/{path}"
    return path


try:
    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc", [])]
    bench["data"] = [moved(path) for path in bench.get("data", [])]
    cases = f"{args.copy.rstrip('/')}/tests/cases/"
    runs = [" ".join(word for word in run.split() if not word.startswith("+cases="))
            for run in bench["plusargs"]]
    for extension in args.extend:
        test, _, words = extension.partition(":")
        matches = [index for index, run in enumerate(runs) if f"+test={test}" in run.split()]
        if len(matches) != 1 or not words:
            sys.exit(f"eco_design.py: --extend {extension} matches {len(matches)} runs")
        runs[matches[0]] += f" {words}"
    runs += args.run
    bench["plusargs"] = [f"{run} +cases={cases}" for run in runs]
    design["model"] = moved(design["model"])
except (KeyError, TypeError) as error:
    sys.exit(f"eco_design.py: {args.design} lacks a file list ({error})")

with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
