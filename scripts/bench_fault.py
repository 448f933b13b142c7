#!/usr/bin/env python3
"""Bench fault check: read the sign-off command's bench report of a source
copy that carries one fault, and pass only if the named run failed on it."""

import argparse
import json
import sys


def fail(message):
    print(f"error: {message}")
    print("BENCH FAULT FAIL")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of 'signoff run ... --only bench'")
    parser.add_argument("--run", required=True, help="the run that must fail, as the report names it (test=workload)")
    parser.add_argument("--fault", default="the fault", help="name of the fault, for the messages")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
        bench = report["checks"]["bench"]
        items = bench["items"]
    except (OSError, KeyError, TypeError, ValueError) as error:
        return fail(f"{arguments.report} has no bench check that can be read: {error!r}")

    runs = {}
    for item in items:
        name = item.get("name", "")
        if name.startswith("run/"):
            runs[name[len("run/"):]] = (item.get("status"), item.get("text", ""))
    if not runs:
        return fail(f"{arguments.report} lists no bench run")
    for name, (status, text) in sorted(runs.items()):
        print(f"bench_fault: {name}: {status}: {text}")
    if arguments.run not in runs:
        return fail(f"no run {arguments.run} in {arguments.report}; it lists {', '.join(sorted(runs))}")

    # A run that failed its bench catches the fault; a bench that did not
    # build, or a run that passed, does not.
    status, text = runs[arguments.run]
    if status == "pass":
        return fail(f"{arguments.run} passed with {arguments.fault}")
    if status != "fail":
        return fail(f"{arguments.run} gave status {status!r}, not a failed run: {text}")
    if report.get("verdict") != "FAIL":
        return fail(f"the run failed but the verdict is {report.get('verdict')!r}")
    print(f"bench_fault: {arguments.run} failed with {arguments.fault}: {text}")
    print("BENCH FAULT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
