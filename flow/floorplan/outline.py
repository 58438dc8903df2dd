#!/usr/bin/env python3
import math
import os
import re
import sys

UTILIZATION = 0.54
ASPECT = 1.6  # width over height, long axis west to east

# Row and track grid in um: rows of 0.27, sites of 0.054, M1/M3 tracks of 0.036, M4/M5 of 0.048.
# The core origin sits where all of them meet, so macros placed flush with it have their M4 pins
# on track.
ROW = 0.27
X_GRID = 0.432

# The smallest margins on that grid that keep the die at the core's aspect, enough without a ring.
MARGIN_Y = 2.16
MARGIN_X = MARGIN_Y * ASPECT

TAP_DISTANCE = 25.0
TAP_CELL = re.compile(r"^TAPCELL_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^(DFFHQNx[123]|DFFHQx4)_ASAP7_75t_(\w+)$")
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3", "DFFHQx4": "SDFHx4"}


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    classes[name] = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def read_instances(netlist):
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    counts = {}
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def tap_area(width, height, macro_rows, tap_size):
    # an endcap at each row end, taps staggered over every other row
    rows = height / ROW
    per_row = 2 + width / (4 * TAP_DISTANCE)
    return (rows * per_row + macro_rows) * tap_size[0] * tap_size[1]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: outline.py NETLIST OUTPUT [LEF ...] (LEFs default to SC_LEF and ADDITIONAL_LEFS)")
    netlist, output = sys.argv[1], sys.argv[2]
    lefs = sys.argv[3:] or (os.environ.get("SC_LEF", "") + " " + os.environ.get("ADDITIONAL_LEFS", "")).split()
    if not lefs:
        sys.exit("outline.py: no LEF given and SC_LEF is not set")

    sizes, classes = read_lef_sizes(lefs)
    counts = read_instances(netlist)

    missing = sorted(name for name in counts if name not in sizes)
    if missing:
        sys.exit("outline.py: no LEF size for " + ", ".join(missing))

    cell_area = 0.0
    macro_area = 0.0
    macro_count = 0
    macro_rows = 0.0
    flops = 0
    tap_size = None
    for master, count in counts.items():
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            macro_area += count * width * height
            macro_count += count
            macro_rows += count * height / ROW  # rows cut by a macro get more endcaps
            continue
        flop = PLAIN_FLOP.match(master)
        if flop:
            twin = SCAN_TWIN[flop.group(1)] + "_ASAP7_75t_" + flop.group(2)
            if twin not in sizes:
                sys.exit("outline.py: no LEF size for scan flop " + twin)
            width, height = sizes[twin]
            flops += count
        cell_area += count * width * height
    for master in sizes:
        if TAP_CELL.match(master) and classes.get(master) != "BLOCK":
            tap_size = sizes[master]
            break
    if tap_size is None:
        sys.exit("outline.py: no tap cell in the LEFs")

    # SIZING
    taps = 0.0
    for _ in range(4):
        core_area = (cell_area + taps + macro_area) / UTILIZATION
        height = snap(math.sqrt(core_area / ASPECT), ROW)
        width = snap(height * ASPECT, X_GRID)
        taps = tap_area(width, height, macro_rows, tap_size)

    utilization = (cell_area + taps + macro_area) / (width * height)
    core = (MARGIN_X, MARGIN_Y, round(MARGIN_X + width, 4), round(MARGIN_Y + height, 4))
    die = (0, 0, round(core[2] + MARGIN_X, 4), round(core[3] + MARGIN_Y, 4))

    with open(output, "w") as out:
        out.write("export DIE_AREA = %g %g %g %g\n" % die)
        out.write("export CORE_AREA = %g %g %g %g\n" % core)

    print("cells %.1f um2 (%d flops at scan size), taps %.1f um2, macros %.1f um2 (%d)"
          % (cell_area, flops, taps, macro_area, macro_count))
    print("core %.3f x %.3f um, aspect %.3f, utilization %.1f%%"
          % (width, height, width / height, 100 * utilization))
    print("die %.3f x %.3f um, aspect %.3f" % (die[2], die[3], die[2] / die[3]))


if __name__ == "__main__":
    main()
