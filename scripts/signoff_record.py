#!/usr/bin/env python3
"""Write a level's recorded sign-off figures into runs/signoff.csv.

Usage: signoff_record.py REPORT_JSON [CSV]

The rows of the report's level are replaced, and those of other levels are kept.
"""
import csv
import json
import sys


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    report_path = sys.argv[1]
    csv_path = sys.argv[2] if len(sys.argv) == 3 else "runs/signoff.csv"
    with open(report_path) as source:
        report = json.load(source)
    level = report["name"]
    figures = {}
    for check in report["checks"].values():
        for name, figure in check.get("figures", {}).items():
            if figure.get("recorded"):
                figures[name] = figure["value"]
    for name, figure in report.get("figures", {}).items():
        if isinstance(figure, dict) and figure.get("recorded"):
            figures[name] = figure["value"]
    if not figures:
        sys.exit(f"{report_path}: no recorded figures")
    try:
        with open(csv_path) as source:
            rows = [row for row in csv.reader(source)][1:]
    except FileNotFoundError:
        rows = []
    rows = [row for row in rows if row[0] != level]
    rows += [[level, name, f"{value:g}"] for name, value in sorted(figures.items())]
    rows.sort(key=lambda row: (row[0], row[1]))
    with open(csv_path, "w", newline="") as target:
        writer = csv.writer(target, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        writer.writerows(rows)
    print(f"{csv_path}: {len(figures)} figures of {level}")


if __name__ == "__main__":
    main()
