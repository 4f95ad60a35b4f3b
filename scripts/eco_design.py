#!/usr/bin/env python3
"""Design description of the ECO's patched sources.

Usage: scripts/eco_design.py design.json SOURCES [--period CLOCK=NS] > SOURCES/design.json

The RTL, reference model and bench files move to the copy in SOURCES. The
macros' models and everything else stay as in the base description, but
for the period and target of a clock port that --period names, which a
speed grade gives its bench this way.
"""

import json
import sys

PATCHED = ("rtl/", "model/", "tb/")


def moved(path, sources):
    return f"{sources}/{path}" if path.startswith(PATCHED) else path


def main():
    args = sys.argv[1:]
    periods = {}
    while "--period" in args:
        at = args.index("--period")
        if at + 1 >= len(args) or "=" not in args[at + 1]:
            sys.exit(__doc__.strip())
        port, period = args[at + 1].split("=", 1)
        periods[port] = float(period)
        del args[at:at + 2]
    if len(args) != 2:
        sys.exit(__doc__.strip())
    base, sources = args[0], args[1].rstrip("/")
    design = json.load(open(base))
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = clock["target_ns"] = periods.pop(clock["port"])
    if periods:
        sys.exit(f"no clock port {', '.join(periods)} in {base}")
    design["files"] = [moved(path, sources) for path in design["files"]]
    design["bench"]["files"] = [moved(path, sources) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], sources)
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
