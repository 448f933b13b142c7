#!/usr/bin/env python3
"""IR-drop maps of a routed level."""
import argparse
import csv
import fnmatch
import os
import re
import struct
import subprocess
import sys
import time
import tomllib
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
POWER_SCALE = 1.25
SUPPLY_V = 0.7
RAILS = ("VDD", "VSS")
CLOCK = "core_clk"

# Each level's flow settings, which give its typical Liberty list. The 900 MHz
# grade's tree unit is release 1.0's, so it keeps that flow.
LEVELS = {
    "tree_unit": "tree_unit",
    "keener_rfc": "keener_rfc",
    "tree_unit_900": "tree_unit",
    "keener_rfc_900": "keener_rfc_900",
}

# Each bump point is a square source of this size. The points of one pad lie
# 3 um apart across its strap, so the squares of a pad do not overlap.
SOURCE_SIZE_UM = 3.0

MAP_BINS = 180
MAP_PIXELS = 3
NO_DATA = (64, 64, 64)
OVER_LIMIT = (255, 0, 255)
RAMP = ((0, 0, 255), (0, 255, 255), (0, 255, 0), (255, 255, 0), (255, 0, 0))


class InputError(Exception):
    pass


def progress(message):
    print(f"ir_map: {message}", flush=True)


def read_sources(path):
    try:
        with open(path, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"cannot read the sources file {path}: {error}")
    layers = set()
    for rail in RAILS:
        points = sources.get(rail, [])
        if not points:
            raise InputError(f"{path} gives no source point for {rail}")
        for point in points:
            if len(point) != 3:
                raise InputError(f"{path}: {rail} point {point} is not [layer, x, y]")
            layers.add(point[0])
    if len(layers) != 1:
        raise InputError(f"{path}: source points lie on {', '.join(sorted(layers))}, not on one layer")
    return sources, layers.pop()


def read_limits(level):
    path = ROOT / "signoff" / f"{level}.limits.toml"
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    limit = data.get("limits", {}).get("ir_drop_pct")
    if limit is None:
        raise InputError(f"{path} has no ir_drop_pct")

    # An entry that names the clock binds before a pattern that matches it.
    named = []
    matched = []
    for entry in data.get("timing", {}).get("clock", []):
        names = entry.get("name", [])
        names = [names] if isinstance(names, str) else names
        if "period_ns" not in entry or "func" not in entry.get("modes", ["func"]):
            continue
        if CLOCK in names:
            named.append(entry)
        elif any(fnmatch.fnmatchcase(CLOCK, name) for name in names):
            matched.append(entry)
    if not named + matched:
        raise InputError(f"{path} gives no {CLOCK} period_ns in func mode")
    return float(limit), float((named + matched)[0]["period_ns"]), path


def typical_liberty(level, work):
    command = ["make", "-f", f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/Makefile",
               f"DESIGN_CONFIG={ROOT}/flow/{LEVELS[level]}/config.mk", f"WORK_HOME={work}",
               "--no-print-directory", "-s", "print-TYPICAL_LIB_FILES"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    match = re.search(r"^TYPICAL_LIB_FILES: (.*)$", result.stdout, re.MULTILINE)
    if result.returncode != 0 or not match:
        raise InputError(f"the flow gave no typical Liberty list for {level}: {result.stderr.strip()}")
    files = match.group(1).split()
    for path in files:
        if not Path(path).is_file():
            raise InputError(f"missing Liberty file {path}")
    return files


def run_openroad(args, environment, log_path):
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
               str(ROOT / "scripts" / "ir_map.tcl")]
    powers = {}
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        rail = None
        for line in process.stdout:
            log.write(line)
            if line.startswith("ir_map:") or "[ERROR" in line:
                print(line, end="", flush=True)
            net = re.match(r"Net\s+: (\S+)", line)
            if net:
                rail = net.group(1)
            power = re.match(r"Total power\s+: (\S+ W)", line)
            if power and rail:
                powers[rail] = power.group(1)
        process.wait()
    if process.returncode != 0:
        raise InputError(f"OpenROAD stopped with exit code {process.returncode}; see {log_path}")
    return powers


def read_drops(path, rail):
    if not path.is_file():
        raise InputError(f"{rail} was not analysed: no {path}")
    drops = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = SUPPLY_V - volts if rail == "VDD" else volts
            drops.append((float(row["X location"]), float(row["Y location"]), drop * 1e3,
                          f"{row['Instance']}/{row['Terminal']}"))
    if not drops:
        raise InputError(f"{path} holds no voltage")
    return drops


def read_layout(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    die = next(row for row in rows if row["Kind"] == "die")
    outline = tuple(float(die[key]) for key in ("X0", "Y0", "X1", "Y1"))
    macros = {row["Name"]: tuple(float(row[key]) for key in ("X0", "Y0", "X1", "Y1"))
              for row in rows if row["Kind"] == "macro"}
    return outline, macros


def colour(drop, limit):
    if drop > limit:
        return OVER_LIMIT
    position = max(drop, 0.0) / limit * (len(RAMP) - 1)
    index = min(int(position), len(RAMP) - 2)
    fraction = position - index
    return tuple(round(low + (high - low) * fraction) for low, high in zip(RAMP[index], RAMP[index + 1]))


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def draw_map(path, drops, outline, macros, limit_mv):
    x0, y0, x1, y1 = outline
    bin_um = max(x1 - x0, y1 - y0) / MAP_BINS
    columns = max(1, round((x1 - x0) / bin_um))
    rows = max(1, round((y1 - y0) / bin_um))
    grid = [[None] * columns for _ in range(rows)]

    def bin_of(x, y):
        column = min(columns - 1, max(0, int((x - x0) / bin_um)))
        row = min(rows - 1, max(0, int((y - y0) / bin_um)))
        return row, column

    # Paint each macro's outline with the drop at its supply pin, then the
    # cells, keeping the worst drop in each bin.
    macro_drop = {}
    for x, y, drop, pin in drops:
        instance = pin.rsplit("/", 1)[0]
        if instance in macros:
            macro_drop[instance] = max(drop, macro_drop.get(instance, drop))
    for instance, drop in macro_drop.items():
        mx0, my0, mx1, my1 = macros[instance]
        row0, column0 = bin_of(mx0, my0)
        row1, column1 = bin_of(mx1, my1)
        for row in range(row0, row1 + 1):
            for column in range(column0, column1 + 1):
                grid[row][column] = drop
    for x, y, drop, pin in drops:
        if pin.rsplit("/", 1)[0] in macro_drop:
            continue
        row, column = bin_of(x, y)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    # Fill bins that no pin falls in from their neighbours, so that gaps one
    # bin wide between cell rows and columns do not stripe the map.
    filled = [line[:] for line in grid]
    for row in range(rows):
        for column in range(columns):
            if grid[row][column] is None:
                neighbours = ((row - 1, column), (row + 1, column), (row, column - 1), (row, column + 1))
                around = [grid[r][c] for r, c in neighbours
                          if 0 <= r < rows and 0 <= c < columns and grid[r][c] is not None]
                if len(around) >= 2:
                    filled[row][column] = max(around)
    grid = filled

    # Draw north up, with a colour bar from 0 to the limit on the right.
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            value = grid[row][column]
            line.extend((NO_DATA if value is None else colour(value, limit_mv)) * MAP_PIXELS)
        bar = colour(limit_mv * row / max(rows - 1, 1), limit_mv)
        line.extend((255, 255, 255) * 4 * MAP_PIXELS)
        line.extend(bar * 6 * MAP_PIXELS)
        pixels.extend([line] * MAP_PIXELS)
    write_png(path, pixels)
    return bin_um


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=LEVELS,
                        help="level, whose signoff/LEVEL.limits.toml gives the limit and the core_clk period")
    parser.add_argument("--odb", required=True, type=Path)
    parser.add_argument("--spef", required=True, type=Path)
    parser.add_argument("--sdc", type=Path, help="default: constraints/LEVEL_func.sdc")
    parser.add_argument("--workload-mw", required=True, type=float,
                        help="the level's power on the workload, as sign-off reports it")
    parser.add_argument("--macro-lib", action="append", default=[], type=Path,
                        help="typical Liberty view of a hardened block")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="MASTER=MW",
                        help="workload power of each copy of a hardened block, from its own run")
    parser.add_argument("--sources", type=Path, help="bump sources (TOML); default: the level's block pins")
    parser.add_argument("--out", type=Path, help="default: build/ir_map/LEVEL")
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
    args = parser.parse_args()
    started = time.monotonic()
    out = args.out or ROOT / "build" / "ir_map" / args.level
    sdc = args.sdc or ROOT / "constraints" / f"{args.level}_func.sdc"

    try:
        # inputs
        sources, source_layer = read_sources(args.sources) if args.sources else ({}, "")
        for path in [args.odb, args.spef, sdc, *args.macro_lib]:
            if not path.is_file():
                raise InputError(f"missing input {path}")
        block_mw = []
        for entry in args.macro_mw:
            master, _, value = entry.partition("=")
            try:
                block_mw += [master, float(value)]
            except ValueError:
                raise InputError(f"--macro-mw {entry} is not MASTER=MW")
        limit_pct, period_ns, limits_path = read_limits(args.level)
        limit_at_scale_pct = limit_pct * POWER_SCALE
        limit_mv = limit_at_scale_pct / 100 * SUPPLY_V * 1e3
        libraries = typical_liberty(args.level, out / "flow") + [str(path.resolve()) for path in args.macro_lib]
        progress(f"{args.level}: {args.odb}, {POWER_SCALE} x {args.workload_mw} mW")
        progress(f"{args.level}: constraints {sdc}, {CLOCK} period {period_ns} ns in {limits_path}")

        # voltage sources
        out.mkdir(parents=True, exist_ok=True)
        (out / "layout.csv").unlink(missing_ok=True)
        for rail in RAILS:
            for suffix in (".vsrc", ".voltage.csv", ".error.txt", ".png"):
                (out / f"{rail}{suffix}").unlink(missing_ok=True)
            if sources:
                volts = SUPPLY_V if rail == "VDD" else 0.0
                with open(out / f"{rail}.vsrc", "w") as vsrc:
                    for _, x, y in sources[rail]:
                        vsrc.write(f"{x},{y},{SOURCE_SIZE_UM},{volts}\n")
                progress(f"{rail}: {len(sources[rail])} source points from {args.sources}")

        # analysis
        environment = dict(os.environ,
                           IR_MAP_OUT=str(out.resolve()), IR_MAP_ODB=str(args.odb.resolve()),
                           IR_MAP_SPEF=str(args.spef.resolve()), IR_MAP_SDC=str(sdc.resolve()),
                           IR_MAP_PERIOD_NS=str(period_ns),
                           IR_MAP_LIBS=" ".join(libraries), IR_MAP_SCALE=str(POWER_SCALE),
                           IR_MAP_SUPPLY_V=str(SUPPLY_V), IR_MAP_WORKLOAD_MW=str(args.workload_mw),
                           IR_MAP_BLOCK_MW=" ".join(str(item) for item in block_mw),
                           IR_MAP_SOURCE_LAYER=source_layer,
                           IR_MAP_LAYER_RC=str(ROOT / "flow" / "scripts" / "layer_rc.tcl"))
        environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
        psm_power = run_openroad(args, environment, out / "ir_map.log")

        # maps and worst drops
        outline, macros = read_layout(out / "layout.csv")
        worst = {}
        for rail in RAILS:
            drops = read_drops(out / f"{rail}.voltage.csv", rail)
            worst[rail] = max(drops, key=lambda item: item[2])
            bin_um = draw_map(out / f"{rail}.png", drops, outline, macros, limit_mv)
            progress(f"{rail}: {len(drops)} pin voltages, psm total power {psm_power.get(rail, 'not reported')}, "
                     f"map {out / f'{rail}.png'} ({bin_um:.2f} um bins)")
    except InputError as error:
        progress(f"error: {error}")
        progress(f"FAIL {args.level}: input or analysis error")
        return 2

    # verdict
    progress(f"map colours: blue 0 mV to red {limit_mv:.2f} mV, magenta above it, grey where no cell is")
    progress(f"limit: {limit_at_scale_pct:.2f}% of {SUPPLY_V} V ({limit_mv:.2f} mV), the specification's "
             f"{limit_pct}% share for {args.level} at the workload's power, times {POWER_SCALE}")
    passed = True
    for rail in RAILS:
        x, y, drop, pin = worst[rail]
        percent = drop / (SUPPLY_V * 1e3) * 100
        verdict = "pass" if drop <= limit_mv else "FAIL"
        passed = passed and drop <= limit_mv
        progress(f"{rail}: worst drop {drop:.3f} mV, {percent:.3f}% of {SUPPLY_V} V, at {pin} "
                 f"({x:.3f}, {y:.3f}) um: {verdict}")
    progress(f"{'PASS' if passed else 'FAIL'} {args.level} in {time.monotonic() - started:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
