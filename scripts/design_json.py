#!/usr/bin/env python3
"""Write design.json for sign-off, with the RTL files in dependency order."""

import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "ifq"


def code_of(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def rtl_in_order():
    """Every rtl/*.v file, each after the files of the modules it instantiates."""
    defines, sources = {}, {}
    for path in sorted((ROOT / "rtl").glob("*.v")):
        code = code_of(path.read_text())
        sources[path] = code
        for name in re.findall(r"^\s*module\s+(\w+)", code, re.M):
            defines[name] = path
    uses = {}
    for path, code in sources.items():
        instances = re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", code, re.M)
        uses[path] = {defines[name] for name in instances if name in defines} - {path}

    ordered, placed = [], set()

    def place(path, waiting=()):
        if path in placed:
            return
        if path in waiting:
            sys.exit(f"design_json: {path.name} instantiates itself through {', '.join(p.name for p in waiting)}")
        for used in sorted(uses[path]):
            place(used, (*waiting, path))
        placed.add(path)
        ordered.append(path)

    for path in sorted(sources):
        place(path)
    if TOP not in defines:
        sys.exit(f"design_json: no rtl file defines {TOP}")
    return [str(path.relative_to(ROOT)) for path in ordered]


def bench_files():
    model = ["model/ifq_model.sv"]
    return model + sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb").glob("*.sv"))


design = {
    "top": TOP,
    "files": rtl_in_order(),
    "inc": [],
    "clocks": [
        {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
        {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0},
        {"port": "tap_tck", "period_ns": 40.0, "target_ns": 40.0},
    ],
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "more_resets": [
        {"port": "ring_rst_n", "active": "low", "sync": True},
        {"port": "tap_trst_n", "active": "low", "sync": False},
    ],
    "bench": {
        "top": "ifq_tb",
        "files": bench_files(),
        "inc": [],
        "data": [],
        "seconds": 40,
        "plusargs": [f"+test={name}" for name in (
            "workload", "branchy", "latency", "redirect", "credits", "reset_core",
            "reset_ring", "reset_tap", "rvc", "fusion", "tap_bist", "ring")],
    },
    "spec": "doc/interface.rst",
    "model": "model/ifq_model.sv",
    "macros": [
        {"name": "fakeregfile_64x64", "model": "model/fakeregfile_64x64.v"},
        {"name": "fakeregfile_32x46", "model": "model/fakeregfile_32x46.v"},
    ],
    "platform": "asap7",
    "flow": {"config": "flow/config.mk", "sdc": ["constraints/ifq_flow.sdc"]},
    "goal": {"figure": "bench_ipc_branchy", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

(ROOT / "design.json").write_text(json.dumps(design, indent=2) + "\n")
