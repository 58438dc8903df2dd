#!/usr/bin/env python3
"""Idle and fifth-load power against full load, with each SRAM estimated per workload.

Sign-off's power check adds the specification's SRAM figures (3.0 mW for each 256x128 and 1.8 mW
for each 256x64 SRAM, [power] macro_mw in the limits) to every workload. Those figures are
full-load figures for the IR analysis. An SRAM whose gated clock stops draws almost nothing, so for
the ratios each SRAM's power in a workload is estimated as its specification figure scaled by its
access rate in that workload over its access rate in the full-load run. An access is one pulse of
the SRAM's gated clock, counted from the workload's own activity on the final netlist (sign-off's
activity/activity.tcl beside each report.json: toggles per second at the macro's clock pin). The
same estimate stands in the full-load denominator (where it equals the figure) and in the
fifth-load and idle numerators. The standard-cell power is sign-off's total less its macro and pad
power. Sign-off's own totals, with the fixed figures and the macros' typical-model power, are
printed as "reported only".

The script fails, and says why, when a report, an activity file, a macro's clock activity or a
macro figure is missing or unparsed, when the three reports are of different final databases, or
when an SRAM has no accesses in the full-load run.
"""
import argparse
import json
import math
import os
import re
import sys
import tomllib

IDLE_LIMIT = 15.0
FIFTH_LIMIT = 35.0
FIGURES = ("power_mw", "macro_power_mw", "pad_power_mw", "workload_ns")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
CLOCK_PIN = "clk"


def fail(text):
    print("FAIL " + text)
    print("power_ratios: cannot run: FAIL")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail("%s: %r is not a number" % (where, text))
    if not math.isfinite(value) or value < 0:
        fail("%s: %r is not a finite figure of at least zero" % (where, text))
    return value


def read_figures(limits):
    """Each macro master's specification figure, from the limits' [power] macro_mw."""
    try:
        with open(limits, "rb") as text:
            table = tomllib.load(text)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail("cannot read %s: %s" % (limits, error))
    figures = table.get("power", {}).get("macro_mw", {})
    if not isinstance(figures, dict) or not figures:
        fail("%s has no [power] macro_mw figures" % limits)
    return {master: number(str(value), "%s macro_mw.%s" % (limits, master)) for master, value in figures.items()}


def read_macros(folder, figures):
    """The macro instances in sign-off's per-instance power table, with their masters."""
    path = os.path.join(folder, "power", "instances.tsv")
    macros = {}
    try:
        with open(path) as text:
            header = text.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"]:
                fail("%s does not start with the columns instance and cell" % path)
            for line in text:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    fail("%s: unparsed line %r" % (path, line.rstrip("\n")))
                if fields[1] in figures:
                    macros[fields[0]] = fields[1]
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    if not macros:
        fail("%s lists no instance of %s" % (path, ", ".join(sorted(figures))))
    return macros


def read_activity(folder, macros):
    """Toggles per second at each macro's clock pin, from the workload's activity."""
    path = os.path.join(folder, "activity", "activity.tcl")
    wanted = {"%s.%s" % (instance, CLOCK_PIN): instance for instance in macros}
    rates = {}
    try:
        with open(path) as text:
            for line in text:
                # The table is the file's 'set' lines; the loop after it applies them in OpenSTA.
                if not line.startswith("set "):
                    continue
                match = ACTIVITY.match(line.rstrip("\n"))
                if not match:
                    fail("%s: unparsed line %r" % (path, line.rstrip("\n")[:120]))
                pin = match.group(1).replace("\\", "")
                if pin in wanted:
                    rates[wanted[pin]] = number(match.group(2), "%s %s" % (path, pin))
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    missing = sorted(set(macros) - set(rates))
    if missing:
        fail("%s has no activity for the clock pin of %s" % (path, ", ".join(missing)))
    return rates


def read_power(path, figures, database=None):
    try:
        with open(path) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (path, error))
    values = report.get("figures", {})
    missing = [name for name in FIGURES
               if isinstance(values.get(name), bool) or not isinstance(values.get(name), (int, float))
               or not math.isfinite(values[name]) or values[name] < 0]
    if missing:
        fail("%s has no usable %s" % (path, ", ".join(missing)))
    if values["workload_ns"] <= 0:
        fail("%s has a workload of %s ns" % (path, values["workload_ns"]))
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        fail("the power check in %s did not pass (%s)" % (path, power.get("status", "not run")))
    # An ECO's report also names its start database, so the final one is picked by its path.
    databases = [digest for name, digest in report.get("inputs", {}).items()
                 if name.endswith("6_final.odb") and (database is None or os.path.realpath(name) == database)]
    if len(databases) != 1:
        fail("%s does not name its final database" % path)
    folder = os.path.dirname(path)
    macros = read_macros(folder, figures)
    total = values["power_mw"]
    return {"total": total, "cells": total - values["macro_power_mw"] - values["pad_power_mw"],
            "macros": values["macro_power_mw"], "pads": values["pad_power_mw"],
            "workload_ns": values["workload_ns"], "database": databases[0],
            "instances": macros, "rates": read_activity(folder, macros)}


def main():
    parser = argparse.ArgumentParser(description="Idle and fifth-load power against full load.")
    parser.add_argument("full", help="report.json of the sign-off run on the full-load workload")
    parser.add_argument("fifth", help="report.json of the power run on the fifth-load workload")
    parser.add_argument("idle", help="report.json of the power run on the idle workload")
    parser.add_argument("--database", help="the final database, where a report names more than one")
    parser.add_argument("--limits", default="signoff/sylph_ce.limits.toml",
                        help="the locked limits, whose [power] macro_mw gives each SRAM's figure")
    args = parser.parse_args()

    figures = read_figures(args.limits)
    database = os.path.realpath(args.database) if args.database else None
    runs = {"full load": read_power(args.full, figures, database),
            "fifth load": read_power(args.fifth, figures, database),
            "idle": read_power(args.idle, figures, database)}
    full = runs["full load"]
    if len({run["database"] for run in runs.values()}) != 1:
        fail("the three reports are of different final databases")
    for name, run in runs.items():
        if run["instances"] != full["instances"]:
            fail("the %s report lists other SRAM instances than the full-load one" % name)
    if full["cells"] <= 0:
        fail("full-load standard-cell power is %.3f mW" % full["cells"])
    idle_at_full = sorted(instance for instance, rate in full["rates"].items() if rate <= 0)
    if idle_at_full:
        fail("the full-load run has no accesses at %s, so its figure cannot be scaled"
             % ", ".join(idle_at_full))

    # SRAM ESTIMATES
    # Accesses are pulses of the gated clock: half the toggles, over the measured window.
    print("SRAM estimates (specification figure x access rate over the full-load access rate):")
    print("%-32s %-16s %7s  %-10s %12s %10s %9s" % ("instance", "master", "figure", "workload",
                                                      "accesses", "per cycle", "mW"))
    clock_hz = None
    for name, run in runs.items():
        run["sram"] = 0.0
        for instance in sorted(full["instances"]):
            master = full["instances"][instance]
            rate = run["rates"][instance]
            share = rate / full["rates"][instance]
            power = figures[master] * share
            run["sram"] += power
            accesses = rate / 2.0 * run["workload_ns"] * 1e-9
            print("%-32s %-16s %7.3f  %-10s %12.0f %10.4f %9.3f" % (instance, master, figures[master], name,
                                                                    accesses, rate / 2.0 / 1.0625e9, power))
        run["estimate"] = run["cells"] + run["pads"] + run["sram"]
    print("(per cycle: accesses per core_clk cycle at 1.0625 GHz, for reading only)")

    # RATIOS
    # The idle limit holds for standard cells only, so its total is printed but not judged.
    for name, run in runs.items():
        print("%-11s %8.3f mW estimated in all = %8.3f standard cells + %7.3f SRAMs (estimate) + %6.3f pads;"
              " sign-off's total %8.3f mW with %7.3f mW of macros (reported only)"
              % (name, run["estimate"], run["cells"], run["sram"], run["pads"], run["total"], run["macros"]))
    fifth = runs["fifth load"]
    idle = runs["idle"]
    ratios = (
        ("fifth load", "standard cells", fifth["cells"], full["cells"], FIFTH_LIMIT),
        ("fifth load", "in all", fifth["estimate"], full["estimate"], FIFTH_LIMIT),
        ("idle", "standard cells", idle["cells"], full["cells"], IDLE_LIMIT),
        ("idle", "in all", idle["estimate"], full["estimate"], None),
        ("fifth load", "sign-off total", fifth["total"], full["total"], None),
        ("idle", "sign-off total", idle["total"], full["total"], None),
    )
    judged = 0
    over = 0
    for load, part, power, base, limit in ratios:
        share = 100.0 * power / base
        if limit is None:
            verdict = "reported only"
        else:
            judged += 1
            verdict = "at most %.0f%%, %s" % (limit, "pass" if share <= limit else "FAIL")
            over += share > limit
        print("%-11s %-15s %8.3f of %8.3f mW, %5.1f%% of full load (%s)" % (load, part, power, base, share, verdict))

    print("power_ratios: %d of %d ratios over their limit: %s" % (over, judged, "FAIL" if over else "PASS"))
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
