#!/usr/bin/env python3
# Design descriptions of the 900 MHz speed grade
#
# Writes the grade's descriptions of the top and of the tree unit from the
# 800 MHz grade's, pointed at the patched copy, with the core clock at the
# grade's period, so that the bench, the gate-level runs and the workload run
# at that period.

import argparse
import json
import sys

# (800 MHz grade's description, grade's name, grade's flow constraints)
LEVELS = [
    ("design.json", "keener_rfc_900", "constraints/keener_rfc_900.sdc"),
    ("designs/tree_unit.json", "tree_unit_900", "constraints/tree_unit_900.sdc"),
]


def describe(source, prefix, period_ns, sdc, config):
    with open(source) as handle:
        design = json.load(handle)
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["model"] = prefix + design["model"]
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        raise SystemExit(f"describe: {source} has {len(clocks)} core_clk entries, expected 1")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    design["flow"]["sdc"] = [sdc]
    if config:
        design["flow"]["config"] = config
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("prefix", help="folder of the patched copy, from the project root")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--top-config", required=True, help="flow configuration of the grade's top")
    args = parser.parse_args()

    prefix = args.prefix.rstrip("/") + "/"
    for source, name, sdc in LEVELS:
        config = args.top_config if name.startswith("keener_rfc") else None
        design = describe(source, prefix, args.period_ns, sdc, config)
        output = f"{prefix}designs/{name}.json"
        with open(output, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")
        print(f"describe: {output}, core_clk {args.period_ns} ns, "
              f"{len(design['files'])} RTL and {len(design['bench']['files'])} bench files under {prefix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
