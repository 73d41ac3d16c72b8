# -----------------------------------------------------------------------------
# splice_routes.py : routed nets spliced into a patched DEF
# -----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("patched", help="DEF with every net but the listed ones routed")
parser.add_argument("routed", help="DEF in which the listed nets were routed")
parser.add_argument("nets", help="file of the listed net names")
parser.add_argument("--output", required=True)
args = parser.parse_args()


def fail(text):
    sys.exit(f"splice_routes.py: {text}")


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None or end < start:
        fail(f"no {name} section")
    return start, end


def net_entries(lines, start, end):
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"^\s*- (\S+)", lines[index])
        if not match:
            fail(f"line {index + 1} starts no net: {lines[index][:60]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"net {match.group(1)} has no end")
        entries[match.group(1)] = (first, index)
        index += 1
    return entries


def connections(lines, span):
    text = " ".join(lines[span[0]:span[1] + 1])
    return re.split(r"\+ (ROUTED|USE|SOURCE|WEIGHT|FIXED|COVER|NONDEFAULTRULE)", text, maxsplit=1)[0].split()


patched = read_lines(args.patched)
routed = read_lines(args.routed)
with open(args.nets) as handle:
    names = [line.strip() for line in handle if line.strip()]
if not names:
    fail("no nets listed")

# Vias and the routed nets
for name in ("VIAS",):
    patched_span = section(patched, name)
    routed_span = section(routed, name)
    if patched[patched_span[0]:patched_span[1]] != routed[routed_span[0]:routed_span[1]]:
        fail(f"the {name} sections differ")

patched_nets = net_entries(patched, *section(patched, "NETS"))
routed_nets = net_entries(routed, *section(routed, "NETS"))

replace = {}
for name in names:
    if name not in patched_nets or name not in routed_nets:
        fail(f"net {name} is missing")
    if connections(patched, patched_nets[name]) != connections(routed, routed_nets[name]):
        fail(f"net {name} connects other pins in the two DEFs")
    first, last = routed_nets[name]
    text = routed[first:last + 1]
    if not any("+ ROUTED" in line for line in text):
        fail(f"net {name} has no routing")
    replace[patched_nets[name][0]] = (patched_nets[name][1], text)

output = []
index = 0
while index < len(patched):
    if index in replace:
        last, text = replace[index]
        output.extend(text)
        index = last + 1
    else:
        output.append(patched[index])
        index += 1

with open(args.output, "w") as handle:
    handle.write("\n".join(output))
print(f"splice_routes.py: {len(names)} nets spliced into {args.output}")
