#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# endpoint_trace.py
# Moved endpoints checked against coupled net changes
# ----------------------------------------------------------------------------

import argparse
import csv
import os
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
PARTS = ("launch", "data", "capture")
SLACK_TOLERANCE = 0.0001


class TraceError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_moved(path):
    moves = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or fields[1] not in ("setup", "hold"):
                raise TraceError(f"{path}:{number}: expected endpoint, side, old and new slack")
            try:
                old, new = float(fields[2]), float(fields[3])
            except ValueError:
                raise TraceError(f"{path}:{number}: slack is not a number") from None
            moves.append((fields[0], fields[1], old, new))
    if not moves:
        raise TraceError(f"{path}: no endpoints")
    if len({move[:2] for move in moves}) != len(moves):
        raise TraceError(f"{path}: an endpoint and side given twice")
    return moves


def read_changed(path):
    header = ["net", "before_fF", "after_fF", "delta_fF", "verdict", "grounded",
              "coupling_before_fF", "coupling_after_fF", "touched_neighbours"]
    changed = {}
    with open(path) as table:
        reader = csv.reader(table, delimiter="\t")
        if next(reader, None) != header:
            raise TraceError(f"{path}: not a table of changed nets")
        for number, row in enumerate(reader, 2):
            if len(row) != len(header) or row[4] not in ("touched", "coupled", "unexplained"):
                raise TraceError(f"{path}:{number}: unparsed row")
            changed[row[0]] = {"delta": float(row[3]), "verdict": row[4], "neighbours": row[8]}
    return changed


def read_paths(path, moves):
    header = ["endpoint", "side", "slack", "startpoint", "launch_nets", "data_nets", "capture_nets", "side_inputs"]
    paths = {}
    with open(path) as table:
        reader = csv.reader(table, delimiter="\t", quoting=csv.QUOTE_NONE)
        if next(reader, None) != header:
            raise TraceError(f"{path}: not a path table")
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise TraceError(f"{path}:{number}: unparsed row")
            endpoint, side, slack, start = row[:4]
            if slack in ("missing", "none"):
                raise TraceError(f"{path}:{number}: {endpoint} {side}: "
                                 + ("no such pin" if slack == "missing" else "no timed path"))
            nets = {part: [] if text == "-" else text.split(" ") for part, text in zip(PARTS, row[4:7])}
            inputs = [] if row[7] == "-" else [entry.rsplit("=", 1) for entry in row[7].split(" ")]
            if any(len(entry) != 2 for entry in inputs):
                raise TraceError(f"{path}:{number}: unparsed side inputs")
            paths[(endpoint, side)] = {"slack": float(slack), "start": start, "nets": nets, "inputs": inputs}
    absent = [move for move in moves if move[:2] not in paths]
    if absent:
        raise TraceError(f"{path}: {len(absent)} endpoints not traced, first {absent[0][0]} {absent[0][1]}")
    return paths


# ============================================================================
# Path tracing in the layout tool
# ============================================================================

def trace_release(arguments, release, layout, moves, mode, corner):
    work = arguments.work
    listing = os.path.join(work, "endpoints.txt")
    with open(listing, "w") as output:
        for endpoint, side, _, _ in moves:
            output.write(f"{endpoint} {side}\n")
    output_path = os.path.join(work, f"paths_{release}.tsv")
    if arguments.reuse and os.path.exists(output_path):
        return output_path, 0.0
    if not arguments.tool:
        raise TraceError("no layout tool command (give --tool or set LAYOUT_TOOL)")
    if os.path.exists(output_path):
        os.remove(output_path)
    environment = dict(os.environ,
                       SIGNOFF_MODE=mode,
                       TRACE_CORNER=corner,
                       TRACE_LAYOUT=layout,
                       TRACE_ENDPOINTS=listing,
                       TRACE_OUTPUT=output_path,
                       PLATFORM_DIR=arguments.platform,
                       MACRO_NAMES=" ".join(arguments.macros),
                       MACRO_LIB_DIR=arguments.macro_libs,
                       SDC_FILE=arguments.sdc)
    command = shlex.split(arguments.tool) + ["-no_init", "-no_splash", "-exit", "-threads",
                                             str(arguments.threads), os.path.join(HERE, "endpoint_trace.tcl")]
    log_path = os.path.join(work, f"trace_{release}.log")
    started = time.monotonic()
    with open(log_path, "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.monotonic() - started
    if result.returncode != 0:
        raise TraceError(f"the layout tool ended with {result.returncode}, see {log_path}")
    with open(log_path) as log:
        errors = [line.strip() for line in log if line.startswith("[ERROR") or line.startswith("Error")]
    if errors:
        raise TraceError(f"{log_path}: {errors[0]}")
    if not os.path.exists(output_path):
        raise TraceError(f"the layout tool wrote no {output_path}")
    return output_path, elapsed


# ============================================================================
# Verdicts
# ============================================================================

def judge(moves, releases, changed):
    results = []
    for endpoint, side, old, new in moves:
        expected = {releases[0][0]: old, releases[1][0]: new}
        causes = []
        side_causes = []
        touched_on_path = []
        nets_by_release = {}
        for release, paths in releases:
            path = paths[(endpoint, side)]
            if abs(path["slack"] - expected[release]) > SLACK_TOLERANCE:
                raise TraceError(f"{endpoint} {side}: traced slack {path['slack']:.6f} in {release} "
                                 f"is not the table's {expected[release]:.6f}")
            nets_by_release[release] = path["nets"]
            for part in PARTS:
                for net in path["nets"][part]:
                    entry = changed.get(net)
                    if entry is None:
                        continue
                    if entry["verdict"] == "coupled":
                        causes.append((part, net, entry["delta"], entry["neighbours"]))
                    elif entry["verdict"] == "touched":
                        touched_on_path.append((part, net))
            for pin, net in path["inputs"]:
                entry = changed.get(net)
                if entry is not None and entry["verdict"] == "coupled" and (pin, net) not in [cause[:2] for cause in side_causes]:
                    side_causes.append((pin, net, entry["delta"]))
        unique = []
        for cause in causes:
            if cause[:2] not in [known[:2] for known in unique]:
                unique.append(cause)
        results.append({
            "endpoint": endpoint, "side": side, "old": old, "new": new,
            "verdict": "explained" if unique else ("slew" if side_causes else "unexplained"),
            "causes": sorted(unique, key=lambda cause: -abs(cause[2])),
            "touched": sorted(set(touched_on_path)),
            "side_inputs": sorted(side_causes, key=lambda cause: -abs(cause[2])),
            "nets": nets_by_release,
        })
    return results


def write_results(path, results):
    with open(path, "w") as table:
        table.write("endpoint\tside\told\tnew\tdelta_ps\tverdict\tcoupled_nets_on_path\ttouched_nets_on_path\t"
                    "coupled_side_inputs\n")
        for result in results:
            causes = " ".join(f"{part}:{net}({delta:+.2f}fF)" for part, net, delta, _ in result["causes"]) or "-"
            touched = " ".join(f"{part}:{net}" for part, net in result["touched"]) or "-"
            inputs = " ".join(f"{pin}:{net}({delta:+.2f}fF)" for pin, net, delta in result["side_inputs"]) or "-"
            table.write(f"{result['endpoint']}\t{result['side']}\t{result['old']:.6f}\t{result['new']:.6f}\t"
                        f"{(result['new'] - result['old']) * 1000:+.1f}\t{result['verdict']}\t{causes}\t{touched}\t"
                        f"{inputs}\n")


def summary(case, results, releases):
    explained = [result for result in results if result["verdict"] == "explained"]
    slew = [result for result in results if result["verdict"] == "slew"]
    unexplained = [result for result in results if result["verdict"] == "unexplained"]
    endpoints = len({result["endpoint"] for result in results})
    lines = [f"{case}: moved {len(results)} ({endpoints} endpoints), explained {len(explained)} by a coupled net "
             f"on the path, {len(slew)} by the slew of a coupled net on a side input of a path cell, "
             f"unexplained {len(unexplained)}"]
    by_part = {part: sum(any(cause[0] == part for cause in result["causes"]) for result in explained)
               for part in PARTS}
    lines.append("  explained through a coupled net on the " + ", ".join(f"{part} path {count}"
                                                                     for part, count in by_part.items()))
    counts = {}
    for result in explained:
        net = result["causes"][0][1]
        counts[net] = counts.get(net, 0) + 1
    lines.append("  largest coupled net on the path, by endpoints:")
    for net, count in sorted(counts.items(), key=lambda item: -item[1])[:8]:
        lines.append(f"    {count:4d}  {net}")
    # The timer carries the worst slew over a cell's inputs to its output,
    # so a coupled net on an input that the path does not take still moves it.
    for result in slew:
        lines.append(f"  slew {result['side']} {result['old']:.3f} -> {result['new']:.3f} ns  {result['endpoint']}")
        for pin, net, delta in result["side_inputs"]:
            lines.append(f"    coupled net on a side input: {pin} {net} ({delta:+.2f} fF)")
    for result in unexplained:
        lines.append(f"  unexplained {result['side']} {result['old']:.3f} -> {result['new']:.3f} ns  "
                     f"{result['endpoint']}")
        for release, _ in releases:
            for part in PARTS:
                lines.append(f"    {release} {part:<7} {' '.join(result['nets'][release][part]) or '-'}")
        if result["touched"]:
            lines.append("    touched nets on the path: " + " ".join(net for _, net in result["touched"]))
        for pin, net, delta in result["side_inputs"]:
            lines.append(f"    coupled net on a side input: {pin} {net} ({delta:+.2f} fF)")
    return lines, len(unexplained)


def main():
    parser = argparse.ArgumentParser(description="Whether coupled net changes explain moved endpoints")
    parser.add_argument("--case", required=True, help="MODE_CORNER, for example func_slow")
    parser.add_argument("--moved", required=True, help="endpoint, side, old and new slack per line")
    parser.add_argument("--changed", required=True, help="table of changed nets at the same corner")
    parser.add_argument("--release", nargs=2, action="append", required=True, metavar=("NAME", "LAYOUT"),
                        help="release name and layout path without .def, before then after")
    parser.add_argument("--work", required=True, help="folder for the lists, paths and logs")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macro-libs", required=True)
    parser.add_argument("--macros", nargs="+",
                        default=["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"])
    parser.add_argument("--tool", default=os.environ.get("LAYOUT_TOOL"), help="layout tool command")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="keep path tables of an earlier run")
    arguments = parser.parse_args()

    if len(arguments.release) != 2:
        raise TraceError("give exactly two releases")
    mode, _, corner = arguments.case.partition("_")
    if mode not in ("func", "shift") or corner not in ("slow", "typ", "fast"):
        raise TraceError(f"unknown case {arguments.case}")
    os.makedirs(arguments.work, exist_ok=True)
    moves = read_moved(arguments.moved)
    changed = read_changed(arguments.changed)

    releases = []
    for release, layout in arguments.release:
        for suffix in (".def", f"_{corner}.spef"):
            if not os.path.exists(layout + suffix):
                raise TraceError(f"no {layout + suffix}")
        path, elapsed = trace_release(arguments, release, layout, moves, mode, corner)
        print(f"endpoint_trace: {arguments.case} {release} traced in {elapsed:.0f} s")
        releases.append((release, read_paths(path, moves)))

    results = judge(moves, releases, changed)
    write_results(os.path.join(arguments.work, "verdicts.tsv"), results)
    lines, unexplained = summary(arguments.case, results, releases)
    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.work, "report.txt"), "w") as report:
        report.write(text)
    print(text, end="")
    if unexplained:
        print(f"endpoint_trace: FAIL {arguments.case} {unexplained} moved endpoints without a coupled net")
        return 1
    print(f"endpoint_trace: PASS {arguments.case} every moved endpoint has a coupled net on its path or on "
          f"a side input of a path cell")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, TraceError) as error:
        print(f"endpoint_trace: ERROR {error}", file=sys.stderr)
        sys.exit(2)
