#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# control_model_check.py
# Compare generated coefficient banks with the reference model
# ----------------------------------------------------------------------------

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import kinross_model  # noqa: E402

LANES = 16
GROUPS = LANES // 4
WESTERN = (GROUPS + 1) // 2
FIELD_MASK = (1 << 18) - 1
CYCLE_LIMIT = 16384


def read_dump(path):
    cases = []
    lines = pathlib.Path(path).read_text().split("\n")
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        if words[0] != "case":
            raise ValueError(f"unexpected line {index}: {lines[index - 1]}")
        period, duty, length = (int(word) for word in words[1:4])
        if words[4] == "refused":
            cases.append((period, duty, length, None, None))
            continue
        cycles = int(words[5])
        banks = []
        for _ in range(256):
            low, high = lines[index].split()
            banks.append((int(low, 16), int(high, 16)))
            index += 1
        cases.append((period, duty, length, cycles, banks))
    return cases


def check_case(period, duty, length, cycles, banks):
    stream = kinross_model.generate_coefficients(period, duty, length)
    name = f"P={period} U={duty} L2={length}"
    if stream is None or banks is None:
        if (stream is None) != (banks is None):
            return [f"{name}: model refused {stream is None}, design refused {banks is None}"]
        return []

    problems = []
    if cycles > CYCLE_LIMIT:
        problems.append(f"{name}: {cycles} cycles")
    low_words, high_words = kinross_model.bank_words(stream, length, LANES)
    for step in range(min(len(low_words), 256)):
        for group in range(GROUPS):
            if not 0 <= step - 2 * group < length:
                continue
            east = group >= WESTERN
            field = group - WESTERN if east else group
            expected = ((high_words if east else low_words)[step] >> (18 * field)) & FIELD_MASK
            actual = (banks[step][east] >> (18 * field)) & FIELD_MASK
            if actual != expected:
                problems.append(f"{name}: step {step} group {group} holds {actual:05x}, model {expected:05x}")
    return problems


def main(arguments):
    if len(arguments) != 2:
        print("usage: control_model_check.py DUMP")
        return 2
    cases = read_dump(arguments[1])
    if not cases:
        print("control model check FAIL: no cases in the dump")
        return 1

    problems = []
    longest = max((case[3] or 0) for case in cases)
    for case in cases:
        problems += check_case(*case)
    for problem in problems[:20]:
        print("ERROR", problem)
    accepted = sum(1 for case in cases if case[4] is not None)
    print(f"{len(cases)} generator runs, {accepted} accepted, longest {longest} cycles")
    if problems:
        print(f"control model check FAIL with {len(problems)} errors")
        return 1
    print("control model check PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
