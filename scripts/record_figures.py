#!/usr/bin/env python3
"""Renews one level's rows of runs/signoff.csv from a whole run's report.json.

The record check of a whole run compares its main figures with runs/signoff.csv. This keeps the level's figure
names as they are and writes each one's value from the report, to six significant digits.

usage: record_figures.py LEVEL REPORT_JSON CSV
"""
import csv
import json
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    level, report_path, csv_path = sys.argv[1:]
    figures = json.load(open(report_path))["figures"]
    with open(csv_path, newline="") as stream:
        rows = list(csv.reader(stream))
    if rows[0] != ["name", "figure", "value"]:
        raise SystemExit(f"{csv_path}: unexpected header {rows[0]}")
    renewed = 0
    for row in rows[1:]:
        if row[0] != level:
            continue
        if row[1] not in figures:
            raise SystemExit(f"{report_path} has no figure {row[1]}")
        value = figures[row[1]]
        row[2] = str(value) if isinstance(value, int) else f"{value:.6g}"
        renewed += 1
    if renewed == 0:
        raise SystemExit(f"{csv_path} has no rows of {level}")
    with open(csv_path, "w", newline="") as stream:
        csv.writer(stream, lineterminator="\n").writerows(rows)
    print(f"record_figures: {renewed} figures of {level} renewed from {report_path}")


if __name__ == "__main__":
    main()
