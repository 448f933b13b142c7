#!/usr/bin/env python3
# Register port reset view check

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MONITOR = os.path.join(ROOT, "tests", "reset_view_monitor.sv")
ICG_MODEL = os.path.join(ROOT, "tests", "icg_model.v")
TEST = "+test=core_reset"
MIN_CHANGES = 10


def fail(message):
    print(f"error: {message}")
    print("RESET VIEW FAIL")
    return 1


def run(command, log, timeout, cwd=None):
    """Run a tool, keep its output in a log and return its exit code, or None on a time-out."""
    with open(log + ".cmd", "w") as handle:
        handle.write(" ".join(command) + "\n")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        return None, ""
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def kit_ram(source, work):
    """Copy a kit SRAM model. Its write ORs the new word into the old one, so
    the copy writes the word alone, as the SRAM does."""
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(r"mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);", "mem[addr_in] <= (wd_in);", text)
    note = "with its write mended" if count else "as it is"
    print(f"reset_view: SRAM model {os.path.basename(source)} {note}", flush=True)
    target = os.path.join(work, os.path.basename(source))
    with open(target, "w") as handle:
        handle.write(f"// {source}, {note}\n" + text)
    return target


def main():
    parser = argparse.ArgumentParser(
        description="Run the bench's core reset test with a monitor bound into the register port, and fail "
                    "if the port's view of the core reset changes anywhere but at a reg_clk edge")
    parser.add_argument("--design", required=True, help="design description of a source copy")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--period-ns", default="1.25", help="core_clk period of the run")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    arguments = parser.parse_args()

    # Check the tools and read the file lists
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            return fail(f"{tool} is not installed")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
        files = list(design["files"]) + list(design["bench"]["files"])
        bench_top = design["bench"]["top"]
    except (OSError, KeyError, ValueError) as error:
        return fail(f"{arguments.design} could not be read: {error}")
    sources = [name if os.path.isabs(name) else os.path.join(ROOT, name) for name in files]
    missing = [name for name in sources + [MONITOR, ICG_MODEL] if not os.path.exists(name)]
    if missing:
        return fail(f"files not found: {' '.join(missing)}")
    print(f"reset_view: {len(sources)} files from {arguments.design}, bench top {bench_top}", flush=True)

    # Collect the SRAM models of the kit
    models = [ICG_MODEL]
    texts = []
    for name in sources:
        with open(name) as handle:
            texts.append(handle.read())
    for macro in design.get("macros") or []:
        # A hardened block is simulated as its RTL, which is among the files
        if any(re.search(r"\bmodule\s+" + re.escape(macro) + r"\b", text) for text in texts):
            continue
        source = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", macro + ".v")
        if not os.path.exists(source):
            return fail(f"no kit model for {macro} under $FLOW_HOME/platforms/asap7/verilog")
        models.append(kit_ram(source, work))

    # Build the bench with the monitor bound into the register port
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    include = sorted({os.path.dirname(name) for name in sources})
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--cc", "--main", "--exe",
               "--top-module", bench_top, "--prefix", "Vbench", "-o", "bench", "--Mdir", objects,
               "--x-initial", "unique", "--x-assign", "unique"] + [f"-I{path}" for path in include] \
        + models + sources + [MONITOR]
    print("reset_view: building with Verilator", flush=True)
    code, output = run(command, os.path.join(work, "verilate.log"), arguments.timeout)
    if code is None:
        return fail("verilator timed out")
    if code != 0:
        print(output[-3000:])
        return fail(f"verilator exit {code}, log in {os.path.join(work, 'verilate.log')}")
    code, output = run(["make", "-s", "-C", objects, "-f", "Vbench.mk", "-j", "4"],
                       os.path.join(work, "compile.log"), arguments.timeout)
    if code is None:
        return fail("the C++ build timed out")
    if code != 0:
        print(output[-3000:])
        return fail(f"the C++ build exit {code}, log in {os.path.join(work, 'compile.log')}")

    # Run the core reset test
    print(f"reset_view: running {TEST} at {arguments.period_ns} ns", flush=True)
    code, output = run([os.path.join(objects, "bench"), "+verilator+seed+1", TEST,
                        f"+period_ns={arguments.period_ns}"], os.path.join(work, "run.log"),
                       arguments.timeout, cwd=ROOT)
    if code is None:
        return fail("the run timed out")

    # Read the monitor's lines
    summary = None
    verdict = None
    off_edge = []
    for line in output.splitlines():
        if line.startswith("BENCH"):
            verdict = line.strip()
            print(f"reset_view: bench verdict: {line}", flush=True)
        if not line.startswith("RESET_VIEW"):
            continue
        fields = line.split()
        if len(fields) == 5 and fields[1] == "off_edge":
            off_edge.append(fields[2:])
        elif len(fields) == 4 and fields[1] == "summary":
            summary = (int(fields[2]), int(fields[3]))
        else:
            return fail(f"line not understood: {line}")
    if summary is None:
        print(output[-3000:])
        return fail(f"the monitor gave no summary (run exit {code}), log in {os.path.join(work, 'run.log')}")
    changes, count = summary
    if count != len(off_edge):
        return fail(f"the summary counts {count} changes between edges, the log lists {len(off_edge)}")

    # Judge
    print(f"reset_view: the port's view of the core reset changed {changes} times, {count} of them "
          "between reg_clk edges", flush=True)
    for time_ns, edge_ns, value in off_edge[:10]:
        print(f"  at {time_ns} ns to {value}, {float(time_ns) - float(edge_ns):.3f} ns after the edge at {edge_ns} ns")
    if verdict != "BENCH PASS":
        return fail(f"the run did not pass ({verdict or 'no verdict'}), log in {os.path.join(work, 'run.log')}")
    if changes < MIN_CHANGES:
        return fail(f"the view changed only {changes} times; the test asserts the core reset more often")
    if count:
        return fail(f"{count} changes between reg_clk edges")
    print("RESET VIEW PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
