#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_cic_flag_proof.py
# Proof of the CIC one-below flag without the shifter
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import subprocess
import sys

WIDTH = 84
SHIFT_BITS = 6
LEGAL_SHIFT_MAXIMUM = 60
ONE_BELOW_MINIMUM = -(1 << 23) - 1

ROOT = pathlib.Path(__file__).resolve().parents[2]
RTL = ROOT / "rtl" / "cic_decimator.sv"

# ============================================================================
# Modelled RTL lines
# ============================================================================

# The query below is written for exactly these lines. A change to any of them
# must come with a change to the query, so the proof stops here first.
RTL_LINES = [
    "localparam int WIDTH = 84;",
    "localparam logic signed [23:0] SAMPLE_MINIMUM = 24'sh800000;",
    "localparam logic signed [WIDTH-1:0] ONE_BELOW_MINIMUM = WIDTH'(SAMPLE_MINIMUM) - 1;",
    "input  logic [5:0]         cic_shift,",
    "assign below_mask = ~({WIDTH{1'b1}} << cic_shift);",
    "assign shifted = comb_result >>> cic_shift;",
    "assign one_below_pattern = ONE_BELOW_MINIMUM << cic_shift;",
    "assign one_below_reachable = cic_shift < 6'd60;",
    "scaled_one_below <= one_below_reachable && (comb_result & ~below_mask) == one_below_pattern;",
]

# ============================================================================
# Variants
# ============================================================================

# Each wrong variant must give a counterexample.
VARIANTS = {
    "rtl":         {"mask_offset": 0, "reachable_below": 60},
    "mask_low":    {"mask_offset": -1, "reachable_below": 60},
    "unbounded":   {"mask_offset": 0, "reachable_below": None},
    "bound_at_61": {"mask_offset": 0, "reachable_below": 61},
}


def constant(value):
    return f"(_ bv{value % (1 << WIDTH)} {WIDTH})"


def shift_amount(offset):
    amount = f"((_ zero_extend {WIDTH - SHIFT_BITS}) shift)"
    if offset == 0:
        return amount
    if offset > 0:
        return f"(bvadd {amount} (_ bv{offset} {WIDTH}))"
    return f"(bvsub {amount} (_ bv{-offset} {WIDTH}))"


def query(variant, shift_maximum):
    settings = VARIANTS[variant]
    ones = constant(-1)
    mask = f"(bvshl {ones} {shift_amount(settings['mask_offset'])})"
    pattern = f"(bvshl {constant(ONE_BELOW_MINIMUM)} {shift_amount(0)})"
    compare = f"(= (bvand comb_result {mask}) {pattern})"
    if settings["reachable_below"] is None:
        new_flag = compare
    else:
        limit = settings["reachable_below"]
        new_flag = f"(and (bvult shift (_ bv{limit} {SHIFT_BITS})) {compare})"
    old_flag = f"(= (bvashr comb_result {shift_amount(0)}) {constant(ONE_BELOW_MINIMUM)})"

    return "\n".join([
        "(set-logic QF_BV)",
        f"(declare-const comb_result (_ BitVec {WIDTH}))",
        f"(declare-const shift (_ BitVec {SHIFT_BITS}))",
        f"(define-fun old_flag () Bool {old_flag})",
        f"(define-fun new_flag () Bool {new_flag})",
        f"(assert (bvule shift (_ bv{shift_maximum} {SHIFT_BITS})))",
        "(assert (distinct old_flag new_flag))",
        "(check-sat)",
        "(get-value (shift comb_result old_flag new_flag))",
        "",
    ])


# ============================================================================
# Checks
# ============================================================================

def check_rtl(rtl):
    text = " ".join(rtl.read_text().split())
    missing = [line for line in RTL_LINES if " ".join(line.split()) not in text]
    for line in missing:
        print(f"path_cic_flag FAIL: the modelled line is not in the RTL: {line}")
    return not missing


def run_z3(smt_file):
    try:
        result = subprocess.run(["z3", "-smt2", str(smt_file)], capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"path_cic_flag FAIL: z3 did not run ({error})")
        return None, ""
    answer = result.stdout.strip().splitlines()
    verdict = answer[0] if answer else ""
    if verdict not in ("sat", "unsat"):
        print(f"path_cic_flag FAIL: z3 gave no verdict (exit {result.returncode})")
        print(result.stdout + result.stderr)
        return None, ""
    return verdict, "\n".join(answer[1:])


def describe(model):
    values = dict(re.findall(r"\((\w+) (#b[01]+|#x[0-9a-f]+|true|false)\)", model))
    if "shift" not in values or "comb_result" not in values:
        return model
    shift = int(values["shift"][2:], 2 if values["shift"].startswith("#b") else 16)
    word = values["comb_result"]
    comb = int(word[2:], 2 if word.startswith("#b") else 16)
    if comb >= 1 << (WIDTH - 1):
        comb -= 1 << WIDTH
    return (f"cic_shift = {shift}, comb_result = {comb}: "
            f"old flag {values.get('old_flag')}, new flag {values.get('new_flag')}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", choices=sorted(VARIANTS), default="rtl")
    parser.add_argument("--rtl", default=str(RTL))
    parser.add_argument("--build", default=str(ROOT / "build" / "unit" / "path"))
    arguments = parser.parse_args()

    build = pathlib.Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)

    if arguments.variant == "rtl" and not check_rtl(pathlib.Path(arguments.rtl)):
        return 1

    # Legal shifts, then every code that the register can hold while not armed
    proved = True
    for name, shift_maximum in (("legal", LEGAL_SHIFT_MAXIMUM), ("every", (1 << SHIFT_BITS) - 1)):
        smt_file = build / f"path_cic_flag_{arguments.variant}_{name}.smt2"
        smt_file.write_text(query(arguments.variant, shift_maximum))
        verdict, model = run_z3(smt_file)
        if verdict is None:
            return 1
        if verdict == "unsat":
            print(f"path_cic_flag {arguments.variant}: shifts 0 to {shift_maximum} proved equal")
        else:
            proved = False
            print(f"path_cic_flag {arguments.variant}: shifts 0 to {shift_maximum} differ at {describe(model)}")

    print(f"path_cic_flag {'PASS' if proved else 'FAIL'}")
    return 0 if proved else 1


if __name__ == "__main__":
    sys.exit(main())
