#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check.py
# Compares the measured pass start, drop and swap cycles with the rules of
# the specification's section 4 and the interface specification's section 4
# ----------------------------------------------------------------------------
# usage: check.py LOG...   (logs of tests/lane_timing/run.sh)
#
# Rules, for LANES = 4G and y as each line defines it:
#   START: offset 37 if L2 <= 2GR - 8, else 37 to 37 + LATE[LANES]
#   DROP:  offset 2 L2 + 4R(G - 1) - 2G + 109, one more at LANES = 20 and
#          L2 = 8; with L2 > 2GR - 8 up to LATE[LANES] more
#   SWAP:  a write performed at the edge that ends cycle t - 1 or earlier
#          keeps the active bank; at the edge that ends cycle t or later it
#          comes after the swap, which changes ACTIVE_BANK at the edge that
#          ends cycle t
# Every line must parse, and every LANES value must have START, DROP and SWAP
# lines; otherwise the check fails.

import collections
import sys

LATE = {4: 0, 8: 4, 12: 4, 16: 8, 20: 9}


def drop_base(g, r, l2):
    return 2 * l2 + 4 * r * (g - 1) - 2 * g + 109 + (1 if (g == 5 and l2 == 8) else 0)


def main(paths):
    errors = []
    starts = collections.defaultdict(list)
    drops = collections.defaultdict(list)
    swaps = collections.defaultdict(list)
    for path in paths:
        with open(path) as log:
            for number, line in enumerate(log, 1):
                words = line.split()
                if not words or words[0] not in ("START", "DROP", "SWAP"):
                    continue
                try:
                    values = [int(word) for word in words[1:]]
                except ValueError:
                    errors.append(f"{path}:{number}: unparsed line: {line.strip()}")
                    continue
                expected = {"START": 5, "DROP": 6, "SWAP": 6}[words[0]]
                if len(values) != expected:
                    errors.append(f"{path}:{number}: unparsed line: {line.strip()}")
                    continue
                {"START": starts, "DROP": drops, "SWAP": swaps}[words[0]][4 * values[0]].append(values[1:])

    for lanes in sorted(LATE):
        g = lanes // 4
        late = LATE[lanes]
        if not starts[lanes]:
            errors.append(f"LANES = {lanes}: no pass start measured")
        if not drops[lanes]:
            errors.append(f"LANES = {lanes}: no drop measured")
        if not swaps[lanes]:
            errors.append(f"LANES = {lanes}: no swap measured")
        seen = collections.Counter()
        for r, l2, number, offset in starts[lanes]:
            long = l2 > 2 * g * r - 8
            low, high = 37, 37 + (late if long else 0)
            seen[("start", long, offset)] += 1
            if not low <= offset <= high:
                errors.append(f"LANES = {lanes}, R = {r}, L2 = {l2}, pass {number}: "
                              f"starts at y + {offset}, rule y + {low} to y + {high}")
        for r, l2, j_last, phase, offset in drops[lanes]:
            long = l2 > 2 * g * r - 8
            base = drop_base(g, r, l2)
            seen[("drop", long, offset - base)] += 1
            if not base <= offset <= base + (late if long else 0):
                errors.append(f"LANES = {lanes}, R = {r}, L2 = {l2}, j_last {j_last}: "
                              f"drop at y + {offset}, rule y + {base} plus 0 to {late if long else 0}")
        for r, l2, write, swapped, edge in swaps[lanes]:
            seen[("swap", write >= 0, swapped)] += 1
            if swapped != (1 if write >= 0 else 0) or (swapped and edge != 0):
                errors.append(f"LANES = {lanes}, R = {r}, L2 = {l2}: write at t {write:+d}, "
                              f"swapped {swapped}, bank changed at t {edge:+d}")

        def spread(kind, long):
            values = sorted(key[2] for key in seen if key[0] == kind and key[1] == long)
            return f"{values[0]} to {values[-1]}" if values else "none"

        count = lambda kind: sum(n for key, n in seen.items() if key[0] == kind)
        print(f"LANES = {lanes}: {count('start')} pass starts at y + [{spread('start', False)}] "
              f"(L2 <= 2GR - 8) and y + [{spread('start', True)}] (longer L2); "
              f"{count('drop')} drops at rule + [{spread('drop', False)}] and + [{spread('drop', True)}]; "
              f"{count('swap')} swap trials, "
              f"{seen[('swap', False, 0)]} earlier writes kept the bank, "
              f"{seen[('swap', True, 1)]} later ones came after the swap")

    for error in errors[:50]:
        print(error)
    if errors:
        print(f"LANE_TIMING CHECK FAIL: {len(errors)} errors")
        return 1
    print("LANE_TIMING CHECK PASS")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print("usage: check.py LOG...", file=sys.stderr)
        sys.exit(2)
    sys.exit(main(sys.argv[1:]))
