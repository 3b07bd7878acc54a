# ----------------------------------------------------------------------------
# eco_netlist_check.py
# Patched netlist against the start: only the moved pins differ
# ----------------------------------------------------------------------------

import argparse
import sys
import time


# ============================================================================
# Netlist
# ============================================================================


def identifier(text, index):
    # Escaped names run to the next blank, plain ones to the next delimiter.
    if text[index] == "\\":
        end = index
        while not text[end].isspace():
            end += 1
        return text[index + 1:end], end + 1
    end = index
    while text[end].isalnum() or text[end] in "_$":
        end += 1
    return text[index:end], end


def connections(text):
    pins = {}
    index = 0
    while True:
        index = text.find(".", index)
        if index < 0:
            return pins
        pin, index = identifier(text, index + 1)
        while text[index].isspace():
            index += 1
        if text[index] != "(":
            raise ValueError(f"pin {pin} has no connection")
        depth, first = 0, index
        while True:
            char = text[index]
            if char == "\\":
                while not text[index].isspace():
                    index += 1
                continue
            if char in "({":
                depth += 1
            elif char in ")}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        pins[pin] = " ".join(text[first + 1:index].split())
        index += 1


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    wires = set()
    instances = {}
    for statement in text.split(";"):
        body = statement.strip()
        if not body or body.startswith(("module", "input", "output", "inout", "assign", "endmodule")):
            continue
        if body.startswith("wire"):
            for word in body[4:].split(","):
                name = word.split()[-1]
                wires.add(name.lstrip("\\"))
            continue
        cell, index = identifier(body, 0)
        while body[index].isspace():
            index += 1
        name, index = identifier(body, index)
        rest = body[index:].strip()
        if not cell or not name or not rest.startswith("("):
            raise SystemExit(f"eco_netlist_check: FAIL statement not understood in {path}: {body[:80]}")
        if name in instances:
            raise SystemExit(f"eco_netlist_check: FAIL instance {name} twice in {path}")
        instances[name] = (cell, connections(rest + " "))
    return wires, instances


def plain(name):
    # DEF escapes brackets, the netlist writes the bare name.
    return name.replace("\\", "")


# ============================================================================
# Main
# ============================================================================


def main():
    started = time.monotonic()
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--moves", required=True)
    parser.add_argument("--new-nets", required=True, help="file of the touched nets")
    args = parser.parse_args()

    moves = {}
    with open(args.moves) as listing:
        for line in listing:
            words = line.split()
            if len(words) != 4:
                raise SystemExit(f"eco_netlist_check: FAIL line not understood in {args.moves}: {line.strip()}")
            inst, pin, old, new = (plain(word) for word in words)
            moves[(inst, pin)] = (old, new)

    start_wires, start_instances = read_netlist(args.start)
    wires, instances = read_netlist(args.netlist)
    faults = []

    if set(instances) != set(start_instances):
        faults.append("the instances differ from the start's")
    for name, (cell, pins) in instances.items():
        if name not in start_instances:
            continue
        start_cell, start_pins = start_instances[name]
        if cell != start_cell:
            faults.append(f"{name} is a {cell}, not a {start_cell}")
        for pin in set(pins) | set(start_pins):
            if (name, pin) in moves:
                continue
            if pins.get(pin, "") != start_pins.get(pin, ""):
                faults.append(f"{name}/{pin} moved from '{start_pins.get(pin, '')}' to '{pins.get(pin, '')}' "
                              f"without an edit")
    for (inst, pin), (old, new) in moves.items():
        now = instances.get(inst, ("", {}))[1].get(pin, "").lstrip("\\").strip()
        if now != new:
            faults.append(f"{inst}/{pin} is on '{now}', the edit gives {new}")
        else:
            print(f"eco_netlist_check: {inst}/{pin}: {old} -> {new}")

    with open(args.new_nets) as listing:
        touched = {plain(line.strip()) for line in listing if line.strip()}
    added = wires - start_wires
    if wires - start_wires - touched or start_wires - wires - touched:
        faults.append(f"wires added {sorted(added - touched)[:5]} or removed {sorted(start_wires - wires - touched)[:5]} "
                      "outside the touched nets")
    print(f"eco_netlist_check: new wires {' '.join(sorted(added)) or 'none'}")

    print(f"ECO time: {'netlist check':<16} {time.monotonic() - started:7.1f} s")
    for fault in faults[:20]:
        print(f"eco_netlist_check: FAIL {fault}")
    if faults:
        sys.exit(f"eco_netlist_check: FAIL {len(faults)} faults")
    print(f"eco_netlist_check: PASS {len(instances)} instances, {len(moves)} moved pins")


if __name__ == "__main__":
    main()
