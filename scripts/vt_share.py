#!/usr/bin/env -S openroad -python -no_splash -exit
import argparse
import collections
import os
import re
import sys

import odb

LIMIT = 35.0  # percent of standard cells at SLVT
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def fail(text):
    sys.exit("vt_share: " + text)


def read_block(path):
    if not os.path.isfile(path):
        fail("cannot run, %s does not exist" % path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail("cannot run, %s holds no design" % path)
    return chip.getBlock()


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells.")
    parser.add_argument("database", help="placed or later database, such as 3_place.odb")
    parser.add_argument("--limit", type=float, default=LIMIT, help="highest share in percent (default %(default)s)")
    args = parser.parse_args()

    block = read_block(args.database)

    # COUNT
    counts = collections.Counter()
    areas = collections.Counter()
    left_out = collections.Counter()
    unknown = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            left_out["SRAM macros"] += 1
            continue
        if name.startswith(PHYSICAL) or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            left_out["taps, fill and decap"] += 1
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        if match is None:
            unknown[name] += 1
            continue
        flavour = FLAVOURS[match.group(1)]
        counts[flavour] += 1
        areas[flavour] += master.getWidth() * master.getHeight()

    if unknown:
        for name, count in unknown.most_common():
            print("  %6d  %s" % (count, name))
        fail("cannot run, %d cells of no known threshold flavour" % sum(unknown.values()))
    cells = sum(counts.values())
    if cells == 0:
        fail("cannot run, no standard cells in %s" % args.database)

    # REPORT
    area = sum(areas.values())
    print("%-8s %8s %8s %9s" % ("flavour", "cells", "share", "area"))
    for flavour in FLAVOURS.values():
        print("%-8s %8d %7.2f%% %8.2f%%" % (flavour, counts[flavour], 100.0 * counts[flavour] / cells,
                                            100.0 * areas[flavour] / area))
    print("left out: " + ", ".join("%d %s" % (count, what) for what, count in sorted(left_out.items())))

    share = 100.0 * counts["SLVT"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print()
    print("vt_share: %.2f%% of %d standard cells are SLVT, limit at most %.1f%%: %s" % (share, cells, args.limit, verdict))
    if verdict != "PASS":
        sys.exit(1)


main()
