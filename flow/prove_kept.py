#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prove_kept.py
# Complete proof of the registers kept by the ECO
# ----------------------------------------------------------------------------

import argparse
import multiprocessing
import os
import re
import subprocess
import sys
import tempfile
import time

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402

EXHAUSTIVE_BITS = 32
INDEX = re.compile(r"\[\d+\]$")

# ============================================================================
# Netlists
# ============================================================================


class StrictNetlist(eco_patch.Netlist):
    """The ECO's reader, but a statement that is neither a declaration nor an
    instance of a known cell fails instead of being passed over."""

    def statement(self, text):
        if not text or text == "endmodule" or text.startswith("module "):
            return super().statement(text)
        if re.match(r"(input|output|inout|wire)\s", text):
            return super().statement(text)
        match = re.match(r"(\S+)\s+(" + eco_patch.IDENTIFIER + r")\s*\((.*)\)$", text, re.S)
        if not match or match.group(1) not in self.cells:
            sys.exit(f"prove_kept: cannot read netlist statement: {text[:120]}")
        return super().statement(text)


def registers(netlist):
    return {eco_patch.base_name(name): name for name in netlist.instances if netlist.kind(name) == "register"}


def read_listing(path):
    if not os.path.exists(path):
        sys.exit(f"prove_kept: missing {path}")
    endpoints = []
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                sys.exit(f"prove_kept: cannot read {path}: {line.strip()}")
            endpoints.append((words[0], words[1]))
    return endpoints


# ============================================================================
# Liberty expressions
# ============================================================================

# Precedence as Liberty defines it: ! then ^ then * then +.
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|'])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function {text}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def sum_term():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    def product():
        node = xor_term()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, xor_term())
        return node

    def xor_term():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        token = take()
        if token == "!":
            return ("not", unary())
        if token == "(":
            node = sum_term()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return postfix(node)
        if token in ("0", "1"):
            return postfix(("constant", int(token)))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"cannot read function {text}")
        return postfix(("pin", token))

    def postfix(node):
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = sum_term()
    if peek() is not None:
        raise ValueError(f"cannot read function {text}")
    return tree


def python_text(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "constant":
        return "ONES" if tree[1] else "ZERO"
    if kind == "not":
        return f"~{python_text(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_text(tree[1], names)} {operator} {python_text(tree[2], names)})"


def smt_text(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "constant":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_text(tree[1], names)})"
    return f"({kind} {smt_text(tree[1], names)} {smt_text(tree[2], names)})"


# ============================================================================
# Shared cone graph
# ============================================================================


class Cones:
    """Both netlists numbered by structure in one table, as the ECO numbers
    them: a number stands for one function of the paired leaves. Held input
    ports are constants."""

    def __init__(self, netlists, functions, holds):
        self.signatures = eco_patch.Signatures()
        self.netlists = netlists
        self.numbers = {tag: self.signatures.compute(netlist) for tag, netlist in netlists.items()}
        self.keys = {number: key for key, number in self.signatures.table.items()}
        self.holds = holds
        self.registers = {tag: registers(netlist) for tag, netlist in netlists.items()}
        self.trees = {}
        for master, pins in functions.items():
            for pin, function in pins.items():
                self.trees.setdefault(eco_patch.DRIVE.sub("", master), {})[pin] = function

    def number(self, tag, net):
        if net.startswith("1'b"):
            return self.signatures.table.setdefault(("constant", net[-1]), len(self.signatures.table))
        number = self.numbers[tag].get(net)
        if number is None:
            sys.exit(f"prove_kept: net {net} of the {tag} netlist is undriven")
        return number

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            function = self.trees.get(master, {}).get(pin)
            if function is None:
                sys.exit(f"prove_kept: no Liberty function for {master} pin {pin}")
            self.trees[key] = parse_function(function)
        return self.trees[key]

    def leaf(self, number):
        """Variable and polarity of a leaf, None for a gate, or a constant."""
        key = self.keys[number]
        if key[0] == "constant":
            return ("constant", int(key[1]))
        if key[0] == "undriven":
            sys.exit(f"prove_kept: net {key[1]} is undriven")
        if key[0] == "port":
            port = key[1]
            if port in self.holds:
                return ("constant", self.holds[port])
            for tag, netlist in self.netlists.items():
                if netlist.drivers.get(port) != ("port", port):
                    sys.exit(f"prove_kept: input {port} has no partner in the {tag} netlist")
            return ("variable", ("port", port), 0)
        if key[0] == "register":
            base, pin = key[1], key[2]
            for tag in self.netlists:
                if base not in self.registers[tag]:
                    sys.exit(f"prove_kept: register {base} has no partner in the {tag} netlist")
            if pin not in ("Q", "Q_N"):
                sys.exit(f"prove_kept: register {base} drives logic from pin {pin}")
            return ("variable", ("register", base), int(pin == "Q_N"))
        if key[0] == "macro":
            instance, pin = key[1], key[2]
            masters = {netlist.instances.get(instance, (None,))[0] for netlist in self.netlists.values()}
            if len(masters) != 1 or None in masters:
                sys.exit(f"prove_kept: macro {instance} has no partner of its kind")
            return ("variable", ("macro", instance, pin), 0)
        if key[0] == "gate":
            sys.exit(f"prove_kept: clock gate {key[1]} drives logic")
        return None

    def constant(self, number, memo):
        """Value of a net under the held inputs, or None where it is not fixed."""
        stack = [number]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                memo[current] = leaf[1] if leaf[0] == "constant" else None
                stack.pop()
                continue
            key = self.keys[current]
            pending = [child for _, child in key[2:] if child not in memo]
            if pending:
                stack.extend(pending)
                continue
            values = {pin: memo[child] for pin, child in key[2:]}
            memo[current] = evaluate_partial(self.tree(key[0], key[1]), values)
            stack.pop()
        return memo[number]

    def cone(self, roots):
        """Gate numbers in evaluation order and the leaf numbers below them."""
        order = []
        leaves = set()
        seen = set()
        for root in roots:
            stack = [(root, False)]
            while stack:
                current, expanded = stack.pop()
                if expanded:
                    order.append(current)
                    continue
                if current in seen:
                    continue
                seen.add(current)
                if self.leaf(current) is not None:
                    leaves.add(current)
                    continue
                stack.append((current, True))
                stack.extend((child, False) for _, child in self.keys[current][2:] if child not in seen)
        return order, leaves


def evaluate_partial(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "constant":
        return tree[1]
    if kind == "not":
        value = evaluate_partial(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate_partial(tree[1], values)
    right = evaluate_partial(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


# ============================================================================
# Proof jobs
# ============================================================================


def variable_text(variable):
    if variable[0] == "register":
        return variable[1]
    if variable[0] == "port":
        return variable[1]
    return f"{variable[1]}/{variable[2]}"


def build_job(cones, label, endpoints):
    """endpoints: (name, final number, synthesis number). The job holds the
    gates as text, so that workers need none of the netlists."""
    roots = [number for _, final, synth in endpoints for number in (final, synth)]
    order, leaf_numbers = cones.cone(roots)
    variables = sorted({cones.leaf(number)[1] for number in leaf_numbers
                        if cones.leaf(number)[0] == "variable"})
    position = {variable: index for index, variable in enumerate(variables)}
    leaves = {}
    for number in leaf_numbers:
        leaf = cones.leaf(number)
        if leaf[0] == "constant":
            leaves[number] = ("constant", leaf[1])
        else:
            leaves[number] = ("variable", position[leaf[1]], leaf[2])
    gates = []
    for number in order:
        key = cones.keys[number]
        gates.append((number, cones.tree(key[0], key[1]), {pin: child for pin, child in key[2:]}))
    return {"label": label, "endpoints": endpoints, "variables": [variable_text(v) for v in variables],
            "leaves": leaves, "gates": gates}


def python_program(job):
    """One function over the leaf arrays that returns, per endpoint, the
    first differing pattern of the chunk or -1. Each value is deleted after
    its last use to keep the chunk's working set small."""
    kept = {number for _, final, synth in job["endpoints"] for number in (final, synth)}
    last = {}
    for step, (number, _, inputs) in enumerate(job["gates"]):
        for child in inputs.values():
            last[child] = step
    lines = ["def run(inputs, ZERO, ONES):"]
    for number, leaf in sorted(job["leaves"].items()):
        if leaf[0] == "constant":
            lines.append(f"    v{number} = {'ONES' if leaf[1] else 'ZERO'}")
        else:
            lines.append(f"    v{number} = {'~' if leaf[2] else ''}inputs[{leaf[1]}]")
    for step, (number, tree, inputs) in enumerate(job["gates"]):
        lines.append(f"    v{number} = {python_text(tree, {pin: f'v{child}' for pin, child in inputs.items()})}")
        done = sorted({child for child in inputs.values() if last.get(child) == step and child not in kept})
        if done:
            lines.append("    del " + ", ".join(f"v{child}" for child in done))
    lines.append("    result = []")
    for _, final, synth in job["endpoints"]:
        lines.append(f"    result.append(first(v{final} ^ v{synth}))")
    lines.append("    return result")
    return "\n".join(lines)


def first(difference):
    if not difference.any():
        return -1
    word = int(numpy.flatnonzero(difference)[0])
    value = int(difference[word])
    return word * 64 + ((value & -value).bit_length() - 1)


def exhaustive(job, chunk_bits):
    count = len(job["variables"])
    bits = min(count, chunk_bits)
    words = max(1, 1 << max(0, bits - 6))
    zero = numpy.zeros(words, dtype=numpy.uint64)
    ones = ~zero
    patterns = [0xAAAAAAAAAAAAAAAA, 0xCCCCCCCCCCCCCCCC, 0xF0F0F0F0F0F0F0F0,
                0xFF00FF00FF00FF00, 0xFFFF0000FFFF0000, 0xFFFFFFFF00000000]
    word_index = numpy.arange(words, dtype=numpy.uint64)
    inside = []
    for index in range(min(count, bits)):
        if index < 6:
            inside.append(numpy.full(words, patterns[index], dtype=numpy.uint64))
        else:
            inside.append(numpy.where((word_index >> numpy.uint64(index - 6)) & numpy.uint64(1), ones, zero))
    # Fewer than 64 patterns: the unused bits repeat valid patterns.
    scope = {"numpy": numpy, "first": first}
    exec(python_program(job), scope)
    run = scope["run"]
    differing = {}
    for chunk in range(1 << (count - bits)):
        inputs = inside + [ones if (chunk >> (index - bits)) & 1 else zero for index in range(bits, count)]
        for position, found in enumerate(run(inputs, zero, ones)):
            if found >= 0 and position not in differing:
                pattern = (chunk << bits) | (found % (1 << bits) if bits < 6 else found)
                differing[position] = pattern
        if differing:
            break
    failures = []
    for position, pattern in sorted(differing.items()):
        values = " ".join(f"{name}={(pattern >> index) & 1}" for index, name in enumerate(job["variables"]))
        failures.append((job["endpoints"][position][0], f"differs at {values}"))
    return failures, f"{count} inputs, {1 << count} patterns"


def satisfiability(job, time_limit):
    """Miter of each endpoint for the SMT solver, one query at a time; an
    unknown answer or a time-out is a failure."""
    lines = []
    for number, leaf in sorted(job["leaves"].items()):
        if leaf[0] == "constant":
            lines.append(f"(define-fun v{number} () Bool {'true' if leaf[1] else 'false'})")
        else:
            lines.append(f"(declare-const x{leaf[1]} Bool)")
            value = f"(not x{leaf[1]})" if leaf[2] else f"x{leaf[1]}"
            lines.append(f"(define-fun v{number} () Bool {value})")
    lines = sorted(set(line for line in lines if line.startswith("(declare"))) + \
        [line for line in lines if not line.startswith("(declare")]
    for number, tree, inputs in job["gates"]:
        lines.append(f"(define-fun v{number} () Bool {smt_text(tree, {pin: f'v{child}' for pin, child in inputs.items()})})")
    failures = []
    for name, final, synth in job["endpoints"]:
        query = "\n".join(lines + [f"(assert (not (= v{final} v{synth})))", "(check-sat)", "(exit)"]) + "\n"
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
            handle.write(query)
        try:
            result = subprocess.run(["z3", f"-T:{time_limit}", "-smt2", handle.name],
                                    capture_output=True, text=True, timeout=time_limit + 60)
            answer = result.stdout.strip().split("\n")[0] if result.stdout.strip() else result.stderr.strip()
        except subprocess.TimeoutExpired:
            answer = "timeout"
        finally:
            os.unlink(handle.name)
        if answer == "sat":
            failures.append((name, "differs (SAT miter satisfiable)"))
        elif answer != "unsat":
            failures.append((name, f"undecided by the solver ({answer})"))
    return failures, f"{len(job['variables'])} inputs, SAT"


def work(arguments):
    job, chunk_bits, time_limit = arguments
    start = time.time()
    try:
        if len(job["variables"]) <= EXHAUSTIVE_BITS:
            failures, method = exhaustive(job, chunk_bits)
        else:
            failures, method = satisfiability(job, time_limit)
    except Exception as error:  # a crash in one group is that group's failure
        failures, method = [(name, f"check crashed: {error!r}") for name, _, _ in job["endpoints"]], "crashed"
    return job["label"], len(job["endpoints"]), method, failures, time.time() - start


# ============================================================================
# Main
# ============================================================================


def group_name(name):
    return INDEX.sub("", name)


def split(cones, label, endpoints):
    """Groups of endpoints whose leaves together fit the exhaustive width;
    an endpoint beyond it alone goes to the solver."""
    groups = []
    current, current_leaves = [], set()
    for endpoint in endpoints:
        _, leaves = cones.cone([endpoint[1], endpoint[2]])
        leaves = {cones.leaf(number)[1] for number in leaves if cones.leaf(number)[0] == "variable"}
        if len(leaves) > EXHAUSTIVE_BITS:
            groups.append([endpoint])
            continue
        if current and len(current_leaves | leaves) > EXHAUSTIVE_BITS:
            groups.append(current)
            current, current_leaves = [], set()
        current.append(endpoint)
        current_leaves |= leaves
    if current:
        groups.append(current)
    if len(groups) == 1:
        return [(label, groups[0])]
    return [(f"{label} ({index + 1}/{len(groups)})", group) for index, group in enumerate(groups)]


def main():
    parser = argparse.ArgumentParser(description="Prove kept registers equal in the final and resynthesized netlists.")
    parser.add_argument("--final", required=True, help="final netlist of the ECO")
    parser.add_argument("--synth", required=True, help="resynthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--listed", nargs="*", default=[], help="endpoint listings of the ECO that must be proved")
    parser.add_argument("--all", action="store_true",
                        help="also every other register whose cones differ in structure")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "test_mode=0"])
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--chunk-bits", type=int, default=22)
    parser.add_argument("--sat-time", type=int, default=600, help="seconds for each solver query")
    arguments = parser.parse_args()
    start = time.time()

    for path in [arguments.final, arguments.synth, arguments.liberty] + arguments.lef:
        if not os.path.exists(path):
            sys.exit(f"prove_kept: missing {path}")
    listed = [endpoint for path in arguments.listed for endpoint in read_listing(path)]
    holds = {}
    for hold in arguments.hold:
        port, value = hold.split("=")
        holds[port] = int(value)

    # Netlists and numbering
    cells = eco_patch.read_lef(arguments.lef)
    netlists = {"final": StrictNetlist(arguments.final, cells), "synthesis": StrictNetlist(arguments.synth, cells)}
    for tag, netlist in netlists.items():
        for port in holds:
            if netlist.ports.get(port) != "input":
                sys.exit(f"prove_kept: held input {port} is missing from the {tag} netlist")
    cones = Cones(netlists, eco_patch.read_functions(arguments.liberty), holds)
    final_registers = cones.registers["final"]
    synth_registers = cones.registers["synthesis"]
    print(f"prove_kept: read {len(final_registers)} and {len(synth_registers)} registers "
          f"in {time.time() - start:.0f} s")

    # Scan enables must be off under the holds
    memo = {}
    for base, instance in sorted(final_registers.items()):
        pins = netlists["final"].inputs(instance)
        if "SCE" in pins and cones.constant(cones.number("final", pins["SCE"]), memo) != 0:
            sys.exit(f"prove_kept: scan enable of {instance} is not held at 0")

    # Endpoints listed by the ECO, and with --all every register whose cones
    # differ in structure. A full resynthesis maps most of the design anew,
    # so the second set is nearly every register, and wide restructured
    # products in it take the solver minutes each.
    endpoints = {}
    identical = 0
    for base in sorted(set(final_registers) & set(synth_registers)) if arguments.all else []:
        final_pins = netlists["final"].inputs(final_registers[base])
        synth_pins = netlists["synthesis"].inputs(synth_registers[base])
        if "D" not in final_pins or "D" not in synth_pins:
            sys.exit(f"prove_kept: register {base} has no D connection")
        pair = (cones.number("final", final_pins["D"]), cones.number("synthesis", synth_pins["D"]))
        if pair[0] == pair[1]:
            identical += 1
        else:
            endpoints[(base, "D")] = pair
    for name, pin in listed:
        if (name, pin) in endpoints:
            continue
        nets = []
        for tag, netlist in netlists.items():
            if name in cones.registers[tag]:
                net = netlist.inputs(cones.registers[tag][name]).get(pin)
            elif name == "port":
                net = pin if pin in netlist.loads or pin in netlist.drivers else None
            elif name in netlist.instances:
                net = netlist.inputs(name).get(pin)
            else:
                net = None
            if net is None:
                sys.exit(f"prove_kept: listed endpoint {name} {pin} is missing from the {tag} netlist")
            nets.append(cones.number(tag, net))
        endpoints[(name, pin)] = tuple(nets)
    if not endpoints:
        sys.exit("prove_kept: no endpoint to prove")
    if arguments.all:
        print(f"prove_kept: {identical} registers have identical cones")
    print(f"prove_kept: {len(endpoints)} endpoints to prove, {len(set(listed))} of them listed by the ECO")

    # Groups by register name without its bit
    by_group = {}
    for (name, pin), (final, synth) in sorted(endpoints.items()):
        label = name if pin == "D" else f"{name} {pin}"
        by_group.setdefault(group_name(name) + ("" if pin == "D" else f" {pin}"), []).append((label, final, synth))
    jobs = []
    for label, members in sorted(by_group.items()):
        for part_label, part in split(cones, label, members):
            jobs.append(build_job(cones, part_label, part))
    jobs.sort(key=lambda job: -len(job["variables"]))
    del cones, netlists, memo

    # Proofs, largest first
    total = sum(len(job["endpoints"]) for job in jobs)
    proved = 0
    failed = []
    context = multiprocessing.get_context("fork")
    with context.Pool(arguments.threads) as pool:
        for label, count, method, failures, seconds in pool.imap_unordered(
                work, [(job, arguments.chunk_bits, arguments.sat_time) for job in jobs]):
            state = "equal" if not failures else f"FAIL {len(failures)}"
            print(f"{label:<72} {count:>4} registers  {method:<30} {state:<8} {seconds:6.0f} s", flush=True)
            for name, reason in failures:
                print(f"    FAIL {name}: {reason}", flush=True)
            proved += count - len(failures)
            failed += [name for name, _ in failures]

    print(f"prove_kept: {time.time() - start:.0f} s")
    if failed or proved != total:
        shown = ", ".join(failed[:10]) + (f" and {len(failed) - 10} more" if len(failed) > 10 else "")
        print(f"PROVE_KEPT FAIL: {len(failed)} of {total} registers not proved equal: {shown}")
        sys.exit(1)
    print(f"PROVE_KEPT PASS: {proved} of {total} registers equal")


if __name__ == "__main__":
    main()
