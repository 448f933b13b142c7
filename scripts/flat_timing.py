#!/usr/bin/env python3
"""Flat timing of KEENER-RFC across the hierarchy."""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
TREE_RESULTS = "build/tree_unit/results/asap7/tree_unit/eco"
TOP_RESULTS = "build/keener_rfc/results/asap7/keener_rfc/base"
MODES = ["func", "shift"]
CORNERS = ["SS", "FF", "TT"]
THREADS = 4

# The ASAP7 Liberty gives some cells timing groups on output pins, which the
# reader warns about and skips. Every other warning fails the run, because it
# means a file that doesn't match the rest (a SPEF net or a module not found).
LIBERTY_WARNING = "Warning 1212:"

# Where two clocks have no common period within OpenSTA's cycle limit, it
# warns (1010) and times their paths against the nearest edges it found,
# which means nothing. The warning passes only where every such path, setup
# and hold, is a delay exception in OpenSTA's path delay group or is cut by a
# false path. A set_max_delay without -ignore_clock_latency is reported in the
# capture clock's group, where it could hide a clock-timed path to the same
# endpoint, so it fails as well.
PERIOD_WARNING = re.compile(r"^Warning 1010: No common period was found between clocks (\S+) and (\S+)\.$")
PATH_DELAY_GROUP = "path delay"

# The verdict rests on setup at SS and hold at FF, in both modes, and on
# slew, capacitance and fanout at every corner that runs.
SETUP_CORNER = "SS"
HOLD_CORNER = "FF"

# Sign-off configurations whose [timing] max_slew_ns and max_fanout tighten
# the Liberty and SDC limits, and whose core_clk period_ns the SDC must match
SIGNOFF_CONFIGS = ["signoff/keener_rfc.toml", "signoff/tree_unit.toml"]
SDC_PATTERN = "constraints/keener_rfc_{mode}.sdc"
CLOCK = "core_clk"
UNITS = ["u_tree_0", "u_tree_1", "u_tree_2", "u_tree_3"]

# report_check_types sections: title, value column and unit kind
ELECTRICAL = {
    "max_slew": ("max slew", "Slew", "time"),
    "max_capacitance": ("max capacitance", "Cap", "capacitance"),
    "max_fanout": ("max fanout", "Fanout", None),
}
NUMBER = r"-?\d+(?:\.\d+)?"
ROW = re.compile(rf"^(\S+)\s+({NUMBER})\s+({NUMBER})(?:\s+({NUMBER}))?\s+\((MET|VIOLATED)\)$")

SUMMARY_KEYS = [
    "mode", "corner", "core_clk_period_ps",
    "setup_wns_ps", "setup_tns_ps", "setup_violators", "setup_start", "setup_end",
    "hold_wns_ps", "hold_tns_ps", "hold_violators", "hold_start", "hold_end",
    "max_slew_violations", "max_capacitance_violations", "max_fanout_violations", "unannotated",
    "unannotated_names", "unclocked_register_pins", "unconstrained_endpoints",
    "unconstrained_names", "hold_unchecked_endpoints", "seconds",
]


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree-netlist", default=f"{TREE_RESULTS}/6_final.v")
    parser.add_argument("--tree-spef", default=f"{TREE_RESULTS}/6_final.spef")
    parser.add_argument("--top-netlist", default=f"{TOP_RESULTS}/6_final.v")
    parser.add_argument("--top-spef", default=f"{TOP_RESULTS}/6_final.spef")
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--jobs", type=int, default=4, choices=[1, 2, 4],
                        help="sessions at once; the 4 threads are shared among them")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=SDC",
                        help=f"constraints of one mode (default {SDC_PATTERN})")
    parser.add_argument("--signoff-config", nargs="+", default=SIGNOFF_CONFIGS,
                        help="sign-off configurations that give max_slew_ns, max_fanout and the core_clk period")
    parser.add_argument("--boundary", action="store_true",
                        help="report the top's share of the paths across the tree unit pins in func mode")
    parser.add_argument("--parse-report", metavar="REPORT",
                        help="judge one session's electrical.rpt and run nothing")
    parser.add_argument("--parse-summary", metavar="SUMMARY",
                        help="judge one session's summary.txt against the core_clk period and run nothing")
    parser.add_argument("--parse-crossings", metavar="FOLDER",
                        help="judge the sta warnings in FOLDER/sta.log against the clock crossing"
                             " reports in FOLDER and run nothing")
    arguments = parser.parse_args()
    arguments.sdc_files = {mode: SDC_PATTERN.format(mode=mode) for mode in MODES}
    for entry in arguments.sdc:
        mode, _, path = entry.partition("=")
        if mode not in MODES or not path:
            parser.error(f"--sdc {entry} is not MODE=SDC with MODE one of {', '.join(MODES)}")
        arguments.sdc_files[mode] = path
    return arguments


class InputError(Exception):
    """A file that the check needs can't be read."""


def read_config(config):
    """Read a sign-off file and the files it includes, in that order."""
    files = []
    pending = [Path(config)]
    seen = set()
    while pending:
        path = pending.pop(0)
        if path in seen:
            continue
        seen.add(path)
        try:
            data = tomllib.loads(path.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise InputError(f"cannot read {path}: {error}") from error
        include = data.get("include", [])
        pending += [Path(name) for name in ([include] if isinstance(include, str) else include)]
        files.append((path, data))
    return files


def read_electrical_limits(configs):
    """Take the tightest max_slew_ns and max_fanout of the sign-off files."""
    limits = {"max_slew_ns": None, "max_fanout": None}
    files = {path: data for config in configs for path, data in read_config(config)}
    for path, data in files.items():
        for key in limits:
            value = data.get("timing", {}).get(key)
            if value is None:
                continue
            if not isinstance(value, (int, float)) or value <= 0:
                raise InputError(f"{path}: [timing] {key} = {value!r} is not a positive number")
            if limits[key] is None or value < limits[key][0]:
                limits[key] = (value, str(path))
    return limits


def read_clock_periods(configs):
    """Give each configuration's core_clk period in each mode.

    Within one configuration an entry that names the clock binds before a
    pattern that matches it, and the first of each kind binds.
    """
    periods = {}
    for config in configs:
        entries = [(path, entry) for path, data in read_config(config)
                   for entry in data.get("timing", {}).get("clock", [])]
        for mode in MODES:
            named = []
            matched = []
            for path, entry in entries:
                names = entry.get("name", [])
                names = [names] if isinstance(names, str) else names
                if "period_ns" not in entry or mode not in entry.get("modes", MODES):
                    continue
                if CLOCK in names:
                    named.append((path, entry))
                elif any(fnmatch.fnmatchcase(CLOCK, name) for name in names):
                    matched.append((path, entry))
            if not named + matched:
                continue
            path, entry = (named + matched)[0]
            value = entry["period_ns"]
            if not isinstance(value, (int, float)) or value <= 0:
                raise InputError(f"{path}: {CLOCK} period_ns = {value!r} is not a positive number")
            periods.setdefault(mode, []).append((float(value), str(path)))
    return periods


def period_reasons(name, mode, period_ps, periods):
    """Compare the period that a session read with the configurations'."""
    if mode not in periods:
        return [f"{name}: no sign-off configuration gives a {CLOCK} period in {mode} mode"]
    reasons = []
    for period_ns, path in periods[mode]:
        if abs(period_ps - period_ns * 1e3) > 1e-3:
            reasons.append(f"{name}: {CLOCK} period {period_ps:.3f} ps in the constraints,"
                           f" {period_ns * 1e3:.3f} ps in {path}")
    return reasons


class ReportError(Exception):
    """An electrical report that can't be read."""


def parse_section(kind, lines):
    """Read one report_check_types section into its rows."""
    title, column, _ = ELECTRICAL[kind]
    while lines and not lines[-1].strip():
        lines = lines[:-1]
    while lines and not lines[0].strip():
        lines = lines[1:]
    if not lines:
        return []
    if lines[0].strip() != title:
        raise ReportError(f"{kind} section starts with {lines[0].strip()!r}, not {title!r}")
    if len(lines) < 4 or lines[1].strip() or lines[2].split() != ["Pin", "Limit", column, "Slack"] \
            or set(lines[3].strip()) != {"-"}:
        raise ReportError(f"{kind} section has no Pin, Limit, {column}, Slack table heading")
    rows = []
    for line in lines[4:]:
        match = ROW.match(line.strip())
        if not match:
            raise ReportError(f"{kind} section holds a line that does not parse: {line.strip()!r}")
        pin, limit, value, _, status = match.groups()
        rows.append({"pin": pin, "limit": float(limit), "value": float(value), "status": status})
    return rows


def parse_electrical(text, fanout_limited):
    """Read the electrical report of one session."""
    header = {}
    sections = {}
    current = None
    ended = False
    for line in text.splitlines():
        if ended:
            if line.strip():
                raise ReportError(f"text after the end marker: {line.strip()!r}")
            continue
        words = line.split()
        if words[:1] in (["mode"], ["corner"], ["units"]) and current is None:
            header[words[0]] = words[1:]
        elif words[:1] == ["section"]:
            if len(words) != 3 or words[1] not in ELECTRICAL or words[2] not in ("worst", "violators"):
                raise ReportError(f"unknown section marker {line.strip()!r}")
            current = (words[1], words[2])
            if current in sections:
                raise ReportError(f"section {' '.join(current)} appears twice")
            sections[current] = []
        elif words == ["end"]:
            ended = True
        elif current is None:
            if line.strip():
                raise ReportError(f"text before the first section: {line.strip()!r}")
        else:
            sections[current].append(line)
    if not ended:
        raise ReportError("the report has no end marker, so it was cut short")
    if len(header.get("mode", [])) != 1 or len(header.get("corner", [])) != 1:
        raise ReportError("the report does not name its mode and corner")
    units = header.get("units", [])
    if len(units) != 4 or units[0] != "time" or units[2] != "capacitance":
        raise ReportError("the report does not give its time and capacitance units")

    result = {"mode": header["mode"][0], "corner": header["corner"][0],
              "units": {"time": units[1], "capacitance": units[3]}}
    for kind in ELECTRICAL:
        for part in ("worst", "violators"):
            if (kind, part) not in sections:
                raise ReportError(f"section {kind} {part} is missing")
        worst = parse_section(kind, sections[(kind, "worst")])
        violators = parse_section(kind, sections[(kind, "violators")])
        if len(worst) > 1:
            raise ReportError(f"{kind} worst section lists {len(worst)} pins, not one")
        if not worst and (kind != "max_fanout" or fanout_limited):
            raise ReportError(f"{kind} worst section is empty, so no limit applied")
        if any(row["status"] != "VIOLATED" for row in violators):
            raise ReportError(f"{kind} violator section lists a pin that is met")
        if bool(worst and worst[0]["status"] == "VIOLATED") != bool(violators):
            raise ReportError(f"{kind} worst pin and violator list disagree")
        result[kind] = {"worst": worst[0] if worst else None, "violators": violators}
    return result


def figure(electrical, kind, value):
    """Give a value of the report with its unit."""
    unit = ELECTRICAL[kind][2]
    if unit is None:
        return f"{value:g}"
    return f"{value:.2f} {electrical['units'][unit]}"


def electrical_reasons(electrical):
    """List each slew, capacitance and fanout violator."""
    name = f"{electrical['mode']}/{electrical['corner']}"
    reasons = []
    for kind, (title, _, _) in ELECTRICAL.items():
        for row in electrical[kind]["violators"]:
            reasons.append(f"{name}: {title} {figure(electrical, kind, row['value'])} at {row['pin']}"
                           f" (limit {figure(electrical, kind, row['limit'])})")
    return reasons


def parse_report_only(arguments):
    """Judge one electrical report, as a session would."""
    print(f"flat_timing: reading {arguments.parse_report}", flush=True)
    try:
        limits = read_electrical_limits(arguments.signoff_config)
        text = Path(arguments.parse_report).read_text()
        electrical = parse_electrical(text, limits["max_fanout"] is not None)
    except (OSError, InputError, ReportError) as error:
        print(f"flat_timing: ERROR {arguments.parse_report}: {error}")
        print("flat_timing: FAIL")
        return 2
    reasons = electrical_reasons(electrical)
    for reason in reasons:
        print(f"FAIL: {reason}")
    counts = ", ".join(f"{title} {len(electrical[kind]['violators'])}"
                       for kind, (title, _, _) in ELECTRICAL.items())
    print(f"flat_timing: violators found: {counts}")
    if electrical["max_fanout"]["worst"] is None:
        print("flat_timing: neither Liberty nor the SDC limits fanout")
    print(f"flat_timing: {'FAIL' if reasons else 'PASS'}")
    return 1 if reasons else 0


def parse_summary_only(arguments):
    """Judge one summary's core_clk period, as a session would."""
    path = Path(arguments.parse_summary)
    print(f"flat_timing: reading {path}", flush=True)
    try:
        periods = read_clock_periods(arguments.signoff_config)
    except InputError as error:
        print(f"flat_timing: ERROR {error}")
        print("flat_timing: FAIL")
        return 2
    result = read_summary(path, 0, [], 0)
    if "error" in result:
        print(f"flat_timing: ERROR {result['error']}")
        print("flat_timing: FAIL")
        return 2
    name = f"{result['mode']}/{result['corner']}"
    print(f"flat_timing: {name} {CLOCK} period {result['core_clk_period_ps']:.3f} ps in the constraints")
    for period_ns, source in periods.get(result["mode"], []):
        print(f"flat_timing: {source} gives {period_ns} ns in {result['mode']} mode")
    reasons = period_reasons(name, result["mode"], result["core_clk_period_ps"], periods)
    for reason in reasons:
        print(f"FAIL: {reason}")
    print(f"flat_timing: {'FAIL' if reasons else 'PASS'} ({CLOCK} period only)")
    return 1 if reasons else 0


def read_crossings(folder, first, second):
    """Read the paths between two clocks, both ways, from a session's reports."""
    paths = []
    for launch, capture in ((first, second), (second, first)):
        report = folder / f"crossing_{launch}_to_{capture}.json"
        try:
            checks = json.loads(report.read_text())["checks"]
            for check in checks:
                for key in ("type", "path_group", "path_type", "startpoint", "endpoint"):
                    if not isinstance(check[key], str):
                        raise TypeError(f"{key} is not a string")
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise ReportError(f"{report} can't be read: {error}") from error
        paths += [dict(check, launch=launch, capture=capture) for check in checks]
    return paths


def warning_reasons(name, warnings, folder):
    """Judge a session's warnings, and note each accepted warning 1010."""
    reasons = []
    notes = []
    others = [warning for warning in warnings if not PERIOD_WARNING.match(warning)]
    if others:
        reasons.append(f"{name}: {len(others)} warnings from sta, the first: {others[0]}")
    pairs = sorted({PERIOD_WARNING.match(warning).groups() for warning in warnings
                    if PERIOD_WARNING.match(warning)})
    for first, second in pairs:
        warning = f"Warning 1010: No common period was found between clocks {first} and {second}."
        try:
            paths = read_crossings(folder, first, second)
        except ReportError as error:
            reasons.append(f"{name}: {warning} The crossing can't be checked: {error}")
            continue
        uncovered = sorted((path for path in paths
                            if path["type"] != "path_delay" or path["path_group"] != PATH_DELAY_GROUP),
                           key=lambda path: path["path_type"] != "max")
        if uncovered:
            path = uncovered[0]
            check = "setup" if path["path_type"] == "max" else "hold"
            if path["type"] == "path_delay":
                detail = (f"is a delay exception in path group {path['path_group']},"
                          f" not the {PATH_DELAY_GROUP} group, so it can hide a path timed by the clocks")
            else:
                detail = f"is timed by the clocks as a {path['type']} end in path group {path['path_group']}"
            more = f", and {len(uncovered) - 1} more" if len(uncovered) > 1 else ""
            reasons.append(f"{name}: {warning} The {check} path from {path['startpoint']} ({path['launch']})"
                           f" to {path['endpoint']} ({path['capture']}) {detail}{more}")
            continue
        counts = ", ".join(f"{sum(1 for path in paths if path['launch'] == launch)} from {launch} to {capture}"
                           for launch, capture in ((first, second), (second, first)))
        notes.append(f"{name}: {warning} Accepted, because every path between the clocks is an exception"
                     f" ({counts}, none timed by the clocks)")
    return reasons, notes


def session_warnings(log):
    """Collect the warnings of an sta log that the check does not skip."""
    return [line.strip() for line in log.splitlines()
            if line.startswith("Warning") and not line.startswith(LIBERTY_WARNING)]


def parse_crossings_only(arguments):
    """Judge one session's warnings, as a run would."""
    folder = Path(arguments.parse_crossings)
    print(f"flat_timing: reading {folder / 'sta.log'}", flush=True)
    try:
        warnings = session_warnings((folder / "sta.log").read_text())
    except OSError as error:
        print(f"flat_timing: ERROR {error}")
        print("flat_timing: FAIL")
        return 2
    reasons, notes = warning_reasons(folder.name, warnings, folder)
    print(f"flat_timing: {len(warnings)} warnings from sta")
    for note in notes:
        print(f"note: {note}")
    for reason in reasons:
        print(f"FAIL: {reason}")
    print(f"flat_timing: {'FAIL' if reasons else 'PASS'} (sta warnings only)")
    return 1 if reasons else 0


def unit_of(pin):
    """Name the tree unit that holds a pin, or None at the top."""
    return next((unit for unit in UNITS if pin.startswith(unit + "/")), None)


def read_boundary(folder):
    """Measure the top's share of each register path across a unit pin.

    A path into a unit counts from its launch register's clock pin to the
    first pin inside the unit, so the whole net from the top's driver is on
    the top's side. A path out of a unit counts from the last pin inside the
    unit to the capture register's data pin, plus its setup time.
    """
    found = {}
    for side in ("inputs", "outputs"):
        path = folder / f"boundary_{side}.json"
        try:
            checks = json.loads(path.read_text())["checks"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise ReportError(f"{path}: {error}") from error
        rows = []
        left_out = 0
        for check in checks:
            try:
                points = check["source_path"]
                clock_points = check.get("source_clock_path", [])
                start_unit = unit_of(check["startpoint"])
                end_unit = unit_of(check["endpoint"])
                if side == "inputs":
                    crossing = start_unit is None and end_unit is not None and clock_points
                else:
                    crossing = start_unit is not None and end_unit is None and check["type"] == "check" \
                        and clock_points
                if not crossing:
                    left_out += 1
                    continue
                unit = end_unit if side == "inputs" else start_unit
                index = next(i for i in range(len(points) - 1)
                             if (unit_of(points[i]["pin"]) == unit) != (unit_of(points[i + 1]["pin"]) == unit))
                outside, inside = (points[index], points[index + 1]) if side == "inputs" \
                    else (points[index + 1], points[index])
                pins = outside.get("hier_pins", []) + inside.get("hier_pins", [])
                pin = next((name for name in pins if unit_of(name) == unit), inside["pin"])
                if side == "inputs":
                    share = inside["arrival"] - clock_points[-1]["arrival"]
                else:
                    share = check["data_arrival_time"] + check["margin"] - inside["arrival"]
                rows.append({
                    "pin": pin, "start": check["startpoint"], "end": check["endpoint"],
                    "share_ps": share * 1e12, "slack_ps": check["slack"] * 1e12,
                    "launch_ps": clock_points[-1]["arrival"] * 1e12,
                    "capture_ps": check["target_clock_path"][-1]["arrival"] * 1e12,
                    "pin_required_ps": (inside["arrival"] + check["slack"]) * 1e12,
                })
            except (KeyError, IndexError, TypeError, StopIteration) as error:
                raise ReportError(f"{path}: a path to {check.get('endpoint')} does not read: {error!r}") from error
        if not rows:
            raise ReportError(f"{path} holds no register path across a unit pin")
        found[side] = {"rows": rows, "left_out": left_out}
    return found


def boundary_lines(name, boundary):
    """Tabulate the worst paths across the unit pins of one session."""
    lines = ["", f"Tree unit pins at {name}, setup paths between registers (ps):"]
    titles = {"inputs": "into a unit, launch register clock pin to the first pin inside the unit",
              "outputs": "out of a unit, last pin inside the unit to the capture register, setup included"}
    for side, title in titles.items():
        rows = sorted(boundary[side]["rows"], key=lambda row: -row["share_ps"])
        lines.append(f"{side}: {len(rows)} paths {title}"
                     f" ({boundary[side]['left_out']} paths from or to ports left out)")

        # Keep the worst path of each pin, so that a wide net shows once
        worst_of_pin = {}
        for row in rows:
            worst_of_pin.setdefault(row["pin"], row)
        rows = list(worst_of_pin.values())
        for unit in UNITS:
            worst = next((row for row in rows if unit_of(row["pin"]) == unit), None)
            if worst:
                lines.append(f"  {unit} worst {worst['share_ps']:7.1f} at {worst['pin']}")
        header = "  {:>7} {:>7} {:>7} {:>8} {:>7}  pin, start, end".format(
            "top", "launch", "capture", "required" if side == "outputs" else "", "slack")
        lines.append(header)
        for row in rows[:8]:
            required = f"{row['pin_required_ps']:8.1f}" if side == "outputs" else " " * 8
            lines.append(f"  {row['share_ps']:7.1f} {row['launch_ps']:7.1f} {row['capture_ps']:7.1f} {required}"
                         f" {row['slack_ps']:7.1f}  {row['pin']}, {row['start']}, {row['end']}")
    return lines


def run_session(arguments, mode, corner, threads, outcome):
    """Run one mode and corner in its own sta session and keep its log."""
    folder = Path(arguments.out) / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    summary = folder / "summary.txt"
    for stale in (summary, folder / "electrical.rpt", folder / "boundary_inputs.json",
                  folder / "boundary_outputs.json", *folder.glob("crossing_*.json")):
        stale.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_TREE_NETLIST": str(Path(arguments.tree_netlist).resolve()),
        "FLAT_TREE_SPEF": str(Path(arguments.tree_spef).resolve()),
        "FLAT_TOP_NETLIST": str(Path(arguments.top_netlist).resolve()),
        "FLAT_TOP_SPEF": str(Path(arguments.top_spef).resolve()),
        "FLAT_OUT": str(Path(arguments.out).resolve()),
        "FLAT_SDC": str(Path(arguments.sdc_files[mode]).resolve()),
        "FLAT_BOUNDARY": "1" if arguments.boundary else "0",
        "FLAT_MAX_SLEW_NS": str(arguments.limits["max_slew_ns"][0]) if arguments.limits["max_slew_ns"] else "",
        "FLAT_MAX_FANOUT": str(arguments.limits["max_fanout"][0]) if arguments.limits["max_fanout"] else "",
    })
    command = [arguments.sta, "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(SCRIPT)]
    started = time.monotonic()
    errors = []
    output = []
    try:
        with open(folder / "sta.log", "w") as log:
            process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True, cwd=ROOT)
            for line in process.stdout:
                log.write(line)
                output.append(line)
                if line.startswith("flat_timing:"):
                    print(line.rstrip(), flush=True)
                    if " ERROR " in line:
                        errors.append(line.strip())
                elif line.startswith("Error"):
                    errors.append(line.strip())
                    print(f"flat_timing: {mode}/{corner} {line.rstrip()}", flush=True)
            code = process.wait()
    except OSError as error:
        outcome[(mode, corner)] = {"error": f"{arguments.sta} could not start: {error}"}
        return
    seconds = time.monotonic() - started
    result = read_summary(summary, code, errors, seconds)
    result["warnings"] = session_warnings("".join(output))
    result["folder"] = folder
    if "error" not in result:
        report = folder / "electrical.rpt"
        try:
            result["electrical"] = parse_electrical(report.read_text(), arguments.limits["max_fanout"] is not None)
        except (OSError, ReportError) as error:
            result["electrical_error"] = f"{report}: {error}"
        if arguments.boundary and mode == "func":
            try:
                result["boundary"] = read_boundary(folder)
            except ReportError as error:
                result["boundary_error"] = str(error)
    outcome[(mode, corner)] = result


def read_summary(summary, code, errors, seconds):
    """Read one session's summary, or say why it can't be read."""
    result = {"wall_seconds": seconds}
    if code != 0:
        reason = errors[-1] if errors else f"sta exited with {code}"
        result["error"] = f"{reason} (see {summary.parent / 'sta.log'})"
        return result
    if not summary.exists():
        result["error"] = f"no summary written (see {summary.parent / 'sta.log'})"
        return result
    values = {}
    for line in summary.read_text().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value.strip()
    if values.get("status") != "done":
        result["error"] = f"{summary} does not end with status done"
        return result
    missing = [key for key in SUMMARY_KEYS if key not in values]
    if missing:
        result["error"] = f"{summary} lacks {', '.join(missing)}"
        return result
    try:
        for key in SUMMARY_KEYS:
            if key.endswith(("_ps",)):
                result[key] = float(values[key])
            elif key.endswith(("_violators", "_violations", "unannotated", "_pins", "_endpoints", "seconds")):
                result[key] = int(values[key])
            else:
                result[key] = values[key]
    except ValueError as error:
        result["error"] = f"{summary} holds a value that does not parse: {error}"
    return result


def judge(outcome, modes, corners, periods):
    """List every reason for a FAIL, and the notes on accepted warnings."""
    reasons = []
    notes = []
    for mode in MODES:
        for corner in (SETUP_CORNER, HOLD_CORNER):
            if mode not in modes or corner not in corners:
                reasons.append(f"{mode}/{corner} did not run")
    for (mode, corner), result in sorted(outcome.items()):
        name = f"{mode}/{corner}"
        if result.get("warnings"):
            warning_failures, warning_notes = warning_reasons(name, result["warnings"], result["folder"])
            reasons += warning_failures
            notes += warning_notes
        if "error" in result:
            reasons.append(f"{name} failed: {result['error']}")
            continue
        reasons += period_reasons(name, mode, result["core_clk_period_ps"], periods)
        if "boundary_error" in result:
            reasons.append(f"{name}: boundary paths can't be read: {result['boundary_error']}")
        if result["unannotated"]:
            reasons.append(f"{name}: {result['unannotated']} loaded nets without parasitics"
                           f" ({result['unannotated_names']})")
        if result["unclocked_register_pins"]:
            reasons.append(f"{name}: {result['unclocked_register_pins']} register clock pins have no clock")
        if result["unconstrained_endpoints"]:
            reasons.append(f"{name}: {result['unconstrained_endpoints']} unconstrained endpoints"
                           f" ({result['unconstrained_names']})")
        if corner == SETUP_CORNER and result["setup_wns_ps"] < 0:
            reasons.append(f"{name}: setup slack {result['setup_wns_ps']:.2f} ps"
                           f" at {result['setup_end']}")
        if corner == HOLD_CORNER and result["hold_wns_ps"] < 0:
            reasons.append(f"{name}: hold slack {result['hold_wns_ps']:.2f} ps"
                           f" at {result['hold_end']}")
        if "electrical_error" in result:
            reasons.append(f"{name}: electrical report can't be read: {result['electrical_error']}")
            continue
        electrical = result["electrical"]
        for kind, (title, _, _) in ELECTRICAL.items():
            listed = len(electrical[kind]["violators"])
            if listed != result[f"{kind}_violations"]:
                reasons.append(f"{name}: electrical.rpt lists {listed} {title} violators,"
                               f" sta counts {result[f'{kind}_violations']}")
        reasons += electrical_reasons(electrical)
    return reasons, notes


def count_violators(outcome):
    """Count the violators of each kind that the verdict rests on."""
    counts = {"setup": 0, "hold": 0}
    counts.update({title: 0 for title, _, _ in ELECTRICAL.values()})
    for (mode, corner), result in outcome.items():
        if "error" in result:
            continue
        if corner == SETUP_CORNER:
            counts["setup"] += result["setup_violators"]
        if corner == HOLD_CORNER:
            counts["hold"] += result["hold_violators"]
        if "electrical" in result:
            for kind, (title, _, _) in ELECTRICAL.items():
                counts[title] += len(result["electrical"][kind]["violators"])
    return counts


def limit_note(limits):
    """Say which sign-off limits tighten Liberty's."""
    notes = [f"{key} {entry[0]} from {entry[1]}" for key, entry in limits.items() if entry]
    return ", ".join(notes) if notes else "nothing (no max_slew_ns or max_fanout in the sign-off files)"


def write_report(arguments, outcome, reasons, notes):
    """Write the text report and return its lines."""
    lines = [
        "Flat timing of keener_rfc",
        "",
        f"tree unit netlist  {arguments.tree_netlist}",
        f"tree unit SPEF     {arguments.tree_spef} (read once for each of u_tree_0 to u_tree_3)",
        f"top netlist        {arguments.top_netlist}",
        f"top SPEF           {arguments.top_spef}",
        "SRAM Liberty       fakeram_256x64.lib and fakeram_256x128.lib, typical only, read at every corner and derated by 10%",
        f"electrical limits  Liberty and the mode's SDC, tightened by {limit_note(arguments.limits)}",
        f"sign-off files     {' '.join(arguments.signoff_config)}",
    ]
    for mode in arguments.modes:
        expected = ", ".join(f"{period_ns} ns in {path}" for period_ns, path in arguments.periods.get(mode, []))
        lines.append(f"{mode + ' constraints':18} {arguments.sdc_files[mode]}"
                     f" ({CLOCK} period {expected or 'given by no sign-off file'})")
    lines += [
        "",
        f"{'mode':6} {'corner':6} {'period':>8} {'setup WNS':>10} {'setup TNS':>10} {'setup viol':>10}"
        f" {'hold WNS':>9} {'hold TNS':>9} {'hold viol':>9} {'slew':>5} {'cap':>4} {'fanout':>6}"
        f" {'unannotated':>11} {'unconstrained':>13} {'seconds':>7}",
    ]
    for (mode, corner), result in sorted(outcome.items()):
        if "error" in result:
            lines.append(f"{mode:6} {corner:6} did not complete: {result['error']}")
            continue
        lines.append(
            f"{mode:6} {corner:6} {result['core_clk_period_ps']:8.1f} {result['setup_wns_ps']:10.2f}"
            f" {result['setup_tns_ps']:10.2f} {result['setup_violators']:10d}"
            f" {result['hold_wns_ps']:9.2f} {result['hold_tns_ps']:9.2f}"
            f" {result['hold_violators']:9d} {result['max_slew_violations']:5d}"
            f" {result['max_capacitance_violations']:4d} {result['max_fanout_violations']:6d}"
            f" {result['unannotated']:11d}"
            f" {result['unconstrained_endpoints'] + result['unclocked_register_pins']:13d}"
            f" {result['wall_seconds']:7.0f}")
    lines += ["", "Times are in ps. Worst paths:"]
    for (mode, corner), result in sorted(outcome.items()):
        if "error" in result:
            continue
        lines.append(f"{mode}/{corner} setup  {result['setup_start']} to {result['setup_end']}")
        lines.append(f"{mode}/{corner} hold   {result['hold_start']} to {result['hold_end']}")
        if result["hold_unchecked_endpoints"]:
            lines.append(f"{mode}/{corner} {result['hold_unchecked_endpoints']} endpoints have a setup"
                         " path but no hold check (see check_setup.rpt)")
        for kind, (title, _, _) in ELECTRICAL.items():
            worst = result.get("electrical", {}).get(kind, {}).get("worst")
            if worst:
                lines.append(f"{mode}/{corner} {title} {figure(result['electrical'], kind, worst['value'])}"
                             f" at {worst['pin']} (limit {figure(result['electrical'], kind, worst['limit'])})")
    for (mode, corner), result in sorted(outcome.items()):
        if "boundary" in result:
            lines += boundary_lines(f"{mode}/{corner}", result["boundary"])
    unlimited = [f"{mode}/{corner}" for (mode, corner), result in sorted(outcome.items())
                 if "electrical" in result and result["electrical"]["max_fanout"]["worst"] is None]
    if unlimited:
        lines.append(f"Neither Liberty nor the SDC limits fanout in {', '.join(unlimited)}.")
    lines.append("")
    lines += [f"note: {note}" for note in notes]
    lines += [f"FAIL: {reason}" for reason in reasons]
    counts = ", ".join(f"{key} {value}" for key, value in count_violators(outcome).items())
    lines.append(f"flat_timing: violators found: {counts} (setup at {SETUP_CORNER}, hold at {HOLD_CORNER},"
                 " the rest at every corner)")
    lines.append(f"flat_timing: {'FAIL' if reasons else 'PASS'}")
    report = Path(arguments.out) / "flat_timing.rpt"
    report.write_text("\n".join(lines) + "\n")
    return lines


def main():
    arguments = parse_arguments()
    os.chdir(ROOT)
    if arguments.parse_report:
        return parse_report_only(arguments)
    if arguments.parse_summary:
        return parse_summary_only(arguments)
    if arguments.parse_crossings:
        return parse_crossings_only(arguments)

    # Read the sign-off limits
    try:
        arguments.limits = read_electrical_limits(arguments.signoff_config)
        arguments.periods = read_clock_periods(arguments.signoff_config)
    except InputError as error:
        print(f"flat_timing: ERROR {error}")
        print("flat_timing: FAIL")
        return 1

    # Check the inputs
    missing = [path for path in (arguments.tree_netlist, arguments.tree_spef,
                                 arguments.top_netlist, arguments.top_spef,
                                 *(arguments.sdc_files[mode] for mode in arguments.modes))
               if not Path(path).is_file()]
    if missing:
        for path in missing:
            print(f"flat_timing: ERROR missing file {path}")
        print("flat_timing: FAIL")
        return 1
    Path(arguments.out).mkdir(parents=True, exist_ok=True)

    # Run the sessions, sharing the threads
    sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    threads = max(1, THREADS // arguments.jobs)
    outcome = {}
    print(f"flat_timing: {len(sessions)} sessions, {arguments.jobs} at a time, sta -threads {threads}",
          flush=True)
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {session: pool.submit(run_session, arguments, *session, threads, outcome)
                   for session in sessions}
    for session, future in futures.items():
        if future.exception() is not None:
            outcome[session] = {"error": f"the session stopped: {future.exception()}"}
        elif session not in outcome:
            outcome[session] = {"error": "the session did not run"}

    # Judge and report
    reasons, notes = judge(outcome, arguments.modes, arguments.corners, arguments.periods)
    for line in write_report(arguments, outcome, reasons, notes):
        print(line)
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
