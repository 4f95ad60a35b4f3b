#!/usr/bin/env python3
"""Design description of the ECO's patched sources.

Usage: scripts/eco_design.py design.json SOURCES [--period CLOCK=NS]
           [--macro NAME=MODEL ...] [--then RUN=NEXT ...] > SOURCES/design.json

The RTL, reference model and bench files move to the copy in SOURCES. The
macros' models and everything else stay as in the base description, but
for the period and target of a clock port that --period names, which a
speed grade gives its bench this way. A level with other macros lists each
with --macro, in place of the base's. --then has the bench run NEXT after
RUN in RUN's simulation, which keeps sign-off's count of runs.
"""

import json
import sys

PATCHED = ("rtl/", "model/", "tb/")


def moved(path, sources):
    return f"{sources}/{path}" if path.startswith(PATCHED) else path


def main():
    args = sys.argv[1:]
    periods = {}
    macros = []
    chained = {}
    while "--period" in args or "--macro" in args or "--then" in args:
        at = min(args.index(flag) for flag in ("--period", "--macro", "--then") if flag in args)
        if at + 1 >= len(args):
            sys.exit(__doc__.strip())
        flag, value = args[at], args[at + 1]
        del args[at:at + 2]
        if "=" not in value:
            sys.exit(__doc__.strip())
        name, setting = value.split("=", 1)
        if flag == "--period":
            periods[name] = float(setting)
        elif flag == "--then":
            chained[name] = setting
        else:
            macros.append({"name": name, "model": setting})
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
    if macros:
        design["macros"] = macros
    runs = design["bench"]["plusargs"]
    for first, then in chained.items():
        if f"+test={first}" not in runs:
            sys.exit(f"no run {first} in {base}")
        runs[runs.index(f"+test={first}")] = f"+test={first} +then={then}"
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
