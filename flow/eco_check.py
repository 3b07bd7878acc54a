# ----------------------------------------------------------------------------
# eco_check.py
# Patched DEF against its start: untouched bytes and layers
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys
import time

ENTRY = re.compile(rb"^    - (\S+)", re.M)
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")


# ============================================================================
# DEF text
# ============================================================================


def split_def(path):
    with open(path, "rb") as source:
        text = source.read()
    header = re.search(rb"^NETS (\d+) ;\n", text, re.M)
    trailer = re.search(rb"^END NETS\n", text, re.M)
    if not header or not trailer or trailer.start() < header.end():
        raise SystemExit(f"eco_check: FAIL no NETS section in {path}")
    body = text[header.end():trailer.start()]
    starts = [match.start() for match in ENTRY.finditer(body)]
    if body[:starts[0] if starts else len(body)].strip():
        raise SystemExit(f"eco_check: FAIL text before the first net of {path}")
    entries = collections.OrderedDict()
    for first, end in zip(starts, starts[1:] + [len(body)]):
        name = ENTRY.match(body, first).group(1).decode()
        if name in entries:
            raise SystemExit(f"eco_check: FAIL {path} holds net {name} twice")
        entries[name] = body[first:end]
    return text[:header.start()], int(header.group(1)), entries, text[trailer.start():]


# ============================================================================
# Layers
# ============================================================================


def via_layers(lef_path, def_head):
    layers = {}
    order = []
    via = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER" and via is None:
                order.append(words[1])
            elif len(words) >= 2 and words[0].upper() == "VIA":
                via = words[1]
                layers[via] = []
            elif via and words[:1] == ["END"] and words[1:2] == [via]:
                via = None
            elif via and words[:1] == ["LAYER"]:
                layers[via].append(words[1].rstrip(";"))
    for match in re.finditer(rb"^    - (\S+) .*?\+ LAYERS (\S+) (\S+) (\S+)", def_head, re.M):
        layers[match.group(1).decode()] = [word.decode() for word in match.group(2, 3, 4)]
    return layers, order


def wiring(entry, vias, units):
    # Wire length (um) on each metal and via count on each cut layer
    length = collections.Counter()
    count = collections.Counter()
    text = entry.decode()
    if "+ ROUTED" not in text:
        return length, count
    routing = text.split("+ ROUTED", 1)[1].replace(";", " ")
    for statement in routing.split(" NEW "):
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        points = POINT.findall(statement)
        if "RECT" in words:
            count[layer] += 1
        elif len(points) >= 2:
            (x1, y1), (x2, y2) = points[0], points[1]
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            length[layer] += (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / units
        elif words[-1] != ")":
            cuts = vias.get(words[-1])
            if not cuts or len(cuts) != 3:
                raise SystemExit(f"eco_check: FAIL via {words[-1]} is not defined")
            count[cuts[1]] += 1
            length.setdefault(cuts[0], 0.0)
            length.setdefault(cuts[2], 0.0)
    return length, count


# ============================================================================
# Main
# ============================================================================


def main():
    started = time.monotonic()
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layers", required=True, help="layers that new wiring may use")
    parser.add_argument("--access-layers", required=True, help="layers that new wiring may reach by vias alone")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.touched) as listing:
        touched = [line.strip() for line in listing if line.strip()]
    start_head, start_count, start_nets, start_tail = split_def(args.start)
    head, count, nets, tail = split_def(args.patched)

    faults = []
    if head != start_head:
        faults.append("the sections ahead of NETS differ from the start")
    if tail != start_tail:
        faults.append("the text behind NETS differs from the start")
    if start_count != len(start_nets):
        faults.append(f"the start declares {start_count} nets and holds {len(start_nets)}")
    if count != len(nets):
        faults.append(f"the patched DEF declares {count} nets and holds {len(nets)}")

    removed = [name for name in start_nets if name not in nets]
    if removed:
        faults.append(f"{len(removed)} nets of the start are missing, {removed[:3]}")
    changed = {name for name, text in nets.items() if start_nets.get(name) != text}
    if changed != set(touched):
        faults.append(f"changed entries differ from the touched list: not listed {sorted(changed - set(touched))[:5]}, "
                      f"listed but unchanged {sorted(set(touched) - changed)[:5]}")
    kept = [name for name in nets if name not in changed]
    if kept != [name for name in start_nets if name not in changed]:
        faults.append("the untouched nets are not in their start order")

    units = int(re.search(rb"UNITS DISTANCE MICRONS (\d+)", start_head).group(1))
    vias, order = via_layers(args.tech_lef, start_head)
    old_length, old_count = collections.Counter(), collections.Counter()
    new_length, new_count = collections.Counter(), collections.Counter()
    by_net = []
    for name in touched:
        removed = added = 0.0
        if name in start_nets:
            length, cuts = wiring(start_nets[name], vias, units)
            old_length.update(length)
            old_count.update(cuts)
            removed = sum(length.values())
        if name in nets:
            length, cuts = wiring(nets[name], vias, units)
            new_length.update(length)
            new_count.update(cuts)
            added = sum(length.values())
        pins = len(re.findall(rb"\(\s*\S+\s+\S+\s*\)", nets.get(name, b"").split(b"+", 1)[0]))
        by_net.append((name, pins, removed, added))
    allowed = set(args.layers.split())
    used = set(new_length) | set(new_count)
    if used - allowed:
        faults.append(f"new wiring lies on {sorted(used - allowed)}, outside {sorted(allowed)}")
    for layer in args.access_layers.split():
        if new_length.get(layer, 0) or new_count.get(layer, 0):
            faults.append(f"new wiring runs on {layer}, which it may reach by vias alone")

    # A metal row counts wire and patches, a cut row vias.
    cut_layers = {cuts[1] for cuts in vias.values() if len(cuts) == 3}
    lines = [f"Patched DEF {args.patched} against {args.start}",
             f"nets: {len(start_nets)} at the start, {len(nets)} patched, {len(changed)} changed, "
             f"{len(touched)} touched",
             "",
             f"{'Layer':<10} {'Removed um':>11} {'New um':>9} {'Removed':>8} {'New':>6}"]
    for layer in order:
        if layer in old_length or layer in new_length or layer in old_count or layer in new_count:
            if layer in cut_layers:
                lengths = f"{'-':>11} {'-':>9}"
            else:
                lengths = f"{old_length.get(layer, 0):>11.1f} {new_length.get(layer, 0):>9.1f}"
            lines.append(f"{layer:<10} {lengths} {old_count.get(layer, 0):>8d} {new_count.get(layer, 0):>6d}")
    lines.append("")
    lines.append(f"{'Touched net':<32} {'Pins':>5} {'Removed um':>11} {'New um':>9}")
    for name, pins, removed, added in by_net:
        lines.append(f"{name:<32} {pins:>5d} {removed:>11.1f} {added:>9.1f}")
    lines.append("")
    lines.extend(f"FAIL {fault}" for fault in faults)
    lines.append("eco_check: " + ("FAIL" if faults else "PASS"))
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"ECO time: {'byte check':<16} {time.monotonic() - started:7.1f} s")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
