#!/usr/bin/env python3
"""The least slack of each hop group over SS and FF, with its hop and corner,
from the flat timing tables of a run, as the rows of the list-table 'Least
slack by hop group' in Hand-off notes, speed grade g125:

    python3 least_slack.py runs/g125-route-2

Reads FOLDER/flat_timing_*.tsv (the tables of scripts/flat_timing.tcl) and
leaves out the rows of group 'all' (the worst path of each session). Stops
with status 1 on no table, a group other than the eight hop groups, or a
group and column with no row.
"""
import csv
import glob
import sys

GROUPS = ("ring", "return", "key", "result", "config", "fence", "reset", "ahb")
COLUMNS = (("setup", "func"), ("hold", "func"), ("setup", "shift"), ("hold", "shift"))
CORNERS = {"slow": "SS", "fast": "FF"}


def fail(message):
    print(f"least_slack: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: least_slack.py FOLDER")
    files = sorted(glob.glob(f"{sys.argv[1]}/flat_timing_*.tsv"))
    if not files:
        fail(f"no flat_timing_*.tsv in {sys.argv[1]}")
    rows = []
    for name in files:
        with open(name) as table:
            rows += [row for row in csv.DictReader(table, delimiter="\t") if row["group"] != "all"]
    others = {row["group"] for row in rows} - set(GROUPS)
    if others:
        fail(f"groups other than the hop groups: {', '.join(sorted(others))}")
    for group in GROUPS:
        print(f"   * - {group}")
        for check, mode in COLUMNS:
            timed = [row for row in rows
                     if row["group"] == group and row["check"] == check and row["mode"] == mode]
            if not timed:
                fail(f"no {check} row of {group} in {mode}")
            least = min(timed, key=lambda row: float(row["slack_ps"]))
            print(f"     - {float(least['slack_ps']):+.1f} ps (``{least['hop']}``, "
                  f"{CORNERS[least['corner']]})")


if __name__ == "__main__":
    main()
