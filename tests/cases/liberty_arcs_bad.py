#!/usr/bin/env python3
"""Copies the released slow model with one output's clock-to-rise 50 ps later.

usage: tests/cases/liberty_arcs_bad.py DIRECTORY [RELEASED_LIB]
"""
import re
import sys
from pathlib import Path

PIN = "rd_data_a[63]"
LATER_PS = 50.0

released = Path(sys.argv[2] if len(sys.argv) > 2 else "build/irf_part/abstract/irf_part_slow.lib")
text = released.read_text()
if not re.search(r'time_unit\s*:\s*"1ps"', text):
    sys.exit(f"{released}: the case adds ps and needs a time_unit of 1ps")

# the pin's group runs to the next pin or bus
start = text.index(f'pin("{PIN}")')
following = re.compile(r"^\s*(pin|bus)\(", re.M).search(text, start + 1)
end = following.start() if following else len(text)
table = re.compile(r'(cell_rise\([^)]*\)\s*\{.*?values\()([^)]*)\)', re.S).search(text, start, end)
if not table:
    sys.exit(f"{released}: no cell_rise table on {PIN}")
values = re.sub(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", lambda number: f"{float(number[0]) + LATER_PS:.5f}", table[2])
bad = text[:table.start(2)] + values + text[table.end(2):]

directory = Path(sys.argv[1])
directory.mkdir(parents=True, exist_ok=True)
(directory / released.name).write_text(bad)
print(f"{directory / released.name}: cell_rise of {PIN} {LATER_PS:g} ps later")
