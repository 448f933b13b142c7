#!/usr/bin/env python3
# ECO register cones

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from slvt_share import NetlistError, parse_netlist, top_of  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
INDEXED = re.compile(r"^(.*)\[(\d+)\]$")
PATTERN_BITS = 4096
PORT = "port:"


class EcoError(Exception):
    pass


def read_lef_pins(paths):
    """Pin directions, bus indices and class of every LEF macro."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": None, "pins": {}}
                    macros[words[1]] = macro
                    name = words[1]
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and macro["class"] is None:
                    macro["class"] = words[1]
                elif words[0] == "PIN":
                    match = INDEXED.match(words[1])
                    base, index = (match.group(1), int(match.group(2))) if match else (words[1], None)
                    pin = macro["pins"].setdefault(base, {"direction": None, "indices": []})
                    pin_name = words[1]
                    if index is not None:
                        pin["indices"].append(index)
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin_name:
                        pin = None
                    elif words[1] == name:
                        macro = None
    return macros


def read_liberty_functions(paths):
    """Output functions of every cell, as Python expressions of the input pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = functions.setdefault(match.group(1), {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell is not None and pin is not None:
                    expression = match.group(1).replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    cell.setdefault(pin, re.sub(r"\b1\b", "MASK", expression))
    return {cell: pins for cell, pins in functions.items() if pins}


def compile_function(cell, pin, functions):
    if pin not in functions.get(cell, {}):
        raise EcoError(f"no Liberty function for {cell} pin {pin}")
    expression = functions[cell][pin]
    arguments = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    function = eval(f"lambda {', '.join(arguments + ['MASK'])}: ({expression}) & MASK")
    return arguments, function


class Netlist:
    """One flat module: instances, their pins' nets, and each net's driver."""

    def __init__(self, path, lef):
        if not os.path.exists(path):
            raise EcoError(f"{path}: no such netlist")
        with open(path) as handle:
            modules = parse_netlist(handle.read(), path)
        top = modules[top_of(modules, path)]
        self.path = path
        self.ports = {}
        for port in top.ports:
            width = top.widths.get(port)
            direction = top.directions.get(port)
            if width is None:
                self.ports[port] = direction
            else:
                step = -1 if width[0] >= width[1] else 1
                for index in range(width[0], width[1] + step, step):
                    self.ports[f"{port}[{index}]"] = direction
        self.parent = {}
        for left, right in top.assigns:
            for target, source in zip(left, right):
                self.join(target, source)
        self.instances = {}
        self.input_nets = {}
        self.driver = {}
        self.loads = {}
        for cell, name, pins in top.instances:
            if cell in modules:
                raise EcoError(f"{path}: {name} is an instance of module {cell}; a flat netlist is needed")
            if cell not in lef:
                raise EcoError(f"{path}: cell {cell} of {name} is in no LEF")
            connections = {}
            inputs = {}
            for pin, bits in pins.items():
                info = lef[cell]["pins"].get(pin)
                if info is None:
                    raise EcoError(f"{path}: {cell} has no pin {pin} ({name})")
                names = pin_bits(pin, info, len(bits), f"{name}.{pin}")
                for bit, net in zip(names, bits):
                    net = self.find(net)
                    connections[bit] = net
                    if info["direction"] == "OUTPUT":
                        if net in self.driver:
                            raise EcoError(f"{path}: net {net} has two drivers")
                        self.driver[net] = (name, bit)
                    else:
                        inputs[bit] = net
                        self.loads.setdefault(net, []).append((name, bit))
            self.instances[name] = (cell, connections)
            self.input_nets[name] = inputs
        self.lef = lef

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Keep constants and port names as the names of joined nets
        if second.startswith("1'b") or (second in self.ports and not first.startswith("1'b")):
            first, second = second, first
        self.parent[second] = first

    def kind(self, name):
        cell = self.instances[name][0]
        if self.lef[cell]["class"] == "BLOCK" or SEQUENTIAL.match(cell):
            return "boundary"
        return "gate"

    def inputs(self, name):
        return self.input_nets[name]

    def registers(self):
        return sorted(name for name, (cell, _) in self.instances.items()
                      if SEQUENTIAL.match(cell) and not cell.startswith("ICG"))

    def outputs(self):
        """Output port bits, named as the comparison's points name them."""
        return sorted(PORT + name for name, direction in self.ports.items() if direction == "output")

    def point_net(self, endpoint, pin):
        """The net at a register's input pin or at an output port."""
        if endpoint.startswith(PORT):
            return self.find(endpoint[len(PORT):])
        return self.inputs(endpoint)[pin]


def pin_bits(pin, info, width, where):
    """Name each bit of a connection, msb first, as the LEF names the pins."""
    if width == 1 and not info["indices"]:
        return [pin]
    indices = sorted(info["indices"], reverse=True)
    if len(indices) != width:
        raise EcoError(f"{where}: {width} bits connected, the LEF has {len(indices)}")
    return [f"{pin}[{index}]" for index in indices]


def source_of(netlist, net):
    """What drives a net: ('const', value), ('port', name), ('boundary', instance, pin) or ('gate', instance, pin)."""
    if net.startswith("1'b"):
        return ("const", net[3:])
    if net in netlist.driver:
        name, pin = netlist.driver[net]
        return (netlist.kind(name), name, pin)
    if netlist.ports.get(net) == "input":
        return ("port", net)
    raise EcoError(f"{netlist.path}: net {net} has no driver")


def boundary_key(source):
    if source[0] == "const":
        return f"const:{source[1]}"
    if source[0] == "port":
        return f"port:{source[1]}"
    return f"boundary:{source[1]}/{source[2]}"


# Next-state comparison

def simulate(netlist, functions, values):
    """Evaluate every register input pin on random patterns of the boundary values."""
    mask = (1 << PATTERN_BITS) - 1
    memo = {}
    compiled = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = source_of(netlist, current)
            if source[0] != "gate":
                key = boundary_key(source)
                if source[0] == "const":
                    memo[current] = mask if source[1] == "1" else 0
                else:
                    if key not in values:
                        values[key] = random.getrandbits(PATTERN_BITS)
                    memo[current] = values[key]
                stack.pop()
                continue
            name, pin = source[1], source[2]
            cell = netlist.instances[name][0]
            if (cell, pin) not in compiled:
                compiled[(cell, pin)] = compile_function(cell, pin, functions)
            arguments, function = compiled[(cell, pin)]
            inputs = netlist.inputs(name)
            absent = [argument for argument in arguments if argument not in inputs]
            if absent:
                raise EcoError(f"{name} ({cell}): pins {' '.join(absent)} are not connected")
            missing = [inputs[argument] for argument in arguments if inputs[argument] not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = function(*[memo[inputs[argument]] for argument in arguments], mask)
            stack.pop()
        return memo[net]

    result = {}
    for register in netlist.registers():
        for pin, net in sorted(netlist.inputs(register).items()):
            result[(register, pin)] = value(net)
    for port in netlist.outputs():
        result[(port, "")] = value(netlist.point_net(port, ""))
    return result


def write_blif(netlist, functions, points, inputs, path):
    """Write the combinational logic in front of the given register pins and output ports as BLIF."""
    lines = [".model cones", ".inputs " + " ".join(f"i{index}" for index in range(len(inputs))),
             ".outputs " + " ".join(f"o{index}" for index in range(len(points)))]
    index_of = {key: index for index, key in enumerate(inputs)}
    written = set()
    tables = {}

    def net_name(net):
        return "n_" + re.sub(r"[^A-Za-z0-9_]", lambda m: f"_{ord(m.group(0)):02x}", net)

    def emit(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in written:
                continue
            written.add(current)
            source = source_of(netlist, current)
            if source[0] == "const":
                lines.append(f".names {net_name(current)}" + ("\n1" if source[1] == "1" else ""))
                continue
            if source[0] != "gate":
                lines.append(f".names i{index_of[boundary_key(source)]} {net_name(current)}\n1 1")
                continue
            name, pin = source[1], source[2]
            cell = netlist.instances[name][0]
            if (cell, pin) not in tables:
                arguments, function = compile_function(cell, pin, functions)
                rows = []
                for minterm in range(1 << len(arguments)):
                    bits = [(minterm >> position) & 1 for position in range(len(arguments))]
                    if function(*bits, 1):
                        rows.append("".join(str(bit) for bit in bits) + (" 1" if arguments else "1"))
                tables[(cell, pin)] = (arguments, rows)
            arguments, rows = tables[(cell, pin)]
            inputs_of = netlist.inputs(name)
            lines.append(f".names {' '.join(net_name(inputs_of[a]) for a in arguments)} {net_name(current)}".replace("  ", " "))
            lines.extend(rows)
            stack.extend(inputs_of[a] for a in arguments)

    for index, (register, pin) in enumerate(points):
        net = netlist.point_net(register, pin)
        emit(net)
        lines.append(f".names {net_name(net)} o{index}\n1 1")
    lines.append(".end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def compare(reference, netlist, functions, work):
    """Registers and output ports whose next state, clock, other input or value differs from the reference netlist."""
    values = {}
    random.seed(1)
    before = simulate(reference, functions, values)
    after = simulate(netlist, functions, values)
    old = set(reference.registers())
    new = set(netlist.registers())
    added = sorted(new - old)
    removed = sorted(old - new)
    changed = sorted({register for register, pin in after if (register, pin) in before
                      and before[(register, pin)] != after[(register, pin)]})
    changed_pins = sorted({(register, pin) for register, pin in after if register in old}
                          ^ {(register, pin) for register, pin in before if register in new})
    changed = sorted(set(changed) | {register for register, _ in changed_pins})

    # Prove the rest equal: random patterns can miss a change
    points = sorted(point for point in after if point in before and point[0] not in changed)
    inputs = sorted(key for key in values if not key.startswith("const:"))
    first = os.path.join(work, "reference.blif")
    second = os.path.join(work, "netlist.blif")
    write_blif(reference, functions, points, inputs, first)
    write_blif(netlist, functions, points, inputs, second)
    command = ["yosys-abc", "-c", f"cec {first} {second}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1200)
    output = result.stdout + result.stderr
    if "Networks are equivalent" not in output:
        raise EcoError(f"the unchanged registers' logic was not proved equal:\n{output[-2000:]}")
    return added, removed, changed, len(points)


# Cone extraction

def registers_named(netlist, names):
    """Map each name (an instance name, or one without Yosys's $ suffix) to its register, and port:NAME to itself."""
    found = {}
    registers = netlist.registers()
    outputs = set(netlist.outputs())
    for name in names:
        if name.startswith(PORT):
            if name not in outputs:
                raise EcoError(f"{name}: no such output port in {netlist.path}")
            found[name] = name
            continue
        matches = [register for register in registers if register == name or register.startswith(name + "$")]
        if len(matches) != 1:
            raise EcoError(f"register {name}: {len(matches)} matches in {netlist.path}")
        found[name] = matches[0]
    return found


def extract(netlist, registers):
    """Cells and boundaries of the fan-in cones of the registers' D pins and of the output ports."""
    cells = []
    boundaries = {}
    seen = set()
    for register in registers:
        stack = [netlist.point_net(register, "D")]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = source_of(netlist, net)
            if source[0] == "gate":
                cells.append(source[1])
                stack.extend(netlist.inputs(source[1]).values())
            else:
                boundaries[net] = source
    return sorted(set(cells)), boundaries


def clock_of(netlist, register):
    """The clock port that reaches a register through buffers and inverters, and any clock gate on the way."""
    net = netlist.inputs(register)["CLK"]
    gates = []
    for _ in range(32):
        source = source_of(netlist, net)
        if source[0] == "port":
            return source[1], gates
        if source[0] == "const":
            break
        cell = netlist.instances[source[1]][0]
        if cell.startswith("ICG"):
            gates.append(source[1])
            net = netlist.inputs(source[1])["CLK"]
        elif BUFFER.match(cell) or INVERTER.match(cell):
            net = netlist.inputs(source[1])["A"]
        else:
            break
    raise EcoError(f"{register}: no clock port found behind its CLK pin")


def tcl_word(text):
    return "{" + text + "}"


def db_name(name):
    """The database escapes brackets in hierarchical instance names."""
    return name.replace("[", "\\[").replace("]", "\\]")


def write_tcl(netlist, found, cells, boundaries, existing, prefix, path):
    ports = [point for point in found.values() if point.startswith(PORT)]
    new_registers = [register for register in found.values() if register not in existing and register not in ports]
    cell_names = {cell: f"{prefix}_{index}" for index, cell in enumerate(cells, 1)}
    net_names = {}

    # An output port's cone takes over the net that the start's logic drives
    # into the port, so its root must be a cone gate that nothing else reads.
    port_roots = {}
    cone = set(cells)
    for port in ports:
        root = netlist.point_net(port, "")
        source = source_of(netlist, root)
        if source[0] != "gate":
            raise EcoError(f"{port} is driven by no gate in {netlist.path}")
        readers = [name for name, _ in netlist.loads.get(root, []) if name not in cone]
        if readers:
            raise EcoError(f"{port}: its driver's net also feeds {' '.join(readers)}")
        port_roots[root] = port[len(PORT):]

    def net_word(net):
        """How the database finds a net of the cone."""
        if net in port_roots:
            return f"driver {tcl_word(port_roots[net])}"
        if net in boundaries:
            source = boundaries[net]
            if source[0] == "port":
                return f"port {tcl_word(source[1])}"
            if source[0] == "const":
                raise EcoError(f"net {net} is a bare constant; synthesis gives tie cells")
            instance, pin = source[1], source[2]
            if instance in new_registers:
                return f"net {tcl_word(net_names.setdefault(net, f'{prefix}_net_{len(net_names) + 1}'))}"
            cell = netlist.instances[instance][0]
            if SEQUENTIAL.match(cell) and not cell.startswith("ICG"):
                return f"register {tcl_word(db_name(instance))} {pin}"
            return f"pin {tcl_word(db_name(instance))} {tcl_word(pin)}"
        return f"net {tcl_word(net_names.setdefault(net, f'{prefix}_net_{len(net_names) + 1}'))}"

    lines = ["# Generated by eco_cones.py", f"# netlist {netlist.path}", "", "set eco_registers {"]
    for name, register in found.items():
        if register in ports:
            continue
        cell = netlist.instances[register][0]
        clock, gates = clock_of(netlist, register)
        state = "new" if register in new_registers else "existing"
        lines.append(f"  {{{tcl_word(db_name(register))} {cell} {state} {clock} {tcl_word(' '.join(gates))}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for cell in cells:
        lines.append(f"  {{{cell_names[cell]} {netlist.instances[cell][0]} {tcl_word(cell)}}}")
    lines.append("}")
    lines.append("set eco_connections {")
    for cell in cells:
        for pin, net in sorted(netlist.instances[cell][1].items()):
            lines.append(f"  {{{cell_names[cell]} {pin} {net_word(net)}}}")
    for register in found.values():
        if register in ports:
            continue
        lines.append(f"  {{{tcl_word(db_name(register))} D {net_word(netlist.inputs(register)['D'])}}}")
        if register in new_registers:
            output = netlist.instances[register][1]["QN"]
            lines.append(f"  {{{tcl_word(db_name(register))} QN net "
                         f"{tcl_word(net_names.setdefault(output, f'{prefix}_net_{len(net_names) + 1}'))}}}")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cell_names, net_names


def read_existing(path):
    """Register names of the start database, one a line."""
    with open(path) as handle:
        names = {line.strip() for line in handle if line.strip()}
    if not names:
        raise EcoError(f"{path}: no register found")
    return names


def main():
    parser = argparse.ArgumentParser(description="Compare a resynthesized netlist with the frozen one and write the changed registers' cones")
    parser.add_argument("--netlist", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--reference", required=True, help="synthesis of the frozen RTL")
    parser.add_argument("--start", required=True, help="register names of the start database, one a line")
    parser.add_argument("--registers", nargs="+", required=True,
                        help="registers, and output ports as port:NAME, whose cones are copied")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True, help="Tcl file of cells and connections")
    arguments = parser.parse_args()
    started = time.time()

    try:
        # Read the views and both netlists
        lef = read_lef_pins(arguments.lef)
        functions = read_liberty_functions(arguments.liberty)
        print(f"eco_cones: {len(lef)} LEF macros, {len(functions)} Liberty cells", flush=True)
        reference = Netlist(arguments.reference, lef)
        netlist = Netlist(arguments.netlist, lef)
        print(f"eco_cones: reference {arguments.reference}, {len(reference.instances)} instances, "
              f"{len(reference.registers())} registers", flush=True)
        print(f"eco_cones: netlist {arguments.netlist}, {len(netlist.instances)} instances, "
              f"{len(netlist.registers())} registers", flush=True)

        # Compare every register's inputs with the frozen synthesis
        work = os.path.join(os.path.dirname(os.path.abspath(arguments.out)), "eco_cones")
        os.makedirs(work, exist_ok=True)
        added, removed, changed, proved = compare(reference, netlist, functions, work)
        print(f"eco_cones: {proved} register inputs and output ports proved unchanged by ABC cec", flush=True)
        for label, names in (("added", added), ("removed", removed), ("changed", changed)):
            print(f"eco_cones: {label} registers and ports: {len(names)}{' ' if names else ''}{' '.join(names)}", flush=True)
        if removed:
            raise EcoError(f"registers {' '.join(removed)} are gone from the new netlist; the ECO only adds and changes")

        # Hold the list to what changed
        found = registers_named(netlist, arguments.registers)
        listed = set(found.values())
        unlisted = sorted(set(added + changed) - listed)
        unchanged = sorted(listed - set(added + changed))
        if unlisted:
            raise EcoError(f"registers {' '.join(unlisted)} changed but are not listed")
        if unchanged:
            raise EcoError(f"registers {' '.join(unchanged)} are listed but did not change")

        # Extract the cones and map their boundaries
        existing = read_existing(arguments.start)
        for register in found.values():
            if register.startswith(PORT):
                print(f"eco_cones: output {register[len(PORT):]}", flush=True)
                continue
            state = "existing" if register in existing else "new"
            if state == "new" and register not in added:
                raise EcoError(f"{register} is in the 1.0 synthesis but not in the start database")
            print(f"eco_cones: register {register} ({state})", flush=True)
        cells, boundaries = extract(netlist, found.values())
        kinds = {}
        for source in boundaries.values():
            label = source[0] if source[0] != "boundary" else (
                "register" if SEQUENTIAL.match(netlist.instances[source[1]][0]) else "macro pin")
            kinds[label] = kinds.get(label, 0) + 1
        print(f"eco_cones: {len(cells)} cells in the cones, boundaries: "
              + ", ".join(f"{count} {label}" for label, count in sorted(kinds.items())), flush=True)
        for net, source in sorted(boundaries.items()):
            print(f"  boundary {boundary_key(source)}", flush=True)
        write_tcl(netlist, found, cells, boundaries, existing, arguments.prefix, arguments.out)
        print(f"eco_cones: wrote {arguments.out} in {time.time() - started:.1f} s", flush=True)
    except (EcoError, NetlistError) as error:
        print(f"eco_cones: error: {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
