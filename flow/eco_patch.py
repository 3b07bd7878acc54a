#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py
# Functional patch from two synthesized netlists
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import random
import re
import subprocess
import sys

BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
DRIVE = re.compile(r"_\d+$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")

# ============================================================================
# Library
# ============================================================================


def read_lef(paths):
    """Pin directions and class of every cell, from the LEF views."""
    cells = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"pins": {}, "block": False}
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    cells[name]["block"] = True
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    del cells[name]["pins"][pin]
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return cells


def kind(master, cells):
    pins = cells[master]["pins"]
    if cells[master]["block"]:
        return "macro"
    if "GCLK" in pins:
        return "gate"
    if "CLK" in pins and "D" in pins:
        return "register"
    if master.startswith("sg13g2_tie"):
        return "tie"
    if BUFFER.match(master):
        return "buffer"
    return "logic"


# ============================================================================
# Netlist
# ============================================================================

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
BIT = re.compile(r"\s*(" + IDENTIFIER + r")\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?\s*$")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            self.statement(statement.strip())
        self.drivers = {}
        self.loads = {}
        for port, direction in self.ports.items():
            for net in self.expand(port):
                if direction == "input":
                    self.drivers[net] = ("port", net)
                else:
                    self.loads.setdefault(net, []).append(("port", net))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if cells[master]["pins"].get(pin) == "OUTPUT":
                    if net in self.drivers:
                        sys.exit(f"eco_patch: {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def statement(self, text):
        match = re.match(r"(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", text, re.S)
        if match:
            direction, msb, lsb, names = match.groups()
            for name in names.split(","):
                name = plain(name)
                if not name:
                    continue
                if msb is not None:
                    self.ranges[name] = (int(msb), int(lsb))
                if direction != "wire":
                    self.ports[name] = direction
            return
        match = re.match(r"(\S+)\s+(" + IDENTIFIER + r")\s*\((.*)\)$", text, re.S)
        if not match or match.group(1) in ("module", "endmodule") or match.group(1) not in self.cells:
            if match and match.group(1) not in ("module",):
                sys.exit(f"eco_patch: unknown cell {match.group(1)}")
            return
        master, name, body = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body, re.S):
            value = value.strip()
            if not value:
                continue
            bits = self.connection(value)
            if len(bits) == 1 and pin in self.cells[master]["pins"]:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        self.instances[plain(name)] = (master, pins)

    def connection(self, value):
        if value.startswith("{"):
            bits = []
            for part in value.strip("{} \n").split(","):
                bits.extend(self.connection(part.strip()))
            return bits
        constant = re.match(r"(\d+)'b([01]+)$", value)
        if constant:
            return [f"1'b{digit}" for digit in constant.group(2)]
        match = BIT.match(value + " ")
        if not match:
            sys.exit(f"eco_patch: cannot read connection {value}")
        name, high, low = plain(match.group(1)), match.group(2), match.group(3)
        if high is not None and low is None:
            return [f"{name}[{high}]"]
        if high is None:
            if name not in self.ranges:
                return [name]
            high, low = self.ranges[name]
        high, low = int(high), int(low)
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]

    def kind(self, instance):
        return kind(self.instances[instance][0], self.cells)

    def is_leaf(self, net):
        """Driven by a port, a register, a clock gate or a macro."""
        driver = self.drivers.get(net)
        return driver is not None and (driver[0] == "port" or self.kind(driver[0]) in ("register", "gate", "macro"))

    def inputs(self, instance):
        master, pins = self.instances[instance]
        directions = self.cells[master]["pins"]
        return {pin: net for pin, net in pins.items() if directions.get(pin) != "OUTPUT"}


def base_name(register):
    return REGISTER_SUFFIX.sub("", register)


# ============================================================================
# Structural numbers
# ============================================================================


class Signatures:
    """Each net gets the number of its structure: cell function (drive
    stripped) over the numbers of its inputs, down to registers, clock
    gates, macros, ports and constants. Buffers and delay cells pass their
    input's number on. Both netlists share one table."""

    def __init__(self):
        self.table = {}

    def compute(self, netlist):
        result = {}
        for start in list(netlist.drivers):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in result:
                    stack.pop()
                    continue
                key, pending = self.key(netlist, net, result)
                if pending:
                    stack.extend(pending)
                    continue
                result[net] = key[1] if key[0] == "same" else self.table.setdefault(key, len(self.table))
                stack.pop()
        return result

    def key(self, netlist, net, result):
        if net.startswith("1'b"):
            return ("constant", net[-1]), []
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net), []
        instance, pin = driver
        if instance == "port":
            return ("port", net), []
        master = netlist.instances[instance][0]
        cell_kind = kind(master, netlist.cells)
        if cell_kind == "tie":
            return ("constant", "1" if "HI" in pin else "0"), []
        if cell_kind in ("register", "gate", "macro"):
            name = base_name(instance) if cell_kind == "register" else instance
            return (cell_kind, name, pin), []
        inputs = sorted(netlist.inputs(instance).items())
        pending = [value for _, value in inputs if not value.startswith("1'b") and value not in result]
        if pending:
            return None, pending
        numbers = [self.number(value, result) for _, value in inputs]
        if cell_kind == "buffer":
            return ("same", numbers[0]), []
        return (DRIVE.sub("", master), pin) + tuple(zip((name for name, _ in inputs), numbers)), []

    def number(self, net, result):
        if net.startswith("1'b"):
            return self.table.setdefault(("constant", net[-1]), len(self.table))
        return result[net]


# ============================================================================
# Functional classes
# ============================================================================


def read_functions(path):
    """Output function of every cell, from the Liberty view."""
    text = open(path).read()
    functions = {}
    for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = block.split(")")[0].strip().strip('"')
        for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', block):
            functions.setdefault(name, {})[pin] = function
    return functions


def truth_rows(function, inputs):
    """On-set rows of a Liberty function over the given inputs."""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    rows = []
    for value in range(1 << len(inputs)):
        bits = {pin: (value >> index) & 1 for index, pin in enumerate(inputs)}
        if eval(expression, {}, bits) & 1:
            rows.append("".join(str(bits[pin]) for pin in inputs))
    return rows


class Classes:
    """Function classes of the nets of both netlists. Nets of one structure
    are one node. The endpoints whose structure differs are split into
    parts by name, and the cones of each part go into one network over the
    shared leaves, which ABC's fraig merges, so that two nets of one part,
    class and polarity compute the same function."""

    PARTS = 8

    def __init__(self, netlists, functions, work, pairs):
        signatures = Signatures()
        self.netlists = dict(netlists)
        self.functions = functions
        self.numbers = {tag: signatures.compute(netlist) for tag, netlist in netlists}
        counts = {}
        for tag, numbers in self.numbers.items():
            for number in set(numbers.values()):
                counts[number] = counts.get(number, 0) + 1
        self.shared = {number for number, count in counts.items() if count == len(netlists)}
        self.constants = {number: int(key[1]) for key, number in signatures.table.items() if key[0] == "constant"}
        self.values = {}

        # Parts of the differing endpoints, each a run of names
        differing = sorted(key for key, (start_net, patched_net) in pairs.items()
                           if start_net is None or self.node("a", start_net) != self.node("b", patched_net))
        size = max(1, -(-len(differing) // self.PARTS))
        self.part_of = {}
        parts = []
        for first in range(0, len(differing), size):
            keys = differing[first:first + size]
            for key in keys:
                self.part_of[key] = len(parts)
            parts.append(keys)

        processes = []
        for index, keys in enumerate(parts):
            ends = {"a": [pairs[key][0] for key in keys if pairs[key][0] is not None],
                    "b": [pairs[key][1] for key in keys]}
            outputs = self.write_network(f"{work}/part_{index}.blif", ends)
            script = f"read_blif {work}/part_{index}.blif; strash; fraig -C 200; write_blif {work}/part_{index}_merged.blif"
            log = open(f"{work}/part_{index}.log", "w")
            processes.append((subprocess.Popen(["yosys-abc", "-c", script], stdout=log, stderr=subprocess.STDOUT),
                              log, outputs, index))
        self.resolved = []
        for process, log, outputs, index in processes:
            process.wait()
            log.close()
            merged_path = f"{work}/part_{index}_merged.blif"
            if process.returncode != 0 or not os.path.exists(merged_path):
                sys.exit(f"eco_patch: ABC failed, see {work}/part_{index}.log")
            self.resolved.append(self.read_merged(merged_path, outputs, index))

    def write_network(self, path, ends):
        lines = []
        inputs = set()
        outputs = []
        emitted = set()
        for tag, netlist in self.netlists.items():
            stack = [net for net in ends[tag] if not self.node(tag, net).startswith("const")]
            while stack:
                net = stack.pop()
                node = self.node(tag, net)
                if node in emitted or node.startswith("const"):
                    continue
                driver = netlist.drivers.get(net)
                if driver is not None and driver[0] != "port" and netlist.kind(driver[0]) == "buffer":
                    stack.append(netlist.instances[driver[0]][1]["A"])
                    continue
                emitted.add(node)
                outputs.append(node)
                if driver is None or driver[0] == "port" or netlist.is_leaf(net):
                    inputs.add(f"leaf_{node}")
                    lines.append(f".names leaf_{node} {node}\n1 1")
                    continue
                instance, pin = driver
                master, pins = netlist.instances[instance]
                names = sorted(netlist.inputs(instance))
                stack.extend(pins[name] for name in names)
                rows = truth_rows(self.functions[master][pin], names)
                fanin = " ".join(self.node(tag, pins[name]) for name in names)
                lines.append(f".names {fanin} {node}" + "".join(f"\n{row} 1" for row in rows))
        with open(path, "w") as blif:
            blif.write(".model classes\n")
            blif.write(".inputs " + " ".join(sorted(inputs)) + "\n")
            blif.write(".outputs " + " ".join(outputs) + "\n")
            blif.write(".names const0\n.names const1\n1\n")
            blif.write("\n".join(lines) + "\n.end\n")
        return outputs

    def read_merged(self, path, outputs, index):
        """Each output is an AND node, a constant, or a buffer or inverter of
        another node, which gives its class and polarity. Nodes that ABC
        named are local to the part."""
        with open(path) as merged:
            text = merged.read().replace("\\\n", " ")
        definitions = {}
        for block in text.split(".names")[1:]:
            rows = [row.split() for row in block.strip().split("\n") if row.strip() and not row.startswith(".")]
            names = rows[0]
            definitions[names[-1]] = (names[:-1], rows[1:])
        resolved = {}
        for node in outputs:
            root, polarity = self.resolve(node, definitions)
            if root != "constant" and not re.match(r"(s|a|b)\d+$|leaf_", root):
                root = f"{root}@{index}"
            resolved[node] = (root, polarity)
        return resolved

    def node(self, tag, net):
        """BLIF node of a net: one node for each shared structure."""
        if net.startswith("1'b"):
            return "const1" if net.endswith("1") else "const0"
        number = self.numbers[tag].get(net)
        if number is None:
            return f"{tag}_undriven_{net}"
        if number in self.constants:
            return "const1" if self.constants[number] else "const0"
        if number in self.shared:
            return f"s{number}"
        return f"{tag}{number}"

    def resolve(self, node, definitions):
        polarity = 1
        for _ in range(1000):
            if node not in definitions:
                return (node, polarity)
            fanin, rows = definitions[node]
            if not fanin:
                value = 1 if rows and rows[0] == ["1"] else 0
                return ("constant", value ^ (1 - polarity))
            if len(fanin) != 1:
                return (node, polarity)
            if rows[0] == ["0", "1"]:
                polarity ^= 1
            node = fanin[0]
        sys.exit(f"eco_patch: cannot resolve {node}")

    def of(self, tag, net, part=None):
        node = self.node(tag, net)
        if node.startswith("const"):
            return ("constant", int(node == "const1"))
        if part is None:
            return (node, 1)
        return self.resolved[part].get(node, (node, 1))

    def prove(self, pairs, work):
        """SAT on each pair that fraig left apart: True where the two nets
        are equal, False where they differ, None where the solver gave up.
        The pairs are split into parts that run side by side."""
        size = max(1, -(-len(pairs) // self.PARTS))
        runs = []
        for first in range(0, len(pairs), size):
            chunk = pairs[first:first + size]
            index = len(runs)
            self.write_miter(f"{work}/miter_{index}.blif", chunk)
            script = [f"read_blif {work}/miter_{index}.blif", "strash", f"write_aiger {work}/miter_{index}.aig"]
            for output in range(len(chunk)):
                script += [f"read {work}/miter_{index}.aig", f"cone -O {output}", "dsat -C 20000"]
            log = open(f"{work}/miter_{index}.log", "w")
            runs.append((subprocess.Popen(["yosys-abc", "-c", "; ".join(script)], stdout=log,
                                          stderr=subprocess.STDOUT), log, len(chunk), index))
        answers = []
        for process, log, count, index in runs:
            process.wait()
            log.close()
            with open(f"{work}/miter_{index}.log") as text:
                found = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", text.read(), re.M)
            if process.returncode != 0 or len(found) != count:
                sys.exit(f"eco_patch: the SAT step gave {len(found)} answers for {count} pairs, see {work}/miter_{index}.log")
            answers += [{"UNSATISFIABLE": True, "SATISFIABLE": False}.get(answer) for answer in found]
        return answers

    def write_miter(self, path, pairs):
        lines = []
        inputs = set()
        emitted = set()
        outputs = []
        for index, (start_net, patched_net) in enumerate(pairs):
            ends = []
            for tag, net in (("a", start_net), ("b", patched_net)):
                netlist = self.netlists[tag]
                ends.append(self.node(tag, net))
                stack = [net]
                while stack:
                    current = stack.pop()
                    node = self.node(tag, current)
                    if node in emitted or node.startswith("const"):
                        continue
                    driver = netlist.drivers.get(current)
                    if driver is not None and driver[0] != "port" and netlist.kind(driver[0]) == "buffer":
                        stack.append(netlist.instances[driver[0]][1]["A"])
                        continue
                    emitted.add(node)
                    if driver is None or driver[0] == "port" or netlist.is_leaf(current):
                        inputs.add(f"leaf_{node}")
                        lines.append(f".names leaf_{node} {node}\n1 1")
                        continue
                    instance, pin = driver
                    master, pins = netlist.instances[instance]
                    names = sorted(netlist.inputs(instance))
                    stack.extend(pins[name] for name in names)
                    rows = truth_rows(self.functions[master][pin], names)
                    fanin = " ".join(self.node(tag, pins[name]) for name in names)
                    lines.append(f".names {fanin} {node}" + "".join(f"\n{row} 1" for row in rows))
            output = f"miter_{index}"
            outputs.append(output)
            lines.append(f".names {ends[0]} {ends[1]} {output}\n10 1\n01 1")
        with open(path, "w") as blif:
            blif.write(".model miter\n")
            blif.write(".inputs " + " ".join(sorted(inputs)) + "\n")
            blif.write(".outputs " + " ".join(outputs) + "\n")
            blif.write(".names const0\n.names const1\n1\n")
            blif.write("\n".join(lines) + "\n.end\n")

    # Random simulation tells most pairs that fraig left apart.
    WIDTH = 2048

    def simulate(self, tag, net):
        netlist = self.netlists[tag]
        values = self.values.setdefault(tag, {})
        mask = (1 << self.WIDTH) - 1
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            node = self.node(tag, current)
            if node.startswith("const"):
                values[current] = mask if node == "const1" else 0
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None or driver[0] == "port" or netlist.is_leaf(current):
                values[current] = random.Random(node).getrandbits(self.WIDTH)
                stack.pop()
                continue
            instance, pin = driver
            master, pins = netlist.instances[instance]
            names = sorted(netlist.inputs(instance))
            pending = [pins[name] for name in names if pins[name] not in values]
            if pending:
                stack.extend(pending)
                continue
            expression = self.functions[master][pin].replace("!", "~").replace("*", "&").replace("+", "|")
            values[current] = eval(expression, {}, {name: values[pins[name]] for name in names}) & mask
            stack.pop()
        return values[net]


# ============================================================================
# Patch
# ============================================================================


def odb_name(name):
    """Instance and net names as the layout database holds them."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl(value):
    return "{" + value + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="Liberty view with the cells' functions")
    parser.add_argument("--inserted", nargs="*", default=[], help="outputs that the layout adds, such as scan outputs")
    parser.add_argument("--work", required=True, help="folder for the equivalence classes")
    parser.add_argument("--output", required=True, help="Tcl file of the patch")
    arguments = parser.parse_args()

    cells = read_lef(arguments.lef)
    start = Netlist(arguments.start, cells)
    patched = Netlist(arguments.patched, cells)


    # Registers by name without the synthesis suffix
    def registers(netlist):
        return {base_name(name): name for name in netlist.instances if netlist.kind(name) == "register"}

    start_registers = registers(start)
    patched_registers = registers(patched)
    gates = [sorted(name for name in netlist.instances if netlist.kind(name) == "gate") for netlist in (start, patched)]
    if gates[0] != gates[1]:
        sys.exit("eco_patch: the clock gates differ, which the patch cannot handle")

    # Endpoints: register inputs, clock gate enables, macro inputs and outputs
    def endpoints(netlist, tag):
        result = {}
        for name, (master, pins) in netlist.instances.items():
            cell_kind = netlist.kind(name)
            if cell_kind not in ("register", "gate", "macro"):
                continue
            key = base_name(name) if cell_kind == "register" else name
            for pin, net in netlist.inputs(name).items():
                result[(key, pin)] = net
        for port, direction in netlist.ports.items():
            if direction == "output" and not any(fnmatch.fnmatch(port, pattern) for pattern in arguments.inserted):
                for net in netlist.expand(port):
                    result[("port", net)] = net
        return result

    start_ends = endpoints(start, "a")
    patched_ends = endpoints(patched, "b")
    added = sorted(set(patched_registers) - set(start_registers))
    removed = sorted(set(start_registers) - set(patched_registers))
    os.makedirs(arguments.work, exist_ok=True)
    classes = Classes((("a", start), ("b", patched)), read_functions(arguments.liberty), arguments.work,
                      {key: (start_ends.get(key), net) for key, net in patched_ends.items()
                       if key in start_ends or key[0] in added})

    # Endpoints that fraig left apart and no random pattern tells apart go
    # to the SAT solver one by one. Where it gives up (restructured
    # multipliers, mostly), the endpoint is taken as unchanged and listed.
    changed_pins = []
    alike = []
    for key in sorted(patched_ends):
        if key not in start_ends:
            continue
        start_net, patched_net = start_ends[key], patched_ends[key]
        part = classes.part_of.get(key)
        if part is None or classes.of("a", start_net, part) == classes.of("b", patched_net, part):
            continue
        if classes.simulate("a", start_net) != classes.simulate("b", patched_net):
            changed_pins.append(key)
        else:
            alike.append(key)
    answers = classes.prove([(start_ends[key], patched_ends[key]) for key in alike], arguments.work) if alike else []
    unproved = []
    for key, answer in zip(alike, answers):
        if answer is False:
            changed_pins.append(key)
        elif answer is None:
            unproved.append(key)
    with open(f"{arguments.work}/unproved.txt", "w") as listing:
        for key in unproved:
            listing.write(f"{key[0]} {key[1]}\n")
    with open(f"{arguments.work}/proved.txt", "w") as listing:
        for key, answer in zip(alike, answers):
            if answer is True:
                listing.write(f"{key[0]} {key[1]}\n")
    changed_pins.sort()
    print(f"ECO patch: {len(alike)} endpoints alike in simulation, {answers.count(True)} proved equal, "
          f"{answers.count(False)} differ, {answers.count(None)} unproved and taken as unchanged "
          f"(listed in {arguments.work}/unproved.txt)")
    for key in changed_pins:
        if key[1] == "CLK":
            sys.exit(f"eco_patch: {key[0]} changes clock, which the patch cannot handle")
        if key[0] == "port":
            sys.exit(f"eco_patch: output {key[1]} changes its driver, which the patch cannot handle")
    changed = sorted({key[0] for key in changed_pins})

    # Start nets that a patched net can be taken from, by class
    def usable(net):
        driver = start.drivers.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "port":
            return ("port", net)
        if start.kind(instance) == "tie":
            return None
        return ("pin", instance, pin)

    existing = {}

    def existing_in(part):
        if part not in existing:
            found = {}
            for net in start.drivers:
                number = classes.of("a", net, part)
                if number not in found:
                    reference = usable(net)
                    if reference:
                        found[number] = reference
            existing[part] = found
        return existing[part]

    cells_out = []
    nets_out = []
    connections = []
    built = {}
    built_nets = {}
    reused = set()
    counter = {"cell": 0, "net": 0}

    def reference(net, part):
        """Layout reference for a net of the patched netlist."""
        if net.startswith("1'b"):
            return ("tie", net[-1])
        if net in built_nets:
            return built_nets[net]
        number = classes.of("b", net, part)
        if number[0] == "constant":
            return ("tie", str(number[1]))
        if (part, number) in built:
            return built[(part, number)]
        if number in existing_in(part):
            reused.add(number)
            return existing_in(part)[number]
        instance, pin = patched.drivers[net]
        if instance == "port":
            sys.exit(f"eco_patch: input {net} is missing from the start netlist")
        cell_kind = patched.kind(instance)
        if cell_kind == "register":
            if base_name(instance) in added:
                return ("pin", instance, pin)
            return ("pin", start_registers[base_name(instance)], pin)
        if cell_kind in ("gate", "macro"):
            return ("pin", instance, pin)
        if cell_kind == "buffer":
            result = reference(patched.inputs(instance)["A"], part)
        else:
            # Inputs first: a gate whose fan-in holds a net of its own class
            # takes that net, because naming the gate's net ahead of its
            # inputs would close a loop through it.
            inputs = [(input_pin, reference(input_net, part))
                      for input_pin, input_net in patched.inputs(instance).items()]
            if (part, number) in built:
                result = built[(part, number)]
            else:
                counter["net"] += 1
                new_net = f"eco_net_{counter['net']}"
                nets_out.append(new_net)
                result = ("net", new_net)
                counter["cell"] += 1
                new_cell = f"eco_cell_{counter['cell']}"
                cells_out.append((new_cell, patched.instances[instance][0], "logic"))
                connections.append((new_cell, pin, result))
                for input_pin, value in inputs:
                    connections.append((new_cell, input_pin, value))
        built_nets[net] = result
        built[(part, number)] = result
        return result

    sys.setrecursionlimit(100000)

    # New registers, then the inputs of new and changed endpoints
    for base in added:
        name = patched_registers[base]
        master, pins = patched.instances[name]
        cells_out.append((name, master, "register"))
    for base in added:
        name = patched_registers[base]
        master, pins = patched.instances[name]
        for pin, net in pins.items():
            if pin == "CLK":
                clock = patched.drivers.get(net)
                source = "root" if clock and clock[0] == "port" else clock[0] if clock else ""
                if not clock or (clock[0] != "port" and patched.kind(clock[0]) != "gate"):
                    sys.exit(f"eco_patch: new register {name} is clocked from {net}")
                connections.append((name, "CLK", ("clock", source)))
            elif cells[master]["pins"][pin] == "OUTPUT":
                if patched.loads.get(net):
                    counter["net"] += 1
                    new_net = f"eco_net_{counter['net']}"
                    nets_out.append(new_net)
                    built_nets[net] = ("net", new_net)
                    connections.append((name, pin, ("net", new_net)))
    for base in added:
        name = patched_registers[base]
        for pin, net in patched.inputs(name).items():
            if pin != "CLK":
                connections.append((name, pin, reference(net, classes.part_of.get((base, pin)))))
    for base, pin in changed_pins:
        if base in start_registers:
            layout_name = start_registers[base]
            net = patched.inputs(patched_registers[base])[pin]
        else:
            layout_name = base
            net = patched.inputs(base)[pin]
        connections.append((layout_name, pin, reference(net, classes.part_of.get((base, pin)))))

    # Report and Tcl data
    logic = [cell for cell in cells_out if cell[2] == "logic"]
    print(f"ECO patch: {len(added)} new registers, {len(changed)} changed endpoints, {len(removed)} removed registers")
    for base in added:
        print(f"ECO patch: new      {patched_registers[base]}")
    for base, pin in changed_pins:
        print(f"ECO patch: changed  {start_registers.get(base, base)} {pin}")
    for base in removed:
        print(f"ECO patch: removed  {start_registers[base]}")
    print(f"ECO patch: {len(logic)} new gates, {len(nets_out)} new nets, {len(reused)} start nets reused")

    def reference_text(value):
        if value[0] == "pin":
            return f"pin {tcl(odb_name(value[1]))} {value[2]}"
        if value[0] == "port":
            return f"port {tcl(value[1])}"
        if value[0] == "clock":
            return f"clock {tcl(odb_name(value[1]))}"
        return f"{value[0]} {tcl(value[1])}"

    with open(arguments.output, "w") as output:
        output.write("# Functional patch, written by flow/eco_patch.py\n")
        output.write("set eco_added {\n")
        for base in added:
            output.write(f"    {tcl(odb_name(patched_registers[base]))}\n")
        output.write("}\nset eco_changed {\n")
        for base in changed:
            output.write(f"    {tcl(odb_name(start_registers.get(base, base)))}\n")
        output.write("}\nset eco_removed {\n")
        for base in removed:
            output.write(f"    {tcl(odb_name(start_registers[base]))}\n")
        output.write("}\nset eco_cells {\n")
        for name, master, role in cells_out:
            output.write(f"    {{{tcl(odb_name(name))} {master} {role}}}\n")
        output.write("}\nset eco_nets {\n")
        for name in nets_out:
            output.write(f"    {name}\n")
        output.write("}\nset eco_connections {\n")
        for instance, pin, value in connections:
            output.write(f"    {{{tcl(odb_name(instance))} {pin} {{{reference_text(value)}}}}}\n")
        output.write("}\n")


if __name__ == "__main__":
    main()
