#!/usr/bin/env python3
"""Design description of the ECO's patched sources.

Usage: scripts/eco_design.py design.json SOURCES > SOURCES/design.json

The RTL, reference model and bench files move to the copy in SOURCES. The
macros' models and everything else stay as in the base description.
"""

import json
import sys

PATCHED = ("rtl/", "model/", "tb/")


def moved(path, sources):
    return f"{sources}/{path}" if path.startswith(PATCHED) else path


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    base, sources = sys.argv[1], sys.argv[2].rstrip("/")
    design = json.load(open(base))
    design["files"] = [moved(path, sources) for path in design["files"]]
    design["bench"]["files"] = [moved(path, sources) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], sources)
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
