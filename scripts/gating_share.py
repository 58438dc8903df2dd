#!/usr/bin/env -S openroad -python -no_splash -exit
import argparse
import collections
import os
import re
import sys

import odb

LIMIT = 92.0  # percent of flip-flops behind a clock gate


def fail(text):
    sys.exit("gating_share: " + text)


def read_block(path):
    if not os.path.isfile(path):
        fail("cannot run, %s does not exist" % path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail("cannot run, %s holds no design" % path)
    return chip.getBlock()


# CELL KINDS
def signal_terms(master, io_type):
    return [term for term in master.getMTerms()
            if term.getIoType() == io_type and term.getSigType() in ("SIGNAL", "CLOCK")]


def is_clock_gate(master):
    return master.getName().startswith("ICG")


def is_buffer(master):
    return (master.getType() == "CORE" and not master.isSequential()
            and len(signal_terms(master, "INPUT")) == 1 and len(signal_terms(master, "OUTPUT")) == 1)


def is_flop(master):
    return master.getType() == "CORE" and master.isSequential() and not is_clock_gate(master)


def clock_term(inst):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() == "CLOCK" and iterm.isInputSignal():
            return iterm
    return None


def input_term(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getSigType() in ("SIGNAL", "CLOCK"):
            return iterm
    return None


# CLOCK TRACE
# Returns the root port, the number of gates passed and, for a trace that ends anywhere but a
# port, the place where it stopped.
def trace(iterm):
    gates = 0
    seen = set()
    while True:
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            return None, gates, "unconnected pin"
        if net.getId() in seen:
            return None, gates, "loop at net %s" % net.getName()
        seen.add(net.getId())

        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName(), gates, None

        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            return None, gates, "net %s has %d drivers" % (net.getName(), len(drivers))
        driver = drivers[0].getInst()
        master = driver.getMaster()
        if is_clock_gate(master):
            gates += 1
            iterm = clock_term(driver)
        elif is_buffer(master):
            iterm = input_term(driver)
        else:
            return None, gates, "%s (%s)" % (driver.getName(), master.getName())


# NAME GROUPS
def group(name):
    parts = name.replace("\\", "").split(".")
    leaf = re.sub(r"(\[\d+\])*(\$.*)?$", "", parts[-1])
    if re.fullmatch(r"_\d+_", leaf):
        leaf = "(unnamed)"
    scope = parts[:-1][:2]
    if len(scope) < 2:
        scope.append(leaf)
    return ".".join(scope)


def main():
    parser = argparse.ArgumentParser(description="Share of flip-flops behind a clock gate.")
    parser.add_argument("database", help="placed or later database, such as 3_place.odb")
    parser.add_argument("--limit", type=float, default=LIMIT, help="lowest share in percent (default %(default)s)")
    args = parser.parse_args()

    block = read_block(args.database)

    totals = collections.Counter()
    gated = collections.Counter()
    ungated = collections.Counter()
    stops = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_flop(master):
            continue
        iterm = clock_term(inst)
        if iterm is None:
            fail("cannot run, %s (%s) has no clock pin" % (inst.getName(), master.getName()))
        root, gates, stop = trace(iterm)
        clock = root or "(no port)"
        totals[clock] += 1
        if root is not None and gates > 0:
            gated[clock] += 1
        else:
            ungated[group(inst.getName())] += 1
        if stop is not None:
            stops[stop] += 1

    flops = sum(totals.values())
    if flops == 0:
        fail("cannot run, no flip-flops in %s" % args.database)

    # REPORT
    print("%-14s %8s %8s %8s" % ("clock", "flops", "gated", "share"))
    for clock in sorted(totals):
        print("%-14s %8d %8d %7.2f%%" % (clock, totals[clock], gated[clock], 100.0 * gated[clock] / totals[clock]))

    if stops:
        print()
        print("clock traces that stop before a port")
        for stop, count in stops.most_common(20):
            print("  %6d  %s" % (count, stop))

    print()
    print("ungated flip-flops by name")
    for name, count in sorted(ungated.items(), key=lambda item: (-item[1], item[0])):
        print("  %6d  %s" % (count, name))

    share = 100.0 * sum(gated.values()) / flops
    verdict = "PASS" if share >= args.limit else "FAIL"
    print()
    print("gating_share: %.2f%% of %d flip-flops gated, limit at least %.1f%%: %s" % (share, flops, args.limit, verdict))
    if verdict != "PASS":
        sys.exit(1)


main()
