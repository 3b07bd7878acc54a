#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mask_list.py
# Layer-by-layer XOR of two releases' GDS
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

# ============================================================================
# Layer names
# ============================================================================

# Metal and via layers by their GDS number in the kit's stream map; every
# other layer is a base layer.
METAL_NAMES = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")


def metal_layers(map_path):
    numbers = {}
    with open(map_path) as stream_map:
        for line in stream_map:
            fields = line.split()
            if len(fields) == 4 and not line.startswith("#") and fields[0] in METAL_NAMES:
                numbers[int(fields[2])] = fields[0]
    missing = set(METAL_NAMES) - set(numbers.values())
    if missing:
        raise ValueError(f"{map_path}: no GDS number for {', '.join(sorted(missing))}")
    return numbers


def layer_names(properties_path):
    names = {}
    if not properties_path:
        return names
    with open(properties_path) as properties:
        text = properties.read()
    for name, layer, datatype in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)", text):
        names[(int(layer), int(datatype))] = name
    return names


# ============================================================================
# XOR
# ============================================================================

def differences(xor_path):
    layout = db.Layout()
    layout.read(xor_path)
    result = {}
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{xor_path}: {len(tops)} top cells")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(tops[0].begin_shapes_rec(index))
        if not region.is_empty():
            result[(info.layer, info.datatype)] = (region.count(), region.area() * layout.dbu ** 2)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--xor", required=True, help="output layout of the differences")
    parser.add_argument("--map", required=True, help="the kit's stream map")
    parser.add_argument("--properties", help="the kit's layer properties, for names")
    parser.add_argument("--held", default="", help="metal or via layers that must not differ")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    metals = metal_layers(arguments.map)
    names = layer_names(arguments.properties)
    held = [name for name in arguments.held.split(",") if name]
    unknown = [name for name in held if name not in METAL_NAMES]
    if unknown:
        sys.exit(f"mask_list: unknown held layers {', '.join(unknown)}")

    # Missing layers count as empty, so that a layer drawn in one release
    # only is reported whole.
    for path in (arguments.old, arguments.new):
        if not os.path.isfile(path):
            sys.exit(f"mask_list: {path} is missing")
    if os.path.exists(arguments.xor):
        os.remove(arguments.xor)
    command = ["strmxor", "-u", "-l", "-n", str(arguments.threads), arguments.old, arguments.new, arguments.xor]
    run = subprocess.run(command, capture_output=True, text=True)
    if run.returncode not in (0, 1):
        sys.exit(f"mask_list: the XOR stopped with status {run.returncode}:\n{run.stdout}{run.stderr}")
    if run.returncode == 1 and not os.path.isfile(arguments.xor):
        sys.exit("mask_list: the XOR found differences but wrote no layout of them")
    found = differences(arguments.xor) if os.path.isfile(arguments.xor) else {}
    if run.returncode == 1 and not found:
        sys.exit("mask_list: the XOR reported differences, but its layout holds none")

    # Table
    lines = [f"Mask list: {arguments.new} against {arguments.old}", ""]
    lines.append(f"{'Layer':<22} {'GDS':>7}  {'Kind':<5} {'Shapes':>9} {'Area um2':>12}")
    failed = []
    for (layer, datatype), (count, area) in sorted(found.items()):
        metal = metals.get(layer)
        name = names.get((layer, datatype), metal or "?")
        kind = "metal" if metal else "base"
        lines.append(f"{name:<22} {layer:>3}/{datatype:<3}  {kind:<5} {count:>9} {area:>12.3f}")
        if not metal:
            failed.append(f"base layer {name} ({layer}/{datatype})")
        elif metal in held:
            failed.append(f"held layer {metal} ({layer}/{datatype})")
    changed = sorted({metals[layer] for layer, _ in found if layer in metals}, key=METAL_NAMES.index)
    lines.append("")
    lines.append(f"changed metal and via layers: {', '.join(changed) if changed else 'none'}")
    if failed:
        lines.append(f"FAIL: {len(failed)} layers differ that must not: {'; '.join(failed)}")
    else:
        lines.append("PASS: no base layer and no held layer differs")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
