#!/usr/bin/env python3
import argparse
import json
import sys

IDLE_LIMIT = 15.0
FIFTH_LIMIT = 35.0


def standard_cell_power(path):
    try:
        with open(path) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        sys.exit("FAIL cannot read %s: %s" % (path, error))
    figures = report.get("figures", {})
    missing = [name for name in ("power_mw", "macro_power_mw") if not isinstance(figures.get(name), (int, float))]
    if missing:
        sys.exit("FAIL %s has no %s" % (path, " or ".join(missing)))
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        sys.exit("FAIL the power check in %s did not pass (%s)" % (path, power.get("status", "not run")))
    pad = figures.get("pad_power_mw", 0.0)
    return figures["power_mw"], figures["power_mw"] - figures["macro_power_mw"] - pad


def main():
    parser = argparse.ArgumentParser(description="Idle and fifth-load power against full load, standard cells only.")
    parser.add_argument("full", help="report.json of the sign-off run on the full-load workload")
    parser.add_argument("fifth", help="report.json of the power run on the fifth-load workload")
    parser.add_argument("idle", help="report.json of the power run on the idle workload")
    args = parser.parse_args()

    full_total, full = standard_cell_power(args.full)
    fifth_total, fifth = standard_cell_power(args.fifth)
    idle_total, idle = standard_cell_power(args.idle)
    if full <= 0:
        sys.exit("FAIL full-load standard-cell power is %.3f mW" % full)

    failed = 0
    print("full load   %8.3f mW standard cells, %8.3f mW in all" % (full, full_total))
    for name, power, total, limit in (("fifth load", fifth, fifth_total, FIFTH_LIMIT),
                                      ("idle", idle, idle_total, IDLE_LIMIT)):
        share = 100.0 * power / full
        verdict = "pass" if share <= limit else "FAIL"
        failed += verdict != "pass"
        print("%-11s %8.3f mW standard cells, %8.3f mW in all, %5.1f%% of full load (at most %.0f%%) %s"
              % (name, power, total, share, limit, verdict))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
