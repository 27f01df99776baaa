#!/usr/bin/env python3
# ============================================================================
# generate.py
# Writes the design descriptions of both levels
# ============================================================================
"""Writes designs/hje_slice.json and designs/hje_top.json from the RTL tree.

Run from the repository root after adding or removing an RTL or bench file.
With --check it only compares and exits 1 when a file is out of date.
"""

import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def listed(folder, first=None):
    files = sorted(str(p.relative_to(ROOT)) for p in (ROOT / folder).glob("*.sv"))
    packages = [f for f in files if f.endswith("_pkg.sv")]
    files = packages + [f for f in files if f not in packages]
    if first:
        files.remove(first)
        files.insert(0, first)
    return files


common = listed("rtl/common", first="rtl/common/hje_pkg.sv")
slice_rtl = listed("rtl/slice")
top_rtl = listed("rtl/top")
models = ["sim/fakeram_256x128.sv", "sim/fakeram7_64x256.sv"]
bench_files = listed("tb")
bench_files.remove("tb/hje_tb.sv")
bench_files.append("tb/hje_tb.sv")

runs = [line.split("#")[0].strip() for line in (ROOT / "tb/runs.txt").read_text().splitlines()]
runs = [r for r in runs if r]

clocks = [
    {"port": "clk", "period_ns": 0.709, "target_ns": 0.709},
]
top_clocks = clocks + [{"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}]

top = {
    "top": "hje_top",
    "files": common + slice_rtl + top_rtl,
    "inc": [],
    "clocks": top_clocks,
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "apb_presetn", "active": "low", "sync": False}],
    "bench": {
        "top": "hje_tb",
        "files": models + bench_files,
        "inc": [],
        "data": [],
        "seconds": 40,
        "plusargs": runs,
        "timescale": "1ns/1ps",
    },
    "spec": "doc/spec.rst",
    "model": "model/hje_model.py",
    "macros": ["hje_slice", "fakeram_256x128", "fakeram7_64x256"],
    "platform": "asap7",
    "flow": {"config": "Makefile", "sdc": ["flow/constraints/hje_top.sdc"]},
    "goal": {"figure": "bench_probe_rate", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

slice_design = {
    "top": "hje_slice",
    "files": common + slice_rtl,
    "inc": [],
    "clocks": clocks,
    "reset": {"port": "rst_n", "active": "low", "sync": True},
    "bench": {
        "top": "hje_tb",
        "files": top_rtl + models + bench_files,
        "inc": [],
        "data": [],
        "seconds": 40,
        "instance": "dut.u_slice0",
        "plusargs": runs,
        "timescale": "1ns/1ps",
    },
    "spec": "doc/slice.rst",
    "model": "model/hje_model.py",
    "macros": ["fakeram_256x128", "fakeram7_64x256"],
    "platform": "asap7",
    "flow": {"config": "Makefile", "sdc": ["flow/constraints/hje_slice.sdc"]},
    "goal": {"figure": "cells", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

stale = []
for name, data in (("hje_top", top), ("hje_slice", slice_design)):
    path = ROOT / "designs" / f"{name}.json"
    text = json.dumps(data, indent=2) + "\n"
    if "--check" in sys.argv:
        if not path.exists() or path.read_text() != text:
            stale.append(str(path.relative_to(ROOT)))
    else:
        path.write_text(text)

if stale:
    print("out of date: " + ", ".join(stale) + " (run designs/generate.py)")
    sys.exit(1)
