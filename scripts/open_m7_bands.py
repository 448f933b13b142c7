#!/usr/bin/env python3
"""Reserved M7 bands in the top's abstract"""

import argparse
import csv
import re
import sys
from pathlib import Path

LAYER = "M7"


class InputError(Exception):
    pass


def progress(message):
    print(f"open_m7_bands: {message}", flush=True)


def read_bands(path, scale):
    """Bands as (first track, last track, low, high) in database units, and the layer's width."""
    try:
        with open(path) as handle:
            header = handle.readline()
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    match = re.search(rf"{LAYER} width ([0-9.]+) um", header)
    if not match:
        raise InputError(f"{path}: the first line does not give the {LAYER} width")
    width = round(float(match.group(1)) * scale)
    bands = []
    try:
        for row in rows:
            bands.append((int(row["first_track"]), int(row["last_track"]),
                          round(float(row["low_um"]) * scale), round(float(row["high_um"]) * scale)))
    except (KeyError, ValueError) as error:
        raise InputError(f"{path}: unreadable row ({error})")
    if not bands:
        raise InputError(f"{path} lists no band")
    return sorted(bands, key=lambda band: band[2]), width


def number(text, scale):
    return round(float(text) * scale)


def text(value, scale):
    return f"{value / scale:.3f}".rstrip("0").rstrip(".")


def parse_macro(lines):
    """The database scale, the macro's name and size, and the line span of each layer group in its OBS."""
    scale = 1000
    name = None
    size = None
    obs = None
    groups = []
    for index, line in enumerate(lines):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            scale = int(words[2])
        elif words[0] == "MACRO":
            if name is not None:
                raise InputError("more than one MACRO")
            name = words[1]
        elif words[0] == "SIZE" and name is not None:
            size = (words[1], words[3])
        elif words[0] == "OBS" and name is not None:
            obs = index
        elif obs is not None and words[0] == "LAYER":
            if groups and groups[-1][2] is None:
                groups[-1][2] = index
            groups.append([words[1], index, None])
        elif obs is not None and words[0] == "END":
            if groups and groups[-1][2] is None:
                groups[-1][2] = index
            break
    if name is None or size is None:
        raise InputError("no MACRO with a SIZE")
    if obs is None:
        raise InputError(f"MACRO {name} has no OBS")
    return scale, name, (number(size[0], scale), number(size[1], scale)), groups


def layer_groups(lines, groups):
    """The header words and rectangles of every OBS group on the layer."""
    found = []
    for layer, start, end in groups:
        if layer != LAYER:
            continue
        header = lines[start].replace(";", " ; ").split()
        rectangles = []
        for line in lines[start + 1:end]:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] != "RECT" or len(words) != 6:
                raise InputError(f"{LAYER} OBS holds '{line.strip()}', which only a RECT may be here")
            rectangles.append(words[1:5])
        found.append((start, end, header, rectangles))
    return found


def subtract_bands(rectangle, bands):
    """The parts of a rectangle outside every full-height band."""
    x1, y1, x2, y2 = rectangle
    parts = []
    for _, _, low, high in bands:
        if high <= x1 or low >= x2:
            continue
        if low > x1:
            parts.append((x1, y1, low, y2))
        x1 = max(x1, high)
    if x1 < x2:
        parts.append((x1, y1, x2, y2))
    return parts


def union_area(rectangles):
    xs = sorted({value for rectangle in rectangles for value in (rectangle[0], rectangle[2])})
    ys = sorted({value for rectangle in rectangles for value in (rectangle[1], rectangle[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(r[0] <= left and r[2] >= right and r[1] <= bottom and r[3] >= top for r in rectangles):
                area += (right - left) * (top - bottom)
    return area


def check(lines, bands, width):
    """Messages for every way in which the abstract's M7 OBS misses the bands."""
    scale, name, (size_x, size_y), groups = parse_macro(lines)
    found = layer_groups(lines, groups)
    failures = []
    if not found:
        return [f"{name} has no {LAYER} OBS"]

    # the table itself: evenly spaced bands across the whole outline
    period = {bands[index + 1][2] - bands[index][2] for index in range(len(bands) - 1)}
    if len(period) > 1:
        failures.append(f"the band table is not evenly spaced ({len(period)} different periods)")
    step = period.pop() if len(period) == 1 else size_x
    if bands[0][2] > step or size_x - bands[-1][3] > step or bands[0][2] < 0 or bands[-1][3] > size_x:
        failures.append(f"the band table does not span the outline of {text(size_x, scale)} um")

    # the design rule width that lets the chip route on every band track
    for _, _, header, _ in found:
        if "DESIGNRULEWIDTH" not in header or number(header[header.index("DESIGNRULEWIDTH") + 1], scale) != width:
            failures.append(f"{LAYER} OBS does not state DESIGNRULEWIDTH {text(width, scale)}: {' '.join(header)}")

    # no OBS in any band
    rectangles = [tuple(number(value, scale) for value in rectangle)
                  for _, _, _, group in found for rectangle in group]
    closed = set()
    for x1, y1, x2, y2 in rectangles:
        for index, (_, _, low, high) in enumerate(bands):
            if x1 < high and x2 > low and y1 < size_y and y2 > 0:
                closed.add(index)
    for index in sorted(closed)[:5]:
        first, last, low, high = bands[index]
        failures.append(f"band {index} (tracks {first} to {last}, x = {text(low, scale)} to "
                        f"{text(high, scale)} um) is covered by {LAYER} OBS")
    if closed:
        failures.append(f"{len(closed)} of {len(bands)} bands are covered by {LAYER} OBS")

    # OBS everywhere else
    outline = (0, 0, size_x, size_y)
    clipped = [(max(r[0], 0), max(r[1], 0), min(r[2], size_x), min(r[3], size_y)) for r in rectangles]
    clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
    obstructed = subtract_bands(outline, bands)
    expected = sum((part[2] - part[0]) * (part[3] - part[1]) for part in obstructed)
    covered = union_area([part for rectangle in clipped for part in subtract_bands(rectangle, bands)])
    if covered < expected:
        failures.append(f"{LAYER} OBS leaves {(expected - covered) / scale / scale:.3f} um2 open outside the bands")
    return failures


def rewrite(lines, bands, width):
    scale, name, (size_x, size_y), groups = parse_macro(lines)
    found = layer_groups(lines, groups)
    if len(found) != 1:
        raise InputError(f"{name} has {len(found)} {LAYER} OBS groups, and one is expected")
    start, end, header, rectangles = found[0]
    indent = re.match(r"\s*", lines[start]).group(0)
    rectangle_indent = indent + " "
    for line in lines[start + 1:end]:
        if line.strip():
            rectangle_indent = re.match(r"\s*", line).group(0)
            break

    # Cut every band out of the OBS as written
    parts = []
    for rectangle in rectangles:
        parts.extend(subtract_bands(tuple(number(value, scale) for value in rectangle), bands))
    group = [f"{indent}LAYER {LAYER} DESIGNRULEWIDTH {text(width, scale)} ;\n"]
    for x1, y1, x2, y2 in parts:
        group.append(f"{rectangle_indent}RECT  {text(x1, scale)} {text(y1, scale)} {text(x2, scale)} {text(y2, scale)} ;\n")
    progress(f"{LAYER} OBS of {name}: {len(rectangles)} rectangles as written, {len(parts)} around {len(bands)} bands")
    written = lines[:start] + group + lines[end:]

    # Every other line must stay as written
    if lines[:start] + lines[end:] != written[:start] + written[start + len(group):]:
        raise InputError("a line outside the M7 OBS changed")
    return written


def main():
    parser = argparse.ArgumentParser(description="Open the reserved M7 bands in a block abstract, or check them")
    parser.add_argument("--bands", required=True, help="band table from scripts/m7_bands.tcl")
    parser.add_argument("--lef", required=True, help="abstract as written by the flow, or the one to check")
    parser.add_argument("--out", help="abstract to write; without it the LEF is only checked")
    args = parser.parse_args()

    try:
        lines = Path(args.lef).read_text().splitlines(keepends=True)
        scale = parse_macro(lines)[0]
        bands, width = read_bands(args.bands, scale)
        progress(f"{len(bands)} bands from {args.bands}")
        if args.out:
            lines = rewrite(lines, bands, width)
            Path(args.out).write_text("".join(lines))
            progress(f"wrote {args.out}")
        failures = check(lines, bands, width)
    except (InputError, OSError) as error:
        progress(f"ERROR {error}")
        return 2

    checked = args.out or args.lef
    for failure in failures:
        progress(f"FAIL {failure}")
    if failures:
        progress(f"{checked}: {LAYER} bands not open")
        return 1
    progress(f"{checked}: all {len(bands)} {LAYER} bands open over the full height, OBS elsewhere")
    return 0


if __name__ == "__main__":
    sys.exit(main())
