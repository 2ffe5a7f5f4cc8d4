#!/usr/bin/env python3
"""Boundary slacks across the lane pins, flat against hierarchical, from the logs of checks/flat_timing.sh.

The flat sessions (checks/flat_timing.tcl) print a line for each lane, pin group and check; the hierarchical
sessions (checks/boundary_hier.tcl) print the same with the lanes as their timing views. The table gives, for
each mode, corner, pin group and check, the worst slack over the four lanes on each side. A value that is
missing on either side makes the script fail.
"""
import re
import sys
from pathlib import Path

GROUPS = ["into", "out", "pma", "scan_in", "scan_out"]
FLAT = re.compile(r"^(?:pass|FAIL)  (u_lane\d) (\w+) (setup|hold) (-?[0-9.]+) from ")
HIER = re.compile(r"^hier  (u_lane\d) (\w+) (setup|hold) (-?[0-9.]+|none)")


def worst(log, pattern):
    values = {}
    for line in log.read_text().splitlines():
        match = pattern.match(line)
        if not match:
            continue
        _, group, check, slack = match.groups()
        if slack == "none":
            values.setdefault((group, check), None)
            continue
        key = (group, check)
        slack = float(slack)
        if values.get(key) is None or slack < values[key]:
            values[key] = slack
    return values


def main():
    folder = Path(sys.argv[1])
    rows = []
    missing = []
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            flat_log = folder / f"{mode}_{corner}.log"
            hier_log = folder / f"hier_{mode}_{corner}.log"
            absent = [log.name for log in (flat_log, hier_log) if not log.exists()]
            if absent:
                missing.extend(f"{name} missing" for name in absent)
                continue
            flat = worst(flat_log, FLAT)
            hier = worst(hier_log, HIER)
            for group in GROUPS:
                for check in ("setup", "hold"):
                    key = (group, check)
                    if key not in flat and key not in hier:
                        continue
                    if key not in flat or key not in hier:
                        missing.append(f"{mode} {corner} {group} {check} only on one side")
                        continue
                    f, h = flat[key], hier[key]
                    if f is None or h is None:
                        delta = ""
                    else:
                        delta = f"{f - h:+.1f}"
                    show = lambda v: "no path" if v is None else f"{v:.1f}"
                    rows.append((mode, corner, group, check, show(f), show(h), delta))
    print(f"{'mode':6} {'corner':6} {'pins':9} {'check':6} {'flat':>9} {'hier':>9} {'flat-hier':>9}")
    for row in rows:
        print(f"{row[0]:6} {row[1]:6} {row[2]:9} {row[3]:6} {row[4]:>9} {row[5]:>9} {row[6]:>9}")
    for item in missing:
        print(f"FAIL  {item}")
    return 1 if missing or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
