#!/usr/bin/env -S openroad -python -no_splash -exit
import argparse
import sys

import odb

# Until the chip publishes its bump map, each rail is fed from bumps on a 50 um grid, the two
# rails offset by half a pitch in both directions. The VDD grid starts a quarter pitch in from the
# die's lower left corner, so both rails sit evenly over the block.
PITCH = 50.0
FIRST = {"VDD": 12.5, "VSS": 37.5}
PAD = 16.0
LAYER = "M9"


def straps(block, net_name, layer):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"bumps.py: the design has no net {net_name}")
    boxes = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == layer:
                boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not boxes:
        sys.exit(f"bumps.py: {net_name} has no {layer} straps")
    return boxes


def feed_points(block, net_name):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    half = PAD / 2 * dbu
    points = []
    x = FIRST[net_name] * dbu
    while x - half < die.xMax():
        y = FIRST[net_name] * dbu
        while y - half < die.yMax():
            # Every strap that crosses the pad is fed at the middle of the crossing.
            for x0, y0, x1, y1 in straps(block, net_name, LAYER):
                left, right = max(x0, x - half), min(x1, x + half)
                bottom, top = max(y0, y - half), min(y1, y + half)
                if left < right and bottom < top:
                    points.append(((left + right) / 2 / dbu, (bottom + top) / 2 / dbu))
            y += PITCH * dbu
        x += PITCH * dbu
    return sorted(set((round(px, 3), round(py, 3)) for px, py in points))


def main():
    parser = argparse.ArgumentParser(description="Power feed points under the assumed bump map.")
    parser.add_argument("database", help="database with the power grid, such as 2_floorplan.odb")
    parser.add_argument("output", help="TOML file for signoff's [power] sources")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()

    lines = ["[power]"]
    for net_name in ("VDD", "VSS"):
        points = feed_points(block, net_name)
        if not points:
            sys.exit(f"bumps.py: no {LAYER} strap of {net_name} lies under a bump")
        lines.append(f"sources.{net_name} = [")
        lines += [f'  ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in points]
        lines.append("]")
        print(f"{net_name}: {len(points)} feed points")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
