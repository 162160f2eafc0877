#!/usr/bin/env python3
import argparse
import json
import re
import sys

# The lane's and the top's drops add, and sign-off measures them at the workload's own power, while the
# limit holds at 1.25 times the power-virus power.
LIMIT_PCT = 3.0
VIRUS_SCALE = 1.25
RAILS = ("VDD", "VSS")


def drops(path, design):
    with open(path) as stream:
        report = json.load(stream)
    if report.get("top") != design:
        raise ValueError(f"{path} is the report of {report.get('top')}, not {design}")
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise ValueError(f"{path} has no ir check")
    found = {}
    for item in ir["items"]:
        match = re.fullmatch(r"drop/(\w+)", item["name"])
        if not match or match.group(1) not in RAILS:
            continue
        if item["status"] == "error":
            raise ValueError(f"{path}: {item['name']} was not measured: {item['text']}")
        value = re.match(r"([0-9.eE+-]+) %", item["text"])
        if not value:
            raise ValueError(f"{path}: cannot read {item['name']}: {item['text']}")
        found[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise ValueError(f"{path} has no drop for {', '.join(missing)}")
    return found


def spread_drops(folder):
    found = {}
    for rail in RAILS:
        path = f"{folder}/{rail}.log"
        with open(path) as stream:
            lines = [line for line in stream if line.startswith("IR_SPREAD ")]
        if len(lines) != 1:
            raise ValueError(f"{path} holds {len(lines)} IR_SPREAD lines, not 1")
        value = re.search(rf" net={rail} drop_pct=([0-9.eE+-]+) ", lines[0])
        if not value:
            raise ValueError(f"{path}: cannot read the drop: {lines[0].strip()}")
        found[rail] = float(value.group(1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", default="build/signoff/fp_lane/report.json")
    parser.add_argument("--top", default="build/signoff/syenite_fp/report.json")
    # While sign-off's own drop of the top is a fault of the command, the run with the lanes' power spread
    # over their straps stands for the top.
    parser.add_argument("--top-spread", help="folder of the spread run's VDD.log and VSS.log")
    arguments = parser.parse_args()

    try:
        lane = drops(arguments.lane, "fp_lane")
        top = spread_drops(arguments.top_spread) if arguments.top_spread else drops(arguments.top, "syenite_fp")
    except (OSError, ValueError, KeyError) as error:
        print(f"IR_SUM FAIL cannot read the drops: {error}")
        return 1

    figures = []
    passed = True
    for rail in RAILS:
        total = lane[rail] + top[rail]
        virus = VIRUS_SCALE * total
        passed &= virus <= LIMIT_PCT
        figures.append(f"{rail}: lane_pct={lane[rail]:.3f} top_pct={top[rail]:.3f} sum_pct={total:.3f} "
                       f"virus_pct={virus:.3f} limit_pct={LIMIT_PCT:.1f}")
    source = "spread" if arguments.top_spread else "sign-off"
    print(f"IR_SUM {'PASS' if passed else 'FAIL'} top_source={source} " + " ".join(figures))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
