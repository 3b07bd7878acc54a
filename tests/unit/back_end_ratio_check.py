#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# back_end_ratio_check.py
# Ratio unit cases against the reference model
# ----------------------------------------------------------------------------

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import kinross_model  # noqa: E402


def main(arguments):
    cases = pathlib.Path(arguments[1]).read_text().split("\n")
    checked = 0
    failures = 0
    for line in cases:
        if not line.strip():
            continue
        fields = line.split()
        a_real, a_imag, b_real, b_imag = (int(value) for value in fields[:4])
        real_bits, imag_bits = (int(value, 16) for value in fields[4:6])
        expected = kinross_model.ratio((a_real, a_imag), (b_real, b_imag))
        if expected != (real_bits, imag_bits):
            failures += 1
            print(f"mismatch: a = ({a_real}, {a_imag}), b = ({b_real}, {b_imag}): "
                  f"bench {real_bits:08x} {imag_bits:08x}, model {expected[0]:08x} {expected[1]:08x}")
        checked += 1
    if checked == 0:
        print("back_end ratio check: no cases")
        return 1
    print(f"back_end ratio check: {checked} cases, {failures} mismatches")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
