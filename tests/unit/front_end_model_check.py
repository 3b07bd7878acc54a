#!/usr/bin/env python3
# ==========================================================================
# front_end_model_check.py
# Compare a front-end testbench dump with the reference model
# ==========================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import kinross_model as model  # noqa: E402

GATE_LATENCY = 2


def read_scenarios(path):
    scenarios = []
    current = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[0] == "scenario":
            numbers = [int(value) for value in fields[-9:]]
            current = {"name": " ".join(fields[1:-9]), "ratio": numbers[0], "shift": numbers[1],
                       "windowed": numbers[2], "delay": numbers[3], "width": numbers[4],
                       "strobe_delay": numbers[5], "frequency": numbers[6],
                       "delay_change_at": numbers[7], "width_change_at": numbers[8],
                       "inputs": [], "restarts": [], "points": [], "outputs": []}
            scenarios.append(current)
        elif current is None:
            continue
        elif fields[0] == "in":
            current["inputs"].append([int(value) for value in fields[1:]])
        elif fields[0] == "restart":
            current["restarts"].append(int(fields[1]))
        elif fields[0] == "point":
            current["points"].append((int(fields[1]), int(fields[2])))
        elif fields[0] == "cic":
            current["outputs"].append((int(fields[1]), int(fields[2], 16)))
    return scenarios


def unpack(word):
    return tuple(model.signed(word >> (24 * channel), 24) for channel in range(4))


def check(scenario):
    inputs = scenario["inputs"]
    armed = [row for row in inputs if row[1]]
    if not armed:
        return "no armed cycles"
    start = armed[0][0]
    end = armed[-1][0] + 1
    if any(not row[1] for row in inputs if start <= row[0] < end):
        return "arm falls within the run"

    # The model takes every register as fixed for the run
    if scenario["windowed"] and (scenario["delay_change_at"] >= 0 or scenario["width_change_at"] >= 0):
        return "skipped, window settings change in the run"

    rows = [row for row in inputs if start <= row[0] < end]
    reference = [row[4] for row in rows]
    test = [row[5] for row in rows]
    delay = model.CAPTURE_DELAY + scenario["delay"]
    triggers = [row[0] - start for row in inputs if row[2] and row[0] - start + delay >= 0]
    strobes = [row[0] - start for row in inputs if row[3]]

    receiver = model.Receiver({"cic_ratio": scenario["ratio"], "cic_shift": scenario["shift"],
                               "windowed": scenario["windowed"], "gate_delay": scenario["delay"],
                               "gate_width": scenario["width"],
                               "strobe_delay": scenario["strobe_delay"],
                               "nco_frequency": scenario["frequency"]})
    result = receiver.run(reference, test, triggers, strobes)

    problems = []
    restarts = [cycle - start - GATE_LATENCY for cycle in scenario["restarts"]]
    if restarts != [result["restart_cycle"]]:
        problems.append(f"restart at {restarts}, model {result['restart_cycle']}")

    design = [unpack(word) for _, word in scenario["outputs"]]
    expected = result["x"]
    if design != expected[:len(design)]:
        first = next(index for index, (a, b) in enumerate(zip(design, expected)) if a != b)
        problems.append(f"x[{first}] is {design[first]}, model {expected[first]}")
    if len(design) < len(expected) - 40 // scenario["ratio"] - 1:
        problems.append(f"{len(design)} outputs, model {len(expected)}")

    restart = result["restart_cycle"]
    stamps = [strobe + model.CAPTURE_DELAY + scenario["strobe_delay"] for strobe in strobes]
    blocks = [(stamp - restart) // scenario["ratio"] % (1 << 18)
              for stamp in stamps if restart is not None and restart <= stamp < len(rows) - 1]
    if [block for _, block in scenario["points"]] != blocks:
        problems.append(f"strobe blocks {scenario['points']}, model {blocks}")

    if problems:
        return "FAIL: " + "; ".join(problems)
    return f"{len(design)} outputs match"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: front_end_model_check.py DUMP")
    scenarios = read_scenarios(sys.argv[1])
    if not scenarios:
        sys.exit("front_end_model_check: no scenarios in the dump")
    failures = 0
    compared = 0
    for scenario in scenarios:
        verdict = check(scenario)
        print(f"front_end_model_check: {scenario['name']:<18} {verdict}")
        failures += verdict.startswith("FAIL")
        compared += verdict.endswith("match")
    if failures or not compared:
        sys.exit(f"front_end_model_check FAIL ({failures} scenarios differ, {compared} compared)")
    print(f"front_end_model_check PASS ({compared} scenarios)")


if __name__ == "__main__":
    main()
