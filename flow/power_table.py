#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_table.py
# Power by unit, cell class and register group
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import statistics
import sys
import textwrap
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import unit_sizes
from unit_sizes import SizeError, grouped, percent, rst_table


class PowerError(SizeError):
    pass


# ============================================================================
# Settings
# ============================================================================

CLOCK_PINS = {"register": ["CLK"], "clock gate": ["CLK"], "sram": ["A_CLK", "A_BIST_CLK"]}
GATE_OUTPUT = "GCLK"
QUIET_PINS = ["D", "Q", "SCD", "SCE", "RESET_B"]

# Working CIC bits at R = 8 (24 + 5 log2 8), the rest repeat the sign
WORKING_BITS = 39

CANDIDATE_TOGGLES = 0.05
CANDIDATE_BITS = 16
LISTED_GROUPS = 40
TOLERANCE = 0.001

CIC_BLOCK = ("front end", "CIC decimators (four)")
LANE_BLOCK = "MAC lanes"

# Register name, part of its block, and whether the part is split by bit
# (True), or holds only working bits ("base") or only bits above them
# ("slice"). Release 1.2 names the CIC registers by bit, release 1.3 by
# base and slice.
CIC = r"front\.decimator\[\d+\]\.cic\."
LANE = r"filter\.group_block\[\d+\]\.lanes\.lane_block\[\d+\]\.lane\."
PARTS = [
    (CIC + r"integrator\[\d+\]\[\d+\]$", "integrator adders", True),
    (CIC + r"comb_stage\[\d+\]\.comb_output\[\d+\]$", "comb subtractors", True),
    (CIC + r"comb_stage\[\d+\]\.comb_delay\[\d+\]$", "comb delay loads", True),
    (CIC + r"integrator_base\[\d+\]\[\d+\]$", "integrator adders", "base"),
    (CIC + r"integrator_slice_block\[\d+\]\.stage_block\[\d+\]\.value\[\d+\]$", "integrator adders", "slice"),
    (CIC + r"comb_stage\[\d+\]\.output_base\[\d+\]$", "comb subtractors", "base"),
    (CIC + r"comb_stage\[\d+\]\.(inner|last)\.output_block\[\d+\]\.value\[\d+\]$", "comb subtractors", "slice"),
    (CIC + r"comb_stage\[\d+\]\.delay_base\[\d+\]$", "comb delay loads", "base"),
    (CIC + r"comb_stage\[\d+\]\.slice_block\[\d+\]\.delay\[\d+\]$", "comb delay loads", "slice"),
    (CIC + r"(scaled|scaled_up|scaled_above|scaled_below|scaled_one_below)(\[\d+\])?$", "shift and range", False),
    (CIC + r"(result\[\d+\]|clip_event)$", "round and saturate", False),
    (CIC, "stage flags", False),
    (LANE + r"sample\[\d+\]$", "operand select", False),
    (LANE + r"partial_(high|low)\[\d+\]$", "multiplier", False),
    (LANE + r"product\[\d+\]$", "product adder", False),
    (LANE + r"accumulator_block\[\d+\]\.value\[\d+\]$", "accumulator adders", False),
    (LANE + r"(fir[12]_result\[\d+\]|fir[12]_clip_event)$", "rounding", False),
]
PARTS = [(re.compile(pattern), part, split) for pattern, part, split in PARTS]
CIC_ORDER = ["integrator adders", "comb subtractors", "comb delay loads", "shift and range",
             "round and saturate", "stage flags", "several parts"]
LANE_ORDER = ["operand select", "multiplier", "product adder", "accumulator adders", "rounding", "several parts"]

CIC_SPLIT = re.compile(r"front\.decimator\[\*\]\.cic\.(integrator\[\*\]|comb_stage\[\*\]\.comb_(output|delay))\[\*\]$")


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


# ============================================================================
# Inputs
# ============================================================================

ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    if not os.path.isfile(path):
        raise PowerError(f"missing activity file {path}")
    activity = {}
    closed = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if closed:
                continue
            if line.startswith("foreach "):
                closed = True
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise PowerError(f"{path}:{number}: unparsed line")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise PowerError(f"{path}:{number}: unparsed line")

    # The file ends with the loop that applies the values, so a file cut
    # short at a line boundary is caught by its absence.
    if not closed:
        raise PowerError(f"{path}: no apply loop after the values, the file is incomplete")
    return activity


def read_power(path, cells):
    power = unit_sizes.read_power(path)
    names = {cell["name"]: cell["master"] for cell in cells}
    if set(names) != set(power):
        missing = sorted(set(names) - set(power))
        extra = sorted(set(power) - set(names))
        raise PowerError(f"{path}: {len(missing)} netlist instances missing from the report "
                         f"(first {missing[:3]}), {len(extra)} report lines without an instance (first {extra[:3]})")
    for name, (master, _) in power.items():
        if names[name] != master:
            raise PowerError(f"{name} is {names[name]} in the netlist and {master} in the power report")

    sums = [sum(values[index] for _, values in power.values()) for index in range(4)]
    if abs(sum(sums[:3]) - sums[3]) > TOLERANCE * abs(sums[3]):
        raise PowerError(f"{path}: internal, switching and leakage add to {sum(sums[:3])} W, "
                         f"the total column to {sums[3]} W")
    return power


# ============================================================================
# Clock network
# ============================================================================

def connection(cell, pin):
    for name, nets in cell["pins"]:
        if name == pin:
            if len(nets) != 1:
                raise PowerError(f"{cell['name']} pin {pin} connects {len(nets)} nets")
            return nets[0]
    raise PowerError(f"{cell['name']} ({cell['master']}) has no pin {pin}")


# Root of every clock pin: a clock port, a clock gate or a tie cell
def trace_clocks(netlist, cells, library):
    driver = {}
    for number, cell in enumerate(cells):
        for net in cell["outputs"]:
            driver[net] = number
    inputs = {name for name, kind in netlist.ports.items() if kind == "input"}

    roots = {}
    network = set()

    def root_of(net, sink):
        if net in roots:
            return roots[net]
        if net is None:
            raise PowerError(f"clock pin of {sink} is unconnected")
        if net in inputs:
            found = ("root", net)
        elif net not in driver:
            raise PowerError(f"clock net {net} of {sink} has no driver")
        else:
            number = driver[net]
            cell = cells[number]
            kind = unit_sizes.family(cell["master"])
            if cell["category"] == "tie":
                found = ("tied", None)
            elif cell["category"] == "clock gate" and connection(cell, GATE_OUTPUT) == net:
                upstream = root_of(connection(cell, "CLK"), cell["name"])
                found = ("gated", upstream[1]) if upstream[0] != "tied" else upstream
            elif kind == "buffer" and len(cell["inputs"]) == 1:
                found = root_of(cell["inputs"][0], cell["name"])
                if found[0] != "tied":
                    network.add(number)
            else:
                raise PowerError(f"clock pin of {sink} is driven through {cell['name']} ({cell['master']}), "
                                 "which is neither a buffer, an inverter nor a clock gate")
        roots[net] = found
        return found

    clocks = {}
    for number, cell in enumerate(cells):
        if cell["category"] in CLOCK_PINS:
            clocks[number] = {pin: root_of(connection(cell, pin), cell["name"])
                              for pin in CLOCK_PINS[cell["category"]]}

    # Every load of a clock net must be a clock pin or a tree cell.
    clock_nets = {net for net, found in roots.items() if found[0] != "tied"}
    for number, cell in enumerate(cells):
        if cell["category"] == "clock tree" and number not in network:
            raise PowerError(f"clock tree cell {cell['name']} drives no clock pin")
        allowed = CLOCK_PINS.get(cell["category"], [])
        for pin, nets in cell["pins"]:
            if library[cell["master"]]["pins"][pin] != "input" or pin in allowed:
                continue
            for net in nets:
                if net in clock_nets and number not in network and cell["category"] != "antenna":
                    raise PowerError(f"{cell['name']} pin {pin} loads clock net {net}")
    return clocks, network


# ============================================================================
# Register groups
# ============================================================================

def group_name(name):
    base = re.sub(r"\$_\w+$", "", name)
    if base.startswith("spare_"):
        return re.sub(r"_\d+$", "_*", re.sub(r"^spare_\d+_", "spare_*_", base))
    group = re.sub(r"\[\d+\]", "[*]", base)
    if CIC_SPLIT.match(group):
        bit = int(re.findall(r"\[(\d+)\]", base)[-1])
        group += f" bits 0..{WORKING_BITS - 1}" if bit < WORKING_BITS else f" bits {WORKING_BITS}..83"
    return group


def q_transitions(cell, activity, ports):
    for pin in ("Q", "Q_N"):
        key = f"{cell['name']}.{pin}"
        if key in activity:
            return activity[key][0]
    net = connection(cell, "Q")
    if net in activity and net in ports:
        return activity[net][0]
    raise PowerError(f"no activity for the output of register {cell['name']}")


# ============================================================================
# Register clock pins
# ============================================================================

def braced(text, start):
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise PowerError("unbalanced braces in a Liberty cell")


def read_table(body, kind, master):
    found = re.search(r"\b" + kind + r"\s*\([^)]*\)\s*\{", body)
    if not found:
        raise PowerError(f"{master} pin CLK has an internal_power group without {kind}")
    table = braced(body, found.start())
    index = re.search(r'index_1\s*\(\s*"([^"]*)"', table)
    values = re.search(r"values\s*\(([^;]*)\)\s*;", table)
    if not values:
        raise PowerError(f"{master} pin CLK has a {kind} table without values")
    numbers = [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", values.group(1))]
    points = [float(value) for value in index.group(1).split(",")] if index else None
    if (points is None and len(numbers) != 1) or (points is not None and len(points) != len(numbers)):
        raise PowerError(f"{master} pin CLK has a {kind} table of unexpected shape")
    return points, numbers


# Internal power groups of the clock pin of every register master
def clock_pin_models(paths, masters):
    models = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for master in masters:
            found = re.search(r'\bcell\s*\(\s*"?' + re.escape(master) + r'"?\s*\)', text)
            if not found or master in models:
                continue
            cell = braced(text, found.start())
            pin = re.search(r'\bpin\s*\(\s*"?CLK"?\s*\)', cell)
            if not pin:
                raise PowerError(f"{master} has no pin CLK in {path}")
            body = braced(cell, pin.start())
            groups = []
            for group in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", body):
                inner = braced(body, group.start())
                when = re.search(r'\bwhen\s*:\s*"([^"]*)"', inner)
                groups.append((when.group(1) if when else None, read_table(inner, "rise_power", master),
                               read_table(inner, "fall_power", master)))
            if not groups:
                raise PowerError(f"{master} pin CLK has no internal power in {path}")
            models[master] = groups
    missing = sorted(set(masters) - set(models))
    if missing:
        raise PowerError(f"no Liberty file describes the clock pin of {', '.join(missing)}")
    return models


def lookup(table, slew):
    points, values = table
    if points is None:
        return values[0]
    low = 0
    while low < len(points) - 2 and slew > points[low + 1]:
        low += 1
    fraction = (slew - points[low]) / (points[low + 1] - points[low])
    return values[low] + (values[low + 1] - values[low]) * fraction


CONDITIONS = {}


# Probability of a Liberty condition with independent pin duties
def probability(expression, duties):
    if expression not in CONDITIONS:
        tokens = re.findall(r"[A-Za-z_]\w*|[!*&+|()]|\S", expression)
        python = []
        for token in tokens:
            if re.fullmatch(r"[A-Za-z_]\w*", token):
                python.append(f"state[{token!r}]")
            elif token in "()":
                python.append(token)
            elif token in "!*&+|":
                python.append({"!": " not ", "*": " and ", "&": " and ", "+": " or ", "|": " or "}[token])
            else:
                raise PowerError(f"cannot read the Liberty condition {expression}")
        pins = sorted(set(token for token in tokens if re.fullmatch(r"[A-Za-z_]\w*", token)))
        CONDITIONS[expression] = (pins, eval("lambda state: " + "".join(python)))
    pins, function = CONDITIONS[expression]
    total = 0.0
    for bits in range(1 << len(pins)):
        state = {pin: bool(bits >> index & 1) for index, pin in enumerate(pins)}
        if function(state):
            weight = 1.0
            for pin in pins:
                weight *= duties[pin] if state[pin] else 1.0 - duties[pin]
            total += weight
    return total


# The sign-off power run weights every clock pin group by the probability
# of its condition and adds the group without one in full. The tables are
# read here at one nominal slew, since the slew of each clock pin is not at
# hand, and the result is scaled to the registers whose pins never toggle,
# for which the whole internal power is clock pin power.
NOMINAL_SLEW = 0.1


def clock_pin_power(cells, power, activity, models, library):
    modelled = {}
    for number, cell in enumerate(cells):
        if cell["category"] != "register":
            continue
        duties = {}
        for pin in library[cell["master"]]["pins"]:
            key = f"{cell['name']}.{pin}"
            if key in activity:
                duties[pin] = activity[key][1]
        if cell["name"] + ".CLK" not in activity:
            raise PowerError(f"no activity for the clock pin of {cell['name']}")
        energy = 0.0
        for when, rise, fall in models[cell["master"]]:
            average = (lookup(rise, NOMINAL_SLEW) + lookup(fall, NOMINAL_SLEW)) / 2 * 1e-12
            if when is None:
                energy += average
                continue
            try:
                energy += average * probability(when, duties)
            except KeyError as error:
                raise PowerError(f"no activity for pin {error} of {cell['name']}")
        modelled[number] = energy * activity[cell["name"] + ".CLK"][0]

    ratios = []
    for number, value in modelled.items():
        name = cells[number]["name"]
        moving = [activity.get(f"{name}.{pin}", (None,))[0] for pin in QUIET_PINS]
        if moving == [0.0] * len(QUIET_PINS) and value > 0:
            ratios.append(power[name][1][0] / value)
    if not ratios:
        raise PowerError("no clocked register with quiet data pins, so the clock pin power cannot be scaled")
    scale = statistics.median(ratios)
    estimates = {number: value * scale for number, value in modelled.items()}
    above = sum(1 for number, value in estimates.items() if value > 1.02 * power[cells[number]["name"]][1][0])
    return estimates, {"scale": scale, "quiet": len(ratios), "spread": (min(ratios), max(ratios)), "above": above}


def register_groups(cells, power, activity, clocks, ports, estimates):
    cycles = {}
    groups = {}
    for number, cell in enumerate(cells):
        if cell["category"] != "register":
            continue
        kind, port = clocks[number]["CLK"]
        if kind != "tied" and port not in cycles:
            if port not in activity or activity[port][0] <= 0:
                raise PowerError(f"clock port {port} has no activity")
            cycles[port] = activity[port][0] / 2

        name = group_name(cell["name"])
        group = groups.setdefault(name, {"group": name, "bits": 0, "clocks": set(), "power": [0.0] * 4,
                                         "clock_pins": 0.0, "toggles": 0.0, "quiet": 0})
        group["bits"] += 1
        group["clocks"].add(kind)
        for index, value in enumerate(power[cell["name"]][1]):
            group["power"][index] += value
        group["clock_pins"] += estimates[number]
        transitions = q_transitions(cell, activity, ports)
        if kind != "tied":
            group["toggles"] += transitions / cycles[port]
        if transitions == 0:
            group["quiet"] += 1

    for group in groups.values():
        group["clock"] = group["clocks"].pop() if len(group["clocks"]) == 1 else "mixed"
        del group["clocks"]
        group["toggles_per_cycle"] = group["toggles"] / group["bits"]
        group["never_toggle"] = group["quiet"] / group["bits"]
    return sorted(groups.values(), key=lambda group: -group["power"][3]), cycles


# ============================================================================
# Cell classes
# ============================================================================

def block_label(cell):
    unit, block = cell["home"]
    if unit.startswith("lane group"):
        unit = "lane groups (four)"
    return f"combinational, {unit}: {block}" if unit != block else f"combinational, {unit}"


def cell_classes(cells, power, clocks, network, estimates):
    classes = defaultdict(lambda: {"cells": 0, "power": [0.0] * 4})

    def add(label, values, count=1):
        entry = classes[label]
        entry["cells"] += count
        for index, value in enumerate(values):
            entry["power"][index] += value

    for number, cell in enumerate(cells):
        values = power[cell["name"]][1]
        category = cell["category"]
        if category == "register":
            kind = clocks[number]["CLK"][0]
            if kind == "tied":
                add("registers, tied clock", values)
                continue
            clock_pin = estimates[number]
            add(f"registers, {kind} clock: clock pins", [clock_pin, 0.0, 0.0, clock_pin])
            add(f"registers, {kind} clock: data and output",
                [values[0] - clock_pin, values[1], values[2], values[3] - clock_pin], 0)
        elif number in network:
            add("clock tree buffers and inverters", values)
        elif category == "clock gate":
            add("clock gates", values)
        elif category == "sram":
            add("SRAM macros", values)
        elif category in ("tie", "antenna", "fill"):
            add({"tie": "tie cells", "antenna": "antenna diodes", "fill": "fill"}[category], values)
        elif category in ("logic", "repair", "hold") and cell["home"] is not None:
            add(block_label(cell), values)
        else:
            raise PowerError(f"cannot classify {cell['name']} ({cell['master']}, {category})")

    head = ["registers, root clock: clock pins", "registers, root clock: data and output",
            "registers, gated clock: clock pins", "registers, gated clock: data and output",
            "registers, tied clock", "clock tree buffers and inverters", "clock gates"]
    tail = ["SRAM macros", "tie cells", "antenna diodes", "fill"]
    middle = sorted((label for label in classes if label not in head + tail),
                    key=lambda label: -classes[label]["power"][3])
    order = [label for label in head + middle + tail if label in classes]
    return [dict(label=label, **classes[label]) for label in order]


# ============================================================================
# Parts of the CIC and the lanes
# ============================================================================

def part_of(name):
    for pattern, part, split in PARTS:
        if pattern.match(name):
            if split is True:
                bit = int(re.findall(r"\[(\d+)\]", name)[-1])
                return part, bit >= WORKING_BITS
            if split:
                return part, split == "slice"
            return part, None
    return None, None


# Which register groups every combinational cell reaches through D pins
def data_cones(cells, part_of=part_of):
    labels = {}

    def bit(label):
        if label not in labels:
            labels[label] = 1 << len(labels)
        return labels[label]

    stops = {"register", "clock gate", "sram"}
    sinks = defaultdict(list)
    for number, cell in enumerate(cells):
        for pin, nets in cell["pins"]:
            for net in nets:
                if net is not None:
                    sinks[net].append((number, pin))

    free = [number for number, cell in enumerate(cells)
            if cell["category"] not in stops and cell["category"] != "fill"]
    stop_mask = {}
    for number, cell in enumerate(cells):
        if cell["category"] == "register":
            part, upper = part_of(re.sub(r"\$_\w+$", "", cell["name"]))
            data = bit((part, upper)) if part else bit(("other", None))
            stop_mask[number] = {"D": data}
        elif cell["category"] in stops:
            stop_mask[number] = {}

    successors = {number: set() for number in free}
    waiting = {number: 0 for number in free}
    for number in free:
        for net in cells[number]["outputs"]:
            for sink, pin in sinks.get(net, ()):
                if sink in successors and sink != number and sink not in successors[number]:
                    successors[number].add(sink)
                    waiting[sink] += 1
    order = [number for number in free if waiting[number] == 0]
    for number in order:
        for sink in successors[number]:
            waiting[sink] -= 1
            if waiting[sink] == 0:
                order.append(sink)
    if len(order) != len(free):
        raise PowerError(f"{len(free) - len(order)} cells lie on combinational loops")

    other = bit(("other", None))
    cone = {}
    for number in reversed(order):
        mask = 0
        for net in cells[number]["outputs"]:
            for sink, pin in sinks.get(net, ()):
                if sink == number:
                    continue
                if sink in stop_mask:
                    mask |= stop_mask[sink].get(pin, other)
                elif sink in cone:
                    mask |= cone[sink]
        cone[number] = mask
    names = {value: label for label, value in labels.items()}
    return cone, names


def split_block(cells, power, cone, names, chosen, order):
    parts = {part: {"part": part, "cells": 0, "power": [0.0] * 4, "upper_cells": 0, "upper": [0.0] * 4}
             for part in order}
    for number in chosen:
        reached = [names[1 << index] for index in range(cone[number].bit_length()) if cone[number] >> index & 1]
        kinds = {part for part, upper in reached}
        part = kinds.pop() if len(kinds) == 1 and "other" not in kinds else "several parts"
        if part not in parts:
            part = "several parts"
        entry = parts[part]
        values = power[cells[number]["name"]][1]
        entry["cells"] += 1
        for index, value in enumerate(values):
            entry["power"][index] += value
        if reached and all(upper is True for _, upper in reached) and part != "several parts":
            entry["upper_cells"] += 1
            for index, value in enumerate(values):
                entry["upper"][index] += value
    return [parts[part] for part in order]


# The accumulator adders by accumulator: a cell counts for accumulator k
# when everything that it reaches is accumulator k's registers, in any lane
ACCUMULATOR = re.compile(LANE + r"accumulator_block\[(\d+)\]\.value\[\d+\]$")


def accumulator_of(name):
    match = ACCUMULATOR.match(name)
    if match:
        return f"accumulator {match.group(1)}", None
    return "other", None


def accumulator_split(cells, power, activity, library, network, lane_cells, cycles, driver):
    cone, names = data_cones(cells, accumulator_of)
    rows = {}

    def row(label):
        if label not in rows:
            rows[label] = {"accumulator": label, "cells": 0, "power": [0.0] * 4, "output_toggles": 0.0,
                           "registers": 0, "register_power": [0.0] * 4, "loads": [], "activations": []}
        return rows[label]

    for number in lane_cells:
        reached = {names[1 << index][0] for index in range(cone[number].bit_length()) if cone[number] >> index & 1}
        if not reached or "other" in reached:
            continue
        entry = row(reached.pop() if len(reached) == 1 else "several accumulators")
        cell = cells[number]
        entry["cells"] += 1
        for index, value in enumerate(power[cell["name"]][1]):
            entry["power"][index] += value
        for pin, _ in cell["pins"]:
            if library[cell["master"]]["pins"][pin] == "output":
                key = f"{cell['name']}.{pin}"
                if key not in activity:
                    raise PowerError(f"no activity for {key}")
                entry["output_toggles"] += activity[key][0] / cycles

    gates = {}
    for number, cell in enumerate(cells):
        if cell["category"] != "register":
            continue
        label, _ = accumulator_of(re.sub(r"\$_\w+$", "", cell["name"]))
        if label == "other":
            continue
        entry = row(label)
        entry["registers"] += 1
        for index, value in enumerate(power[cell["name"]][1]):
            entry["register_power"][index] += value
        key = f"{cell['name']}.CLK"
        if key not in activity:
            raise PowerError(f"no activity for {key}")
        entry["loads"].append(activity[key][0] / 2 / cycles)
        # The enable of the clock gate upstream, through the tree's buffers
        net = connection(cell, "CLK")
        while True:
            if net not in driver:
                raise PowerError(f"no clock gate upstream of {cell['name']}")
            upstream = cells[driver[net]]
            if upstream["category"] == "clock gate":
                break
            if driver[net] not in network:
                raise PowerError(f"{cell['name']} is clocked through {upstream['name']}, not a clock gate")
            net = upstream["inputs"][0]
        gate = upstream["name"]
        if gate not in gates:
            key = f"{gate}.GATE"
            if key not in activity:
                raise PowerError(f"no activity for {key}")
            gates[gate] = activity[key][0] / 2 / cycles
        entry["activations"].append(gates[gate])

    order = sorted(label for label in rows if label.startswith("accumulator "))
    if "several accumulators" in rows:
        order.append("several accumulators")
    result = []
    for label in order:
        entry = rows[label]
        loads, activations = entry.pop("loads"), entry.pop("activations")
        entry["loads_per_cycle"] = statistics.mean(loads) if loads else 0.0
        entry["activations_per_cycle"] = statistics.mean(activations) if activations else 0.0
        result.append(entry)
    return result


# ============================================================================
# Report
# ============================================================================

def paragraph(text):
    return textwrap.wrap(text, 76) + [""]


def power_columns(values, whole):
    return [milliwatts(values[0]), milliwatts(values[1]), milliwatts(values[3]), percent(values[3], whole)]


def unit_rows(cells, power):
    totals = defaultdict(lambda: [0.0] * 4)
    for cell in cells:
        entry = totals[unit_sizes.reported_unit(cell)]
        for index, value in enumerate(power[cell["name"]][1]):
            entry[index] += value
    order = sorted((unit for unit in totals if unit not in ("clock tree", "sram", "fill")), key=unit_sizes.unit_rank)
    order += [unit for unit in ("clock tree", "sram", "fill") if unit in totals]
    return [{"unit": "SRAM macros" if unit == "sram" else unit, "power": totals[unit]} for unit in order]


def summed(rows, key="power"):
    return [sum(row[key][index] for row in rows) for index in range(4)]


def write_report(arguments, whole, units, classes, groups, candidates, cic, lanes, calibration, cycles, counts,
                 accumulators):
    lines = textwrap.wrap(f"Generated by flow/power_table.py from {arguments.routed}, {arguments.power} "
                          f"and {arguments.activity}.", 73, initial_indent=".. ", subsequent_indent="   ",
                          break_on_hyphens=False, break_long_words=False)
    lines += [""]

    lines += paragraph(f"The layout draws {milliwatts(whole)} mW on the workload at the typical corner. "
                       "It is listed below by unit, with the attribution of the specification's sizes section.")
    header = ["Unit", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"]
    rows = [[row["unit"], milliwatts(row["power"][0]), milliwatts(row["power"][1]), milliwatts(row["power"][2]),
             milliwatts(row["power"][3]), percent(row["power"][3], whole)] for row in units]
    total = summed(units)
    rows.append(["total"] + [milliwatts(value) for value in total] + [percent(total[3], whole)])
    lines += rst_table(header, rows, "lrrrrr") + [""]

    low, high = calibration["spread"]
    lines += paragraph(
        "The same power is listed below by cell class. A register is on the root clock when its clock pin "
        "traces back through buffers and inverters to a clock port, and gated when it traces to a clock "
        "gate. The clock pin rows are an estimate. Each register's clock pin power is computed from the "
        "Liberty internal power groups of its clock pin, each weighted by the probability of its condition "
        "from the workload's pin duties, as the sign-off power run weights them, and read at a clock slew of "
        f"{NOMINAL_SLEW} ns. The result is scaled by {calibration['scale']:.4f} so that the "
        f"{grouped(calibration['quiet'])} registers whose data, scan, reset and output pins never toggle, "
        "and whose internal power is therefore clock pin power alone, match the report (their ratios "
        f"range from {low:.4f} to {high:.4f}). {calibration['above']} registers have an estimate more than 2% "
        "above their own internal power. The rest of a register's power is counted as data and output. "
        "Combinational cells, repair and hold buffers included, go to the block of their register cones.")
    header = ["Class", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"]
    rows = [[row["label"], grouped(row["cells"]) if row["cells"] else "", milliwatts(row["power"][0]),
             milliwatts(row["power"][1]), milliwatts(row["power"][2]), milliwatts(row["power"][3]),
             percent(row["power"][3], whole)] for row in classes]
    total = summed(classes)
    rows.append(["total", grouped(sum(row["cells"] for row in classes))]
                + [milliwatts(value) for value in total] + [percent(total[3], whole)])
    lines += rst_table(header, rows, "lrrrrrr") + [""]

    clocks = ", ".join(f"{port} {cycles[port]:.4g}" for port in sorted(cycles))
    lines += paragraph(
        f"The {LISTED_GROUPS} register groups that draw the most are listed below. A group holds the "
        "registers of one name with every index replaced by [*], so that like registers of the four "
        f"channels, lane groups and lanes share a row. The CIC integrators and combs are split at bit "
        f"{WORKING_BITS}, the top of the working bits at R = 8. Toggles are the mean transitions of the "
        f"output per cycle of the root clock (cycles per second: {clocks}), and the quiet column gives "
        "the bits that never toggle.")
    header = ["Register group", "Bits", "Clock", "Total (mW)", "Clock pins (mW)", "Toggles/cycle", "Quiet (%)"]

    def group_row(group):
        return [group["group"], grouped(group["bits"]), group["clock"], milliwatts(group["power"][3]),
                milliwatts(group["clock_pins"]), f"{group['toggles_per_cycle']:.4f}",
                f"{100 * group['never_toggle']:.1f}"]

    listed = groups[:LISTED_GROUPS]
    lines += rst_table(header, [group_row(group) for group in listed], "lrlrrrr") + [""]
    lines += paragraph(
        f"These groups draw {milliwatts(sum(group['power'][3] for group in listed))} mW of the "
        f"{milliwatts(sum(group['power'][3] for group in groups))} mW of all {len(groups)} groups.")

    lines += paragraph(
        f"Groups on the root clock with more than {CANDIDATE_BITS} bits and fewer than {CANDIDATE_TOGGLES} "
        "output toggles per cycle are candidates for a clock gate. They are listed below. The clock pin "
        "column bounds what a gate could save, before the gate's own power.")
    if candidates:
        lines += rst_table(header, [group_row(group) for group in candidates], "lrlrrrr") + [""]
        lines += paragraph(
            f"The {len(candidates)} candidates draw {milliwatts(sum(group['power'][3] for group in candidates))} mW, "
            f"of which {milliwatts(sum(group['clock_pins'] for group in candidates))} mW at their clock pins.")
    else:
        lines += paragraph("No group qualifies.")

    def part_table(parts, block_total):
        header = ["Part", "Cells", "Internal (mW)", "Switching (mW)", "Total (mW)", "Share (%)"]
        rows = []
        for part in parts:
            if not part["cells"]:
                continue
            rows.append([part["part"], grouped(part["cells"])] + power_columns(part["power"], block_total))
            if part["upper_cells"]:
                rows.append([f"  of which bits {WORKING_BITS}..83 only", grouped(part["upper_cells"])]
                            + power_columns(part["upper"], block_total))
        total = summed(parts)
        rows.append(["total", grouped(sum(part["cells"] for part in parts))] + power_columns(total, block_total))
        return rst_table(header, rows, "lrrrrr")

    cic_total = summed(cic)[3]
    lines += paragraph(
        f"The combinational cells of the four CIC decimators draw {milliwatts(cic_total)} mW. The sizes "
        "attribution places them in one block, so they are split here by their output cones: a cell "
        "belongs to a part when everything it reaches, up to the next register, is the D pin of that "
        "part's registers, and to several parts otherwise. A cell of the integrators or combs whose "
        f"cone reaches only bits {WORKING_BITS} to 83 is also counted in the row below its part.")
    lines += part_table(cic, cic_total) + [""]

    lane_total = summed(lanes)[3]
    lines += paragraph(
        f"The combinational cells of the {counts['lanes']} MAC lanes draw {milliwatts(lane_total)} mW. The sizes "
        "attribution does not split a lane, so the parts below are estimated by the same output cones: "
        "the accumulator adders are the cells whose outputs reach the D pins of accumulator registers "
        "and nothing else without passing a register, the load multiplexer included.")
    lines += part_table(lanes, lane_total) + [""]
    adders = next(part for part in lanes if part["part"] == "accumulator adders")["power"][3]
    if counts["accumulators"]:
        lines += paragraph(
            f"The accumulator adders draw {milliwatts(adders)} mW, {milliwatts(adders / counts['lanes'])} mW "
            f"a lane and {milliwatts(adders / counts['accumulators'])} mW for each of the "
            f"{counts['accumulators']} accumulators.")

    if accumulators:
        lines += paragraph(
            "The same adders are split below by accumulator, summed over all lanes: a cell counts for one "
            "accumulator when its cone reaches that accumulator's registers alone, and for several otherwise. "
            "Toggles are the transitions of the cells' outputs per root clock cycle, summed. Loads are the "
            "mean rising edges per cycle at the accumulator registers' clock pins, and activations the mean "
            "rising edges per cycle of their clock gates' enables, so that loads equal to activations "
            "mean single-cycle loads. The register column is the accumulator registers' whole power.")
        header = ["Accumulator", "Cells", "Adders (mW)", "Toggles/cycle", "Registers (mW)", "Loads/cycle",
                  "Activations/cycle"]
        rows = [[row["accumulator"], grouped(row["cells"]), milliwatts(row["power"][3]),
                 f"{row['output_toggles']:.1f}",
                 milliwatts(row["register_power"][3]) if row["registers"] else "",
                 f"{row['loads_per_cycle']:.4f}" if row["registers"] else "",
                 f"{row['activations_per_cycle']:.4f}" if row["registers"] else ""] for row in accumulators]
        rows.append(["total", grouped(sum(row["cells"] for row in accumulators)),
                     milliwatts(summed(accumulators)[3]), f"{sum(row['output_toggles'] for row in accumulators):.1f}",
                     milliwatts(summed(accumulators, "register_power")[3]), "", ""])
        lines += rst_table(header, rows, "lrrrrrr") + [""]

    while lines and not lines[-1]:
        lines.pop()
    return lines


def as_json(row, key="power"):
    entry = {name: value for name, value in row.items() if name not in (key, "upper", "toggles", "register_power")}
    for index, name in enumerate(["internal_mw", "switching_mw", "leakage_mw", "total_mw"]):
        entry[name] = round(row[key][index] * 1e3, 6)
    if "upper" in row:
        entry["upper_total_mw"] = round(row["upper"][3] * 1e3, 6)
    if "clock_pins" in row:
        del entry["clock_pins"]
        entry["clock_pins_mw"] = round(row["clock_pins"] * 1e3, 6)
    return entry


# ============================================================================
# Main
# ============================================================================

def main():
    started = time.time()
    parser = argparse.ArgumentParser(description="Power by unit, cell class and register group")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--output", required=True)
    parser.add_argument("--json")
    arguments = parser.parse_args()
    for path in [arguments.routed, arguments.power, arguments.activity] + arguments.liberty:
        if not os.path.isfile(path):
            raise PowerError(f"missing input {path}")

    library = {}
    for path in arguments.liberty:
        unit_sizes.read_liberty(path, library)
    netlist = unit_sizes.read_netlist(arguments.routed)
    cells = unit_sizes.classify(netlist, library, routed=True)
    unit_sizes.mark_nets(netlist, cells)
    unit_sizes.attribute(cells, unit_sizes.home_blocks(cells))
    power = read_power(arguments.power, cells)
    activity = read_activity(arguments.activity)

    # Classes and groups
    clocks, network = trace_clocks(netlist, cells, library)
    masters = sorted({cell["master"] for cell in cells if cell["category"] == "register"})
    estimates, calibration = clock_pin_power(cells, power, activity, clock_pin_models(arguments.liberty, masters),
                                             library)
    groups, cycles = register_groups(cells, power, activity, clocks, netlist.ports, estimates)
    classes = cell_classes(cells, power, clocks, network, estimates)
    units = unit_rows(cells, power)
    candidates = [group for group in groups
                  if group["clock"] == "root" and group["bits"] > CANDIDATE_BITS
                  and group["toggles_per_cycle"] < CANDIDATE_TOGGLES]

    # CIC and lane parts
    cone, names = data_cones(cells)
    cic_cells = [number for number, cell in enumerate(cells)
                 if cell["category"] in ("logic", "repair", "hold") and number not in network
                 and cell["home"] == CIC_BLOCK]
    lane_cells = [number for number, cell in enumerate(cells)
                  if cell["category"] in ("logic", "repair", "hold") and number not in network
                  and cell["home"] is not None and cell["home"][1] == LANE_BLOCK]
    cic = split_block(cells, power, cone, names, cic_cells, CIC_ORDER)
    lanes = split_block(cells, power, cone, names, lane_cells, LANE_ORDER)
    driver = {net: number for number, cell in enumerate(cells) for net in cell["outputs"]}
    accumulator_rows = accumulator_split(cells, power, activity, library, network, lane_cells, cycles["sample_clk"],
                                     driver)

    # Totals
    whole = sum(values[3] for _, values in power.values())
    checks = {
        "cell classes": summed(classes)[3],
        "units": summed(units)[3],
    }
    register_classes = sum(row["power"][3] for row in classes if row["label"].startswith("registers"))
    cic_classes = sum(row["power"][3] for row in classes if row["label"] == block_label({"home": CIC_BLOCK}))
    lane_classes = sum(row["power"][3] for row in classes if row["label"].endswith(": " + LANE_BLOCK))
    inner = [
        ("register groups", summed(groups)[3], register_classes),
        ("CIC parts", summed(cic)[3], cic_classes),
        ("lane parts", summed(lanes)[3], lane_classes),
        ("accumulator adders by accumulator", summed(accumulator_rows)[3],
         next(part for part in lanes if part["part"] == "accumulator adders")["power"][3]),
    ]
    failed = []
    for label, value in checks.items():
        share = abs(value - whole) / whole
        print(f"power_table: {label} add to {milliwatts(value)} mW, the report to {milliwatts(whole)} mW "
              f"({100 * share:.4f}%, limit {100 * TOLERANCE:.1f}%)")
        if share > TOLERANCE:
            failed.append(label)
    for label, value, reference in inner:
        share = abs(value - reference) / reference if reference else 1.0
        print(f"power_table: {label} add to {milliwatts(value)} mW, their classes to {milliwatts(reference)} mW "
              f"({100 * share:.4f}%)")
        if share > TOLERANCE:
            failed.append(label)
    if failed:
        raise PowerError(f"totals do not add up: {', '.join(failed)}")

    accumulators = {re.match(LANE + r"accumulator_block\[\d+\]", cell["name"]).group(0) for cell in cells
                    if cell["category"] == "register" and re.match(LANE + r"accumulator_block\[\d+\]", cell["name"])}
    counts = {"lanes": len({name.split(".accumulator_block")[0] for name in accumulators}),
              "accumulators": len(accumulators)}
    lines = write_report(arguments, whole, units, classes, groups, candidates, cic, lanes, calibration, cycles,
                         counts, accumulator_rows)
    with open(arguments.output + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(arguments.output + ".tmp", arguments.output)

    if arguments.json:
        figures = {
            "sources": {"routed": arguments.routed, "power": arguments.power, "activity": arguments.activity},
            "total_mw": round(whole * 1e3, 6),
            "cycles_per_second": cycles,
            "clock_pin_scale": calibration,
            "units": [as_json(row) for row in units],
            "classes": [as_json(row) for row in classes],
            "register_groups": [as_json(group) for group in groups],
            "candidates": [as_json(group) for group in candidates],
            "cic": [as_json(part) for part in cic],
            "lanes": [as_json(part) for part in lanes],
            "accumulators": [dict(as_json(row), register_total_mw=round(row["register_power"][3] * 1e3, 6))
                             for row in accumulator_rows],
            "lane_counts": counts,
            "checks": {label: round(value * 1e3, 6) for label, value in checks.items()},
        }
        with open(arguments.json + ".tmp", "w") as handle:
            json.dump(figures, handle, indent=1)
            handle.write("\n")
        os.replace(arguments.json + ".tmp", arguments.json)

    print(f"power_table: {len(cells)} instances, {len(groups)} register groups, {len(candidates)} candidates, "
          f"written to {arguments.output} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except SizeError as error:
        print(f"power_table: {error}", file=sys.stderr)
        sys.exit(1)
