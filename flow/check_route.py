#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_route.py
# Router violations and routed slack against the pending list
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def read_pending(path):
    keys = []
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(keys, wanted):
    pattern_of = lambda key: re.compile("^" + re.escape(key).replace(r"\*", ".*") + "$")
    return any(pattern_of(key).match(wanted) for key in keys)


def read_slack(path):
    rows = []
    with open(path) as report:
        lines = [line.split() for line in report if line.strip()]
    if not lines or lines[0][:3] != ["Corner", "Check", "WNS"]:
        raise ValueError(f"{path}: no slack table")
    for fields in lines[1:]:
        if len(fields) != 5:
            raise ValueError(f"{path}: unreadable line '{' '.join(fields)}'")
        corner, check, wns, tns, ends = fields
        rows.append((corner, check, float(wns), float(tns), int(ends)))
    if not rows:
        raise ValueError(f"{path}: empty slack table")
    return rows


def read_violations(path):
    count = 0
    with open(path) as report:
        for line in report:
            if "violation type" in line:
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slack", required=True)
    parser.add_argument("--drc", required=True, nargs="+")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--design", default="kinross")
    arguments = parser.parse_args()

    keys = read_pending(arguments.pending)
    failures = 0

    for report in arguments.drc:
        violations = read_violations(report)
        if violations and not listed(keys, f"{arguments.design}:routing"):
            print(f"FAIL router: {violations} violations left in {report}")
            failures += 1
        else:
            print(f"PASS router: {violations} violations in {report}")

    for corner, check, wns, tns, ends in read_slack(arguments.slack):
        item = f"{arguments.design}:slack"
        if wns < 0 and not listed(keys, item):
            print(f"FAIL slack {corner} {check}: WNS {wns:.3f} ns, TNS {tns:.3f} ns, {ends} endpoints")
            failures += 1
        else:
            print(f"PASS slack {corner} {check}: WNS {wns:.3f} ns")

    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL check_route: {error}")
        sys.exit(1)
