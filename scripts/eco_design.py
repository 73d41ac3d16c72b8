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
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

# The RTL, the testbench and the model are patched, and the test cases are
# written again by the patched model into the copy. The testbench finds them
# through +cases. The specification is read from the checkout.
prefixes = ("rtl/", "tb/", "model/", "tests/cases")


def moved(path):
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
    bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"]]
    design["model"] = moved(design["model"])
except (KeyError, TypeError) as error:
    sys.exit(f"eco_design.py: {args.design} lacks a file list ({error})")

with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
