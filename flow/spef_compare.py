#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_compare.py
# Net capacitance changes between two extractions
# ----------------------------------------------------------------------------

import argparse
import sys
from concurrent.futures import ProcessPoolExecutor

UNITS = {"FF": 1.0, "PF": 1000.0, "NF": 1.0e6}


class SpefError(Exception):
    pass


def unescape(name):
    if "\\" not in name:
        return name
    characters = []
    escaped = False
    for character in name:
        if escaped or character != "\\":
            characters.append(character)
            escaped = False
        else:
            escaped = True
    return "".join(characters)


def read_touched(path):
    with open(path) as listing:
        names = [line.strip() for line in listing]
    names = [name for name in names if name and not name.startswith("#")]
    if not names:
        raise SpefError(f"{path}: no touched nets")
    return set(names)


# ============================================================================
# First pass: names, pins, totals
# ============================================================================

def read_nets(path):
    """Name map, total capacitance (fF) and pin owners of every net."""
    names = {}
    totals = {}
    owners = {}
    scale = None
    section = "header"
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            if keyword == "*D_NET":
                if len(fields) != 3:
                    raise SpefError(f"{path}:{number}: bad *D_NET line")
                if scale is None:
                    raise SpefError(f"{path}:{number}: no *C_UNIT before the nets")
                net = unescape(fields[1])
                if net in totals:
                    raise SpefError(f"{path}:{number}: net {net} given twice")
                totals[net] = float(fields[2]) * scale
                section = "net"
            elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                if net is None:
                    raise SpefError(f"{path}:{number}: {keyword} outside a net")
                section = keyword
            elif keyword == "*END":
                net = None
                section = "between"
            elif keyword == "*NAME_MAP":
                section = "map"
            elif keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                section = keyword
            elif keyword == "*C_UNIT":
                if len(fields) != 3 or fields[2].upper() not in UNITS:
                    raise SpefError(f"{path}:{number}: unknown capacitance unit")
                scale = float(fields[1]) * UNITS[fields[2].upper()]
            elif section == "map":
                if len(fields) != 2 or not keyword.startswith("*"):
                    raise SpefError(f"{path}:{number}: bad name map line")
                names[keyword] = unescape(fields[1])
            elif section == "*CONN":
                if keyword not in ("*P", "*I") or len(fields) < 3:
                    raise SpefError(f"{path}:{number}: bad connection line")
                owners[unescape(fields[1])] = net
            elif section == "*CAP":
                if len(fields) not in (3, 4):
                    raise SpefError(f"{path}:{number}: bad capacitance line")
                float(fields[-1])
            elif section == "*RES":
                if len(fields) != 4:
                    raise SpefError(f"{path}:{number}: bad resistance line")
            elif section in ("header", "*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                if section != "header" or keyword.startswith("*"):
                    continue
                raise SpefError(f"{path}:{number}: unparsed header line")
            else:
                raise SpefError(f"{path}:{number}: unparsed line in section {section}")
    if net is not None:
        raise SpefError(f"{path}: the file ends inside net {net}")
    if not totals:
        raise SpefError(f"{path}: no nets")
    return names, totals, owners, scale


# ============================================================================
# Second pass: couplings to the touched nets
# ============================================================================

def node_owner(node, owners, totals):
    owner = owners.get(node)
    if owner is not None:
        return owner
    prefix = node.rsplit(":", 1)[0] if ":" in node else node
    if prefix in totals:
        return prefix
    return None


def read_couplings(path, names, totals, owners, scale, touched):
    """Per net, the coupling (fF) to each touched net, by the net's real name."""
    touched_ids = {net for net in totals if names.get(net, net) in touched}
    couplings = {}
    seen = set()
    net = None
    in_cap = False

    def add(victim, aggressor, value):
        entry = couplings.setdefault(names.get(victim, victim), {})
        name = names.get(aggressor, aggressor)
        entry[name] = entry.get(name, 0.0) + value

    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*"):
                fields = line.split()
                if fields[0] == "*D_NET":
                    net = unescape(fields[1])
                elif fields[0] == "*CAP":
                    in_cap = True
                    continue
                if fields[0] in ("*RES", "*END", "*INDUC", "*CONN", "*D_NET"):
                    in_cap = False
                continue
            if not in_cap:
                continue
            fields = line.split()
            if len(fields) != 4:
                continue
            first, second = (unescape(node) for node in fields[1:3])
            value = float(fields[3]) * scale
            owner_first = node_owner(first, owners, totals)
            owner_second = node_owner(second, owners, totals)
            if owner_first is None or owner_second is None:
                raise SpefError(f"{path}:{number}: coupling node of no net")
            if owner_first == net and owner_second != net:
                other = owner_second
            elif owner_second == net and owner_first != net:
                other = owner_first
            else:
                raise SpefError(f"{path}:{number}: coupling that is not between {net} and another net")
            # Both nets normally list a coupling. Either listing counts, and
            # the pair of nodes is taken once.
            if other in touched_ids or net in touched_ids:
                pair = (first, second) if first < second else (second, first)
                if pair in seen:
                    continue
                seen.add(pair)
            if other in touched_ids:
                add(net, other, value)
            if net in touched_ids:
                add(other, net, value)
    return couplings


def read_spef(path, touched):
    names, totals, owners, scale = read_nets(path)
    couplings = read_couplings(path, names, totals, owners, scale, touched)
    named = {names.get(net, net): total for net, total in totals.items()}
    if len(named) != len(totals):
        raise SpefError(f"{path}: two nets share a name")
    return named, couplings


# ============================================================================
# Comparison
# ============================================================================

def compare(before, after, touched, threshold, nonzero):
    totals_before, couplings_before = before
    totals_after, couplings_after = after
    missing = touched - set(totals_before) - set(totals_after)
    if missing:
        raise SpefError(f"touched nets in neither file: {' '.join(sorted(missing))}")
    rows = []
    for net in sorted(set(totals_before) | set(totals_after)):
        old = totals_before.get(net)
        new = totals_after.get(net)
        if old is not None and new is not None and abs(new - old) <= threshold:
            continue
        old_couplings = couplings_before.get(net, {})
        new_couplings = couplings_after.get(net, {})
        neighbours = sorted(set(old_couplings) | set(new_couplings))
        capacitors = [name for name in neighbours
                      if old_couplings.get(name, 0.0) > 0.0 or new_couplings.get(name, 0.0) > 0.0]
        if net in touched:
            verdict = "touched"
        elif capacitors or (neighbours and not nonzero):
            verdict = "coupled"
        else:
            verdict = "unexplained"
        rows.append({
            "net": net,
            "before": old,
            "after": new,
            "verdict": verdict,
            "grounded": verdict == "coupled" and not capacitors,
            "coupling_before": sum(old_couplings.values()),
            "coupling_after": sum(new_couplings.values()),
            "neighbours": neighbours,
        })
    return rows


def number(value):
    return "-" if value is None else f"{value:.3f}"


def write_table(path, rows):
    with open(path, "w") as table:
        table.write("net\tbefore_fF\tafter_fF\tdelta_fF\tverdict\tgrounded\tcoupling_before_fF\t"
                    "coupling_after_fF\ttouched_neighbours\n")
        for row in rows:
            delta = (row["after"] or 0.0) - (row["before"] or 0.0)
            table.write(f"{row['net']}\t{number(row['before'])}\t{number(row['after'])}\t{delta:+.3f}\t"
                        f"{row['verdict']}\t{'yes' if row['grounded'] else 'no'}\t{row['coupling_before']:.3f}\t"
                        f"{row['coupling_after']:.3f}\t{','.join(row['neighbours']) or '-'}\n")


def summary(rows, arguments, nets_before, nets_after):
    counts = {verdict: sum(row["verdict"] == verdict for row in rows)
              for verdict in ("touched", "coupled", "unexplained")}
    grounded = sum(row["grounded"] for row in rows)
    lines = [f"before     {arguments.before} ({nets_before} nets)",
             f"after      {arguments.after} ({nets_after} nets)",
             f"threshold  {arguments.threshold} fF",
             f"changed {len(rows)}, touched {counts['touched']}, coupled to a touched net {counts['coupled']} "
             f"({grounded} by zero-valued entries only), unexplained {counts['unexplained']}",
             "",
             "Largest changes of untouched nets:"]

    def delta(row):
        return (row["after"] or 0.0) - (row["before"] or 0.0)

    untouched = sorted((row for row in rows if row["verdict"] != "touched"), key=lambda row: -abs(delta(row)))
    for row in untouched[:arguments.largest]:
        lines.append(f"  {number(row['before']):>9} -> {number(row['after']):>9} fF  ({delta(row):+8.3f})  "
                     f"{row['verdict']:<11}  {row['net']}  [{','.join(row['neighbours']) or '-'}]")
    lines.append("")
    lines.append("Touched nets:")
    for row in rows:
        if row["verdict"] == "touched":
            lines.append(f"  {number(row['before']):>9} -> {number(row['after']):>9} fF  {row['net']}")
    if counts["unexplained"]:
        lines.append("")
        lines.append("Unexplained (no coupling to a touched net in either file):")
        for row in rows:
            if row["verdict"] == "unexplained":
                zero = f"  zero-valued entries with {','.join(row['neighbours'])}" if row["neighbours"] else ""
                lines.append(f"  {number(row['before']):>9} -> {number(row['after']):>9} fF  {row['net']}{zero}")
    if grounded:
        lines.append("")
        lines.append("Coupled by zero-valued entries only (coupling below the extraction threshold, kept as ground):")
        for row in rows:
            if row["grounded"]:
                lines.append(f"  {number(row['before']):>9} -> {number(row['after']):>9} fF  {row['net']}  "
                             f"[{','.join(row['neighbours'])}]")
    return counts, lines


def main():
    parser = argparse.ArgumentParser(description="Nets whose extracted capacitance differs between two SPEF files")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--touched", required=True, help="list of the nets that the change rerouted")
    parser.add_argument("--threshold", type=float, default=0.5, help="smallest change counted, fF")
    parser.add_argument("--table", help="tab-separated list of the changed nets")
    parser.add_argument("--report", help="summary as text")
    parser.add_argument("--largest", type=int, default=15)
    parser.add_argument("--nonzero", action="store_true",
                        help="count only couplings with a value above zero")
    arguments = parser.parse_args()

    touched = read_touched(arguments.touched)
    with ProcessPoolExecutor(max_workers=2) as pool:
        jobs = [pool.submit(read_spef, path, touched) for path in (arguments.before, arguments.after)]
        before, after = (job.result() for job in jobs)
    rows = compare(before, after, touched, arguments.threshold, arguments.nonzero)
    if arguments.table:
        write_table(arguments.table, rows)
    counts, lines = summary(rows, arguments, len(before[0]), len(after[0]))
    text = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text)
    print(text, end="")
    if counts["unexplained"]:
        print(f"spef_compare: FAIL {counts['unexplained']} changed nets not coupled to a touched net")
        return 1
    print("spef_compare: PASS every changed net is touched or coupled to a touched net")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, SpefError) as error:
        print(f"spef_compare: ERROR {error}", file=sys.stderr)
        sys.exit(2)
