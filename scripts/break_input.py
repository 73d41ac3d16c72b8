# -----------------------------------------------------------------------------
# break_input.py : damaged copies of parasitics and netlists for probes
# -----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("action", choices=["scale-net", "drop-net", "tie-scan-in", "raise-drop"])
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--net", help="pattern of a net name in the SPEF; the first match is taken")
parser.add_argument("--factor", type=float, default=1000.0)
arguments = parser.parse_args()

text = open(arguments.source).read()


def net_section(text, pattern):
    # The name map gives the net's index, and its D_NET runs to *END.
    match = re.search(r"^\*(\d+) (%s)$" % pattern, text, re.M)
    if not match:
        sys.exit(f"break_input.py: no net matches {pattern} in {arguments.source}")
    print(f"break_input.py: net {match.group(2)}")
    start = text.index(f"*D_NET *{match.group(1)} ")
    end = text.index("*END", start) + len("*END\n")
    return start, end


if arguments.action == "scale-net":
    # Every resistor of the net grows by the factor.
    start, end = net_section(text, arguments.net)
    section = text[start:end]
    head, resistors = section.split("*RES", 1)
    scaled = re.sub(r"^(\d+ \S+ \S+ )([0-9.eE+-]+)",
                    lambda m: m.group(1) + "%g" % (float(m.group(2)) * arguments.factor),
                    resistors, flags=re.M)
    text = text[:start] + head + "*RES" + scaled + text[end:]
elif arguments.action == "drop-net":
    start, end = net_section(text, arguments.net)
    text = text[:start] + text[end:]
elif arguments.action == "raise-drop":
    # Every drop item of the ir check in a report.json grows by the factor.
    text = re.sub(r'("text": ")([0-9.]+)( % \(at most)',
                  lambda m: m.group(1) + "%.5f" % (float(m.group(2)) * arguments.factor) + m.group(3),
                  text)
else:
    # The first scan input of a flop in the netlist is tied low, which cuts
    # its chain there.
    match = re.search(r"\.SI\(([^()]+)\)", text)
    if not match:
        sys.exit(f"break_input.py: no scan input in {arguments.source}")
    text = text[:match.start()] + ".SI(1'b0)" + text[match.end():]
    print(f"break_input.py: SI of net {match.group(1).strip()} tied low")

open(arguments.target, "w").write(text)
