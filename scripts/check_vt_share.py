#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a layout's DEF.

Usage: scripts/check_vt_share.py LAYOUT.def
"""

import re
import sys
from pathlib import Path

# The specification allows SLVT for at most 35% of the cells.
LIMIT_PCT = 35.0

# Taps, fill and decap carry no logic and are not counted, nor are the macros.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip())
    text = Path(sys.argv[1]).read_text()
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        sys.exit(f"check_vt_share: no COMPONENTS in {sys.argv[1]}")

    # Spare cells and their tie cells count as cells, and are named apart.
    counts = {"L": 0, "R": 0, "SL": 0}
    spares = 0
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components[1], re.M):
        flavour = CELL.search(master)
        if flavour and not PHYSICAL.match(master):
            counts[flavour[1]] += 1
            spares += name.startswith("spare_")
    cells = sum(counts.values())
    if not cells:
        sys.exit(f"check_vt_share: no standard cells in {sys.argv[1]}")

    share = 100.0 * counts["SL"] / cells
    verdict = "pass" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict}  slvt_share: {share:.1f}% of {cells} cells ({counts['SL']} SLVT, "
          f"{counts['R']} RVT, {counts['L']} LVT), {spares} of them spare cells and their ties, limit {LIMIT_PCT:.0f}%")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
