#!/usr/bin/env python3
# Wall time per stage of a build

import argparse
import glob
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ELAPSED = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec")
FLOWS = [
    ("tree_unit", "build/tree_unit/logs/asap7/tree_unit/base"),
    ("tree_unit eco", "build/tree_unit/logs/asap7/tree_unit/eco"),
    ("keener_rfc", "build/keener_rfc/logs/asap7/keener_rfc/base"),
    ("keener_rfc eco", "build/keener_rfc/logs/asap7/keener_rfc/eco"),
    ("keener_rfc rlast", "build/keener_rfc/logs/asap7/keener_rfc/rlast"),
    ("keener_rfc_900", "build/keener_rfc_900/logs/asap7/keener_rfc/base"),
    ("keener_rfc_900 eco", "build/keener_rfc_900/logs/asap7/keener_rfc/eco"),
]
SIGNOFF = [
    ("tree_unit signoff", "build/signoff/tree_unit/report.json"),
    ("keener_rfc signoff", "build/signoff/keener_rfc/report.json"),
    ("keener_rfc_eco signoff", "build/signoff/keener_rfc_eco/report.json"),
    ("tree_unit_900 signoff", "build/signoff/tree_unit_900/report.json"),
    ("keener_rfc_900 signoff", "build/signoff/keener_rfc_900/report.json"),
]


def log_seconds(path):
    total = None
    with open(path, errors="replace") as handle:
        for line in handle:
            match = ELAPSED.search(line)
            if match:
                hours, minutes, seconds = match.groups()
                value = int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
                total = value if total is None else total + value
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=ROOT)
    args = parser.parse_args()

    rows = []
    for level, folder in FLOWS:
        logs = sorted(glob.glob(os.path.join(args.root, folder, "*.log")))
        for path in logs:
            name = os.path.basename(path)[:-4]
            if name.endswith(".tmp"):
                continue
            seconds = log_seconds(path)
            if seconds is not None:
                rows.append((level, name, seconds))
    for level, report in SIGNOFF:
        path = os.path.join(args.root, report)
        if not os.path.exists(path):
            continue
        with open(path) as handle:
            checks = json.load(handle).get("checks", {})
        for name, check in checks.items():
            if isinstance(check, dict) and check.get("seconds") is not None:
                rows.append((level, name, float(check["seconds"])))

    if not rows:
        print("stage_times: no stage logs found")
        return 1
    totals = {}
    for level, name, seconds in rows:
        totals[level] = totals.get(level, 0.0) + seconds
        print(f"{level:20s} {name:28s} {seconds / 60:8.1f} min")
    # Sign-off checks run side by side, so their sum exceeds the wall time.
    for level, seconds in totals.items():
        label = "sum of checks" if level.endswith("signoff") else "total"
        print(f"{level:20s} {label:28s} {seconds / 60:8.1f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main())
