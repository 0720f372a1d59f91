#!/usr/bin/env python3
"""Writes a partition run and a top run whose top drop is over its 2.0% share.

usage: tests/cases/ir_split_bad.py DIRECTORY
"""
import json
import sys
from pathlib import Path


def run(level, vdd, vss):
    items = [
        {"name": "drop/VDD", "status": "pass", "text": f"{vdd} % (at most 3), 1 mV at u_cell (1, 1)"},
        {"name": "drop/VSS", "status": "pass", "text": f"{vss} % (at most 3), 1 mV at u_cell (1, 1)"},
    ]
    return {"name": level, "checks": {"ir": {"status": "pass", "items": items}}}


directory = Path(sys.argv[1])
directory.mkdir(parents=True, exist_ok=True)
(directory / "irf_part.json").write_text(json.dumps(run("irf_part", 0.9, 0.8)))
(directory / "irf_top.json").write_text(json.dumps(run("irf_top", 2.3, 1.1)))
