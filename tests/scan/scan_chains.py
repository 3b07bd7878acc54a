#!/usr/bin/env python3
# ==========================================================================
# scan_chains.py
# Traces the scan chains of a netlist against the chain report
# ==========================================================================

import argparse
import re
import sys

CHAINS = 16

# Spare flops have their clock and inputs tied for a later metal-only fix,
# so they belong to no chain and are left out by this name prefix.
SPARE = "spare_"

INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN      = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def plain(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.sinks = {}
        self.drivers = {}
        self.roots = {}
        start = 0
        for statement in self.text.split(";"):
            end = start + len(statement)
            body = statement.strip()
            if body.startswith("endmodule"):
                body = body[len("endmodule"):].strip()
            word = body.split(None, 1)[0] if body else ""
            match = None if word in KEYWORDS else INSTANCE.match(body)
            if match:
                self.add(match, start, end)
            start = end + 1

    def add(self, match, start, end):
        cell = match.group(1)
        name = plain(match.group(2))
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
        self.cells[name] = cell
        self.pins[name] = pins
        self.spans[name] = (start, end)
        if "SCD" in pins:
            self.sinks.setdefault(pins["SCD"], []).append((name, "flop"))
        elif pins.keys() == {"A", "X"}:
            self.sinks.setdefault(pins["A"], []).append((name, "buffer"))
            self.drivers[pins["X"]] = pins["A"]
        elif pins.keys() == {"A", "Y"} and "_inv_" in cell:
            self.sinks.setdefault(pins["A"], []).append((name, "inverter"))
            self.drivers[pins["Y"]] = pins["A"]
        elif "GCLK" in pins:
            self.drivers[pins["GCLK"]] = pins.get("CLK")

    def flops(self):
        return [name for name, pins in self.pins.items() if "SCD" in pins]

    # Clock net at the end of the buffers, inverters and clock gates
    # before a flop
    def clock(self, flop):
        net = self.pins[flop].get("CLK")
        path = []
        while net in self.drivers and net not in self.roots and len(path) < 1000:
            path.append(net)
            net = self.drivers[net]
        root = self.roots.get(net, net)
        for step in path:
            self.roots[step] = root
        return root

    # Flops and scan outputs reached from a net through buffers and inverters
    def reach(self, net, inverted):
        flops, ports = [], []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if not net or net in seen:
                continue
            seen.add(net)
            port = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if port:
                ports.append((int(port.group(1)), inverted))
            for name, kind in self.sinks.get(net, []):
                if kind == "flop":
                    flops.append((name, inverted))
                elif kind == "buffer":
                    pending.append((self.pins[name].get("X"), inverted))
                else:
                    pending.append((self.pins[name].get("Y"), not inverted))
        return flops, ports

    # Follows chain k from scan_in[k] to its scan output
    def trace(self, chain, faults):
        members = []
        on_chain = set()
        nets = [(f"scan_in[{chain}]", False)]
        while True:
            flops, ports = [], []
            for net, inverted in nets:
                reached = self.reach(net, inverted)
                flops += reached[0]
                ports += reached[1]
            where = f"after {members[-1]}" if members else "at scan_in"
            if len(flops) > 1 or (flops and ports):
                faults.append(f"chain {chain} forks {where} to {len(flops)} flops and {len(ports)} outputs")
                return members
            if ports:
                port, inverted = ports[0]
                if port != chain:
                    faults.append(f"chain {chain} ends on scan_out[{port}]")
                if inverted:
                    faults.append(f"chain {chain} is inverted at scan_out")
                return members
            if not flops:
                faults.append(f"chain {chain} is open {where}")
                return members
            name, inverted = flops[0]
            if name in on_chain:
                faults.append(f"chain {chain} loops back to {name}")
                return members
            if inverted:
                faults.append(f"chain {chain} is inverted before {name}")
            members.append(name)
            on_chain.add(name)
            pins = self.pins[name]
            nets = [(pins.get("Q"), inverted), (pins.get("Q_N"), not inverted)]

    # Swaps the SCD nets of two flops in the text
    def swap_scd(self, first, second):
        nets = {first: self.pins[second]["SCD"], second: self.pins[first]["SCD"]}
        text = self.text
        for name in sorted(nets, key=lambda item: self.spans[item][0], reverse=True):
            start, end = self.spans[name]
            statement = text[start:end]
            net = nets[name]
            if not re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net):
                net = "\\" + net + " "
            statement, count = re.subn(r"\.SCD\s*\([^()]*\)", lambda _: f".SCD({net})", statement)
            if count != 1:
                sys.exit(f"scan_chains: no SCD pin on {name}")
            text = text[:start] + statement + text[end:]
        return text


# --------------------------------------------------------------------------
# Chain report
# --------------------------------------------------------------------------

def read_report(path):
    chains = [[] for _ in range(CHAINS)]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split(None, 1)
            if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) >= CHAINS:
                sys.exit(f"scan_chains: {path}:{number} is not a chain entry")
            chains[int(fields[0])].append(plain(fields[1]))
    return chains


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def compare(netlist, report):
    faults = []
    traced = [netlist.trace(chain, faults) for chain in range(CHAINS)]

    for chain in range(CHAINS):
        found, expected = traced[chain], report[chain]
        if not expected:
            faults.append(f"chain {chain} is empty in the report")
        if len(found) != len(expected):
            faults.append(f"chain {chain} holds {len(found)} flops in the netlist and {len(expected)} in the report")
        for position, (seen, listed) in enumerate(zip(found, expected)):
            if seen != listed:
                faults.append(f"chain {chain} position {position} is {seen}, the report has {listed}")
                break
        clocks = sorted({str(netlist.clock(name)) for name in found})
        wanted = "config_clk" if chain == CHAINS - 1 else "sample_clk"
        if found and clocks != [wanted]:
            faults.append(f"chain {chain} is clocked by {' and '.join(clocks)}, not by {wanted} alone")
        if found and "first_stage" in found[-1]:
            faults.append(f"chain {chain} ends on the synchronizer stage {found[-1]}")

    stitched = {name for members in traced for name in members}
    chained_spares = sorted(name for name in stitched if name.startswith(SPARE))
    if chained_spares:
        faults.append(f"{len(chained_spares)} spare flops are on a chain, the first is {chained_spares[0]}")
    loose = [name for name in netlist.flops() if name not in stitched and not name.startswith(SPARE)]
    if loose:
        faults.append(f"{len(loose)} scan flops are on no chain, the first is {loose[0]}")
    return traced, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("--lengths", required=True, help="expected lengths for the testbench")
    parser.add_argument("--damage", metavar="CHAIN", type=int,
                        help="write the netlist with two SCD nets of CHAIN swapped and exit")
    parser.add_argument("--output", help="damaged netlist")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    report = read_report(arguments.report)

    with open(arguments.lengths, "w") as handle:
        for members in report:
            handle.write(f"{len(members):x}\n")

    # The 11th and 21st flops trade SCD nets. The chain then runs past the
    # first ten flops straight to the 21st, 10 flops short, and the ten
    # skipped flops form a ring of their own.
    if arguments.damage is not None:
        members = report[arguments.damage]
        first, second = members[10], members[20]
        with open(arguments.output, "w") as handle:
            handle.write(netlist.swap_scd(first, second))
        print(f"SCAN: chain {arguments.damage}, SCD of {first} and {second} swapped")
        return 0

    traced, faults = compare(netlist, report)
    lengths = " ".join(str(len(members)) for members in traced)
    spares = [name for name in netlist.flops() if name.startswith(SPARE)]
    print(f"SCAN: {len(netlist.flops()) - len(spares)} scan flops, traced chain lengths {lengths}")
    if spares:
        print(f"SCAN: {len(spares)} spare scan flops left out of the chains")
    for fault in faults:
        print(f"SCAN FAIL: {fault}")
    if not faults:
        print(f"SCAN: all {CHAINS} chains match the report")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
