# ----------------------------------------------------------------------------
# eco_hold.py
# Scratch DEF with every signal net held as special wiring
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import time

# ============================================================================
# Technology
# ============================================================================


def routing_widths(lef_path, units):
    widths = {}
    layer = None
    kind = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            key = words[0].upper()
            if key == "LAYER" and len(words) == 2 and layer is None:
                layer, kind = words[1], None
            elif layer is not None and key == "END" and words[1:2] == [layer]:
                layer = None
            elif layer is not None and key == "TYPE":
                kind = words[1].rstrip(";").upper()
            elif layer is not None and kind == "ROUTING" and key == "WIDTH" and layer not in widths:
                # The first WIDTH of a layer is its own; later ones belong
                # to its spacing table.
                if len(words) >= 3 and words[2] == ";":
                    widths[layer] = round(float(words[1]) * units)
    if not widths:
        sys.exit(f"eco_hold: no routing layer widths in {lef_path}")
    return widths


def rule_widths(header):
    rules = {}
    rule = None
    for line in header:
        words = line.split()
        if words[:1] == ["-"] and len(words) == 2:
            rule = words[1]
            rules[rule] = {}
        elif words[:2] == ["+", "LAYER"] and rule is not None and "WIDTH" in words:
            rules[rule][words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


# ============================================================================
# Wiring
# ============================================================================

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
WIRE = re.compile(r"^(\S+)(\s+TAPER)?\s+" + POINT + r"\s+" + POINT + r"$")
PATCH = re.compile(r"^(\S+)(\s+TAPER)?\s+" + POINT + r"\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)$")
VIA = re.compile(r"^(\S+)(\s+TAPER)?\s+" + POINT + r"\s+(\S+)$")


class WiringError(Exception):
    pass


def rectangles(layer, x1, y1, x2, y2, text):
    # The layout tool takes a special rectangle only with one side of even
    # length, so an odd one is written as two that overlap by all but one
    # unit.
    width, height = x2 - x1, y2 - y1
    if width % 2 == 0 or height % 2 == 0:
        boxes = [(x1, y1, x2, y2)]
    elif height > 1:
        boxes = [(x1, y1, x2, y2 - 1), (x1, y1 + 1, x2, y2)]
    elif width > 1:
        boxes = [(x1, y1, x2 - 1, y2), (x1 + 1, y1, x2, y2)]
    else:
        raise WiringError(text)
    return [f"+ ROUTED + RECT {layer} ( {a} {b} ) ( {c} {d} )" for a, b, c, d in boxes]


def held_shapes(statements, widths, rule):
    # Regular wires end half their width past each point, special wires at
    # the point, so every wire is written out as its rectangle.
    shapes = []
    for text in statements:
        match = WIRE.match(text)
        if match:
            layer, taper, x1, y1, x2, y2 = match.groups()
            if "*" in (x1, y1):
                raise WiringError(text)
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            if x1 != x2 and y1 != y2:
                raise WiringError(text)
            width = widths.get(layer) if taper or rule is None else rule.get(layer, widths.get(layer))
            if width is None:
                raise WiringError(text)
            half = width // 2
            if 2 * half != width:
                raise WiringError(text)
            shapes.extend(rectangles(layer, min(x1, x2) - half, min(y1, y2) - half,
                                     max(x1, x2) + half, max(y1, y2) + half, text))
            continue
        match = PATCH.match(text)
        if match:
            layer, taper, x, y, left, bottom, right, top = match.groups()
            x, y = int(x), int(y)
            shapes.extend(rectangles(layer, x + int(left), y + int(bottom), x + int(right), y + int(top), text))
            continue
        match = VIA.match(text)
        if match:
            layer, taper, x, y, via = match.groups()
            if "*" in (x, y):
                raise WiringError(text)
            shapes.append(f"+ ROUTED {layer} 0 ( {x} {y} ) {via}")
            continue
        raise WiringError(text)
    return shapes


def split_entry(lines):
    # Connections and attributes first, then one routing statement a line
    text = " ".join(line.strip() for line in lines)
    if not text.endswith(";"):
        raise WiringError(lines[0].strip())
    text = text[:-1].rstrip()
    head, _, routing = text.partition("+ ROUTED ")
    statements = [part.strip() for part in routing.split(" NEW ")] if routing else []
    if any(not part for part in statements):
        raise WiringError(lines[0].strip())
    return head.strip(), statements


def held_entry(lines, widths, rules):
    head, statements = split_entry(lines)
    words = head.split()
    name = words[1]
    connections = re.findall(r"\(\s*\S+\s+\S+\s*\)", head)
    attributes = re.findall(r"\+\s+(\w+)\s+(\S+)", head)
    rule = None
    use = "SIGNAL"
    for key, value in attributes:
        if key == "USE":
            use = value
        elif key == "NONDEFAULTRULE":
            rule = rules.get(value)
            if rule is None:
                raise WiringError(f"{name}: rule {value} is not defined")
        else:
            raise WiringError(f"{name}: attribute {key}")
    shapes = held_shapes(statements, widths, rule)
    out = [f"    - {name} {' '.join(connections)} + USE {use}\n"]
    out.extend(f"      {shape}\n" for shape in shapes)
    out[-1] = out[-1].rstrip("\n") + " ;\n"
    return out, rule is not None


# ============================================================================
# Main
# ============================================================================


def main():
    started = time.monotonic()
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_path) as source:
        lines = source.readlines()

    def find(prefix, start=0):
        for index in range(start, len(lines)):
            if lines[index].startswith(prefix):
                return index
        sys.exit(f"eco_hold: no line starting '{prefix.strip()}' in {args.def_path}")

    units = int(lines[find("UNITS DISTANCE MICRONS")].split()[3])
    widths = routing_widths(args.tech_lef, units)
    rules = {}
    if any(line.startswith("NONDEFAULTRULES") for line in lines[:find("COMPONENTS ")]):
        first = find("NONDEFAULTRULES")
        rules = rule_widths(lines[first + 1:find("END NONDEFAULTRULES", first)])

    special_first = find("SPECIALNETS ")
    special_end = find("END SPECIALNETS", special_first)
    nets_first = find("NETS ", special_end)
    nets_end = find("END NETS", nets_first)
    special_count = int(lines[special_first].split()[1])
    net_count = int(lines[nets_first].split()[1])

    held = []
    ruled = 0
    entry = []
    entries = 0
    for line in lines[nets_first + 1:nets_end] + ["    - \n"]:
        if line.startswith("    - "):
            if entry:
                try:
                    text, has_rule = held_entry(entry, widths, rules)
                except WiringError as error:
                    sys.exit(f"eco_hold: routing statement not understood: {error}")
                held.extend(text)
                ruled += has_rule
                entries += 1
            entry = [line]
        elif entry:
            entry.append(line)
        elif line.strip():
            sys.exit(f"eco_hold: line outside a net entry: {line.strip()}")
    if entries != net_count:
        sys.exit(f"eco_hold: NETS gives {net_count} nets, {entries} entries found")

    with open(args.out, "w") as out:
        out.writelines(lines[:special_first])
        out.write(f"SPECIALNETS {special_count + entries} ;\n")
        out.writelines(lines[special_first + 1:special_end])
        out.writelines(held)
        out.writelines(lines[special_end:nets_first])
        out.write("NETS 0 ;\nEND NETS\n")
        out.writelines(lines[nets_end + 1:])
    print(f"eco_hold: {entries} nets held as special wiring, {ruled} of them with a non-default rule")
    print(f"ECO time: {'hold':<16} {time.monotonic() - started:7.1f} s")


if __name__ == "__main__":
    main()
