# -----------------------------------------------------------------------------
# chain_lengths.py : expected scan chain lengths from the stitching logs
# -----------------------------------------------------------------------------

"""Prints one line per chain of a level, its scan_in index and its length.

Usage: chain_lengths.py tile TILE_LOG
       chain_lengths.py top TILE_LOG TOP_LOG
"""

import re
import sys

TILE_CHAINS = 4
TILES = 8
TOP_CHAINS = range(32, 37)

LINE = re.compile(r"scan_stitch\.tcl: chain scan_in\[(\d+)\] to scan_out\[(\d+)\] holds (\d+) flops of (\w+)")


def read_chains(path, expected):
    chains = {}
    with open(path) as log:
        for line in log:
            match = LINE.search(line)
            if not match:
                continue
            scan_in, scan_out, length = (int(group) for group in match.groups()[:3])
            if scan_in != scan_out:
                sys.exit(f"{path}: scan_in[{scan_in}] ends on scan_out[{scan_out}]")
            chains[scan_in] = length
    if sorted(chains) != sorted(expected):
        sys.exit(f"{path}: chains {sorted(chains)} found, {sorted(expected)} expected")
    return chains


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("tile", "top") or len(sys.argv) != (3 if sys.argv[1] == "tile" else 4):
        sys.exit(__doc__)
    tile = read_chains(sys.argv[2], range(TILE_CHAINS))
    if sys.argv[1] == "tile":
        chains = tile
    else:
        # Top chain 4t + c passes through chain c of tile t and nothing else.
        chains = {TILE_CHAINS * number + chain: tile[chain] for number in range(TILES) for chain in range(TILE_CHAINS)}
        chains.update(read_chains(sys.argv[3], TOP_CHAINS))
    for index in sorted(chains):
        print(index, chains[index])


if __name__ == "__main__":
    main()
