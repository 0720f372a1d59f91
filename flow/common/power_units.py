#!/usr/bin/env python3
"""Power of a sign-off run by unit.

usage: power_units.py LEVEL INSTANCES_TSV NETLIST [PARTITION_REPORT_JSON]

LEVEL is irf_part or irf_top. Registers, clock cells and macros belong to the unit that
their name gives. A combinational cell belongs to the units of the register inputs, macro
inputs and ports that its outputs reach, shared equally among them. At the top each
partition instance carries the power of the partition's own sign-off report.
"""

import collections
import json
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out",
               "rd_data_a", "rd_data_b", "rd_data_c", "scan_out"}
CLOCK_PINS = {"CLK", "rclk", "wclk", "core_clk", "clk"}

PART_UNITS = [
    ("window array", r"^window\.register"),
    ("read output registers", r"^window\.read_data"),
    ("read index registers", r"^(rd_|swp_req_q|swp_dir_q)"),
    ("write-back registers", r"^wb[01]_"),
    ("swap snapshot", r"^swap\.snapshot"),
    ("swap sequencer", r"^swap\."),
    ("reset register", r"^rst_q"),
    ("SRAMs", r"_store\.macro$"),
]

TOP_UNITS = [
    ("crossbar", r"^u_crossbar/"),
    ("bypass", r"^u_bypass/"),
    ("north strip", r"^u_writeback/"),
    ("window-state unit", r"^u_wsu/"),
    ("issue registers", r"^u_issue/"),
    ("register port", r"^u_cfg_port/"),
    ("reset synchronizers", r"^u_(core|cfg)_reset"),
    ("partitions", r"^gen_part\[\d+\]\.u_part$"),
]


def parse_netlist(path):
    """instances: name -> (cell, {pin: [nets]}), assigns, output port bits"""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text.split(");", 1)[1]
    instances = {}
    assigns = []
    outputs = set()
    for width, names in re.findall(r"^\s*output\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for port in names.split(","):
            port = port.strip().lstrip("\\")
            if width:
                high, low = map(int, width.strip("[]").split(":"))
                outputs.update("%s[%d]" % (port, bit) for bit in range(min(high, low), max(high, low) + 1))
            else:
                outputs.add(port)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "inout")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            assigns.append((left.strip(), right.strip()))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, connections = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", connections):
            nets = nets.strip()
            if nets.startswith("{"):
                nets = [n.strip() for n in nets.strip("{}").split(",")]
            else:
                nets = [nets] if nets else []
            pins[pin] = [n.lstrip("\\").strip() for n in nets if n.strip()]
        instances[name] = (cell, pins)
    return instances, assigns, outputs


def unit_of(name, units):
    for unit, pattern in units:
        if re.search(pattern, name.replace("\\", "")):
            return unit
    return None


def is_clock_cell(name, cell):
    return (cell.startswith("ICG") or name.startswith(("clkbuf", "clkload", "clock_"))
            or "clkbuf" in name)


def main():
    level, tsv_path, netlist_path = sys.argv[1:4]
    units = PART_UNITS if level == "irf_part" else TOP_UNITS
    instances, assigns, outputs = parse_netlist(netlist_path)

    # loads of each net
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                continue
            for net in nets:
                loads[net].append((name, pin))
    for left, right in assigns:
        loads[right].append(("port", left))

    # the units whose inputs each cell reaches, through combinational cells
    memo = {}

    def reached(name):
        if name in memo:
            return memo[name]
        memo[name] = frozenset()
        cell, pins = instances[name]
        found = set()
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                if net in outputs:
                    found.add("output ports")
                for load, load_pin in loads.get(net, []):
                    if load == "port" or load not in instances:
                        found.add("ports")
                        continue
                    own = unit_of(load, units)
                    load_cell = instances[load][0]
                    if load_pin in ("SI", "SE"):
                        found.add("scan")
                    elif own == "partitions":
                        found.add("wires to the partitions")
                    elif own is not None:
                        found.add(own + ", logic")
                    elif is_clock_cell(load, load_cell):
                        found.add("clock gates and tree")
                    else:
                        found |= reached(load)
        memo[name] = frozenset(found)
        return memo[name]

    sys.setrecursionlimit(100000)
    totals = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    missing = 0
    with open(tsv_path) as table:
        next(table)
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            figures = [float(internal), float(switching), float(leakage), float(total)]
            own = unit_of(name, units)
            if own == "partitions" and len(sys.argv) > 4:
                report = json.load(open(sys.argv[4]))["figures"]
                figures = [report[k] / 1000.0 for k in
                           ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")]
            if own is not None:
                shares = {own: 1.0}
            elif is_clock_cell(name, cell):
                shares = {"clock gates and tree": 1.0}
            elif name in instances:
                found = reached(name) or {"unloaded"}
                shares = {unit: 1.0 / len(found) for unit in found}
            elif re.match(r"(FILLER|DECAP|TAPCELL)", cell):
                shares = {"fill, decap and tap cells": 1.0}
            else:
                missing += 1
                shares = {"not in the netlist": 1.0}
            for unit, share in shares.items():
                entry = totals[unit]
                for i in range(4):
                    entry[i] += share * figures[i]
                entry[4] += share

    grand = sum(entry[3] for entry in totals.values())
    print("| unit | cells | internal mW | switching mW | leakage mW | total mW | share |")
    print("|---|---|---|---|---|---|---|")
    for unit, entry in sorted(totals.items(), key=lambda item: -item[1][3]):
        print("| %s | %.0f | %.3f | %.3f | %.3f | %.3f | %.1f%% |" % (
            unit, entry[4], entry[0] * 1e3, entry[1] * 1e3, entry[2] * 1e3, entry[3] * 1e3,
            100.0 * entry[3] / grand))
    print("| total | %.0f | %.3f | %.3f | %.3f | %.3f | |" % (
        sum(e[4] for e in totals.values()), sum(e[0] for e in totals.values()) * 1e3,
        sum(e[1] for e in totals.values()) * 1e3, sum(e[2] for e in totals.values()) * 1e3,
        grand * 1e3))
    if missing:
        print("power_units: %d instances of the table are not in the netlist" % missing, file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
