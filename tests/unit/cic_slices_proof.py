#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cic_slices_proof.py
# Proof of the CIC slices against the full datapath
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
RTL = ROOT / "rtl" / "cic_decimator.sv"
CLOCK_GATE_MODEL = ROOT / "tests" / "unit" / "cic_slices" / "clock_gate_model.sv"

# Release 1.2, whose CIC carries all 84 bits in every stage
REFERENCE_COMMIT = "3364886fdd639634661a658c5dc757f969dc01e4"
REFERENCE_PATH   = "rtl/cic_decimator.sv"
REFERENCE_COPY   = ROOT / "tests" / "unit" / "cic_slices" / "cic_decimator_1_2.sv"

WIDTH         = 84
ORDER         = 5
BASE_BITS     = 39
SLICE_BITS    = 15
SLICES        = 3
RATIO_BITS    = 13
RATIO_MINIMUM = 8
RATIO_MAXIMUM = 4096
SAMPLE_BITS   = 24

NEW       = "cic_decimator"
REFERENCE = "cic_reference"
DECODER   = "cic_decoder"

# Slice enables that nest, lowest slice last
SLICE_CODES = ["000", "001", "011", "111"]

QUERY_TIMEOUT = 120


class ProofError(Exception):
    pass


# ============================================================================
# Variants
# ============================================================================

# Each wrong variant is a copy of the RTL with one edit, and must give a
# counterexample. Every edited text must occur exactly once in the RTL.
DECODE   = "slice_on <= {cic_ratio > 13'd512, cic_ratio > 13'd64, cic_ratio > 13'd8};"
CARRY_IN = "assign carry_in[stage] = base_carry[stage] & slice_on[slice];"

VARIANTS = {
    "rtl":                 [],
    "slice_0_above_16":    [(DECODE, DECODE.replace("13'd8}", "13'd16}"))],
    "slice_1_above_128":   [(DECODE, DECODE.replace("13'd64,", "13'd128,"))],
    "slice_1_above_32":    [(DECODE, DECODE.replace("13'd64,", "13'd32,"))],
    "top_bit_base_low":    [("difference_base[BASE_BITS-1]", "difference_base[BASE_BITS-2]")],
    "top_bit_slice_1_low": [("difference_slice[1][SLICE_BITS-1]", "difference_slice[1][SLICE_BITS-2]")],
    "carry_in_not_held":   [(CARRY_IN, "assign carry_in[stage] = base_carry[stage];")],
}


def variant_source(variant, rtl, folder):
    if variant == "rtl":
        return rtl
    text = rtl.read_text()
    for original, replacement in VARIANTS[variant]:
        count = text.count(original)
        if count != 1:
            raise ProofError(f"variant {variant}: the text to edit occurs {count} times: {original}")
        text = text.replace(original, replacement)
    source = folder / "cic_decimator.sv"
    source.write_text(text)
    return source


def reference_source(folder):
    # The committed copy serves a checkout without the history. Where the
    # history is there, the copy must equal the release commit's file.
    text = REFERENCE_COPY.read_text()
    try:
        committed = subprocess.run(["git", "-C", str(ROOT), "show", f"{REFERENCE_COMMIT}:{REFERENCE_PATH}"],
                                   capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError):
        print(f"note: commit {REFERENCE_COMMIT[:7]} is not in this checkout, so {REFERENCE_COPY.name} is read as committed")
    else:
        if committed != text:
            raise ProofError(f"{REFERENCE_COPY} differs from release 1.2's {REFERENCE_PATH}")
    source = folder / "cic_reference.sv"
    source.write_text(text)
    return source


# ============================================================================
# Netlists
# ============================================================================

# Every clock gate becomes a register enable on the free-running clock, so
# each SMT-LIB transition is exactly one clock cycle. The netlist check
# holds that, because write_smt2 would step a second clock with the first.
# The gate latch's hold branch is left undefined by proc and is dropped, so
# that the enable does not depend on the clock level. Any other undefined
# value becomes a free input in every cycle, so no proof rests on it.
YOSYS_SCRIPT = """\
read_slang {source} {clock_gate} --top cic_decimator --no-implicit-memories
hierarchy -check -top cic_decimator
proc
flatten
opt_expr -mux_undef a:src=*clock_gate_model.sv* t:$mux %i
setundef -anyseq
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:$dlatch t:$adlatch t:$dlatchsr t:$sr t:$ff
check -assert
write_json {json}
async2sync
dffunmap
rename cic_decimator {module}
write_smt2 -wires {smt}
"""

# The decode alone, for the ratio-by-ratio run: the input cone of slice_on
DECODE_SCRIPT = """\
read_slang {source} {clock_gate} --top cic_decimator --no-implicit-memories
hierarchy -check -top cic_decimator
proc
flatten
select -set decode w:slice_on %ci*
delete @decode %n
setattr -set keep 1 w:slice_on
opt_clean
select -assert-min 1 t:$adff t:$adffe t:$aldff t:$aldffe
check -assert
async2sync
dffunmap
rename cic_decimator {module}
write_smt2 -wires {smt}
"""


def run_yosys(script_text, source, module, folder):
    json_file = folder / f"{module}.json"
    smt_file = folder / f"{module}.smt2"
    script = folder / f"{module}.ys"
    script.write_text(script_text.format(source=source, clock_gate=CLOCK_GATE_MODEL,
                                         json=json_file, module=module, smt=smt_file))
    log = folder / f"{module}.yosys.log"
    try:
        result = subprocess.run(["yosys", "-m", "slang", "-q", "-l", str(log), "-s", str(script)],
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ProofError(f"yosys did not run on {source} ({error})")
    if result.returncode != 0:
        raise ProofError(f"yosys failed on {source}, see {log}\n{result.stdout}{result.stderr}")
    return json_file, smt_file


def synthesize(source, module, folder):
    json_file, smt_file = run_yosys(YOSYS_SCRIPT, source, module, folder)
    check_netlist(json_file)
    return smt_file


def check_netlist(json_file):
    design = json.loads(json_file.read_text())
    module = design["modules"]["cic_decimator"]
    clock = module["ports"]["clock"]["bits"]
    registers = 0
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if "x" in bits:
                raise ProofError(f"{json_file.name}: cell {name} has an undefined input")
            clock_pin = port == "CLK" or (cell["type"] == "$check" and port == "TRG")
            if clock_pin and bits != clock:
                raise ProofError(f"{json_file.name}: cell {name} is not on the clock port")
            if not clock_pin and any(bit in clock for bit in bits):
                raise ProofError(f"{json_file.name}: the clock reaches {name} outside a clock pin")
        registers += "CLK" in cell["connections"]
    if registers == 0:
        raise ProofError(f"{json_file.name}: no register found")


# ============================================================================
# SMT-LIB terms
# ============================================================================

def constant(value, width):
    return f"(_ bv{value % (1 << width)} {width})"


def extract(term, high, low):
    return f"((_ extract {high} {low}) {term})"


def all_of(terms):
    terms = list(terms)
    if not terms:
        return "true"
    return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"


def slice_bit(slice_on, index):
    return f"(= {extract(slice_on, index, index)} #b1)"


def working_mask(slice_on):
    parts = [f"(ite {slice_bit(slice_on, index)} {constant(-1, SLICE_BITS)} {constant(0, SLICE_BITS)})"
             for index in reversed(range(SLICES))]
    return f"(concat {' '.join(parts)} {constant(-1, BASE_BITS)})"


# The working bits of term, sign-extended to the full width
def sign_extended(term, slice_on):
    result = f"((_ sign_extend {WIDTH - BASE_BITS}) {extract(term, BASE_BITS - 1, 0)})"
    for index in range(SLICES):
        top = BASE_BITS + SLICE_BITS * (index + 1)
        extended = term if top == WIDTH else f"((_ sign_extend {WIDTH - top}) {extract(term, top - 1, 0)})"
        result = f"(ite {slice_bit(slice_on, index)} {extended} {result})"
    return result


def nested(slice_on):
    return f"(or {' '.join(f'(= {slice_on} #b{code})' for code in SLICE_CODES)})"


def equal_below(first, second, slice_on):
    mask = working_mask(slice_on)
    return f"(= (bvand {mask} {first}) (bvand {mask} {second}))"


def off_slices_zero(values, slice_on):
    return all_of(f"(=> (not {slice_bit(slice_on, index)}) (= {value} {constant(0, SLICE_BITS)}))"
                  for index, value in enumerate(values))


# ============================================================================
# Designs
# ============================================================================

class Design:

    def __init__(self, module, smt_file):
        self.module = module
        self.text = smt_file.read_text()
        self.widths = {}
        self.inputs = []
        pattern = r"^; yosys-smt2-(input|output|register|wire) (\S+) (\d+)"
        for kind, name, width in re.findall(pattern, self.text, re.M):
            self.widths.setdefault(name, int(width))
            if kind == "input":
                self.inputs.append(name)

    def raw(self, name, state):
        if name not in self.widths:
            raise ProofError(f"{self.module} has no signal {name}")
        return f"(|{self.module}_n {name}| {state})"

    def vector(self, name, state):
        term = self.raw(name, state)
        return term if self.widths[name] > 1 else f"(ite {term} #b1 #b0)"

    def flag(self, name, state, index=None):
        if index is None:
            if self.widths.get(name) != 1:
                raise ProofError(f"{self.module}: {name} is not one bit wide")
            return self.raw(name, state)
        return f"(= {extract(self.raw(name, state), index, index)} #b1)"

    def declare(self, state):
        return [f"(declare-const {state} |{self.module}_s|)", f"(assert (|{self.module}_h| {state}))"]

    def step(self, state, next_state):
        return f"(assert (|{self.module}_t| {state} {next_state}))"

    # Stage k of the integrator array lies k elements below its top
    def integrator(self, stage, state):
        low = (ORDER - 1 - stage) * WIDTH
        return extract(self.vector("integrator", state), low + WIDTH - 1, low)


def new_integrator_slices(new, stage, state):
    return [new.vector(f"integrator_slice_block[{index}].stage_block[{stage}].value", state)
            for index in range(SLICES)]


def new_delay_slices(new, stage, state):
    return [new.vector(f"comb_stage[{stage}].slice_block[{index}].delay", state) for index in range(SLICES)]


def new_delay(new, stage, state):
    parts = [new.vector(f"comb_stage[{stage}].delay_base", state)] + new_delay_slices(new, stage, state)
    return f"(concat {' '.join(reversed(parts))})"


def new_output_slices(new, stage, state):
    block = "inner" if stage < ORDER - 1 else "last"
    return [new.vector(f"comb_stage[{stage}].{block}.output_block[{index}].value", state)
            for index in range(SLICES)]


# ============================================================================
# Queries
# ============================================================================

# A query proves its claim when z3 finds it unsatisfiable. A query that
# expects sat checks that its assumptions can hold together, so that no
# proof over the same assumptions is empty, and may check the model too.
class Query:

    def __init__(self, part, name, designs, case="", expect="unsat", check=None):
        self.part = part
        self.name = name
        self.case = case
        self.designs = designs
        self.expect = expect
        self.check = check
        self.lines = []
        self.shown = {}

    def add(self, *lines):
        self.lines.extend(lines)

    def assume(self, term):
        self.lines.append(f"(assert {term})")

    def show(self, label, term, width):
        self.lines.append(f"(define-fun {label} () (_ BitVec {width}) {term})")
        self.shown[label] = width

    def text(self):
        body = [design.text for design in self.designs] + self.lines + ["(check-sat)"]
        if self.shown:
            body.append(f"(get-value ({' '.join(self.shown)}))")
        return "\n".join(body) + "\n"

    def title(self):
        return f"{self.name}, slices {self.case}" if self.case else self.name


def shared_inputs(new, reference, new_state, reference_state):
    return [f"(= {reference.raw(name, reference_state)} {new.raw(name, new_state)})"
            for name in reference.inputs if name in new.inputs]


# ----------------------------------------------------------------------------
# Ghost flags
# ----------------------------------------------------------------------------

# Ghost flags live only in the queries. A flag that is set claims that its
# stage has restarted under the present slice enables and since then equals
# release 1.2's stage in its working bits:
#
#   configured    slice_on was loaded by a reset or while disarmed
#   integrator k  stage k restarted (integrator_first[k]) after stage k - 1
#   comb k        comb k cleared (comb_clear[k]) after the stage before it
#
# The ghost age counts edges since the first state or the last reset, up to
# 15. The stage flags of both designs load the same inputs, so a flag that
# lies k registers deep agrees from age k on, and the stage ghosts wait for
# all of them (age 10). Every stage ghost falls at an edge where reset_n or
# arm is low, so the ghosts hold only while slice_on stays fixed.
#
# No ghost starts set and the age starts at zero, so the invariant holds in
# the first state whatever the registers hold, and the inductive step,
# proved for every state, carries it to every later cycle. No assumption is
# made on arm, sample_first or sample_last: restarts may overlap, repeat or
# stop half way, and a last flag may come at any time.
AGE_BITS    = 4
ALIGNED_AGE = 2 * ORDER


def ghost_names(state):
    names = {"configured": f"configured_{state}"}
    for stage in range(ORDER):
        names[f"integrator {stage}"] = f"integrator_{stage}_{state}"
        names[f"comb {stage}"] = f"comb_{stage}_{state}"
    return names


def age_name(state):
    return f"age_{state}"


def aligned(state):
    return f"(bvuge {age_name(state)} {constant(ALIGNED_AGE, AGE_BITS)})"


def declare_ghosts(query, state):
    for name in ghost_names(state).values():
        query.add(f"(declare-const {name} Bool)")
    query.add(f"(declare-const {age_name(state)} (_ BitVec {AGE_BITS}))")


def next_ghosts(new, state, next_state):
    design_state = f"n{state}"
    now = ghost_names(state)
    later = ghost_names(next_state)
    running = new.flag("reset_n", design_state)
    armed = new.flag("arm", design_state)
    held = all_of([running, armed, now["configured"], aligned(state)])
    oldest = constant(-1, AGE_BITS)
    age = age_name(state)

    terms = [
        f"(= {age_name(next_state)} (ite {running} "
        f"(ite (= {age} {oldest}) {oldest} (bvadd {age} {constant(1, AGE_BITS)})) {oldest}))",
        f"(= {later['configured']} (or {now['configured']} (not {running}) (not {armed})))",
    ]
    for stage in range(ORDER):
        before = "true" if stage == 0 else now[f"integrator {stage - 1}"]
        restart = f"(and {new.flag('integrator_first', design_state, stage)} {before})"
        terms.append(f"(= {later[f'integrator {stage}']} "
                     f"(and {held} (or {now[f'integrator {stage}']} {restart})))")
    for stage in range(ORDER):
        before = now[f"integrator {ORDER - 1}"] if stage == 0 else now[f"comb {stage - 1}"]
        clear = f"(and {new.flag('comb_clear', design_state, stage)} {before})"
        terms.append(f"(= {later[f'comb {stage}']} (and {held} (or {now[f'comb {stage}']} {clear})))")
    return terms


def ghost_order(state):
    ghosts = ghost_names(state)
    terms = [f"(=> {ghosts['integrator 0']} (and {ghosts['configured']} {aligned(state)}))"]
    for stage in range(1, ORDER):
        terms.append(f"(=> {ghosts[f'integrator {stage}']} {ghosts[f'integrator {stage - 1}']})")
    terms.append(f"(=> {ghosts['comb 0']} {ghosts[f'integrator {ORDER - 1}']})")
    for stage in range(1, ORDER):
        terms.append(f"(=> {ghosts[f'comb {stage}']} {ghosts[f'comb {stage - 1}']})")
    return all_of(terms)


# Stage flag registers and their depth in edges from the inputs
def stage_flags():
    flags = []
    for stage in range(ORDER):
        flags.append(("integrator_first", stage, stage + 1))
        flags.append(("integrator_last", stage, stage + 1))
        flags.append(("comb_clear", stage, ORDER + 1 + stage))
        flags.append(("comb_strobe", stage, ORDER + 1 + stage))
    return flags


def flags_agree(new, reference, state):
    return all_of(f"(=> (bvuge {age_name(state)} {constant(depth, AGE_BITS)}) "
                  f"(= {new.flag(name, f'n{state}', index)} {reference.flag(name, f'r{state}', index)}))"
                  for name, index, depth in stage_flags())


# ----------------------------------------------------------------------------
# Invariant
# ----------------------------------------------------------------------------

# Under its ghost, each stage of the new CIC equals release 1.2's in its
# working bits, every slice that is off holds zero, and the last comb output
# is the sign extension of its working bits. The claims are made only out
# of reset, where the registers with an asynchronous reset read as stored.
def invariant(new, reference, state):
    new_state = f"n{state}"
    reference_state = f"r{state}"
    ghosts = ghost_names(state)
    running = new.flag("reset_n", new_state)
    slice_on = new.vector("slice_on", new_state)

    def guarded(ghost, terms):
        return f"(=> (and {running} {ghosts[ghost]}) {all_of(terms)})"

    claims = {
        "nested": f"(=> (and {running} {ghosts['configured']}) {nested(slice_on)})",
        "ghost order": ghost_order(state),
        "stage flags": flags_agree(new, reference, state),
    }

    for stage in range(ORDER):
        claims[f"integrator {stage}"] = guarded(f"integrator {stage}", [
            equal_below(reference.integrator(stage, reference_state), new.integrator(stage, new_state), slice_on),
            off_slices_zero(new_integrator_slices(new, stage, new_state), slice_on),
        ])

    for stage in range(ORDER):
        reference_delay = reference.vector(f"comb_stage[{stage}].comb_delay", reference_state)
        reference_output = reference.vector(f"comb_stage[{stage}].comb_output", reference_state)
        output = new.vector(f"comb_stage[{stage}].comb_output", new_state)
        if stage < ORDER - 1:
            output_upper = off_slices_zero(new_output_slices(new, stage, new_state), slice_on)
        else:
            output_upper = f"(= {output} {sign_extended(output, slice_on)})"
        claims[f"comb {stage} delay"] = guarded(f"comb {stage}", [
            equal_below(reference_delay, new_delay(new, stage, new_state), slice_on),
            off_slices_zero(new_delay_slices(new, stage, new_state), slice_on),
        ])
        claims[f"comb {stage} output"] = guarded(f"comb {stage}", [
            equal_below(reference_output, output, slice_on),
            output_upper,
        ])

    return claims


# Both designs over one edge, with the invariant assumed before it
def paired_frame(name, new, reference, case="", expect="unsat"):
    query = Query("B", name, [new, reference], case, expect)
    for state in (0, 1):
        query.add(*new.declare(f"n{state}"), *reference.declare(f"r{state}"))
        for term in shared_inputs(new, reference, f"n{state}", f"r{state}"):
            query.assume(term)
        declare_ghosts(query, state)
    query.add(new.step("n0", "n1"), reference.step("r0", "r1"))
    for term in next_ghosts(new, 0, 1):
        query.assume(term)
    for term in invariant(new, reference, 0).values():
        query.assume(term)
    return query


# ============================================================================
# Part A: slice decode
# ============================================================================

# 24 + 5 ceil(log2 R), with ceil(log2 R) counted as the powers of two below R
def needed_width(ratio):
    log2 = " ".join(f"(ite (bvugt {ratio} {constant(1 << power, RATIO_BITS)}) #x01 #x00)"
                    for power in range(RATIO_BITS))
    return f"(bvadd #x{SAMPLE_BITS:02x} (bvmul #x05 (bvadd {log2})))"


def working_width(slice_on):
    count = " ".join(f"(ite {slice_bit(slice_on, index)} #x01 #x00)" for index in range(SLICES))
    return f"(bvadd #x{BASE_BITS:02x} (bvmul #x{SLICE_BITS:02x} (bvadd {count})))"


# The enables loaded at an edge where the CIC is out of reset and disarmed
def decode_frame(name, design, expect="unsat"):
    query = Query("A", name, [design], expect=expect)
    query.add(*design.declare("n0"), *design.declare("n1"), design.step("n0", "n1"))
    query.assume(design.flag("reset_n", "n0"))
    query.assume(f"(not {design.flag('arm', 'n0')})")
    query.assume(design.flag("reset_n", "n1"))
    return query


def decode_queries(new):
    ratio = new.vector("cic_ratio", "n0")
    slice_on = new.vector("slice_on", "n1")
    needed = needed_width(ratio)
    working = working_width(slice_on)
    minimal = [f"(=> {slice_bit(slice_on, index)} (bvult #x{BASE_BITS + SLICE_BITS * index:02x} {needed}))"
               for index in range(SLICES)]
    in_range = [f"(bvuge {ratio} {constant(RATIO_MINIMUM, RATIO_BITS)})",
                f"(bvule {ratio} {constant(RATIO_MAXIMUM, RATIO_BITS)})"]

    decode = decode_frame("decode for every ratio at once", new)
    for term in in_range:
        decode.assume(term)
    decode.assume(f"(not {all_of([nested(slice_on), f'(bvuge {working} {needed})'] + minimal)})")
    decode.show("ratio", ratio, RATIO_BITS)
    decode.show("slice_on", slice_on, SLICES)

    consistent = decode_frame("decode assumptions consistent", new, expect="sat")
    for term in in_range:
        consistent.assume(term)

    # The enables stay as loaded while armed
    held = Query("A", "enables held while armed", [new])
    held.add(*new.declare("n0"), *new.declare("n1"), new.step("n0", "n1"))
    held.assume(new.flag("reset_n", "n0"))
    held.assume(new.flag("arm", "n0"))
    held.assume(new.flag("reset_n", "n1"))
    held.assume(f"(not (= {new.vector('slice_on', 'n1')} {new.vector('slice_on', 'n0')}))")
    return [decode, consistent, held]


def enumeration_text(decoder):
    query = decode_frame("decode ratio by ratio", decoder)
    ratio = decoder.vector("cic_ratio", "n0")
    query.show("slice_on", decoder.vector("slice_on", "n1"), SLICES)
    steps = [f"(push 1)\n(assert (= {ratio} {constant(value, RATIO_BITS)}))\n(check-sat)\n"
             f"(get-value (slice_on))\n(pop 1)"
             for value in range(RATIO_MINIMUM, RATIO_MAXIMUM + 1)]
    return "\n".join([decoder.text] + query.lines + steps) + "\n"


def width_of_code(code):
    return BASE_BITS + SLICE_BITS * code.count("1")


def needed_bits(ratio):
    return SAMPLE_BITS + 5 * (ratio - 1).bit_length()


def enumeration_faults(widths):
    faults = []
    for ratio, code in widths.items():
        working = width_of_code(code)
        needed = needed_bits(ratio)
        if code not in SLICE_CODES:
            faults.append(f"R = {ratio}: slice_on = {code} does not nest")
        elif working < needed:
            faults.append(f"R = {ratio}: {working} working bits, {needed} needed")
        elif code != "000" and working - SLICE_BITS >= needed:
            faults.append(f"R = {ratio}: the top slice is on, {needed} bits needed")
    return faults


def ratio_ranges(widths):
    ranges = []
    for ratio in sorted(widths):
        width = width_of_code(widths[ratio])
        if ranges and ranges[-1][2] == width:
            ranges[-1][1] = ratio
        else:
            ranges.append([ratio, ratio, width])
    return ", ".join(f"R {low}-{high}: {width} bits" if low != high else f"R {low}: {width} bits"
                     for low, high, width in ranges)


# ============================================================================
# Part B: sliced datapath against release 1.2
# ============================================================================

def packing_queries(new, reference):
    queries = []
    for design in (new, reference):
        query = Query("B", f"{design.module} integrator packing", [design])
        query.add(*design.declare("s0"))
        query.assume(f"(not (= {design.vector('comb_stage[0].comb_input', 's0')} "
                     f"{design.integrator(ORDER - 1, 's0')}))")
        queries.append(query)
    return queries


def base_query(new, reference):
    query = Query("B", "invariant in the first state", [new, reference])
    query.add(*new.declare("n0"), *reference.declare("r0"))
    declare_ghosts(query, 0)
    for name in ghost_names(0).values():
        query.assume(f"(not {name})")
    query.assume(f"(= {age_name(0)} {constant(0, AGE_BITS)})")
    query.assume(f"(not {all_of(invariant(new, reference, 0).values())})")
    return query


def step_queries(new, reference):
    queries = []
    for name, claim in invariant(new, reference, 1).items():
        cases = [""] if name in ("nested", "ghost order", "stage flags") else SLICE_CODES
        for case in cases:
            query = paired_frame(f"step {name}", new, reference, case)
            if case:
                query.assume(f"(= {new.vector('slice_on', 'n1')} #b{case})")
            query.assume(f"(not {claim})")
            query.show("ratio", new.vector("cic_ratio", "n0"), RATIO_BITS)
            query.show("integrator_first", new.vector("integrator_first", "n0"), ORDER)
            query.show("comb_clear", new.vector("comb_clear", "n0"), ORDER)
            query.show("comb_strobe", new.vector("comb_strobe", "n0"), ORDER)
            query.show("slice_on", new.vector("slice_on", "n1"), SLICES)
            words = name.split()
            if words[0] == "integrator":
                stage = int(words[1])
                query.show("reference_next", reference.integrator(stage, "r1"), WIDTH)
                query.show("new_next", new.integrator(stage, "n1"), WIDTH)
            elif words[0] == "comb":
                stage = int(words[1])
                if words[2] == "delay":
                    reference_next = reference.vector(f"comb_stage[{stage}].comb_delay", "r1")
                    new_next = new_delay(new, stage, "n1")
                else:
                    reference_next = reference.vector(f"comb_stage[{stage}].comb_output", "r1")
                    new_next = new.vector(f"comb_stage[{stage}].comb_output", "n1")
                query.show("reference_next", reference_next, WIDTH)
                query.show("new_next", new_next, WIDTH)
            queries.append(query)
    return queries


# The step's assumptions hold together in each case, with every ghost set
# and the last comb loading, so no step query above is empty.
def consistency_queries(new, reference):
    queries = []
    for case in SLICE_CODES:
        query = paired_frame("step assumptions consistent", new, reference, case, expect="sat")
        query.assume(f"(= {new.vector('slice_on', 'n0')} #b{case})")
        query.assume(all_of(ghost_names(0).values()))
        query.assume(new.flag("reset_n", "n0"))
        query.assume(new.flag("arm", "n0"))
        query.assume(new.flag("comb_strobe", "n0", ORDER - 1))
        queries.append(query)
    return queries


# Once restarted, and while release 1.2's comb result lies within the
# working bits as a signed value, the two comb results are equal.
def result_queries(new, reference):
    queries = []
    for case in SLICE_CODES:
        query = paired_frame("comb_result equal when in range", new, reference, case)
        slice_on = new.vector("slice_on", "n0")
        reference_result = reference.vector("comb_result", "r0")
        new_result = new.vector("comb_result", "n0")
        query.assume(f"(= {slice_on} #b{case})")
        query.assume(new.flag("reset_n", "n0"))
        query.assume(ghost_names(0)[f"comb {ORDER - 1}"])
        query.assume(f"(= {reference_result} {sign_extended(reference_result, slice_on)})")
        query.assume(f"(not (= {new_result} {reference_result}))")
        query.show("reference_result", reference_result, WIDTH)
        query.show("new_result", new_result, WIDTH)
        queries.append(query)
    return queries


# The claim is not empty: eleven edges after a first flag taken while armed,
# at least ten cycles after power-up or a reset, the last ghost is set
# whatever the registers held.
RESTART_EDGES = 2 * ORDER + 1


def restart_query(new):
    query = Query("B", "restart sets every ghost", [new])
    for state in range(RESTART_EDGES + 1):
        query.add(*new.declare(f"n{state}"))
        declare_ghosts(query, state)
    for state in range(RESTART_EDGES):
        query.add(new.step(f"n{state}", f"n{state + 1}"))
        for term in next_ghosts(new, state, state + 1):
            query.assume(term)
        query.assume(new.flag("reset_n", f"n{state}"))
        query.assume(new.flag("arm", f"n{state}"))
    query.assume(ghost_names(0)["configured"])
    query.assume(aligned(0))
    query.assume(new.flag("sample_first", "n0"))
    query.assume(f"(not {ghost_names(RESTART_EDGES)[f'comb {ORDER - 1}']})")
    return query


# ============================================================================
# Part C: range of the comb result
# ============================================================================

# The five integrators and combs form, after decimation, the filter
# (1 + z^-1 + ... + z^-(R-1))^5. Its taps are positive and add up to R^5, so
# for samples from -2^23 to 2^23 - 1 the output lies from -2^23 R^5 to
# (2^23 - 1) R^5, and both ends are reached by a constant input.
#
# After a restart the integrators start from zero in stage order and every
# comb delay is cleared before the first last flag, which comes with the
# R-th sample. The registers then hold what the same filter would
# hold had every sample before the first been zero, so each output is a sum
# of the same positive taps over a part of the window, and stays within the
# same bounds. This rests on the capture's framing (first flag on the first
# sample, a last flag on every R-th sample after it, one sample per cycle,
# R fixed while armed). Release 1.2's integrators wrap, yet every comb
# result is exact, because the true value fits in 84 bits.
def range_faults(widths):
    faults = []
    for ratio, code in widths.items():
        working = width_of_code(code)
        lowest = -(1 << (SAMPLE_BITS - 1)) * ratio ** 5
        highest = ((1 << (SAMPLE_BITS - 1)) - 1) * ratio ** 5
        if lowest < -(1 << (working - 1)) or highest > (1 << (working - 1)) - 1:
            faults.append(f"R = {ratio}: output from {lowest} to {highest} exceeds {working} bits signed")
    return faults


def tightest_ratios(widths):
    return [ratio for ratio, code in sorted(widths.items())
            if -(1 << (SAMPLE_BITS - 1)) * ratio ** 5 == -(1 << (width_of_code(code) - 1))]


# Both designs from reset on the most negative sample held at ratio R. The
# sixth output, which has the whole window, must be -2^23 R^5 in both: the
# gain above is the RTL's, and the working width is used to its sign bit.
# One query shows that no other result exists. At R = 8 a second one finds
# the trace, which shows that the inputs given do not contradict the
# designs; at R = 64 that search alone takes half a minute.
WITNESS_RATIOS = [8, 64]


def witness_queries(new, reference):
    queries = []
    for ratio in WITNESS_RATIOS:
        expected = -(1 << (SAMPLE_BITS - 1)) * ratio ** 5
        cycles = 6 * ratio + 2 * ORDER + 2
        for expect in ("sat", "unsat") if ratio == WITNESS_RATIOS[0] else ("unsat",):
            def check(values, expected=expected):
                results = {label: signed(values.get(label, 0), WIDTH)
                           for label in ("reference_result", "new_result")}
                if any(value != expected for value in results.values()):
                    return f"results {results}, expected {expected}"
                return None

            name = f"gain at R = {ratio}" if expect == "sat" else f"gain at R = {ratio} is the only result"
            query = Query("C", name, [new, reference], expect=expect, check=check if expect == "sat" else None)
            for state in range(cycles + 1):
                query.add(*new.declare(f"n{state}"), *reference.declare(f"r{state}"))
                last = state > ratio and (state - ratio - 1) % ratio == 0
                inputs = {
                    "reset_n":      state > 0,
                    "arm":          state >= 2,
                    "scan_enable":  False,
                    "sample_first": state == 2,
                    "sample_last":  last,
                    "sample":       constant(-(1 << (SAMPLE_BITS - 1)), SAMPLE_BITS),
                    "cic_shift":    constant(0, 6),
                }
                for design, design_state in ((new, f"n{state}"), (reference, f"r{state}")):
                    for signal, value in inputs.items():
                        value = str(value).lower() if isinstance(value, bool) else value
                        query.assume(f"(= {design.raw(signal, design_state)} {value})")
                query.assume(f"(= {new.vector('cic_ratio', f'n{state}')} {constant(ratio, RATIO_BITS)})")
            for state in range(cycles):
                query.add(new.step(f"n{state}", f"n{state + 1}"), reference.step(f"r{state}", f"r{state + 1}"))
            reference_result = reference.vector("comb_result", f"r{cycles}")
            new_result = new.vector("comb_result", f"n{cycles}")
            if expect == "unsat":
                query.assume(f"(not (and (= {reference_result} {constant(expected, WIDTH)}) "
                             f"(= {new_result} {constant(expected, WIDTH)})))")
            query.show("reference_result", reference_result, WIDTH)
            query.show("new_result", new_result, WIDTH)
            queries.append(query)
    return queries


# ============================================================================
# Solver
# ============================================================================

class Solver:

    def __init__(self, jobs, stop_at_counterexample):
        self.jobs = jobs
        self.stop_at_counterexample = stop_at_counterexample
        self.lock = threading.Lock()
        self.stopped = False
        self.running = set()

    def run(self, smt_file, refutes=True):
        with self.lock:
            if self.stopped:
                return "skipped", "", 0.0
            process = subprocess.Popen(["z3", "-smt2", f"-T:{QUERY_TIMEOUT}", str(smt_file)],
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            self.running.add(process)
        start = time.monotonic()
        try:
            output, _ = process.communicate(timeout=QUERY_TIMEOUT + 30)
        except subprocess.TimeoutExpired:
            process.kill()
            output = "timeout\n" + process.communicate()[0]
        seconds = time.monotonic() - start
        with self.lock:
            self.running.discard(process)
            if self.stopped and process.returncode != 0:
                return "skipped", "", seconds
        lines = output.strip().splitlines()
        verdict = lines[0] if lines else "no output"
        if verdict == "sat" and refutes and self.stop_at_counterexample:
            self.stop()
        return verdict, output, seconds

    def stop(self):
        with self.lock:
            self.stopped = True
            for process in self.running:
                process.terminate()

    def run_all(self, queries, folder):
        jobs = []
        for index, query in enumerate(queries):
            label = re.sub(r"[^A-Za-z0-9]+", "_", f"{query.part} {index:03d} {query.title()}").strip("_")
            smt_file = folder / f"{label}.smt2"
            smt_file.write_text(query.text())
            jobs.append((smt_file, query.expect == "unsat"))
        with concurrent.futures.ThreadPoolExecutor(max_workers=self.jobs) as pool:
            return list(pool.map(lambda job: self.run(*job), jobs))


def model_values(output):
    values = {}
    for label, value in re.findall(r"\((\w+) (#b[01]+|#x[0-9a-f]+)\)", output):
        values[label] = int(value[2:], 2 if value.startswith("#b") else 16)
    return values


def signed(value, width):
    return value - (1 << width) if value >= 1 << (width - 1) else value


def describe(query, values):
    parts = []
    for label, width in query.shown.items():
        if label not in values:
            continue
        value = values[label]
        if width == WIDTH:
            parts.append(f"{label} = {signed(value, width)} ({value:#0{width // 4 + 2}x})")
        elif label == "ratio":
            parts.append(f"{label} = {value}")
        else:
            parts.append(f"{label} = {value:0{width}b}")
    return ", ".join(parts)


# ============================================================================
# Run
# ============================================================================

class Outcome:

    def __init__(self, tag):
        self.tag = tag
        self.errors = []
        self.counterexamples = []
        self.skipped = 0
        self.solver_time = {}
        self.proved = {}
        self.total = {}

    def record(self, queries, results):
        for query, (verdict, output, seconds) in zip(queries, results):
            part = query.part
            self.solver_time[part] = self.solver_time.get(part, 0.0) + seconds
            self.total[part] = self.total.get(part, 0) + 1
            if verdict == "skipped":
                self.skipped += 1
            elif verdict not in ("sat", "unsat"):
                self.fail(f"z3 gave no verdict on {query.title()} ({verdict})", output)
            elif verdict != query.expect and query.expect == "sat":
                self.fail(f"the assumptions of {query.title()} contradict each other", output)
            elif verdict != query.expect:
                values = describe(query, model_values(output))
                self.counterexamples.append(f"{query.title()}: {values}")
                print(f"{self.tag}: counterexample to {query.title()}: {values}")
            elif query.check and query.check(model_values(output)):
                fault = query.check(model_values(output))
                self.counterexamples.append(f"{query.title()}: {fault}")
                print(f"{self.tag}: counterexample to {query.title()}: {fault}")
            else:
                self.proved[part] = self.proved.get(part, 0) + 1

    def fail(self, message, output=""):
        self.errors.append(message)
        print(f"{self.tag} FAIL: {message}")
        if output:
            print(output[-2000:])

    def summary(self, part):
        return (f"{self.proved.get(part, 0)} of {self.total.get(part, 0)} queries passed, "
                f"{self.solver_time.get(part, 0.0):.1f} s of z3")


def run_enumeration(decoder, folder, solver, outcome):
    smt_file = folder / "A_decode_by_ratio.smt2"
    smt_file.write_text(enumeration_text(decoder))
    verdict, output, seconds = solver.run(smt_file, refutes=False)
    outcome.solver_time["A"] = outcome.solver_time.get("A", 0.0) + seconds
    if verdict == "skipped":
        outcome.skipped += 1
        return None
    answers = re.findall(r"^sat\s*\n\(\(slice_on #b([01]{3})\)\)", output, re.M)
    count = RATIO_MAXIMUM - RATIO_MINIMUM + 1
    if len(answers) != count:
        outcome.fail(f"the ratio-by-ratio decode gave {len(answers)} of {count} answers", output)
        return None
    return dict(zip(range(RATIO_MINIMUM, RATIO_MAXIMUM + 1), answers))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", choices=sorted(VARIANTS), default="rtl")
    parser.add_argument("--rtl", default=str(RTL))
    parser.add_argument("--build", default=str(ROOT / "build" / "unit" / "cic_slices"))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    tag = f"cic_slices {arguments.variant}"
    folder = pathlib.Path(arguments.build) / arguments.variant
    folder.mkdir(parents=True, exist_ok=True)
    for old_file in folder.glob("*.smt2"):
        old_file.unlink()
    start = time.monotonic()

    # Netlists of both designs and of the decode
    try:
        new_source = variant_source(arguments.variant, pathlib.Path(arguments.rtl), folder)
        new = Design(NEW, synthesize(new_source, NEW, folder))
        decoder = Design(DECODER, run_yosys(DECODE_SCRIPT, new_source, DECODER, folder)[1])
        reference = Design(REFERENCE, synthesize(reference_source(folder), REFERENCE, folder))
        part_a = decode_queries(new)
        part_b = (packing_queries(new, reference) + [base_query(new, reference), restart_query(new)]
                  + consistency_queries(new, reference) + step_queries(new, reference)
                  + result_queries(new, reference))
        part_c = witness_queries(new, reference)
    except ProofError as error:
        print(f"{tag} FAIL: {error}")
        return 2
    print(f"{tag}: netlists in {time.monotonic() - start:.1f} s")

    solver = Solver(arguments.jobs, stop_at_counterexample=arguments.variant != "rtl")
    outcome = Outcome(tag)

    # Part A
    part_start = time.monotonic()
    outcome.record(part_a, solver.run_all(part_a, folder))
    widths = run_enumeration(decoder, folder, solver, outcome)
    if widths is not None:
        faults = enumeration_faults(widths)
        for fault in faults:
            outcome.counterexamples.append(f"decode ratio by ratio: {fault}")
            print(f"{tag}: counterexample to the decode: {fault}")
        outcome.total["A"] = outcome.total.get("A", 0) + 1
        outcome.proved["A"] = outcome.proved.get("A", 0) + (not faults)
        print(f"{tag}: working width {ratio_ranges(widths)}")
    print(f"{tag}: part A, {outcome.summary('A')}, {time.monotonic() - part_start:.1f} s")

    # Parts B and C
    part_start = time.monotonic()
    queries = part_b + part_c
    outcome.record(queries, solver.run_all(queries, folder))
    print(f"{tag}: part B, {outcome.summary('B')}, with C {time.monotonic() - part_start:.1f} s")
    if widths is not None:
        faults = range_faults(widths)
        for fault in faults:
            outcome.counterexamples.append(f"range: {fault}")
            print(f"{tag}: counterexample to the range: {fault}")
        outcome.total["C"] = outcome.total.get("C", 0) + 1
        outcome.proved["C"] = outcome.proved.get("C", 0) + (not faults)
        if not faults:
            print(f"{tag}: the gain 2^23 R^5 fits the working bits for every R from {RATIO_MINIMUM} to "
                  f"{RATIO_MAXIMUM}, exactly at R = {', '.join(map(str, tightest_ratios(widths)))}")
    print(f"{tag}: part C, {outcome.summary('C')}")

    print(f"{tag}: {time.monotonic() - start:.1f} s")
    if outcome.errors:
        print(f"{tag} FAIL: {len(outcome.errors)} checks gave no verdict")
        return 2
    if outcome.counterexamples:
        print(f"{tag} FAIL: {len(outcome.counterexamples)} counterexamples")
        return 1
    if outcome.skipped:
        print(f"{tag} FAIL: {outcome.skipped} queries were not run")
        return 2
    print(f"{tag} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
