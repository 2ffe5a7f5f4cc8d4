#!/usr/bin/env python3
import json
import re
import sys

LIMIT_PCT = 3.0


def rail_drops(path, problems):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        problems.append(f"{path}: {error}")
        return {}
    check = report.get("checks", {}).get("ir")
    if check is None:
        problems.append(f"{path}: no ir check in the report")
        return {}
    drops = {}
    for item in check.get("items", []):
        rail = item["name"].removeprefix("drop/")
        if rail == item["name"]:
            continue
        # an item with the status error was not measured, and its text says why
        match = re.match(r"([-+0-9.eE]+) % ", item["text"])
        if item["status"] not in ("pass", "fail") or not match:
            problems.append(f"{path}: {rail} has no figure ({item['text']})")
            continue
        drops[rail] = float(match.group(1))
    if not drops:
        problems.append(f"{path}: no drop figure for any rail")
    return drops


if len(sys.argv) != 3:
    sys.exit(f"usage: {sys.argv[0]} LANE_REPORT TOP_REPORT")

problems = []
lane = rail_drops(sys.argv[1], problems)
top = rail_drops(sys.argv[2], problems)

# the lane's drop is measured from its own pins, so the top's drop at those pins comes on top of it
print(f"{'rail':8} {'lane %':>8} {'top %':>8} {'sum %':>8} {'limit %':>8}")
for rail in sorted(lane.keys() | top.keys()):
    if rail not in lane or rail not in top:
        problems.append(f"{rail} is measured at one level only")
        continue
    total = lane[rail] + top[rail]
    print(f"{rail:8} {lane[rail]:8.3f} {top[rail]:8.3f} {total:8.3f} {LIMIT_PCT:8.1f}")
    if total > LIMIT_PCT:
        problems.append(f"{rail} drops {total:.3f}% over both levels, limit {LIMIT_PCT}%")

if problems:
    print("IR FAIL " + "; ".join(problems))
    sys.exit(1)
print("IR PASS")
