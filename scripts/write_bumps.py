#!/usr/bin/env python3
"""Bump coordinates for chip integration."""
import argparse
import csv
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "flow" / "keener_rfc"))

from bump_plan import BUMP_PITCH, PAD_SIZE, bumps  # noqa: E402

GENERATOR = "scripts/write_bumps.py"


class InputError(Exception):
    pass


def progress(message):
    print(f"write_bumps: {message}", flush=True)


def die_from_def(path):
    # The header holds UNITS and DIEAREA, so stop at the first component
    units = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    if units is None:
                        raise InputError(f"{path}: DIEAREA comes before UNITS")
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs = numbers[0::2]
                    ys = numbers[1::2]
                    if len(numbers) < 4 or len(xs) != len(ys):
                        raise InputError(f"{path}: cannot read the die from '{line.strip()}'")
                    return [min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units]
                elif words[:1] == ["COMPONENTS"]:
                    break
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    raise InputError(f"{path} has no DIEAREA before its components")


def main():
    parser = argparse.ArgumentParser(description="Write the supply bumps over the die as a CSV file")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the final database")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        x0, y0, x1, y1 = die_from_def(args.def_file)
    except InputError as error:
        print(f"write_bumps: error: {error}")
        return 2
    if x0 != 0 or y0 != 0:
        print(f"write_bumps: error: the die starts at ({x0:.3f}, {y0:.3f}), not at the origin")
        return 2
    progress(f"die {x1:.3f} x {y1:.3f} um from {args.def_file}")

    # Place the bumps as the power grid script did
    placed = bumps(x1, y1)
    if not placed:
        print(f"write_bumps: error: a die of {x1:.3f} x {y1:.3f} um holds no bump at {BUMP_PITCH:g} um pitch")
        return 2

    with open(args.out, "w", newline="") as handle:
        handle.write(f"# written by {GENERATOR} from the die outline in {Path(args.def_file).name}, "
                     f"{x1:.3f} x {y1:.3f} um\n")
        writer = csv.writer(handle)
        writer.writerow(["name", "net", "x_um", "y_um", "pad_um"])
        for column, row, x, y, net in placed:
            writer.writerow([f"bump_c{column}_r{row}", net, f"{x:.3f}", f"{y:.3f}", f"{PAD_SIZE:g}"])

    for net in ("VDD", "VSS"):
        count = sum(1 for bump in placed if bump[4] == net)
        progress(f"{net}: {count} bumps")
    progress(f"{len(placed)} bumps in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
