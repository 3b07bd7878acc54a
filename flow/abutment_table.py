#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abutment_table.py
# Flat slack of two instances against the models
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

MODEL_GROUPS = ["lower_to_upper", "upper_to_lower", "top_inputs", "top_outputs"]
FLAT_GROUPS = ["lower_to_upper", "upper_to_lower", "lower_inside", "upper_inside",
               "top_inputs", "top_outputs"]
CHECKS = ["setup", "hold"]

MODEL_HEADER = ["corner", "group", "check", "slack_ns", "paths"]
FLAT_HEADER = ["mode", "corner", "group", "check", "slack_ns", "paths", "clock", "period_ns"]

# Models more optimistic than flat timing by more than this share of the
# period are flagged.
TOLERANCE = 0.03


class ReportError(Exception):
    pass


# ============================================================================
# Reports
# ============================================================================

def number(path, value):
    try:
        return float(value)
    except ValueError:
        raise ReportError(f"{path}: '{value}' is not a number") from None


def read_report(path, header, keys):
    """Rows of a summary report by their first `keys` fields."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[0] != header:
        raise ReportError(f"{path}: header is not '{' '.join(header)}'")
    rows = {}
    for line_number, fields in enumerate(lines[1:], start=2):
        if len(fields) != len(header):
            raise ReportError(f"{path}:{line_number}: {len(fields)} fields, not {len(header)}")
        key = tuple(fields[:keys])
        if key in rows:
            raise ReportError(f"{path}:{line_number}: {' '.join(key)} given twice")
        rows[key] = dict(zip(header, fields))
    return rows


def read_models(folder, corners):
    slack = {}
    for corner in corners:
        path = folder / f"{corner}.txt"
        rows = read_report(path, MODEL_HEADER, 3)
        for group in MODEL_GROUPS:
            for check in CHECKS:
                row = rows.get((corner, group, check))
                if row is None:
                    raise ReportError(f"{path}: no {group} {check}")
                slack[corner, group, check] = number(path, row["slack_ns"])
    return slack


def read_flat(folder, modes, corners):
    found = {}
    for mode in modes:
        for corner in corners:
            path = folder / f"{mode}_{corner}.txt"
            rows = read_report(path, FLAT_HEADER, 4)
            for group in FLAT_GROUPS:
                for check in CHECKS:
                    row = rows.get((mode, corner, group, check))
                    if row is None:
                        raise ReportError(f"{path}: no {group} {check}")
                    found[mode, corner, group, check] = {
                        "slack": number(path, row["slack_ns"]),
                        "clock": row["clock"],
                        "period": number(path, row["period_ns"]),
                    }
    return found


# ============================================================================
# Tables
# ============================================================================

def simple_table(header, rows, right):
    """An RST simple table, numeric columns aligned right."""
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.rjust(width) if index in right else cell.ljust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def comparison(models, flat, corners):
    header = ["Corner", "Group", "Check", "Models (ns)", "Flat (ns)", "Difference (ns)",
              "Limit (ns)", "Models"]
    rows = []
    flagged = []
    for corner in corners:
        for group in MODEL_GROUPS:
            for check in CHECKS:
                model = models[corner, group, check]
                result = flat["func", corner, group, check]
                difference = result["slack"] - model
                limit = TOLERANCE * result["period"]
                verdict = "optimistic" if -difference > limit else ""
                if verdict:
                    flagged.append(f"{corner} {group} {check}: models {model:.3f} ns, "
                                   f"flat {result['slack']:.3f} ns, over {limit:.3f} ns")
                rows.append([corner, group, check, f"{model:.3f}", f"{result['slack']:.3f}",
                             f"{difference:+.3f}", f"{limit:.3f}", verdict])
    return simple_table(header, rows, {3, 4, 5, 6}), flagged


def flat_results(flat, modes, corners):
    cases = [(mode, corner) for mode in modes for corner in corners]
    header = ["Group", "Check"] + [f"{mode} {corner}" for mode, corner in cases]
    rows = []
    for group in FLAT_GROUPS:
        for check in CHECKS:
            rows.append([group, check] + [f"{flat[mode, corner, group, check]['slack']:.3f}"
                                          for mode, corner in cases])
    return simple_table(header, rows, set(range(2, len(header))))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, type=pathlib.Path, help="folder of the model reports")
    parser.add_argument("--flat", required=True, type=pathlib.Path, help="folder of the flat reports")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()
    if "func" not in args.modes:
        parser.error("the models are compared in func mode, which --modes must name")

    try:
        models = read_models(args.models, args.corners)
        flat = read_flat(args.flat, args.modes, args.corners)
    except ReportError as error:
        print(f"abutment_table: {error}")
        return 1

    table, flagged = comparison(models, flat, args.corners)
    lines = [f".. Generated by flow/abutment_table.py from {args.models} and {args.flat}; do not edit",
             "",
             "The worst slack of each path group in func mode is listed below, on the",
             "models and flat from the routed netlists, with flat less models as the",
             f"difference. The limit is {TOLERANCE:.0%} of the period of the worst flat path's clock.",
             ""]
    lines += table
    lines += ["",
              "The flat slack of every group in both modes is listed below in ns.",
              ""]
    lines += flat_results(flat, args.modes, args.corners)
    args.output.write_text("\n".join(lines) + "\n")

    for row in flagged:
        print(f"abutment_table: models optimistic, {row}")
    print(f"abutment_table: {len(flagged)} groups with the models optimistic beyond the limit")
    return 1 if flagged else 0


if __name__ == "__main__":
    sys.exit(main())
