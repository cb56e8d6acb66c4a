#!/usr/bin/env python3
"""Writes design.json from the RTL folder and the bench's run list."""
import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("--source", help="a copy of rtl/, tb/, model/, doc/ and tests/ to name instead, "
                    "as a path from the project's root, where the sign-off command reads design.json")
parser.add_argument("--output", help="default: design.json in the source tree")
options = parser.parse_args()

root = pathlib.Path(__file__).resolve().parent.parent
prefix = pathlib.PurePosixPath()
if options.source:
    root = pathlib.Path(options.source).resolve()
    prefix = pathlib.PurePosixPath(options.source)
output = pathlib.Path(options.output) if options.output else root / "design.json"


def named(path):
    return str(prefix / path)


rtl = sorted(named(path.relative_to(root)) for path in (root / "rtl").glob("*.sv"))

runs = [
    "+test=classes",
    "+test=mixed",
    "+test=mixed +gaps=1 +seed=3",
    "+test=order",
    "+test=order +gaps=1 +seed=5",
    "+test=errors",
    "+test=redraw",
    "+test=seed",
    "+test=core_reset",
    "+test=cfg_reset +case=mixed",
    "+test=registers",
    "+test=workload",
]

design = {
    "top": "colorado_fei",
    "files": rtl,
    "inc": [],
    "clocks": [
        {"port": "clk", "period_ns": 6.25, "target_ns": 6.25},
        {"port": "cfg_clk", "period_ns": 20.0, "target_ns": 20.0},
    ],
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": False}],
    "bench": {
        "top": "colorado_fei_tb",
        "files": [named("tb/colorado_fei_tb.sv")],
        "inc": [],
        "data": [named("tests/cases")],
        "seconds": 20,
        "timescale": "1ns/1ps",
        "plusargs": runs,
    },
    "spec": named("doc/specification.rst"),
    "model": named("model/block.py"),
    "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
    "platform": "ihp-sg13g2",
    "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
    "goal": {"figure": "miscorrect_engine_cycles", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

output.write_text(json.dumps(design, indent=2) + "\n")
