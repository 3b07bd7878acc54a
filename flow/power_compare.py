#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_compare.py
# Power of two layouts side by side, and the saving of each power measure
# ----------------------------------------------------------------------------

# Reads the JSON tables that power_table.py writes for a layout before and
# after a change and for the layout after the change built without the
# flow's power steps, and writes reStructuredText tables: power
# by unit, by cell class and by part, before and after, and the cells of
# each measure with their power before and after.

import argparse
import json
import re
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from unit_sizes import SizeError, rst_table


class CompareError(SizeError):
    pass


# ============================================================================
# Measures
# ============================================================================

# The RTL measures are named by the cells that they change: register groups
# of power_table.py (by pattern), cell classes and parts of the CIC or lane
# blocks, and read from the layout before the change and from the layout
# after it built without the flow's power steps. A cell counts in one
# measure at most, which the script checks. The clock tree below the new
# gates serves the CIC slices and the groups alike, so it has a row of its
# own, and the flow's steps (leaf sizes and power recovery) are the
# difference between the two layouts after the change.
RTL_MEASURES = [
    ("CIC width follows the ratio",
     {"groups": [r"front\.decimator\[\*\]\.cic\."],
      "classes": ["combinational, front end: CIC decimators (four)"]}),
    ("accumulator operand isolation",
     {"groups": [r"filter\.group_block\[\*\]\.lanes\.lane_block\[\*\]\.lane\.accumulator_block\["],
      "lanes": ["accumulator adders"]}),
    ("clock gates on rarely loading groups",
     {"groups": [r"filter\.group_block\[\*\]\.lanes\.lane_block\[\*\]\.lane\.fir[12]_result\[",
                 r"filter\.buffer\.entries\[", r"back\.pacer\.entr",
                 r"back\.points\.(queue_|slot_block)"],
      "classes": ["clock gates"]}),
]
TREE = ("clock tree below the root and the new gates", {"classes": ["clock tree buffers and inverters"]})
FLOW_MEASURE = "leaf sizes and power recovery"


def load(path):
    try:
        with open(path) as handle:
            table = json.load(handle)
    except (OSError, ValueError) as error:
        raise CompareError(f"{path}: {error}")
    for key in ("total_mw", "units", "classes", "register_groups", "cic", "lanes", "checks"):
        if key not in table:
            raise CompareError(f"{path}: no '{key}' in the power table")
    for name, value in table["checks"].items():
        if abs(value - table["total_mw"]) > 1e-3:
            raise CompareError(f"{path}: {name} add to {value} mW, not {table['total_mw']} mW")
    return table


def by_key(rows, key):
    return {row[key]: row["total_mw"] for row in rows}


def measure_power(table, selection):
    """Power (mW) of a measure's cells in one table, and the names counted."""
    total = 0.0
    names = []
    for pattern in selection.get("groups", []):
        found = [row for row in table["register_groups"] if re.match(pattern, row["group"])]
        total += sum(row["total_mw"] for row in found)
        names += ["group " + row["group"] for row in found]
    classes = by_key(table["classes"], "label")
    for label in selection.get("classes", []):
        if label not in classes:
            raise CompareError(f"no class '{label}' in the power table of {table['sources']['power']}")
        total += classes[label]
        names.append("class " + label)
    lanes = by_key(table["lanes"], "part")
    for part in selection.get("lanes", []):
        if part not in lanes:
            raise CompareError(f"no lane part '{part}' in the power table of {table['sources']['power']}")
        total += lanes[part]
        names.append("lane part " + part)
    return total, names


def side_by_side(title, before, after, extra=None):
    keys = list(dict.fromkeys(list(before) + list(after)))
    rows = []
    for key in keys:
        row = [key, f"{before.get(key, 0.0):.3f}", f"{after.get(key, 0.0):.3f}",
               f"{after.get(key, 0.0) - before.get(key, 0.0):+.3f}"]
        if extra is not None:
            row.insert(3, f"{extra.get(key, 0.0):.3f}")
        if any(abs(float(value)) >= 0.0005 for value in row[1:]):
            rows.append(row)
    header = [title, "Before (mW)", "After (mW)", "Change (mW)"]
    if extra is not None:
        header.insert(3, "After, no flow steps (mW)")
    return rst_table(header, rows, "l" + "r" * (len(header) - 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="power_table.py JSON of the layout before")
    parser.add_argument("--after", required=True, help="power_table.py JSON of the layout after")
    parser.add_argument("--plain", required=True,
                        help="power_table.py JSON of the layout after, without the flow's power steps")
    parser.add_argument("--estimates", required=True,
                        help="estimate (mW) of each measure in order, comma separated")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    before = load(args.before)
    after = load(args.after)
    plain = load(args.plain)
    estimates = [float(value) for value in args.estimates.split(",")]
    if len(estimates) != len(RTL_MEASURES) + 1:
        raise CompareError(f"{len(estimates)} estimates for {len(RTL_MEASURES) + 1} measures")

    lines = [f".. Generated by flow/power_compare.py from {args.before}, {args.after}"
             + f" and {args.plain}.", ""]
    lines.append(f"Before: {before['total_mw']:.3f} mW ({before['sources']['power']}). "
                 f"After: {after['total_mw']:.3f} mW ({after['sources']['power']}).")
    lines.append(f"After, without the flow's power steps: {plain['total_mw']:.3f} mW "
                 f"({plain['sources']['power']}).")
    lines.append("")

    extra = lambda key, name: by_key(plain[key], name)
    lines += side_by_side("Unit", by_key(before["units"], "unit"), by_key(after["units"], "unit"),
                          extra("units", "unit"))
    lines.append("")
    lines += side_by_side("Class", by_key(before["classes"], "label"), by_key(after["classes"], "label"),
                          extra("classes", "label"))
    lines.append("")
    lines += side_by_side("CIC part", by_key(before["cic"], "part"), by_key(after["cic"], "part"),
                          extra("cic", "part"))
    lines.append("")
    lines += side_by_side("Lane part", by_key(before["lanes"], "part"), by_key(after["lanes"], "part"),
                          extra("lanes", "part"))
    lines.append("")

    # Measures, with their cells disjoint
    rows = []
    counted = {}
    listed_before = listed_plain = 0.0
    for (name, selection), estimate in zip(RTL_MEASURES + [TREE], estimates[:len(RTL_MEASURES)] + [None]):
        power_before, names_before = measure_power(before, selection)
        power_plain, names_plain = measure_power(plain, selection)
        for item in names_before + names_plain:
            if counted.setdefault(item, name) != name:
                raise CompareError(f"{item} counts in both '{counted[item]}' and '{name}'")
        if not names_before or not names_plain:
            raise CompareError(f"'{name}' matches no cells before or after")
        listed_before += power_before
        listed_plain += power_plain
        rows.append([name, "" if estimate is None else f"{estimate:.1f}", f"{power_before:.3f}",
                     f"{power_plain:.3f}", f"{power_before - power_plain:.3f}"])
    rest_before = before["total_mw"] - listed_before
    rest_plain = plain["total_mw"] - listed_plain
    rows.append(["everything else", "", f"{rest_before:.3f}", f"{rest_plain:.3f}",
                 f"{rest_before - rest_plain:.3f}"])
    rows.append([FLOW_MEASURE, f"{estimates[-1]:.1f}", f"{plain['total_mw']:.3f}", f"{after['total_mw']:.3f}",
                 f"{plain['total_mw'] - after['total_mw']:.3f}"])
    rows.append(["total", f"{sum(estimates):.1f}", f"{before['total_mw']:.3f}", f"{after['total_mw']:.3f}",
                 f"{before['total_mw'] - after['total_mw']:.3f}"])
    lines.append("Each RTL measure's cells are read before the change and after it, in the layout")
    lines.append("without the flow's power steps; those steps are the difference between the two")
    lines.append("layouts after the change.")
    lines.append("")
    lines += rst_table(["Measure", "Estimate (mW)", "Before (mW)", "After (mW)", "Saving (mW)"], rows, "lrrrr")
    lines.append("")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"power_compare: {before['total_mw']:.3f} mW before, {after['total_mw']:.3f} mW after, "
          f"written to {args.output}")


if __name__ == "__main__":
    try:
        main()
    except SizeError as error:
        print(f"power_compare: {error}", file=sys.stderr)
        sys.exit(1)
