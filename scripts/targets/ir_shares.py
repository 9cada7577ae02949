#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib

LIMIT_PCT = 3.0
LEVELS = ("tc_slice", "tc_top")

# A slice's drop comes on top of the top's at the slice's supply pins, so the levels' drops add.
parser = argparse.ArgumentParser()
parser.add_argument("--limits", nargs=2, required=True, metavar=("SLICE", "TOP"))
parser.add_argument("--workload", nargs=2, required=True, metavar=("SLICE", "TOP"),
                    help="the sign-off command's report.json of each level")
parser.add_argument("--bist", nargs=2, required=True, metavar=("SLICE", "TOP"),
                    help="ir_bist.rpt of each level")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

lines = []
missing = []


def note(text):
    lines.append(text)
    print(text)


def share(path):
    with open(path, "rb") as handle:
        value = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
    if value is None:
        raise ValueError(f"{path} gives no ir_drop_pct")
    return float(value)


def workload_drop(path):
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    if "ir_drop_pct" not in figures:
        raise ValueError(f"{path} has no ir_drop_pct figure")
    return float(figures["ir_drop_pct"])


def bist_drop(path):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^ir_drop_pct (\S+)$", text, re.MULTILINE)
    if not found:
        raise ValueError(f"{path} has no ir_drop_pct line")
    return float(found.group(1))


figures = {}
for kind, reader, paths in (("share", share, arguments.limits),
                            ("workload", workload_drop, arguments.workload),
                            ("bist", bist_drop, arguments.bist)):
    for level, path in zip(LEVELS, paths):
        try:
            figures[kind, level] = reader(path)
        except (OSError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
            missing.append(f"{kind} of {level}: {error}")

note(f"{'figure':<34}{'tc_slice':>10}{'tc_top':>10}{'sum':>10}{'limit':>10}")
misses = []
for kind, title in (("share", "share of the limit (%)"),
                    ("workload", "drop on the workload (%)"),
                    ("bist", "drop with BIST activity (%)")):
    values = [figures.get((kind, level)) for level in LEVELS]
    cells = [f"{value:10.3f}" if value is not None else f"{'missing':>10}" for value in values]
    if None in values:
        note(f"{title:<34}{''.join(cells)}{'':>10}{LIMIT_PCT:10.1f}")
        continue
    total = sum(values)
    note(f"{title:<34}{''.join(cells)}{total:10.3f}{LIMIT_PCT:10.1f}")
    if total > LIMIT_PCT + 1e-9:
        misses.append(f"{kind} sum {total:.3f}%")
    if kind == "bist":
        for level, value in zip(LEVELS, values):
            if value > figures.get(("share", level), 0.0):
                misses.append(f"{kind} of {level} {value:.3f}% over its share")

if misses:
    note("FAIL: " + ", ".join(misses) + ("; not judged, missing " + "; ".join(missing) if missing else ""))
    status = 1
elif missing:
    note("FAIL: cannot judge, missing " + "; ".join(missing))
    status = 2
else:
    note(f"PASS: the shares and both measured drops add to at most {LIMIT_PCT}%")
    status = 0

with open(arguments.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
sys.exit(status)
