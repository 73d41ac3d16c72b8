# -----------------------------------------------------------------------------
# bump_sources.py : supply feed points of a top on its bump grid
# -----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="DEF of the top with its power grid")
parser.add_argument("--update", required=True, help="sign-off configuration whose [power] sources are rewritten")
parser.add_argument("--pitch", type=float, default=43.2, help="bump grid for each net, um")
parser.add_argument("--first-row", type=float, default=21.6, help="y of the first bump row, um")
parser.add_argument("--vdd-strap", type=int, default=0, help="index of the first M9 VDD strap with bumps")
parser.add_argument("--vss-strap", type=int, default=2, help="index of the first M9 VSS strap with bumps")
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units = re.search(r"\nUNITS DISTANCE MICRONS (\d+) ;", text)
die = re.search(r"\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
if not (units and die and special):
    sys.exit(f"bump_sources.py: {arguments.def_file} lacks units, die area or special nets")
scale = float(units.group(1))
die_height = (int(die.group(4)) - int(die.group(2))) / scale

# M9 strap center lines of each net, west to east
straps = {}
for net, body in re.findall(r"\n\s*- (VDD|VSS) (.*?)(?=\n\s*- |\Z)", special.group(1), re.S):
    straps[net] = sorted({int(x) / scale for x in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) -?\d+ \)", body)})
for net in ("VDD", "VSS"):
    if len(straps.get(net, [])) < 2:
        sys.exit(f"bump_sources.py: {arguments.def_file} has no M9 straps of {net}")

# Every bump is five points on its strap's center line, 4 um apart, where
# its 16 um pad lands.
lines = []
for net, first in (("VDD", arguments.vdd_strap), ("VSS", arguments.vss_strap)):
    strap_pitch = straps[net][1] - straps[net][0]
    step = round(arguments.pitch / strap_pitch)
    columns = straps[net][first::step]
    lines.append(f"sources.{net} = [")
    row = arguments.first_row
    while row + 8.0 < die_height:
        for x in columns:
            points = ", ".join(f'["M9", {x:.2f}, {row + offset:.1f}]' for offset in (-8.0, -4.0, 0.0, 4.0, 8.0))
            lines.append(f"  {points},")
        row += arguments.pitch
    lines.append("]")

config = open(arguments.update).read()
block = re.search(r"\nsources\.VDD = \[\n.*?\n\]\nsources\.VSS = \[\n.*?\n\]\n", config, re.S)
if not block:
    sys.exit(f"bump_sources.py: {arguments.update} has no sources block to rewrite")
config = config[:block.start()] + "\n" + "\n".join(lines) + "\n" + config[block.end():]
open(arguments.update, "w").write(config)
print(f"bump_sources.py: {sum(1 for line in lines if line.startswith('  '))} bumps written to {arguments.update}")
