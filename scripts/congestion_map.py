#!/usr/bin/env python3
"""Print the global router's overflow as a map of square tiles, north at the top.

Usage: scripts/congestion_map.py CONGESTION.rpt [TILE_UM]
"""

import re
import sys
from collections import Counter

ENTRY = re.compile(
    r"violation type: (\w+) congestion\s*\n\s*srcs:.*?\n\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n"
    r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__.strip())
    text = open(sys.argv[1]).read()
    tile = float(sys.argv[2]) if len(sys.argv) == 3 else 10.0
    entries = ENTRY.findall(text)
    # Each entry has six lines or so; a report whose entries were not all
    # read is an error, not a smaller map.
    if text.count("violation type:") != len(entries):
        sys.exit(f"congestion_map: read {len(entries)} of {text.count('violation type:')} entries")

    overflow = Counter()
    by_direction = Counter()
    for direction, _capacity, _usage, excess, x0, y0, _x1, _y1 in entries:
        key = (int(float(x0) // tile), int(float(y0) // tile))
        overflow[key] += int(excess)
        by_direction[direction] += int(excess)

    print(f"{len(entries)} gcell edges over capacity, {sum(overflow.values())} tracks "
          f"({by_direction['Horizontal']} horizontal, {by_direction['Vertical']} vertical)")
    if not overflow:
        return
    columns = range(0, max(x for x, _ in overflow) + 1)
    rows = range(max(y for _, y in overflow), -1, -1)
    print("tracks over capacity in tiles of %g um; rows from y, columns from x" % tile)
    print("    y " + "".join(f"{int(x * tile):5d}" for x in columns))
    for y in rows:
        cells = "".join(f"{overflow[(x, y)]:5d}" if overflow[(x, y)] else "    ." for x in columns)
        print(f"{int(y * tile):5d} {cells}")


if __name__ == "__main__":
    main()
