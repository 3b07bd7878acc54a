# ----------------------------------------------------------------------------
# eco_splice.py
# Patched DEF: start DEF with the rerouted nets spliced in
# ----------------------------------------------------------------------------

import argparse
import sys
import time


def fail(message):
    sys.exit(f"eco_splice: {message}")


# ============================================================================
# DEF sections
# ============================================================================


def nets_section(lines, path):
    first = end = None
    for index, line in enumerate(lines):
        if first is None and line.startswith(b"NETS "):
            first = index
        elif first is not None and line.startswith(b"END NETS"):
            end = index
            break
    if first is None or end is None:
        fail(f"no NETS section in {path}")
    return first, end


def net_entries(lines, first, end, path):
    entries = []
    for index in range(first + 1, end):
        line = lines[index]
        if line.startswith(b"    - "):
            entries.append([line.split()[1].decode(), index, index + 1])
        elif entries:
            entries[-1][2] = index + 1
        elif line.strip():
            fail(f"line {index + 1} of {path} lies outside a net entry")
    declared = int(lines[first].split()[1])
    if declared != len(entries):
        fail(f"{path} declares {declared} nets and holds {len(entries)}")
    return entries


def defined_vias(lines, lef_path):
    names = set()
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0].upper() == "VIA":
                names.add(words[1])
    inside = False
    for line in lines:
        if line.startswith(b"VIAS "):
            inside = True
        elif line.startswith(b"END VIAS"):
            break
        elif inside and line.startswith(b"    - "):
            names.add(line.split()[1].decode())
    return names


# ============================================================================
# Main
# ============================================================================


def main():
    started = time.monotonic()
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.touched) as listing:
        touched = [line.strip() for line in listing if line.strip()]
    if not touched or len(set(touched)) != len(touched):
        fail(f"{args.touched} is empty or names a net twice")

    with open(args.start, "rb") as source:
        start = source.readlines()
    with open(args.routed, "rb") as source:
        routed = source.readlines()

    start_first, start_end = nets_section(start, args.start)
    routed_first, routed_end = nets_section(routed, args.routed)
    start_entries = net_entries(start, start_first, start_end, args.start)
    routed_entries = net_entries(routed, routed_first, routed_end, args.routed)

    # The scratch session holds every other net as special wiring, so its
    # NETS section must hold the touched nets and nothing else.
    replacement = {name: routed[a:b] for name, a, b in routed_entries}
    if set(replacement) != set(touched):
        extra = sorted(set(replacement) - set(touched))
        missing = sorted(set(touched) - set(replacement))
        fail(f"routed nets differ from the touched list: extra {extra[:5]}, missing {missing[:5]}")

    vias = defined_vias(start, args.tech_lef)
    for name, text in replacement.items():
        for line in text:
            words = line.decode().replace(";", " ").split()
            if words[:1] in (["NEW"], ["+"]) and words[-1] != ")" and words[-1] not in vias:
                fail(f"{name} uses via {words[-1]}, which neither the LEF nor the start DEF defines")

    known = {name for name, _, _ in start_entries}
    added = [name for name in touched if name not in known]

    body = []
    for name, a, b in start_entries:
        body.extend(replacement.get(name, start[a:b]))
    for name in added:
        body.extend(replacement[name])

    count = len(start_entries) + len(added)
    with open(args.out, "wb") as out:
        out.writelines(start[:start_first])
        out.write(f"NETS {count} ;\n".encode())
        out.writelines(body)
        out.writelines(start[start_end:])
    print(f"eco_splice: {len(touched) - len(added)} nets replaced, {len(added)} added, {count} nets in {args.out}")
    print(f"ECO time: {'splice':<16} {time.monotonic() - started:7.1f} s")


if __name__ == "__main__":
    main()
