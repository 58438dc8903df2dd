#!/usr/bin/env python3
import argparse
import csv
import os
import subprocess
import sys
import tempfile

LIMIT_PCT = 2.5
SUPPLY_V = 0.7  # TT, the corner of sign-off's power and drop

# Regions of the floorplan, from the placed SRAMs: the SRAM row along the south edge, and north of
# it the pilot side (ingest and window, over the pilot stores), the lanes (over the coefficient
# store) and the east end (error select and output).
REGION_SCRIPT = r"""
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
core = block.getCoreArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
coef = [inst for inst in macros if inst.getName().startswith("u_coef")]
store = [inst for inst in macros if inst.getName().startswith("u_store")]
top = max(inst.getBBox().yMax() for inst in macros)
split_west = max(inst.getBBox().xMax() for inst in store)
split_east = max(inst.getBBox().xMax() for inst in coef)
print("core", core.xMin() / unit, core.yMin() / unit, core.xMax() / unit, core.yMax() / unit)
print("sram_top", top / unit)
print("split", split_west / unit, split_east / unit)
"""


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


def floorplan(database):
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as script:
        script.write(REGION_SCRIPT)
    try:
        result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", script.name, database],
                                capture_output=True, text=True, timeout=300)
    finally:
        os.unlink(script.name)
    values = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words and words[0] in ("core", "sram_top", "split"):
            values[words[0]] = [float(word) for word in words[1:]]
    if result.returncode != 0 or len(values) != 3:
        fail("cannot read the floorplan of %s: %s" % (database, result.stderr.strip()[-300:]))
    return values


def region(x, y, plan):
    if y <= plan["sram_top"][0]:
        return "SRAM row"
    west, east = plan["split"]
    if x <= west:
        return "pilot side"
    if x <= east:
        return "lanes"
    return "east end"


def read_nodes(path):
    with open(path, newline="") as text:
        reader = csv.DictReader(text)
        fields = {name.strip().lower(): name for name in reader.fieldnames or []}
        x_field = next((fields[key] for key in ("x location", "x", "x_um") if key in fields), None)
        y_field = next((fields[key] for key in ("y location", "y", "y_um") if key in fields), None)
        v_field = next((fields[key] for key in ("voltage", "v", "voltage_v", "volts") if key in fields), None)
        if not (x_field and y_field and v_field):
            fail("%s has no x, y and voltage columns (found %s)" % (path, ", ".join(reader.fieldnames or [])))
        nodes = []
        for row in reader:
            try:
                nodes.append((float(row[x_field]), float(row[y_field]), float(row[v_field])))
            except ValueError:
                fail("%s: unparsed line %s" % (path, row))
    if not nodes:
        fail("%s holds no nodes" % path)
    return nodes


def main():
    parser = argparse.ArgumentParser(description="Worst static drop of each supply net by floorplan region.")
    parser.add_argument("signoff_out", help="sign-off output folder of a run with the ir check")
    parser.add_argument("database", help="the final database, for the regions")
    parser.add_argument("--supply", type=float, default=SUPPLY_V, help="supply in volts (default %(default)s)")
    args = parser.parse_args()

    plan = floorplan(args.database)
    failed = 0
    for net, ground in (("VDD", False), ("VSS", True)):
        path = os.path.join(args.signoff_out, "ir", net + ".voltage.csv")
        if not os.path.isfile(path):
            fail("%s does not exist" % path)
        worst = {}
        for x, y, volts in read_nodes(path):
            drop = volts if ground else args.supply - volts
            name = region(x, y, plan)
            worst[name] = max(worst.get(name, 0.0), drop)
        for name in ("SRAM row", "pilot side", "lanes", "east end"):
            if name not in worst:
                fail("%s has no node in the %s" % (net, name))
            share = 100.0 * worst[name] / args.supply
            verdict = "pass" if share <= LIMIT_PCT else "FAIL"
            failed += verdict != "pass"
            print("%-4s %-11s %6.2f mV  %5.2f%% (at most %.1f%%) %s"
                  % (net, name, 1000.0 * worst[name], share, LIMIT_PCT, verdict))
    print("%s: %d regions over the limit" % ("FAIL" if failed else "pass", failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
