#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "xcheck_tb.sv")
ICG_MODEL = os.path.join(ROOT, "tests", "icg_model.v")
CONTROL = ["m_axi_arvalid", "m_axi_rready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "reg_ack"]
PHASES = ["after_reset", "start_frame"]
ID_VALUE = "4b524643"


def fail(message):
    print(f"error: {message}")
    print("XCHECK FAIL")
    return 1


def top_outputs(path, top):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+" + top + r"\b.*?\);", text, re.S)
    if not header:
        return None
    return re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", header.group(0))


def kit_ram(name, work):
    """Copy a kit fakeram model without its specify block, which Icarus cannot parse."""
    source = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", name + ".v")
    if not os.path.exists(source):
        return None
    target = os.path.join(work, name + ".v")
    with open(source) as handle:
        text = handle.read()
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    with open(target, "w") as handle:
        handle.write(f"// {source} without its specify block\n" + text)
    return target


def mutate(files, root, case, work):
    """Copy one RTL file with one line removed, as the bad input asks."""
    target_file = None
    remove = None
    with open(case) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            key, _, value = line.strip().partition(" ")
            if key == "file":
                target_file = value.strip()
            elif key == "remove":
                remove = value.strip()
            else:
                raise ValueError(f"{case}: unknown line: {line.strip()}")
    if target_file is None or remove is None:
        raise ValueError(f"{case}: needs a file line and a remove line")
    if target_file not in files:
        raise ValueError(f"{case}: {target_file} is not in the design's file list")
    with open(os.path.join(root, target_file)) as handle:
        lines = handle.readlines()
    matches = [index for index, line in enumerate(lines) if line.strip() == remove]
    if not matches:
        raise ValueError(f"{case}: no line of {target_file} reads '{remove}'")
    print(f"bad input: removing line {matches[0] + 1} of {target_file}: {remove}", flush=True)
    del lines[matches[0]]
    copy = os.path.join(work, "bad_" + os.path.basename(target_file))
    with open(copy, "w") as handle:
        handle.writelines(lines)
    return [copy if name == target_file else name for name in files]


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the RTL top in Icarus Verilog")
    parser.add_argument("--root", default=ROOT, help="project root holding design.json")
    parser.add_argument("--design", help="design description, if not the root's design.json; its paths count from the root")
    parser.add_argument("--work", help="build folder (default build/checks/xcheck, or xcheck_bad with --bad)")
    parser.add_argument("--bad", help="bad input: a file of tests/cases naming one RTL line to remove")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    arguments = parser.parse_args()

    # Check the tools and read the file list
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return fail(f"{tool} is not installed")
    work = arguments.work or os.path.join(ROOT, "build", "checks", "xcheck_bad" if arguments.bad else "xcheck")
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    root = os.path.abspath(arguments.root)
    try:
        with open(arguments.design or os.path.join(root, "design.json")) as handle:
            design = json.load(handle)
        top = design["top"]
        files = list(design["files"])
    except (OSError, KeyError, ValueError) as error:
        return fail(f"design.json could not be read: {error}")
    missing = [name for name in files if not os.path.exists(os.path.join(root, name))]
    if missing:
        return fail(f"files of design.json not found: {missing}")
    print(f"xcheck: top {top}, {len(files)} RTL files from design.json", flush=True)

    # Find the outputs that the bench must cover
    top_file = [name for name in files if top_outputs(os.path.join(root, name), top)]
    if not top_file:
        return fail(f"no module {top} with outputs in the RTL files")
    outputs = top_outputs(os.path.join(root, top_file[0]), top)
    print(f"xcheck: {len(outputs)} outputs: {' '.join(outputs)}", flush=True)

    # Make the bad copy when asked
    if arguments.bad:
        try:
            files = mutate(files, root, arguments.bad, work)
        except (OSError, ValueError) as error:
            return fail(str(error))

    # Collect the models
    models = [ICG_MODEL]
    for macro in design.get("macros") or []:
        # A hardened block is simulated as its RTL, which is among the files
        if any(top_outputs(os.path.join(root, name), macro) for name in files):
            continue
        model = kit_ram(macro, work)
        if model is None:
            return fail(f"no kit model for {macro} under $FLOW_HOME/platforms/asap7/verilog")
        models.append(model)
    for path in (BENCH, ICG_MODEL):
        if not os.path.exists(path):
            return fail(f"{path} not found")

    # Compile
    sources = [name if os.path.isabs(name) else os.path.join(root, name) for name in files]
    binary = os.path.join(work, "xcheck.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "xcheck_tb"] + sources + models + [BENCH]
    with open(os.path.join(work, "compile.cmd"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    print(f"xcheck: compiling with Icarus ({os.path.join(work, 'compile.cmd')})", flush=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return fail("iverilog timed out")
    with open(os.path.join(work, "compile.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    sorry = [line for line in (result.stdout + result.stderr).splitlines() if ": sorry:" in line]
    if sorry and result.returncode == 0:
        print(f"note: Icarus printed {len(sorry)} 'sorry' lines (see compile.log), first: {sorry[0]}")
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines()
                  if ": error:" in line or "syntax error" in line]
        places = sorted({line.split(": ")[0] for line in errors if re.match(r"\S+:\d+:", line)})
        print("\n".join(errors[:30]))
        print(f"xcheck: Icarus could not compile the RTL; lines with errors: {' '.join(places) or 'see log'}")
        return fail(f"iverilog exit {result.returncode}, full log in {os.path.join(work, 'compile.log')}")

    # Simulate
    print("xcheck: simulating", flush=True)
    try:
        result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True,
                                timeout=arguments.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        return fail("vvp timed out")
    log = result.stdout + result.stderr
    with open(os.path.join(work, "simulation.log"), "w") as handle:
        handle.write(log)
    if result.returncode != 0:
        print(log[-3000:])
        return fail(f"vvp exit {result.returncode}")

    # Read the bench's lines
    clean = {phase: set() for phase in PHASES}
    unknown = {phase: {} for phase in PHASES}
    accesses = []
    status = None
    identifier = None
    ended = False
    for line in log.splitlines():
        if line.startswith("xcheck:"):
            print(line, flush=True)
        elif line.strip() and not line.startswith("XCHECK") and "$finish called" not in line:
            print(f"simulation: {line}", flush=True)
        if not line.startswith("XCHECK"):
            continue
        fields = line.split()
        kind = fields[1] if len(fields) > 1 else ""
        if kind == "clean" and len(fields) == 5 and fields[2] in clean:
            clean[fields[2]].add(fields[3])
        elif kind == "unknown" and len(fields) == 9 and fields[2] in unknown:
            unknown[fields[2]][fields[3]] = (fields[4], int(fields[5]), int(fields[6]), int(fields[7]), fields[8])
        elif kind == "access" and len(fields) == 7:
            accesses.append(fields[2:])
        elif kind == "status" and len(fields) == 3:
            status = fields[2]
        elif kind == "id" and len(fields) == 3:
            identifier = fields[2]
        elif kind == "end" and len(fields) == 2:
            ended = True
        elif kind == "timeout":
            return fail(f"the bench timed out: {line}")
        else:
            return fail(f"line not understood: {line}")
    if not ended:
        return fail("the bench did not finish")

    # Judge every output in both phases
    failed = False
    for phase in PHASES:
        seen = clean[phase] | set(unknown[phase])
        if seen != set(outputs):
            return fail(f"{phase}: the bench covers {sorted(seen)}, the top has {sorted(outputs)}")
        for name in CONTROL:
            if name not in outputs:
                return fail(f"control output {name} is not a port of {top}")
        print(f"phase {phase}:")
        for name in CONTROL + [name for name in outputs if name not in CONTROL]:
            if name in unknown[phase]:
                kind, first, cycles, total, value = unknown[phase][name]
                # Data outputs are undefined while their valid is low
                verdict = "FAIL" if name in CONTROL else "note"
                print(f"  {verdict:<4} {name:<14} {kind:<7} unknown in {cycles} of {total} core cycles, "
                      f"first in cycle {first}, value {value}")
                failed = failed or name in CONTROL
            else:
                kind = "control" if name in CONTROL else "data"
                print(f"  ok   {name:<14} {kind:<7} known in every cycle")

    # Judge the register accesses
    for direction, address, data, value, outcome in accesses:
        print(f"access {direction} address {address} data {data}: {outcome}, reg_rdata {value}")
        if outcome != "done":
            failed = True
    if len(accesses) != 5:
        return fail(f"expected 5 register accesses, the bench made {len(accesses)}")
    if identifier != ID_VALUE:
        print(f"FAIL ID read back as {identifier}, not {ID_VALUE}, so the register path does not work")
        failed = True
    if status is None or re.search(r"[xXzZ]", status):
        print(f"FAIL STATUS after START with width = height = 0 reads {status}")
        failed = True
    else:
        print(f"ok   STATUS after START with width = height = 0 reads {status}")

    print(f"XCHECK {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
