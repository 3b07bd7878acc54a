#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_sizes.py
# Cells, area and power of every unit
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import textwrap
from collections import defaultdict


class SizeError(Exception):
    pass


# ============================================================================
# Units
# ============================================================================

# Hierarchical prefix, unit, block. The first match wins. "{0}" takes the
# group number from the prefix.
HIERARCHY = [
    (r"front\.capture\.", "front end", "input capture"),
    (r"front\.oscillator\.", "front end", "NCO"),
    (r"front\.(reference|test)_mixer\.", "front end", "mixers (two)"),
    (r"front\.decimator\[\d+\]\.", "front end", "CIC decimators (four)"),
    (r"front\.", "front end", "sample and flag delays"),
    (r"filter\.group_block\[(\d+)\]\.lanes\.lane_block\[\d+\]\.", "lane group {0}", "MAC lanes"),
    (r"filter\.group_block\[(\d+)\]\.", "lane group {0}", "group control"),
    (r"filter\.sequencer\.", "sequencer", "sequencer"),
    (r"filter\.buffer\.", "CIC buffer and history", "CIC output buffer"),
    (r"filter\.history_", "CIC buffer and history", "history rings"),
    (r"filter\.fir[12]_clip_event", "register file and port", "clip events"),
    (r"filter\.(fir2_|clear)", "CIC buffer and history", "FIR2 output"),
    (r"filter\.(bank_|coefficient_)", "coefficient banks", "bank ports"),
    (r"banks\.", "coefficient banks", "bank control"),
    (r"registers\.fir1_coefficient", "FIR1 coefficient table", "FIR1 coefficient table"),
    (r"generator\.", "coefficient generator", "coefficient generator"),
    (r"back\.pacer\.", "back end", "output pacer"),
    (r"back\.points\.", "back end", "point control"),
    (r"back\.averager\.", "back end", "point averager"),
    (r"back\.ratio\.", "back end", "ratio unit"),
    (r"back\.buffer\.", "back end", "result buffer"),
    (r"back\.chain\.", "back end", "result chain"),
    (r"registers\.", "register file and port", "register file"),
    (r"port\.", "register file and port", "register port"),
    (r"(sample|config)_reset_synchronizer\.", "top", "reset synchronizers"),
    (r"spare_", "spares", "spare groups"),
]
HIERARCHY = [(re.compile(pattern), unit, block) for pattern, unit, block in HIERARCHY]

UNIT_ORDER = ["front end", "lane group *", "sequencer", "CIC buffer and history",
              "FIR1 coefficient table", "coefficient banks", "coefficient generator",
              "back end", "register file and port", "clock gates", "top", "spares", "tie nets", "scan enable",
              "shared", "unconnected", "clock tree"]

# Names that the layout flow gives the cells that it inserts
INSERTED = [
    (re.compile(r"(clkbuf|clock)_"), "clock tree"),
    (re.compile(r"hold\d"), "hold"),
    (re.compile(r"(rebuffer|fanout|load_slew|max_cap|max_length|split|wire|input|output)\d"), "repair"),
    (re.compile(r"reset_tree_|reset_port_delay\d"), "repair"),
    (re.compile(r"remap\d"), "logic"),
    (re.compile(r"(sram_diode_|ANTENNA_)\d"), "antenna"),
    (re.compile(r"FILLER_"), "fill"),
]
ANONYMOUS = re.compile(r"_\d+_$")

# Cell families by master
MASTERS = [
    (re.compile(r"sg13g2_s?dfr\w*_\d$"), "register"),
    (re.compile(r"sg13g2_slgcp_\d$"), "clock gate"),
    (re.compile(r"RM_IHPSG13_\w+$"), "sram"),
    (re.compile(r"sg13g2_tie(hi|lo)$"), "tie"),
    (re.compile(r"sg13g2_(fill|decap)_\d+$"), "fill"),
    (re.compile(r"sg13g2_antennanp$"), "antenna"),
    (re.compile(r"sg13g2_(buf|inv)_\d+$"), "buffer"),
    (re.compile(r"sg13g2_dlygate\w+_\d$"), "buffer"),
    (re.compile(r"sg13g2_(a\d+oi?|o\d+ai|n?and\d+b?|n?or\d+b?|xn?or\d+|mux\d+)_\d+$"), "logic"),
]


def unit_of_name(name):
    for pattern, unit, block in HIERARCHY:
        match = pattern.match(name)
        if match:
            return unit.format(*match.groups()), block
    return None


def family(master):
    for pattern, kind in MASTERS:
        if pattern.match(master):
            return kind
    raise SizeError(f"cell master {master} belongs to no known family")


def unit_rank(unit):
    for index, entry in enumerate(UNIT_ORDER):
        if entry == unit or (entry.endswith("*") and unit.startswith(entry[:-1])):
            return (index, unit)
    raise SizeError(f"unit {unit} has no place in the tables")


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*([^;{}]*);',
                           re.S)


def read_liberty(path, cells):
    if not os.path.isfile(path):
        raise SizeError(f"missing Liberty file {path}")
    with open(path) as handle:
        text = handle.read()
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token == "}":
            if not stack:
                raise SizeError(f"{path}: unbalanced brace at offset {match.start()}")
            stack.pop()
            if len(stack) < 2:
                cell = None
        elif match.group(1):
            group = match.group(1)
            argument = match.group(2).strip().strip('"')
            stack.append(group)
            if len(stack) == 2 and group == "cell":
                cell = {"area": None, "pins": {}, "state": False}
                cells[argument] = cell
            elif cell is not None and len(stack) == 3:
                if group in ("pin", "bus"):
                    cell["pins"][argument] = None
                    cell["pin"] = argument
                elif group in ("ff", "latch", "clock_gating_integrated_cell", "statetable", "memory"):
                    cell["state"] = True
        elif match.group(3) and cell is not None:
            attribute = match.group(3)
            value = match.group(4).strip().strip('"')
            if len(stack) == 2 and attribute == "area":
                cell["area"] = float(value)
            elif len(stack) == 2 and attribute == "clock_gating_integrated_cell":
                cell["state"] = True
            elif len(stack) == 3 and attribute == "direction" and stack[-1] in ("pin", "bus"):
                cell["pins"][cell["pin"]] = value
            elif len(stack) == 2 and attribute == "type" and value == "ram":
                cell["state"] = True
    if stack:
        raise SizeError(f"{path}: {len(stack)} groups left open at the end")


# ============================================================================
# Netlist
# ============================================================================

COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
DECLARATION = re.compile(r"(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", re.S)
INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
SELECT = r"(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])"
ITEM = re.compile(r"\s*(" + IDENTIFIER + r")(" + SELECT + r"?)\s*$|\s*(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)\s*$")
CONNECTION = re.compile(r"\s*\.([A-Za-z_]\w*)\s*\(\s*(" + IDENTIFIER + SELECT + r"?|\{[^{}]*\}|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)?\s*\)\s*(,|$)")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = []
        self.ports = {}
        self.vectors = {}
        self.scalars = set()


def plain(name):
    return name[1:] if name.startswith("\\") else name


def expand(netlist, text, where):
    match = ITEM.match(text)
    if not match:
        raise SizeError(f"{netlist.path}:{where}: cannot parse connection '{text.strip()}'")
    if match.group(3):
        return [None]
    name = plain(match.group(1))
    select = match.group(2).strip()
    if select:
        bounds = [int(value) for value in re.findall(r"\d+", select)]
        if len(bounds) == 1:
            return [f"{name}[{bounds[0]}]"]
        step = -1 if bounds[0] >= bounds[1] else 1
        return [f"{name}[{index}]" for index in range(bounds[0], bounds[1] + step, step)]
    if name in netlist.vectors:
        high, low = netlist.vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if name in netlist.scalars:
        return [name]
    raise SizeError(f"{netlist.path}:{where}: net {name} is not declared")


def read_netlist(path):
    if not os.path.isfile(path):
        raise SizeError(f"missing netlist {path}")
    netlist = Netlist(path)
    with open(path) as handle:
        text = handle.read()
    text = COMMENT.sub(lambda match: "\n" * match.group(0).count("\n"), text)

    line = 1
    modules = 0
    ended = False
    for statement in text.split(";"):
        where = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        body = statement.strip()
        if not body:
            continue
        if ended:
            raise SizeError(f"{path}:{where}: text after endmodule")
        if body.startswith("endmodule"):
            rest = body[len("endmodule"):].strip()
            if rest:
                raise SizeError(f"{path}:{where}: text after endmodule")
            ended = True
            continue
        if body.startswith("module "):
            modules += 1
            if modules > 1:
                raise SizeError(f"{path}:{where}: more than one module, the netlist must be flat")
            continue
        declaration = DECLARATION.match(body)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in names.split(","):
                name = plain(name.strip())
                if not re.fullmatch(r"\S+", name):
                    raise SizeError(f"{path}:{where}: cannot parse declaration '{body[:80]}'")
                if high is not None:
                    netlist.vectors[name] = (int(high), int(low))
                else:
                    netlist.scalars.add(name)
                if kind != "wire":
                    netlist.ports[name] = kind
            continue
        instance = INSTANCE.match(body)
        if not instance:
            raise SizeError(f"{path}:{where}: unparsed statement '{body[:80]}'")
        master, name, connections = instance.groups()
        pins = []
        position = 0
        while position < len(connections):
            connection = CONNECTION.match(connections, position)
            if not connection:
                raise SizeError(f"{path}:{where}: cannot parse the connections of {plain(name)}")
            pin, expression = connection.group(1), connection.group(2)
            if expression is None:
                nets = []
            elif expression.startswith("{"):
                nets = [net for item in expression[1:-1].split(",") for net in expand(netlist, item, where)]
            else:
                nets = expand(netlist, expression, where)
            pins.append((pin, nets))
            position = connection.end()
            if connection.group(3) == "":
                break
        if connections[position:].strip():
            raise SizeError(f"{path}:{where}: cannot parse the connections of {plain(name)}")
        netlist.instances.append((plain(name), master, pins))
    if not ended or modules != 1:
        raise SizeError(f"{path}: no complete module")
    if not netlist.instances:
        raise SizeError(f"{path}: no cells")
    return netlist


# ============================================================================
# Attribution
# ============================================================================

# Category of every cell, and the unit of a named one
def classify(netlist, library, routed):
    cells = []
    for name, master, pins in netlist.instances:
        if master not in library:
            raise SizeError(f"{netlist.path}: {name} has master {master}, which no Liberty file holds")
        try:
            kind = family(master)
        except SizeError as error:
            raise SizeError(f"{netlist.path}: cell {name}: {error}")
        entry = library[master]
        if entry["area"] is None:
            raise SizeError(f"{master} has no area in its Liberty file")
        if (kind in ("register", "clock gate", "sram")) != entry["state"]:
            raise SizeError(f"{master} is taken as {kind}, which its Liberty description contradicts")
        category = kind if kind in ("register", "clock gate", "sram", "tie", "fill", "antenna") else "logic"
        named = None
        if not ANONYMOUS.match(name):
            named = unit_of_name(name)
            if named is None:
                for pattern, inserted in INSERTED:
                    if pattern.match(name):
                        if not routed:
                            raise SizeError(f"{netlist.path}: {name} carries a layout name in synthesis")
                        if inserted in ("clock tree", "hold", "repair") and kind != "buffer":
                            raise SizeError(f"{netlist.path}: {name} is a {inserted} cell with master {master}")
                        if inserted in ("antenna", "fill") and kind != inserted:
                            raise SizeError(f"{netlist.path}: {name} has master {master}")
                        if inserted == "logic" and kind != "logic" and kind != "buffer":
                            raise SizeError(f"{netlist.path}: {name} has master {master}")
                        category = inserted
                        break
                else:
                    raise SizeError(f"{netlist.path}: cannot attribute cell {name} ({master})")
        if category in ("register", "sram", "clock gate") and named is None:
            raise SizeError(f"{netlist.path}: {category} {name} has no hierarchical name")
        directions = entry["pins"]
        inputs, outputs = [], []
        for pin, nets in pins:
            if pin not in directions:
                raise SizeError(f"{netlist.path}: {name} connects pin {pin}, which {master} lacks")
            direction = directions[pin]
            if direction == "input":
                inputs.extend(net for net in nets if net is not None)
            elif direction == "output":
                outputs.extend(net for net in nets if net is not None)
            else:
                raise SizeError(f"{master} pin {pin} has direction {direction}")
        cells.append({
            "name": name, "master": master, "area": entry["area"], "category": category,
            "home": named, "inputs": inputs, "outputs": outputs, "pins": pins,
        })
    return cells


# Unit of every unnamed cell, by its cones
def attribute(cells, blocks):
    block_index = {block: index for index, block in enumerate(blocks)}
    unit_blocks = defaultdict(int)
    for (unit, block), index in block_index.items():
        unit_blocks[unit] |= 1 << index

    driver = {}
    sinks = defaultdict(list)
    for number, cell in enumerate(cells):
        for net in cell["outputs"]:
            if net in driver:
                raise SizeError(f"net {net} has two drivers, {cells[driver[net]]['name']} and {cell['name']}")
            driver[net] = number
        for net in cell["inputs"]:
            sinks[net].append(number)

    # A cone stops at registers, clock gates and SRAM pins.
    stops = {"register", "clock gate", "sram"}
    free = [number for number, cell in enumerate(cells)
            if cell["category"] not in stops and cell["category"] != "fill"]

    successors = {number: set() for number in free}
    waiting = {number: 0 for number in free}
    for number in free:
        for net in cells[number]["outputs"]:
            for sink in sinks.get(net, ()):
                if sink in successors and sink not in successors[number]:
                    successors[number].add(sink)
                    waiting[sink] += 1
    order = [number for number in free if waiting[number] == 0]
    for number in order:
        for sink in successors[number]:
            waiting[sink] -= 1
            if waiting[sink] == 0:
                order.append(sink)
    if len(order) != len(free):
        raise SizeError(f"{len(free) - len(order)} cells lie on combinational loops")

    def own(number):
        cell = cells[number]
        return 1 << block_index[cell["home"]] if cell["category"] in stops else None

    forward = {}
    for number in reversed(order):
        mask = 0
        nets = cells[number]["outputs"] or cells[number]["inputs"]
        for net in nets:
            for sink in sinks.get(net, ()):
                if sink == number:
                    continue
                stop = own(sink)
                mask |= stop if stop is not None else forward.get(sink, 0)
        forward[number] = mask

    backward = {}
    for number in order:
        mask = 0
        for net in cells[number]["inputs"]:
            source = driver.get(net)
            if source is None:
                continue
            stop = own(source)
            mask |= stop if stop is not None else backward.get(source, 0)
        backward[number] = mask

    def units_of(mask):
        return [unit for unit, bits in unit_blocks.items() if mask & bits]

    def block_in(unit, mask):
        inside = mask & unit_blocks[unit]
        if inside and inside & (inside - 1) == 0:
            return blocks[inside.bit_length() - 1][1]
        return "several blocks"

    for number in free:
        cell = cells[number]
        if cell["home"] is not None or cell["category"] == "clock tree":
            continue
        for mask in (forward[number], backward[number]):
            reached = units_of(mask)
            if len(reached) == 1:
                cell["home"] = (reached[0], block_in(reached[0], mask))
                break
        else:
            cell["home"] = ("shared", "shared")


def home_blocks(cells):
    blocks = set()
    for cell in cells:
        if cell["category"] in ("register", "clock gate", "sram"):
            blocks.add(cell["home"])
    return sorted(blocks)


def reported_unit(cell):
    if cell["category"] == "clock gate":
        return "clock gates"
    if cell["category"] in ("clock tree", "fill", "sram"):
        return cell["category"]
    return cell["home"][0]


def port_bits(netlist, kind):
    bits = set()
    for name, direction in netlist.ports.items():
        if direction != kind:
            continue
        if name in netlist.vectors:
            high, low = netlist.vectors[name]
            bits.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
        else:
            bits.add(name)
    return bits


# Cells without load, tie nets and scan enable
def mark_nets(netlist, cells):
    driver = {}
    loads = defaultdict(list)
    for number, cell in enumerate(cells):
        for net in cell["outputs"]:
            driver[net] = number
        for net in cell["inputs"]:
            loads[net].append(cell)
    outputs = port_bits(netlist, "output")

    def dead(net):
        return net not in outputs and all(load["category"] == "antenna" for load in loads[net])

    for cell in cells:
        if cell["category"] in ("register", "clock gate", "sram", "fill"):
            continue
        if cell["category"] == "antenna":
            nets = cell["inputs"]
        else:
            nets = cell["outputs"]
        if nets and all(dead(net) for net in nets):
            cell["home"] = ("unconnected", "unconnected")

    carried = {}

    def carries(net):
        if net == "scan_en":
            return "scan enable"
        number = driver.get(net)
        if number is None:
            return None
        if number not in carried:
            cell = cells[number]
            carried[number] = None
            if cell["category"] == "tie" and cell["home"] is None:
                carried[number] = "tie nets"
            elif family(cell["master"]) == "buffer" and cell["home"] is None and len(cell["inputs"]) == 1 \
                    and cell["category"] != "clock tree":
                carried[number] = carries(cell["inputs"][0])
        return carried[number]

    for number, cell in enumerate(cells):
        if cell["home"] is not None or cell["category"] == "clock tree":
            continue
        if cell["category"] == "antenna":
            tree = carries(cell["inputs"][0]) if len(cell["inputs"]) == 1 else None
        elif cell["outputs"]:
            tree = carries(cell["outputs"][0])
        else:
            tree = None
        if tree:
            cell["home"] = (tree, tree)

    tied = 0
    for cell in cells:
        if cell["category"] == "register":
            nets = [nets for pin, nets in cell["pins"] if pin == "RESET_B"]
            if nets and nets[0] and carries(nets[0][0]) == "tie nets":
                tied += 1
    return tied


# ============================================================================
# Tables
# ============================================================================

def grouped(number):
    return f"{number:,}"


def rst_table(header, rows, align):
    table = [header] + rows
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, value in enumerate(row):
            cells.append(value.ljust(widths[column]) if align[column] == "l" else value.rjust(widths[column]))
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "0.0"


def synthesis_section(cells):
    totals = defaultdict(lambda: {"cells": 0, "registers": 0, "area": 0.0})
    for cell in cells:
        if cell["category"] == "sram":
            continue
        entry = totals[reported_unit(cell)]
        entry["cells"] += 1
        entry["area"] += cell["area"]
        if cell["category"] == "register":
            entry["registers"] += 1
    area = sum(entry["area"] for entry in totals.values())
    rows = []
    for unit in sorted(totals, key=unit_rank):
        entry = totals[unit]
        rows.append([unit, grouped(entry["cells"]), grouped(entry["registers"]),
                     grouped(entry["cells"] - entry["registers"]), grouped(round(entry["area"])),
                     percent(entry["area"], area)])
    rows.append(["total", grouped(sum(entry["cells"] for entry in totals.values())),
                 grouped(sum(entry["registers"] for entry in totals.values())),
                 grouped(sum(entry["cells"] - entry["registers"] for entry in totals.values())),
                 grouped(round(area)), "100.0"])
    return rst_table(["Unit", "Cells", "Registers", "Other", "Area (um2)", "Area (%)"],
                     rows, "lrrrrr"), totals


def detail_section(cells):
    totals = defaultdict(lambda: {"cells": 0, "registers": 0, "area": 0.0})
    for cell in cells:
        if cell["category"] in ("sram", "clock gate"):
            continue
        unit, block = cell["home"]
        if unit.startswith("lane group"):
            unit = "lane groups (four)"
        if unit not in ("front end", "lane groups (four)", "back end", "CIC buffer and history",
                        "coefficient banks", "register file and port"):
            continue
        entry = totals[(unit, block)]
        entry["cells"] += 1
        entry["area"] += cell["area"]
        if cell["category"] == "register":
            entry["registers"] += 1
    order = ["front end", "lane groups (four)", "CIC buffer and history", "coefficient banks",
             "back end", "register file and port"]
    rows = []
    for unit in order:
        keys = sorted((key for key in totals if key[0] == unit),
                      key=lambda key: (key[1] == "several blocks", -totals[key]["area"]))
        for key in keys:
            entry = totals[key]
            rows.append([unit, key[1], grouped(entry["cells"]), grouped(entry["registers"]),
                         grouped(round(entry["area"]))])
    return rst_table(["Unit", "Block", "Cells", "Registers", "Area (um2)"], rows, "llrrr")


ROUTED_COLUMNS = ["logic", "register", "repair", "hold", "tie", "antenna"]


def routed_section(cells):
    totals = defaultdict(lambda: defaultdict(float))
    fill = [0, 0.0]
    for cell in cells:
        if cell["category"] == "sram":
            continue
        if cell["category"] == "fill":
            fill[0] += 1
            fill[1] += cell["area"]
            continue
        entry = totals[reported_unit(cell)]
        entry[cell["category"]] += 1
        entry["cells"] += 1
        entry["area"] += cell["area"]
    rows = []
    grand = defaultdict(float)
    for unit in sorted(totals, key=unit_rank):
        entry = totals[unit]
        row = [unit]
        for column in ROUTED_COLUMNS:
            row.append("" if unit in ("clock gates", "clock tree") else grouped(int(entry[column])))
        row += [grouped(int(entry["cells"])), grouped(round(entry["area"]))]
        rows.append(row)
        for key, value in entry.items():
            grand[key] += value
    rows.append(["fill", "", "", "", "", "", "", "", grouped(round(fill[1]))])
    rows.append(["total"] + [grouped(int(grand[column])) for column in ROUTED_COLUMNS]
                + [grouped(int(grand["cells"])), grouped(round(grand["area"] + fill[1]))])
    header = ["Unit", "Logic", "Registers", "Repair", "Hold", "Tie", "Antenna", "Cells", "Area (um2)"]
    return rst_table(header, rows, "lrrrrrrrr"), grand, fill


STEPS = [("register", "registers"), ("logic", "logic"), ("repair", "repair buffers"),
         ("clock tree", "clock tree"), ("hold", "hold cells"), ("tie", "tie cells"),
         ("antenna", "antenna diodes"), ("clock gate", "clock gates")]


def signed(number):
    return "0" if number == 0 else f"{number:+,}"


def step_section(synthesis_cells, routed_cells):
    def tally(cells):
        totals = defaultdict(lambda: [0, 0.0])
        for cell in cells:
            totals[cell["category"]][0] += 1
            totals[cell["category"]][1] += cell["area"]
        return totals

    before, after = tally(synthesis_cells), tally(routed_cells)
    known = {category for category, label in STEPS} | {"sram", "fill"}
    unknown = (set(before) | set(after)) - known
    if unknown:
        raise SizeError(f"no step for the cells of {sorted(unknown)}")
    rows = []
    cells = area = 0
    for category, label in STEPS:
        count = after[category][0] - before[category][0]
        change = round(after[category][1]) - round(before[category][1])
        rows.append([label, signed(count), signed(change)])
        cells += count
        area += change
    rows.append(["total", signed(cells), signed(area)])
    return rst_table(["Cells", "Count", "Area (um2)"], rows, "lrr")


def power_section(cells, power):
    totals = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for cell in cells:
        values = power[cell["name"]][1]
        entry = totals[reported_unit(cell)]
        for index in range(4):
            entry[index] += values[index]
    order = sorted((unit for unit in totals if unit not in ("clock tree", "sram", "fill")), key=unit_rank)
    order += [unit for unit in ("clock tree", "sram", "fill") if unit in totals]
    whole = sum(entry[3] for entry in totals.values())
    rows = []
    for unit in order:
        entry = totals[unit]
        label = "SRAM macros" if unit == "sram" else unit
        rows.append([label] + [f"{value * 1e3:.3f}" for value in entry] + [percent(entry[3], whole)])
    rows.append(["total"] + [f"{sum(entry[index] for entry in totals.values()) * 1e3:.3f}" for index in range(4)]
                + ["100.0"])
    header = ["Unit", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Total (%)"]
    return rst_table(header, rows, "lrrrrr")


def sram_section(cells, power):
    rows = []
    area = 0.0
    total = 0.0
    chosen = [cell for cell in cells if cell["category"] == "sram"]
    for cell in sorted(chosen, key=lambda cell: (unit_rank(cell["home"][0]), cell["name"])):
        instance = cell["name"].rsplit(".", 2)[-2] if cell["name"].count(".") >= 2 else cell["name"]
        watts = power[cell["name"]][1][3]
        rows.append([instance, cell["master"], cell["home"][0], grouped(round(cell["area"])),
                     f"{watts * 1e3:.3f}"])
        area += cell["area"]
        total += watts
    rows.append(["total", "", "", grouped(round(area)), f"{total * 1e3:.3f}"])
    return rst_table(["Instance", "Macro", "Unit", "Area (um2)", "Power (mW)"], rows, "lllrr"), len(rows) - 1


def read_power(path):
    if not os.path.isfile(path):
        raise SizeError(f"missing power report {path}")
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SizeError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SizeError(f"{path}:{number}: unparsed line")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise SizeError(f"{path}:{number}: unparsed line")
            if fields[0] in power:
                raise SizeError(f"{path}:{number}: instance {fields[0]} listed twice")
            power[fields[0]] = (fields[1], values)
    return power


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Cells, area and power by unit")
    parser.add_argument("--synthesis", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    for path in [arguments.synthesis, arguments.routed, arguments.power] + arguments.liberty:
        if not os.path.isfile(path):
            raise SizeError(f"missing input {path}")

    library = {}
    for path in arguments.liberty:
        read_liberty(path, library)

    synthesized = read_netlist(arguments.synthesis)
    synthesis_cells = classify(synthesized, library, routed=False)
    synthesis_tied = mark_nets(synthesized, synthesis_cells)
    attribute(synthesis_cells, home_blocks(synthesis_cells))

    routed = read_netlist(arguments.routed)
    routed_cells = classify(routed, library, routed=True)
    routed_tied = mark_nets(routed, routed_cells)
    attribute(routed_cells, home_blocks(routed_cells))
    if routed_tied != synthesis_tied:
        raise SizeError(f"{synthesis_tied} registers have a tied reset in synthesis and {routed_tied} in the layout")

    power = read_power(arguments.power)
    names = {cell["name"]: cell["master"] for cell in routed_cells}
    if set(names) != set(power):
        missing = sorted(set(names) - set(power))[:3]
        extra = sorted(set(power) - set(names))[:3]
        raise SizeError(f"power report and routed netlist differ (not in report: {missing}, not in netlist: {extra})")
    for name, (master, _) in power.items():
        if names[name] != master:
            raise SizeError(f"{name} is {names[name]} in the netlist and {master} in the power report")

    synthesis_table, synthesis_totals = synthesis_section(synthesis_cells)
    detail_table = detail_section(synthesis_cells)
    routed_table, routed_totals, fill = routed_section(routed_cells)
    power_table = power_section(routed_cells, power)
    sram_table, sram_count = sram_section(routed_cells, power)
    synthesis_srams = sum(1 for cell in synthesis_cells if cell["category"] == "sram")
    if synthesis_srams != sram_count:
        raise SizeError(f"synthesis has {synthesis_srams} SRAM macros and the layout {sram_count}")

    def registers(cells):
        chosen = [cell for cell in cells if cell["category"] == "register"]
        masters = sorted({cell["master"] for cell in chosen})
        return len(chosen), masters

    synthesis_registers = registers(synthesis_cells)
    routed_registers = registers(routed_cells)

    synthesis_count = sum(entry["cells"] for entry in synthesis_totals.values())
    sources = f"{arguments.synthesis}, {arguments.routed} and {arguments.power}"

    def paragraph(text):
        return textwrap.wrap(text, 76) + [""]

    lines = textwrap.wrap(f"Generated by flow/unit_sizes.py from {sources}. Regenerate it with make unit-sizes.",
                          73, initial_indent=".. ", subsequent_indent="   ")
    lines += ["", ".. synthesis-begin", ""]
    lines += paragraph(
        "A register belongs to the unit of its hierarchical name, and clock gates are counted apart. "
        "A combinational cell goes to the unit whose registers its output cone reaches "
        "(SRAM and clock gate pins count as registers), or, where that cone reaches several units, "
        "to the one unit whose registers drive its input cone, and otherwise to shared. "
        "Unnamed tie cells with the buffers and diodes on their nets form the row tie nets, "
        "the buffers of the scan enable form the row scan enable, and cells that drive no load "
        "form the row unconnected.")
    lines += paragraph(
        "The synthesized netlist is listed below by unit, with areas from the typical Liberty "
        "and the SRAM macros apart.")
    lines += synthesis_table + [""]
    lines += paragraph(
        f"Of the {grouped(synthesis_registers[0])} registers, {grouped(synthesis_tied)} have no reset "
        "and hold their reset pin at a tie cell's level.")
    lines += [".. synthesis-end", "", ".. detail-begin", ""]
    lines += paragraph(
        "The larger units are split below by block, with the same attribution. "
        "Cells whose cones reach several blocks of one unit are counted under several blocks.")
    lines += detail_table + ["", ".. detail-end", "", ".. routed-begin", ""]
    lines += paragraph(
        "The routed netlist is listed below by unit. Cells that the layout flow inserted are "
        "attributed by the same cones and counted in their own columns: repair (timing, slew, "
        "fanout and port buffers), hold (hold buffers and delay cells), tie cells and antenna "
        "diodes. Cells remapped by timing repair count as logic. The clock tree has its own row. "
        f"The {grouped(fill[0])} fill cells are left out of the cell counts and give only area.")
    lines += routed_table + [""]
    lines += paragraph(
        "The routed netlist differs from the synthesized one as listed below, fill apart. "
        f"Its registers are {', '.join(routed_registers[1])}, against "
        f"{', '.join(synthesis_registers[1])} in synthesis.")
    lines += step_section(synthesis_cells, routed_cells) + [""]
    lines += [".. routed-end", "", ".. power-begin", ""]
    lines += paragraph(
        "The power of the sign-off run on the workload, at the typical corner, is listed below "
        "by unit with the attribution of the routed table. The clock tree row holds the buffers "
        "of the tree, and the clock pins of the registers count in their units.")
    lines += power_table + ["", ".. power-end", "", ".. sram-begin", ""]
    lines += paragraph(f"The {sram_count} SRAM macros are listed below, with their power in the same run.")
    lines += sram_table + ["", ".. sram-end"]

    with open(arguments.output + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(arguments.output + ".tmp", arguments.output)
    print(f"unit_sizes: {synthesis_count} synthesized cells, "
          f"{int(routed_totals['cells'])} routed cells, {sram_count} SRAM macros, written to {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except SizeError as error:
        print(f"unit_sizes: {error}", file=sys.stderr)
        sys.exit(1)
