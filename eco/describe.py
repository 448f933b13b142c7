#!/usr/bin/env python3
# Design description of the patched copy

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the frozen design")
    parser.add_argument("prefix", help="folder of the patched copy, from the project root")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Point the sources, the bench and the model at the copy; the bench's
    # data, the plan and the flow stay the project's own.
    prefix = args.prefix.rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["model"] = prefix + design["model"]

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"describe: {len(design['files'])} RTL and {len(design['bench']['files'])} bench files under {prefix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
