#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutate.py
# Netlist copy with one product gate changed
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import eco_patch  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the nearest NAND2 of one register's cone made AND2.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--listing", required=True, help="endpoint listing to pick the register from")
    parser.add_argument("--pattern", required=True, help="part of the register's name")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--group-listing", required=True, help="listing of the register's group to write")
    arguments = parser.parse_args()

    # Register and its group
    with open(arguments.listing) as listing:
        entries = [line.split() for line in listing if line.strip()]
    chosen = next((name for name, pin in entries if arguments.pattern in name and pin == "D"), None)
    if chosen is None:
        sys.exit(f"mutate: no listed register matches {arguments.pattern}")
    group = re.sub(r"\[\d+\]$", "", chosen)

    # Nearest NAND2 on the way back from its D input
    netlist = eco_patch.Netlist(arguments.netlist, eco_patch.read_lef(arguments.lef))
    registers = {eco_patch.base_name(name): name for name in netlist.instances if netlist.kind(name) == "register"}
    queue = [netlist.inputs(registers[chosen])["D"]]
    seen = set()
    gate = None
    while queue and gate is None:
        net = queue.pop(0)
        driver = netlist.drivers.get(net)
        if net in seen or driver is None or driver[0] == "port" or netlist.is_leaf(net):
            continue
        seen.add(net)
        master = netlist.instances[driver[0]][0]
        if master.startswith("sg13g2_nand2_"):
            gate = driver[0]
        queue.extend(netlist.inputs(driver[0]).values())
    if gate is None:
        sys.exit(f"mutate: no NAND2 in the cone of {chosen}")

    # Copy with that one cell made an AND2
    escaped = re.escape("\\" + gate if not re.match(r"[A-Za-z_][A-Za-z0-9_$]*$", gate) else gate)
    text = open(arguments.netlist).read()
    match = re.search(r"^\s*sg13g2_nand2_\d+\s+" + escaped + r"\s[^;]*;", text, flags=re.M)
    if not match:
        sys.exit(f"mutate: cannot find {gate} in {arguments.netlist}")
    statement = re.sub(r"sg13g2_nand2_\d+", "sg13g2_and2_1", match.group(0), count=1).replace(".Y(", ".X(")
    text = text[:match.start()] + statement + text[match.end():]
    with open(arguments.copy, "w") as copy:
        copy.write(text)
    with open(arguments.group_listing, "w") as listing:
        for name, pin in entries:
            if re.sub(r"\[\d+\]$", "", name) == group:
                listing.write(f"{name} {pin}\n")
    print(f"mutate: {gate} made AND2 in the cone of {chosen}")
    print(chosen)


if __name__ == "__main__":
    main()
