#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_views.py
# Pins and pin order of two releases' views
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# Antenna figures follow the routing inside the block, so they may change
# between releases and are counted but not compared.
ANTENNA = re.compile(r"^\s*ANTENNA")


class ViewError(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_lef(path, design):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    size = None
    pins = {}
    antenna = {}
    pin = None
    in_macro = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", design]:
            in_macro = True
        elif not in_macro:
            continue
        elif words[0] == "SIZE":
            size = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "PIN" and pin is None:
            pin = words[1]
            if pin in pins:
                raise ViewError(f"{path}:{number}: pin {pin} appears twice")
            pins[pin] = []
            antenna[pin] = []
        elif pin is not None and words == ["END", pin]:
            pin = None
        elif pin is not None and ANTENNA.match(line):
            antenna[pin].append(" ".join(words))
        elif pin is not None:
            pins[pin].append(" ".join(words))
        elif words[0] == "END" and words[1:] == [design]:
            break
    if pin is not None:
        raise ViewError(f"{path}: pin {pin} has no END")
    if size is None or not pins:
        raise ViewError(f"{path}: no macro {design} with a size and pins")
    return size, pins, antenna


def read_pin_order(path):
    try:
        lines = [line for line in open(path).read().splitlines() if line and not line.startswith("#")]
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0] != "pin,edge,offset_um,layer":
        raise ViewError(f"{path}: no pin table header")
    rows = [tuple(line.split(",")) for line in lines[1:]]
    if not rows or any(len(row) != 4 for row in rows):
        raise ViewError(f"{path}: a row is not pin,edge,offset_um,layer")
    return rows


def read_ports(path, design):
    header = ""
    try:
        with open(path) as handle:
            for line in handle:
                if header or line.startswith(f"module {design} "):
                    header += line
                    if ";" in line:
                        break
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    match = re.match(rf"module {design}\s*\((.*?)\)\s*;", header, re.S)
    if not match:
        raise ViewError(f"{path}: no module {design} header")
    return [port.strip() for port in match.group(1).split(",")]


# ============================================================================
# Comparison
# ============================================================================

def differences(base, views, design):
    summary = []
    faults = []

    base_size, base_pins, base_antenna = read_lef(f"{base}/{design}.lef", design)
    size, pins, antenna = read_lef(f"{views}/{design}.lef", design)
    summary.append(f"LEF size           {size} against {base_size}")
    if size != base_size:
        faults.append(f"LEF size {size}, release base has {base_size}")

    added = sorted(set(pins) - set(base_pins))
    removed = sorted(set(base_pins) - set(pins))
    summary.append(f"LEF pins           {len(pins)} against {len(base_pins)}, {len(added)} added, {len(removed)} removed")
    faults += [f"pin {name} is new" for name in added]
    faults += [f"pin {name} is missing" for name in removed]

    # DIRECTION and USE, then every PORT with its LAYER and RECT lines
    changed = 0
    shapes = 0
    for name in sorted(set(pins) & set(base_pins)):
        shapes += sum(1 for line in pins[name] if line.startswith(("RECT", "POLYGON")))
        if pins[name] != base_pins[name]:
            changed += 1
            before = set(base_pins[name])
            after = set(pins[name])
            lost = sorted(before - after)
            gained = sorted(after - before)
            detail = "; ".join([f"was {line}" for line in lost[:2]] + [f"now {line}" for line in gained[:2]])
            faults.append(f"pin {name} differs: {detail or 'same lines in another order'}")
    summary.append(f"LEF pin sections   {changed} of {len(set(pins) & set(base_pins))} differ "
                   f"(direction, use, layers and {shapes} shapes)")
    antenna_changed = sum(1 for name in set(pins) & set(base_pins) if antenna[name] != base_antenna[name])
    summary.append(f"antenna figures    {antenna_changed} pins changed, not compared")

    base_rows = read_pin_order(f"{base}/{design}_pins.csv")
    rows = read_pin_order(f"{views}/{design}_pins.csv")
    moved = [index for index, (row, base_row) in enumerate(zip(rows, base_rows)) if row != base_row]
    summary.append(f"pin order          {len(rows)} rows against {len(base_rows)}, {len(moved)} differ")
    if len(rows) != len(base_rows):
        faults.append(f"pin order has {len(rows)} rows, release base has {len(base_rows)}")
    for index in moved[:5]:
        faults.append(f"pin order row {index + 1} is {','.join(rows[index])}, "
                      f"release base has {','.join(base_rows[index])}")

    base_ports = read_ports(f"{base}/{design}.v", design)
    ports = read_ports(f"{views}/{design}.v", design)
    summary.append(f"netlist ports      {len(ports)} against {len(base_ports)}, "
                   f"{'same order' if ports == base_ports else 'order or names differ'}")
    if ports != base_ports:
        faults.append(f"netlist port list differs: {' '.join(ports[:4])} ... against {' '.join(base_ports[:4])} ...")
    return summary, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="views folder of the release compared against")
    parser.add_argument("--views", required=True, help="views folder of the release checked")
    parser.add_argument("--design", default="kinross")
    arguments = parser.parse_args()

    print(f"compare-views: {arguments.views} against {arguments.base}")
    try:
        summary, faults = differences(arguments.base, arguments.views, arguments.design)
    except ViewError as error:
        print(f"compare-views: FAIL, {error}")
        return 1
    for line in summary:
        print(f"  {line}")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more")
    print(f"compare-views: {'FAIL' if faults else 'PASS'}, {len(faults)} differences")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
