#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# endpoint_compare.py
# Endpoint slacks of two releases side by side
# ----------------------------------------------------------------------------

import argparse
import csv
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as table:
        reader = csv.DictReader(table)
        if reader.fieldnames != ["endpoint", "setup", "hold"]:
            raise ValueError(f"{path}: not an endpoint slack table")
        for row in reader:
            slacks[row["endpoint"]] = tuple(float(row[key]) if row[key] not in ("INF", "") else None
                                            for key in ("setup", "hold"))
    if not slacks:
        raise ValueError(f"{path}: no endpoints")
    return slacks


def read_cone(path):
    with open(path) as listing:
        return {line.strip() for line in listing if line.strip()}


def worst(slacks, side):
    index = 0 if side == "setup" else 1
    found = [(values[index], name) for name, values in slacks.items() if values[index] is not None]
    return min(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", action="append", nargs=4, required=True,
                        metavar=("NAME", "BEFORE", "AFTER", "CONE"),
                        help="a mode and corner, the two slack tables and the touched cone")
    parser.add_argument("--limit", type=float, default=0.005, help="largest move (ns) outside the cone")
    parser.add_argument("--report", required=True)
    parser.add_argument("--moved", help="prefix of the lists of endpoints that moved outside the cone")
    arguments = parser.parse_args()

    lines = []
    moved_outside = 0
    for name, before_path, after_path, cone_path in arguments.case:
        before = read_slacks(before_path)
        after = read_slacks(after_path)
        cone = read_cone(cone_path)
        if set(before) - set(after):
            raise ValueError(f"{name}: {len(set(before) - set(after))} endpoints are missing after the change")
        lines.append(f"{name}")
        for side in ("setup", "hold"):
            slack_before, end_before = worst(before, side)
            slack_after, end_after = worst(after, side)
            lines.append(f"  worst {side:<5}  before {slack_before:8.3f} ns  {end_before}")
            lines.append(f"  {'':<11}  after  {slack_after:8.3f} ns  {end_after}")

        # Every endpoint outside the touched cone whose slack moved beyond
        # the limit, with the move
        moves = []
        for endpoint, values in after.items():
            old = before.get(endpoint)
            for index, side in enumerate(("setup", "hold")):
                if old is None or old[index] is None or values[index] is None:
                    continue
                delta = values[index] - old[index]
                if abs(delta) > arguments.limit:
                    moves.append((endpoint in cone, side, delta, endpoint, old[index], values[index]))
        inside = [move for move in moves if move[0]]
        outside = [move for move in moves if not move[0]]
        moved_outside += len(outside)
        lines.append(f"  moved beyond {arguments.limit * 1000:.0f} ps: {len(inside)} in the touched cone "
                     f"({len(cone)} endpoints), {len(outside)} outside it")
        for group in (inside, outside):
            for place, side, delta, endpoint, old, new in sorted(group, key=lambda move: -abs(move[2]))[:10]:
                lines.append(f"    {'cone' if place else 'outside':<7} {side:<5} {old:8.3f} -> {new:8.3f} ns "
                             f"({delta * 1000:+6.1f} ps)  {endpoint}")
        if outside:
            largest = max(abs(move[2]) for move in outside) * 1000
            smallest = min(move[4] + move[2] for move in outside if move[2] < 0) if any(move[2] < 0 for move in outside) else None
            lines.append(f"    outside: largest move {largest:.1f} ps"
                         + (f", least slack after a loss {smallest:.3f} ns" if smallest is not None else ""))
        if arguments.moved:
            with open(f"{arguments.moved}_{name}.txt", "w") as listing:
                for place, side, delta, endpoint, old, new in outside:
                    listing.write(f"{endpoint} {side} {old:.6f} {new:.6f}\n")
        lines.append("")

    lines.append(f"endpoint_compare: {moved_outside} endpoint moves beyond the limit outside the touched cones")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"endpoint_compare: {error}")
