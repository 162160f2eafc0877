#!/usr/bin/env python3
"""Renews one level's rows of runs/signoff.csv from a whole run's report.json.

The record check of a whole run compares its main figures with runs/signoff.csv. This keeps the level's figure
names as they are and writes each one's value from the report, to six significant digits.

usage: record_figures.py [--keep-absent] LEVEL REPORT_JSON CSV

--keep-absent keeps, and lists, the rows whose figure the report lacks, for a run with --only that left out
the checks that give them; without it such a row stops the script.
"""
import csv
import json
import sys


def main():
    args = sys.argv[1:]
    keep_absent = "--keep-absent" in args
    args = [arg for arg in args if arg != "--keep-absent"]
    if len(args) != 3:
        raise SystemExit(__doc__)
    level, report_path, csv_path = args
    figures = json.load(open(report_path))["figures"]
    with open(csv_path, newline="") as stream:
        rows = list(csv.reader(stream))
    if rows[0] != ["name", "figure", "value"]:
        raise SystemExit(f"{csv_path}: unexpected header {rows[0]}")
    renewed = 0
    kept = []
    for row in rows[1:]:
        if row[0] != level:
            continue
        if row[1] not in figures:
            if not keep_absent:
                raise SystemExit(f"{report_path} has no figure {row[1]}")
            kept.append(row[1])
            continue
        value = figures[row[1]]
        row[2] = str(value) if isinstance(value, int) else f"{value:.6g}"
        renewed += 1
    if renewed == 0:
        raise SystemExit(f"{csv_path} has no rows of {level}")
    with open(csv_path, "w", newline="") as stream:
        csv.writer(stream, lineterminator="\n").writerows(rows)
    print(f"record_figures: {renewed} figures of {level} renewed from {report_path}"
          + (f"; kept, absent from the report: {' '.join(kept)}" if kept else ""))


if __name__ == "__main__":
    main()
