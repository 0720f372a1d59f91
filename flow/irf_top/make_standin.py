#!/usr/bin/env python3
"""Generates stand-in views of irf_part (LEF and Liberty) for the top's synthesis and placement.

The top uses them only while the hardened partition's abstract does not exist, so that a
clean checkout can synthesize and place the top. They carry the partition's outline, its
pin order on the south edge and its supply straps, and boundary timing from the level
budgets, not from a layout.

usage: make_standin.py WIDTH HEIGHT OUTPUT_DIR
"""

import re
import sys
from pathlib import Path

# pin grid of the partition's south edge, as its pin placement lays it out
TRACK = 0.048
TRACK_OFFSET = 0.012
PIN_STEP = 4 * TRACK
GROUP_GAP = 4 * PIN_STEP
PIN_WIDTH = 0.024
PIN_DEPTH = 0.192

# partition straps: width, spacing, pitch, offset (um)
M5_STRAP = (0.12, 0.072, 5.4, 0.3)
M6_STRAP = (0.288, 0.096, 5.4, 0.513)

DATA_BUSES = [("rd_data_a", "output"), ("rd_data_b", "output"), ("rd_data_c", "output"),
              ("wb0_data", "input"), ("wb1_data", "input")]

# Boundary timing in ps. The clock pin reaches the partition's flops about 220 ps later
# (its tree budget), so an output leaves 220 ps of tree, a clock-to-output and a pin
# buffer after the pin's edge, and an input, captured by an edge flop, may arrive after it.
CORNERS = {
    "slow": {"clock_to_output": 380, "setup": -120, "hold": 200},
    "typical": {"clock_to_output": 250, "setup": -140, "hold": 160},
    "fast": {"clock_to_output": 180, "setup": -150, "hold": 130},
}


def bits(name, direction, width):
    return [(f"{name}[{bit}]", direction) for bit in range(width)]


def data_slices(first, last):
    pins = []
    for bit in range(first, last):
        for bus, direction in DATA_BUSES:
            pins.append((f"{bus}[{bit}]", direction))
    return pins


def strap_free(x, width):
    strap_width, spacing, pitch, offset = M5_STRAP
    position = offset
    while position < width:
        if position - 0.072 <= x <= position + 2 * strap_width + spacing + 0.072:
            return False
        position += pitch
    return True


def place_run(pins, x, step, width, placed):
    for pin in pins:
        while not strap_free(x, width):
            x += step
        placed.append((pin, x))
        x += step
    return x


def pin_positions(width):
    middle = TRACK_OFFSET + TRACK * round((width / 2 - TRACK_OFFSET) / TRACK)
    placed = []
    place_run([("core_clk", "input")], middle, PIN_STEP, width, placed)

    # west of the clock, towards the west end
    swap = [("swp_dir", "input"), ("swp_go", "input")] + bits("swp_new_cwp", "input", 3) \
        + bits("swp_old_cwp", "input", 3) + [("swp_req", "input")]
    read = [("rd_valid", "input")] + bits("rd_idx_a", "input", 5) + bits("rd_idx_b", "input", 5) \
        + bits("rd_idx_c", "input", 5)
    x = place_run([("rst_n", "input")], middle - PIN_STEP, -PIN_STEP, width, placed)
    x = place_run(swap, x - GROUP_GAP, -PIN_STEP, width, placed)
    x = place_run(read, x - GROUP_GAP, -PIN_STEP, width, placed)
    x = place_run(list(reversed(data_slices(0, 32))), x - GROUP_GAP, -PIN_STEP, width, placed)
    if x < 0:
        sys.exit("make_standin: pins run past the west edge")

    # east of the clock
    scan = [("scan_en", "input")] + bits("scan_in", "input", 4) + bits("scan_out", "output", 4)
    writeback = [("wb0_valid", "input")] + bits("wb0_idx", "input", 5) \
        + [("wb1_valid", "input")] + bits("wb1_idx", "input", 5)
    x = place_run(scan, middle + PIN_STEP, PIN_STEP, width, placed)
    x = place_run(writeback, x + GROUP_GAP, PIN_STEP, width, placed)
    x = place_run(data_slices(32, 64), x + GROUP_GAP, PIN_STEP, width, placed)
    if x > width:
        sys.exit("make_standin: pins run past the east edge")
    return placed


def write_lef(path, width, height, placed):
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO irf_part",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for (name, direction), x in sorted(placed, key=lambda item: item[1]):
        use = "CLOCK" if name == "core_clk" else "SIGNAL"
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction.upper()} ;",
            f"    USE {use} ;",
            "    PORT",
            "      LAYER M5 ;",
            f"        RECT {x - PIN_WIDTH / 2:.3f} 0.000 {x + PIN_WIDTH / 2:.3f} {PIN_DEPTH:.3f} ;",
            "    END",
            f"  END {name}",
        ]

    # supply straps on M6, VSS beside each VDD
    strap_width, spacing, pitch, offset = M6_STRAP
    for net, use, shift in (("VDD", "POWER", 0.0), ("VSS", "GROUND", strap_width + spacing)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        y = offset + shift
        while y + strap_width < height:
            lines.append(f"        RECT 0.000 {y:.3f} {width:.3f} {y + strap_width:.3f} ;")
            y += pitch
        lines += ["    END", f"  END {net}"]

    # the partition routes up to M6; M5 stays open only at the pin edge
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["    LAYER M5 ;", f"      RECT 0.000 0.500 {width:.3f} {height:.3f} ;"]
    lines += ["  END", "END irf_part", "END LIBRARY"]
    path.write_text("\n".join(lines) + "\n")


def scalar(value):
    return f'values ("{value}") ;'


def pin_timing(name, direction, timing):
    if name == "core_clk":
        return ["      clock : true ;", "      capacitance : 2.0 ;"]
    if direction == "input":
        # the kit's slew limit, as the hardened partition's views state it
        lines = ["      capacitance : 0.8 ;", "      max_transition : 320 ;"]
        for kind in ("setup", "hold"):
            value = timing[kind]
            lines += [
                "      timing () {",
                '        related_pin : "core_clk" ;',
                f"        timing_type : {kind}_rising ;",
                f"        rise_constraint (scalar) {{ {scalar(value)} }}",
                f"        fall_constraint (scalar) {{ {scalar(value)} }}",
                "      }",
            ]
        return lines
    value = timing["clock_to_output"]
    return [
        "      max_capacitance : 40 ;",
        "      timing () {",
        '        related_pin : "core_clk" ;',
        "        timing_type : rising_edge ;",
        f"        cell_rise (scalar) {{ {scalar(value)} }}",
        f"        cell_fall (scalar) {{ {scalar(value)} }}",
        f"        rise_transition (scalar) {{ {scalar(40)} }}",
        f"        fall_transition (scalar) {{ {scalar(40)} }}",
        "      }",
    ]


def write_liberty(path, corner, width, height, pins):
    timing = CORNERS[corner]
    scalars = []
    buses = {}
    for name, direction in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), direction))
        else:
            scalars.append((name, direction))

    lines = [
        f"library (irf_part_{corner}) {{",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ps" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        "  capacitive_load_unit (1, ff) ;",
        '  pulling_resistance_unit : "1kohm" ;',
        '  leakage_power_unit : "1uW" ;',
        "  nom_process : 1.0 ;",
        "  nom_temperature : 25.0 ;",
        "  nom_voltage : 0.7 ;",
        "  default_max_transition : 320 ;",
    ]
    for bus, members in buses.items():
        top = max(bit for bit, _ in members)
        lines.append(f"  type ({bus}_type) {{ base_type : array ; data_type : bit ; bit_width : {top + 1} ; "
                     f"bit_from : {top} ; bit_to : 0 ; downto : true ; }}")
    lines += [
        "  cell (irf_part) {",
        f"    area : {width * height:.2f} ;",
        "    is_macro_cell : true ;",
        "    dont_touch : true ;",
    ]
    for name, direction in scalars:
        lines += [f"    pin ({name}) {{", f"      direction : {direction} ;"]
        lines += pin_timing(name, direction, timing)
        lines.append("    }")
    for bus, members in buses.items():
        direction = members[0][1]
        lines += [f"    bus ({bus}) {{", f"      bus_type : {bus}_type ;", f"      direction : {direction} ;"]
        for bit, _ in sorted(members):
            lines += [f"    pin ({bus}[{bit}]) {{", f"      direction : {direction} ;"]
            lines += pin_timing(bus, direction, timing)
            lines.append("    }")
        lines.append("    }")
    lines += ["  }", "}"]
    path.write_text("\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[-1])
    width = float(sys.argv[1])
    height = float(sys.argv[2])
    output = Path(sys.argv[3])
    output.mkdir(parents=True, exist_ok=True)
    placed = pin_positions(width)
    write_lef(output / "irf_part.lef", width, height, placed)
    pins = [pin for pin, _ in placed]
    for corner in CORNERS:
        write_liberty(output / f"irf_part_{corner}.lib", corner, width, height, pins)
    print(f"make_standin: irf_part {width} x {height} um, {len(pins)} signal pins, in {output}")


if __name__ == "__main__":
    main()
