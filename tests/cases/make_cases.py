#!/usr/bin/env python3
# ==========================================================================
# make_cases.py
# Expected results of the testbench runs from the model
# ==========================================================================

import argparse
import math
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "model"))

import kinross_model as model  # noqa: E402

# --------------------------------------------------------------------------
# Record layout, as in tb/kinross_bench_pkg.sv
# --------------------------------------------------------------------------

RECORD_WRITE    = 0x01
RECORD_PENDING  = 0x02
RECORD_ARM      = 0x03
RECORD_ADC      = 0x04
RECORD_TRIGGER  = 0x05
RECORD_STROBE   = 0x06
RECORD_POINT    = 0x07
RECORD_RESULT   = 0x08
RECORD_PULSE    = 0x09
RECORD_RESET    = 0x0A
RECORD_MARK     = 0x0B
RECORD_END      = 0x0C
RECORD_CLIP     = 0x0D
RECORD_RUN      = 0x0E
RECORD_SAMPLE   = 0x0F
RECORD_ACTION   = 0x10
RECORD_PROBE    = 0x11

ADC_XORSHIFT       = 0
ADC_CYCLE_CODE     = 1
ADC_ZERO_REFERENCE = 2
ADC_TABLE          = 3

RESET_SAMPLE    = 1
RESET_CONFIG    = 2

MARK_RELEASE      = 1
MARK_SECOND_PHASE = 2
MARK_DISARM       = 3
MARK_ABORTS       = 4
MARK_HORIZON      = 5
MARK_ARM_EDGE     = 6
MARK_PENDING      = 7
MARK_PROBES       = 8
MARK_STORM        = 9
MARK_STORM_COUNT  = 10
MARK_ARM_RUNNING  = 11

ACTION_READ         = 1
ACTION_CLEAR        = 2
ACTION_DISARM       = 3
ACTION_SAMPLE_RESET = 4
ACTION_CONFIG_RESET = 5
ACTION_EXACT        = 0x80
ACTION_CHECK        = 0x40
ACTION_WRITE_FIRST  = 0x20
ACTION_STATE        = 0x10

PROBE_SEARCH        = 1
PROBE_COUNT_READ    = 2
PROBE_CLEAR_DROPPED = 3
PROBE_CLEAR_COUNT   = 4

CLIP_BITS = model.ClipStatus.ALL_BITS

REGISTER = {
    "control":        0x000,
    "instance_id":    0x001,
    "nco_frequency":  0x002,
    "cic_ratio":      0x003,
    "cic_shift":      0x004,
    "gate_delay":     0x005,
    "gate_width":     0x006,
    "fir2_length":    0x007,
    "point_length":   0x008,
    "settle_outputs": 0x009,
    "strobe_delay":   0x00A,
    "pulse_period":   0x00B,
    "pulse_duty":     0x00C,
}
FIR1_BASE = 0x100

DELAY       = model.CAPTURE_DELAY
NCO_DEFAULT = 0x0A3D70A4
TRIGGER_CYCLE = 64

# Sum of the result latency allowances, in cycles after the last block of
# the last point: pass, pacing buffer, ratio unit and result buffer.
LATENCY_SLACK = 2000

# A strobe must keep clear of a pass that takes a bank, because the
# design's pass start may come later than the schedule model's.
MARGIN_BEFORE_PASS = 24
MARGIN_AFTER_PASS  = 64


# --------------------------------------------------------------------------
# Filters and stimulus
# --------------------------------------------------------------------------

def lowpass(taps, cutoff, total=1 << 17):
    """Hamming-windowed sinc quantized to 18 bits with an exact DC sum."""
    centre = (taps - 1) / 2
    ideal = []
    for k in range(taps):
        t = k - centre
        sinc = 2 * cutoff if t == 0 else math.sin(2 * math.pi * cutoff * t) / (math.pi * t)
        ideal.append(sinc * (0.54 - 0.46 * math.cos(2 * math.pi * k / (taps - 1))))
    scale = total / sum(ideal)
    quantized = [round(value * scale) for value in ideal]
    quantized[taps // 2] += total - sum(quantized)
    assert all(-(1 << 17) <= value < (1 << 17) for value in quantized)
    return quantized


def triangle(taps, total):
    """Non-negative taps with an exact sum, so that no output overshoots."""
    shape = [min(k + 1, taps - k) for k in range(taps)]
    quantized = [value * total // sum(shape) for value in shape]
    quantized[taps // 2] += total - sum(quantized)
    assert all(0 <= value < (1 << 17) for value in quantized) and sum(quantized) == total
    return quantized


# --------------------------------------------------------------------------
# Lane count
# --------------------------------------------------------------------------

def use_lanes(lanes):
    """Set LANES and every figure and FIR1 response that follows from it."""
    global LANES, GROUPS, L1, FIR2_LIMIT
    global FIR1_LOWPASS, FIR1_NARROW, FIR1_GAIN2, FIR1_UNITY, FIR1_NEAR, FIR1_DOUBLE
    LANES = lanes
    GROUPS = lanes // 4
    L1 = 2 * lanes
    FIR2_LIMIT = min(255, 256 - 2 * (GROUPS - 1))
    FIR1_LOWPASS = lowpass(L1, 0.21)
    FIR1_NARROW  = lowpass(L1, 0.12)
    FIR1_GAIN2   = lowpass(L1, 0.21, total=1 << 18)
    FIR1_UNITY   = triangle(L1, 1 << 17)
    FIR1_NEAR    = triangle(L1, (1 << 17) + 8)
    FIR1_DOUBLE  = triangle(L1, 1 << 18)


use_lanes(16)


def fit_slots(config, long_bank):
    """Fit a configuration written for 16 lanes to the slot limit L2 <= 2GR.

    Below 16 lanes the register defaults (R = 8, L2 = 64) are refused. L2
    is cut to 2GR, unless the segment's bank needs its length. R is then
    doubled instead, with five more bits of CIC_SHIFT per doubling, which
    keeps the CIC's DC gain at one.
    """
    config["fir2_length"] = min(config["fir2_length"], FIR2_LIMIT)
    while config["fir2_length"] > 2 * GROUPS * config["cic_ratio"]:
        if long_bank:
            config["cic_ratio"] *= 2
            config["cic_shift"] += 5
        else:
            config["fir2_length"] = 2 * GROUPS * config["cic_ratio"]


def table_words(table, count):
    """ADC words per bench cycle from runs and single samples (ADC_TABLE)."""
    runs, samples = table
    words = [0] * count
    for phase in range(8):
        starts = sorted((start, value) for start, k, value in runs if k == phase)
        for index, (start, value) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else count
            for cycle in range(start + (phase - start) % 8, min(end, count), 8):
                words[cycle] = value
    for cycle, value in samples.items():
        if cycle < count:
            words[cycle] = value
    reference = [model.signed(word & 0xFFFF, 16) for word in words]
    test = [model.signed(word >> 16, 16) for word in words]
    return reference, test


def adc_arrays(mode, value, count, table=None):
    """ADC words per bench cycle, as the bench drives them."""
    if mode == ADC_TABLE:
        return table_words(table, count)
    if mode == ADC_XORSHIFT:
        return model.adc_words(value, count)
    if mode == ADC_CYCLE_CODE:
        reference = model.signed(value & 0xFFFF, 16)
        return [reference] * count, [(cycle & 0xFF) << 6 for cycle in range(count)]
    if mode == ADC_ZERO_REFERENCE:
        _, test = model.adc_words(value, count)
        return [0] * count, test
    raise ValueError(mode)


# --------------------------------------------------------------------------
# Segments
# --------------------------------------------------------------------------

class Segment:
    """One armed stretch of a run, from configuration to its last result."""

    def __init__(self, name, config, pulse=None, adc=(ADC_XORSHIFT, 1), kept_bank=None,
                 regenerated=None, long_bank=False):
        self.name = name
        self.config = dict(model.REGISTER_DEFAULTS)
        self.config.update({"nco_frequency": NCO_DEFAULT, "fir1": FIR1_LOWPASS})
        self.config.update(config)
        fit_slots(self.config, long_bank)
        self.pulse = pulse
        self.kept_bank = kept_bank
        self.regenerated = regenerated
        self.adc = adc
        self.triggers = [TRIGGER_CYCLE]
        self.strobes = []
        self.records = []
        self.points = []
        self.coefficients = None
        self.resets = []
        self.marks = []
        self.cut = None
        self.table = ([], {})
        self.actions = []
        self.initial_bank = None
        self.clip_records = []
        self.arm_edge = None
        self.follows_bank = True
        self.probes = []
        self.timed = False

    @property
    def ratio(self):
        return self.config["cic_ratio"]

    @property
    def restart(self):
        delay = DELAY + self.config["gate_delay"]
        counted = [trigger + delay for trigger in sorted(self.triggers)
                   if self.arm_edge is None or trigger + delay - 1 >= self.arm_edge]
        return counted[0]

    def strobe_at(self, block, within=0):
        """Add a strobe whose stamp falls on CIC block `block`."""
        stamp = self.restart + block * self.ratio + within
        self.strobes.append(stamp - DELAY - self.config["strobe_delay"])
        return stamp

    def block_end_cycle(self, block):
        return self.restart + block * self.ratio + self.ratio - 1

    def output_cycle(self, output):
        """Cycle in which FIR2 output `output` is produced."""
        _, fir2 = model.schedule.output_cycles(self.ratio, self.config["fir2_length"], LANES,
                                               0, output + 1)
        return self.restart + fir2[output]

    def register_writes(self):
        config = self.config
        writes = [(REGISTER["control"], 0)]
        for name in ("instance_id", "nco_frequency", "cic_ratio", "cic_shift", "gate_delay",
                     "gate_width", "fir2_length", "point_length", "settle_outputs",
                     "strobe_delay"):
            writes.append((REGISTER[name], config[name]))
        for k, value in enumerate(config["fir1"]):
            writes.append((FIR1_BASE + k, value & 0x3FFFF))
        return writes

    def solve(self, tag_base=0, cycles=None, banks=None):
        """Run the model and keep the points that the bench must see."""
        length = self.config["fir2_length"]
        if self.pulse is not None:
            self.coefficients = model.generate_coefficients(*self.pulse, length)
            assert self.coefficients is not None, f"{self.name}: generator refuses {self.pulse}"
        elif self.regenerated is not None:
            self.coefficients = self.regenerated
        else:
            assert self.kept_bank is not None, f"{self.name}: no bank"
            self.coefficients = self.kept_bank
        if cycles is None:
            cycles = self.last_cycle() + 1
        reference, test = adc_arrays(*self.adc, cycles, table=self.table)
        receiver = model.Receiver(self.config, lanes=LANES)
        if banks is None:
            banks = [(self.coefficients, 0)]
        initial = self.initial_bank if self.initial_bank is not None else self.kept_bank
        result = receiver.run(reference, test, self.triggers, self.strobes, banks, initial,
                              arm_cycle=self.arm_edge)
        assert result["restart_cycle"] == self.restart, f"{self.name}: restart"
        assert not result["refused"], f"{self.name}: configuration refused"
        self.check_margins(result)
        if self.kept_bank is not None:
            self.check_kept_bank(result)
        for point in result["points"]:
            assert point["bank"] is not None, f"{self.name}: point before the first swap"
        self.result = result
        self.points = [dict(point, tag=((self.config["instance_id"] & 3) << 6)
                            | ((tag_base + index) & 63))
                       for index, point in enumerate(result["points"])]
        self.bank_events = banks
        self.initial = initial
        return self.points

    def horizon(self):
        """Last cycle in which the bench may still run the segment armed."""
        # A cut is a disarm or a reset that the bench performs a little later
        if self.cut is not None:
            return self.cut + 400
        end = self.deadline() if self.points else self.last_cycle()
        return end + self.quiet() + 10000

    def solve_clips(self):
        """Clipping events from the restart to the horizon."""
        horizon = self.horizon()
        reference, test = adc_arrays(*self.adc, horizon + 1, table=self.table)
        receiver = model.Receiver(self.config, lanes=LANES)
        result = receiver.run(reference, test, self.triggers, self.strobes, self.bank_events,
                              self.initial, arm_cycle=self.arm_edge)
        self.clip_result = result
        self.clip_events = [event for event in receiver.clip_events(result)
                            if event[1] <= horizon + 64]
        return self.clip_events

    def last_cycle(self):
        """Cycle in which the last block of the last strobed point is captured."""
        last_strobe = max(self.strobes)
        stamp = last_strobe + DELAY + self.config["strobe_delay"]
        block = (stamp - self.restart) // self.ratio
        outputs = (-(-block // 4) + GROUPS + self.config["settle_outputs"]
                   + self.config["point_length"] + 1)
        return self.block_end_cycle(4 * outputs + 4 * GROUPS + 8)

    def check_margins(self, result):
        delay = DELAY + self.config["strobe_delay"]
        for swap in result["swaps"]:
            for strobe in self.strobes:
                gap = strobe + delay - swap["cycle"]
                assert gap >= MARGIN_AFTER_PASS or -gap >= MARGIN_BEFORE_PASS, (
                    f"{self.name}: strobe {strobe} is {gap} cycles from pass {swap['pass']}")

    def check_kept_bank(self, result):
        # The bank is already active, so the model's swap at the first strobe
        # must not move any point: the first strobe lands on a pass boundary.
        first = result["points"][0] if result["points"] else None
        assert first is None or first["block"] % (4 * GROUPS) == 0, (
            f"{self.name}: first strobe of a kept bank is off a pass boundary")

    def deadline(self, point_index=-1):
        point = self.points[point_index]
        last_output = point["start"] + point["length"] - 1
        return (self.block_end_cycle(4 * last_output)
                + 4 * self.ratio * (GROUPS + 2) + LATENCY_SLACK)

    def quiet(self):
        return min(4 * self.ratio * (GROUPS + 2), 20000) + 500

    def emit(self, points=None, end=None):
        """Write the segment's records, every point given, or `points`."""
        points = self.points if points is None else points
        records = self.configuration_records()
        windowed = self.config["windowed"] << 1
        records.append((RECORD_ARM, 0, 0, windowed | 1))
        mode, value = self.adc
        records.append((RECORD_ADC, mode, 0, value))
        for cycle in sorted(set(self.triggers)):
            records.append((RECORD_TRIGGER, 0, 0, cycle))
        for cycle in sorted(set(self.strobes)):
            records.append((RECORD_STROBE, 0, 0, cycle))
        for kind, cycle in self.resets:
            records.append((RECORD_RESET, kind, 0, cycle))
        for mark, value in self.marks:
            records.append((RECORD_MARK, 0, mark, value))
        records.extend(self.extra_records())
        records.append((RECORD_MARK, 0, MARK_HORIZON, self.horizon()))
        for bit, first, last, certain in self.solve_clips():
            records.append((RECORD_CLIP, bit | (0 if certain else 0x80), last - first, first))
        runs, samples = self.table
        for start, phase, value in runs:
            records.append((RECORD_RUN, 0, phase, (start << 32) | value))
        for cycle in sorted(samples):
            records.append((RECORD_SAMPLE, 0, 0, (cycle << 32) | samples[cycle]))
        for cycle, kind, data, expected in self.actions:
            records.append((RECORD_ACTION, kind, expected, (data << 32) | cycle))
        for cycle, kind, offset, expected in self.probes:
            records.append((RECORD_PROBE, kind, expected, (cycle << 32) | (offset & 0xFFFFFFFF)))
        for index, point in enumerate(points):
            last_output = point["start"] + point["length"] - 1
            produced = self.output_cycle(last_output) if self.timed else 0
            records.append((RECORD_POINT, 0, index,
                            (produced << 32) | self.block_end_cycle(4 * last_output)))
            for candidate, (tag, data) in enumerate(point.get("candidates", [(point["tag"],
                                                                             point["data"])])):
                records.append((RECORD_RESULT, tag, candidate, data))
        if end is None:
            end = self.deadline() if points else self.last_cycle()
        records.append((RECORD_END, 0, 0, (self.quiet() << 32) | end))
        self.records = records
        return records

    def extra_records(self):
        return []

    def configuration_records(self):
        records = []
        for address, data in self.register_writes():
            records.append((RECORD_WRITE, 0, address, data))
        if self.pulse is not None:
            records.append((RECORD_WRITE, 0, REGISTER["pulse_period"], self.pulse[0]))
            records.append((RECORD_WRITE, 0, REGISTER["pulse_duty"], self.pulse[1]))
            records.append((RECORD_PENDING, 0, 0, 0))
        windowed = self.config["windowed"] << 1
        if windowed:
            records.append((RECORD_WRITE, 0, REGISTER["control"], windowed))
        return records

    def write(self, folder):
        path = folder / f"{self.name}.memh"
        command = "tests/cases/make_cases.py" + ("" if LANES == 16 else f" --lanes {LANES}")
        lines = [f"// Generated by {command} with model/kinross_model.py; do not edit",
                 f"// {self.name}: {len(self.points)} results"]
        for kind, small, aux, value in self.records:
            lines.append(f"{kind:02x}{small:02x}{aux:04x}{value & ((1 << 64) - 1):016x}")
        path.write_text("\n".join(lines) + "\n")
        return path


def periodic(segment, first_block, gaps, count):
    """Strobes from first_block, the first gap after the first strobe, then the second."""
    block = first_block
    segment.strobe_at(block)
    for index in range(1, count):
        block += gaps[0] if index == 1 else gaps[1]
        segment.strobe_at(block)


def spacing_blocks(point_length, pending):
    """Shortest strobe spacing at which every point completes, in CIC blocks."""
    outputs = point_length + 2 + (GROUPS if pending else 0)
    return 4 * outputs


# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

def workload():
    continuous = Segment("workload_continuous",
                         {"instance_id": 2, "point_length": 63},
                         pulse=(4000, 40), adc=(ADC_XORSHIFT, 0x1234ABCD), long_bank=True)
    for index in range(10):
        continuous.strobe_at(32 + 256 * index)
    continuous.solve()

    windowed = Segment("workload_windowed",
                       {"instance_id": 2, "point_length": 63, "windowed": 1, "gate_delay": 7,
                        "gate_width": 200},
                       kept_bank=continuous.coefficients, adc=(ADC_XORSHIFT, 0x0BADF00D),
                       long_bank=True)
    windowed.triggers = [TRIGGER_CYCLE + 640 * index for index in range(22)]
    for index in range(6):
        windowed.strobe_at(16 + 256 * index)
    windowed.solve(tag_base=len(continuous.points))

    # One gated sample per point, with the test word coding its capture cycle
    latency = Segment("workload_latency",
                      {"instance_id": 2, "point_length": 63, "windowed": 1, "gate_width": 1,
                       "nco_frequency": 0},
                      kept_bank=continuous.coefficients, adc=(ADC_CYCLE_CODE, 4096),
                      long_bank=True)
    codes = []
    for index in range(3):
        block = 256 * (index + 1)
        latency.strobe_at(block)
        capture = latency.restart + (block + 8) * latency.ratio + 2 * index + 1
        latency.triggers.append(capture - DELAY)
        codes.append(capture & 0xFF)
    assert len(set(codes)) == len(codes) and 0 not in codes
    latency.solve(tag_base=len(continuous.points) + len(windowed.points))
    assert len(latency.points) == 3
    return [continuous, windowed, latency]


# Points of chain_merge: two that time the own result, then one for each
# placement of a pass-through word around the cycle in which it is ready
MERGE_POINTS      = 12
MERGE_SPACING     = 512
MERGE_FIRST_BLOCK = 144


def chain():
    segment = Segment("chain_results", {"instance_id": 1}, pulse=(1152, 100),
                      adc=(ADC_XORSHIFT, 0x00C0FFEE))
    periodic(segment, 16, (spacing_blocks(0, True), spacing_blocks(0, False)), 150)
    segment.solve()

    # Points at one phase of the pass schedule, once its period has settled,
    # so that every own result is ready at the same offset from its strobe
    merge = Segment("chain_merge", {"instance_id": 1}, kept_bank=segment.coefficients,
                    adc=(ADC_XORSHIFT, 0x0BEEF123))
    for index in range(MERGE_POINTS):
        merge.strobe_at(MERGE_FIRST_BLOCK + index * MERGE_SPACING // merge.ratio)
    merge.solve(tag_base=len(segment.points))
    assert len(merge.points) == MERGE_POINTS
    return [segment, merge]


REPLACE_BLOCK   = 592
REPLACE_GAP     = 306
REPLACE_SPACING = 96


def strobes():
    segments = []
    tag_base = 0

    plain0 = Segment("strobes_pl0", {"instance_id": 1, "point_length": 0},
                     pulse=(1152, 100), adc=(ADC_XORSHIFT, 0x13579BDF), long_bank=True)
    periodic(plain0, 16, (spacing_blocks(0, True), spacing_blocks(0, False)), 16)
    segments.append(plain0)

    plain3 = Segment("strobes_pl3", {"instance_id": 1, "point_length": 3},
                     kept_bank=None, adc=(ADC_XORSHIFT, 0x2468ACE0), long_bank=True)
    periodic(plain3, 32, (spacing_blocks(3, True), spacing_blocks(3, False)), 12)
    segments.append(plain3)

    pending0 = Segment("strobes_pl0_pending", {"instance_id": 1, "point_length": 0},
                       pulse=(2600, 20), adc=(ADC_XORSHIFT, 0x31415927), long_bank=True)
    # At 8 lanes a first strobe at block 17 puts the second 56 cycles after
    # the swapping pass, inside the margin, so it moves one block later
    first = 17 if LANES == 16 else 18
    periodic(pending0, first, (spacing_blocks(0, True), spacing_blocks(0, True)), 8)
    segments.append(pending0)

    pending3 = Segment("strobes_pl3_pending", {"instance_id": 1, "point_length": 3,
                                               "strobe_delay": 2},
                       pulse=(3000, 60), adc=(ADC_XORSHIFT, 0x27182818), long_bank=True)
    periodic(pending3, 23, (spacing_blocks(3, True), spacing_blocks(3, True)), 6)
    segments.append(pending3)

    nan = Segment("strobes_nan", {"instance_id": 1, "point_length": 3},
                  kept_bank=None, adc=(ADC_ZERO_REFERENCE, 0x600DCAFE), long_bank=True)
    periodic(nan, 16, (spacing_blocks(3, True), spacing_blocks(3, False)), 3)
    segments.append(nan)

    # A strobe just after a point's last block, then one inside the new point,
    # so that the abort meets the earlier point's outputs still in the pipeline
    queued = Segment("strobes_queued", {"instance_id": 1, "point_length": 3},
                     kept_bank=None, adc=(ADC_XORSHIFT, 0x0F1E2D3C), long_bank=True)
    block = 32
    queued.strobe_at(block)
    block += 2 * spacing_blocks(3, False)
    for index in range(8):
        queued.strobe_at(block, within=index)
        last_block = 4 * (-(-block // 4) + 3)
        later = last_block + 1 + index % 3
        queued.strobe_at(later, within=(5 * index) % 8)
        block = later + 1 + index % 4
    queued.strobe_at(block)
    segments.append(queued)

    # A point strobed on a pass boundary and aborted 306 cycles later, when
    # the new point replaces it just before its first output is released.
    # That cycle was found at 16 lanes only, so at other LANES values the
    # abort is swept over one pacing period (4R cycles) from the cycle in
    # which the model produces that output, one point pair for each cycle.
    replace = Segment("strobes_replace", {"instance_id": 1, "point_length": 11,
                                          "settle_outputs": 1},
                      kept_bank=None, adc=(ADC_XORSHIFT, 0x5A17C0DE), long_bank=True)
    replace.strobe_at(32)
    gaps = [REPLACE_GAP]
    if LANES != 16:
        produced = (replace.output_cycle(REPLACE_BLOCK // 4 + 1) - replace.restart
                    - REPLACE_BLOCK * replace.ratio)
        gaps = [produced + offset for offset in range(4 * replace.ratio)]
    block = REPLACE_BLOCK
    for gap in gaps:
        aborted = replace.strobe_at(block)
        later = replace.strobe_at(block + gap // replace.ratio, within=gap % replace.ratio)
        assert later - aborted == gap
        block += REPLACE_SPACING
    replace.timed = True
    segments.append(replace)

    active = None
    for segment in segments:
        if segment.kept_bank is None and segment.pulse is None:
            segment.kept_bank = active
        segment.solve(tag_base=tag_base)
        active = segment.coefficients
        tag_base += len(segment.points)
    assert all(point["data"] == (model.QUIET_NAN << 32 | model.QUIET_NAN) for point in nan.points)
    assert len(queued.points) == 10 and queued.result["aborts"] == 8
    queued.marks = [(MARK_ABORTS, queued.result["aborts"])]
    assert replace.result["aborts"] == len(gaps) and len(replace.points) == len(gaps) + 1
    assert all(point["length"] == 12 for point in replace.points[1:])
    assert LANES != 16 or replace.points[1]["start"] == 159
    replace.marks = [(MARK_ABORTS, replace.result["aborts"])]
    return segments


class SwapSegment(Segment):
    """Pulse-parameter writes swept across the passes that swap banks."""

    SWEEP = 12
    PERIOD_CYCLES = 18432

    def build(self):
        period_blocks = self.PERIOD_CYCLES // self.ratio
        period_blocks -= period_blocks % (4 * GROUPS)
        self.pulses = []
        parameters = [(800 + 211 * index, (200, 100, 50, 20)[index % 4])
                      for index in range(self.SWEEP + 2)]
        self.parameters = parameters
        self.coefficient_sets = [model.generate_coefficients(period, duty, 64)
                                 for period, duty in parameters]
        assert all(coefficients is not None for coefficients in self.coefficient_sets)
        self.stamps = []
        for index in range(self.SWEEP + 2):
            self.stamps.append(self.strobe_at(64 + period_blocks * index))
        # The first new bank lands well after pass 0 takes bank 0
        self.first_write = self.stamps[0] + 1000

    def banks(self, taken_through):
        """Bank events in which writes after iteration `taken_through` cancel the swap."""
        events = [(self.coefficient_sets[0], 0)]
        for index in range(1, self.SWEEP + 2):
            pending_from = self.stamps[index] - 64
            if index <= taken_through or index == self.SWEEP + 1:
                events.append((self.coefficient_sets[index], pending_from))
            else:
                events.append((self.coefficient_sets[index], pending_from, self.stamps[index] + 1))
        return events

    def solve_all(self):
        cycles = self.last_cycle() + 1
        self.pulse = self.parameters[0]
        runs = []
        for taken in range(self.SWEEP + 1):
            runs.append(Segment.solve(self, cycles=cycles, banks=self.banks(taken)))
            # Which bank a pass uses is open here, so no FIR2 output may clip
            assert True not in self.result["clipped"]["fir2"], f"{self.name}: FIR2 clips"
        self.swaps = self.result["swaps"]
        everything = runs[-1]
        assert len(everything) == self.SWEEP + 2
        points = []
        for index, point in enumerate(everything):
            if 1 <= index <= self.SWEEP:
                candidates = []
                for active in range(index + 1):
                    chosen = runs[active][index]
                    assert chosen["bank"] == active, (index, active, chosen["bank"])
                    candidates.append((chosen["tag"], chosen["data"]))
                assert len({data for _, data in candidates}) == len(candidates)
                points.append(dict(point, candidates=candidates))
            else:
                points.append(point)
        self.points = points

        receiver = model.Receiver(self.config, lanes=LANES)
        self.estimates = []
        for stamp in self.stamps:
            block = (stamp - self.restart) // self.ratio
            number = -(-(-(-block // 4)) // GROUPS)
            self.estimates.append(receiver.pass_cycle(number, self.restart))
        taken = {swap["pass"]: swap["cycle"] for swap in self.swaps}
        assert sorted(taken.values()) == self.estimates

    def extra_records(self):
        records = [(RECORD_PULSE, 0, 0, (self.first_write << 32)
                    | (self.parameters[1][0] << 16) | self.parameters[1][1])]
        for index in range(1, self.SWEEP + 1):
            period, duty = self.parameters[index + 1]
            records.append((RECORD_PULSE, 0, index,
                            (self.estimates[index] << 32) | (period << 16) | duty))
        return records


def swap():
    segment = SwapSegment("swap_sweep", {"instance_id": 3, "point_length": 3},
                          adc=(ADC_XORSHIFT, 0x5EED5EED), long_bank=True)
    segment.build()
    segment.solve_all()
    return [segment] + lengths(len(segment.points))


class RegeneratedSegment(Segment):
    """A segment whose FIR2_LENGTH write alone regenerates the bank.

    No pulse parameter is written, and the bench waits for BANK_PENDING
    after arming, before the first strobe.
    """

    def __init__(self, name, config, regenerated, **keywords):
        super().__init__(name, config, regenerated=regenerated, **keywords)
        self.follows_bank = False
        self.marks = [(MARK_PENDING, 1)]


# The first strobe after a FIR2_LENGTH write comes once the generator's
# limit from that write has passed, so that a slow generator is not cut
REGENERATION_LIMIT = 16384


def lengths(tag_base):
    """A bank swapped in at L2 = 64, then L2 = 32 and 64 written alone."""
    pulse = (1500, 50)
    banks = model.CoefficientBanks()
    banks.write("fir2_length", 64)
    banks.write("pulse_period", pulse[0])
    banks.write("pulse_duty", pulse[1])
    assert banks.finish() == model.generate_coefficients(*pulse, 64)
    config = {"instance_id": 3, "point_length": 7}

    segments = [Segment("length_64", dict(config, fir2_length=64), pulse=pulse,
                        adc=(ADC_XORSHIFT, 0x64646464), long_bank=True)]
    periodic(segments[0], 16, (spacing_blocks(7, True), spacing_blocks(7, False)), 3)
    banks.swap()
    for name, length, seed in (("length_32", 32, 0x32323232), ("length_back", 64, 0x46464646)):
        assert banks.write("fir2_length", length) and not banks.active_fits()
        regenerated = banks.finish()
        assert regenerated == model.generate_coefficients(*pulse, length)
        segment = RegeneratedSegment(name, dict(config, fir2_length=length), regenerated,
                                     adc=(ADC_XORSHIFT, seed), long_bank=True)
        first = -(-(REGENERATION_LIMIT + 400) // segment.ratio)
        first += -first % (4 * GROUPS)
        periodic(segment, first, (spacing_blocks(7, True), spacing_blocks(7, False)), 3)
        banks.swap()
        segments.append(segment)
    for segment in segments:
        segment.solve(tag_base=tag_base)
        assert len(segment.points) == 3
        tag_base += len(segment.points)
    return segments


# Single drops far apart, whose edge the bench finds by placed reads of
# DROP_COUNT before it places the clears of each probe there
PROBE_SPACING  = 1024
PROBE_SEARCHES = 10

# Results that a stalled chain holds at most: the buffer and the output
# register, with one more in flight
HELD_RESULTS = 258


def drop_probes():
    """(kind, offset, expected) of each drop probe, the offset from its drop's edge."""
    probes = [(PROBE_SEARCH, 0, 0)] * PROBE_SEARCHES
    for offset in (0, 1):
        counter = model.EventCounter()
        counter.event(0)
        probes.append((PROBE_COUNT_READ, offset, counter.read(offset)))
    for offset in (-1, 0):
        counter = model.EventCounter()
        counter.event(-PROBE_SPACING)
        counter.event(0)
        counter.clear(offset)
        probes.append((PROBE_CLEAR_COUNT, offset, counter.read(PROBE_SPACING // 2)))
    for offset in (1, -1, 0):
        status = model.DropStatus()
        status.drop(-PROBE_SPACING)
        status.drop(0)
        status.clear(offset)
        probes.append((PROBE_CLEAR_DROPPED, offset, status.read(PROBE_SPACING // 2)))
    assert [expected for _, _, expected in probes[PROBE_SEARCHES:]] == [0, 1, 1, 0, 0, 1, 1]
    return probes


def drops():
    segment = Segment("drops", {"instance_id": 0, "point_length": 0}, pulse=(1500, 150),
                      adc=(ADC_XORSHIFT, 0x0D0D0D0D))
    first_phase = 300
    periodic(segment, 16, (spacing_blocks(0, True), spacing_blocks(0, False)), first_phase)
    last_block = (segment.strobes[-1] + DELAY - segment.restart) // segment.ratio

    # Probes at one phase of the pass schedule, so that each drop lies at
    # the same offset from its strobe
    probe_block = last_block + 256
    probe_block -= probe_block % (4 * GROUPS)
    probes = drop_probes()
    for index, (kind, offset, expected) in enumerate(probes):
        segment.strobe_at(probe_block + index * PROBE_SPACING // segment.ratio)
        segment.probes.append((segment.strobes[-1], kind, offset, expected))
    last_block = probe_block + (len(probes) - 1) * PROBE_SPACING // segment.ratio

    release = segment.block_end_cycle(last_block + 8) + 3000
    second_block = (release + 1500 - segment.restart) // segment.ratio
    second_block -= second_block % (4 * GROUPS)
    for index in range(20):
        segment.strobe_at(second_block + spacing_blocks(0, False) * index)
    points = segment.solve()
    second_phase = first_phase + len(probes)
    assert len(points) == second_phase + 20
    for index, point in enumerate(points):
        delivered = index if index < first_phase else 256 + index - second_phase
        point["tag"] = (point["tag"] & 0xC0) | (delivered & 63)

    # The bench's own strobes after the second phase, one every 4R cycles,
    # drop enough results to take DROP_COUNT past its limit
    storm = HELD_RESULTS + (1 << 16) + 8
    counter = model.EventCounter()
    counter.event(0, storm - HELD_RESULTS)
    assert counter.read(1) == 0xFFFF and (storm - HELD_RESULTS) % (1 << 16) < 16
    segment.marks = [(MARK_RELEASE, release), (MARK_SECOND_PHASE, second_phase),
                     (MARK_PROBES, first_phase), (MARK_STORM, storm),
                     (MARK_STORM_COUNT, counter.read(1))]
    return [segment]


def ratio4096():
    segment = Segment("ratio4096", {"instance_id": 1, "cic_ratio": 4096, "cic_shift": 60,
                                    "fir2_length": 250, "point_length": 3,
                                    "fir1": FIR1_NARROW, "nco_frequency": 5000},
                      pulse=(25700, 200), adc=(ADC_CYCLE_CODE, 0xB000))
    segment.strobe_at(0)
    segment.strobe_at(16, within=1234)
    segment.solve()
    assert [point["start"] for point in segment.points] == [0, 4]
    return [segment]


def long_point():
    segment = Segment("long_point", {"instance_id": 2, "point_length": 65535},
                      pulse=(2048, 128), adc=(ADC_XORSHIFT, 0xFEEDBEEF))
    segment.strobe_at(0)
    segment.solve()
    assert segment.points[0]["length"] == 65536
    return [segment]


def traffic_resets():
    config = {"instance_id": 2, "point_length": 15}
    gap = 80

    with_config = Segment("traffic_config_reset", config, pulse=(1800, 70),
                          adc=(ADC_XORSHIFT, 0xACE0FBA5))
    periodic(with_config, 16, (gap, gap), 12)
    with_config.resets = [(RESET_CONFIG, with_config.block_end_cycle(16 + 5 * gap + 30))]
    with_config.solve()

    with_sample = Segment("traffic_sample_reset", config, kept_bank=with_config.coefficients,
                          adc=(ADC_XORSHIFT, 0x5A5A1234))
    periodic(with_sample, 16, (gap, gap), 7)
    late_block = 16 + 6 * gap + 304
    with_sample.strobe_at(late_block)
    reset = with_sample.block_end_cycle(late_block + 30)
    with_sample.resets = [(RESET_SAMPLE, reset)]
    with_sample.solve(tag_base=len(with_config.points))
    kept = [point for point in with_sample.points if point["block"] < late_block]
    assert len(kept) == 7
    with_sample.points = kept
    with_sample.cut = reset

    after = Segment("traffic_after_reset", config, pulse=(1800, 70),
                    adc=(ADC_XORSHIFT, 0x77777777))
    periodic(after, 16, (gap, gap), 5)
    after.solve(tag_base=0)
    rearmed = rearm(len(after.points))
    return [with_config, with_sample, after] + rearmed + arm_edges(
        len(after.points) + sum(len(segment.points) for segment in rearmed))


def arm_edges(tag_base):
    """Triggers that arrive before the write of ARM = 1 and act after it.

    The trigger of arm_span acts in the first cycle in which ARM reads 1,
    which restarts the receiver. That of arm_late acts one cycle earlier
    and is lost, so a later trigger restarts it.
    """
    config = {"instance_id": 3, "point_length": 7, "gate_delay": 200}
    trigger = 100
    acting = trigger + DELAY + config["gate_delay"] - 1
    segments = []
    for name, arm_edge, seed in (("arm_span", acting, 0x1A2B3C4D), ("arm_late", acting + 1, 0x5E6F7081)):
        segment = Segment(name, config, pulse=(1300, 90), adc=(ADC_XORSHIFT, seed))
        segment.triggers = [trigger, trigger + 800]
        segment.arm_edge = arm_edge
        periodic(segment, 16, (spacing_blocks(7, True), spacing_blocks(7, False)), 3)
        segment.solve(tag_base=tag_base)
        assert len(segment.points) == 3
        tag_base += len(segment.points)

        # The read right after the ARM write is performed between 4 and 400
        # edges after it
        running = segment.restart + 1 <= arm_edge + 4
        assert running or segment.restart > arm_edge + 400
        segment.marks = [(MARK_ARM_EDGE, arm_edge), (MARK_ARM_RUNNING, int(running))]
        segments.append(segment)
    assert [segment.restart for segment in segments] == [trigger + 203, trigger + 1003]
    return segments


def resets():
    segment = Segment("resets_after", {"instance_id": 3, "point_length": 7}, pulse=(1300, 90),
                      adc=(ADC_XORSHIFT, 0x9E3779B9))
    periodic(segment, 16, (spacing_blocks(7, True), spacing_blocks(7, False)), 5)
    segment.solve()
    return [segment]


def significant_bits(value):
    """Bits from the highest one to the lowest one of |value|."""
    value = abs(value)
    return value.bit_length() - (value & -value).bit_length() + 1 if value else 0


def rounding():
    # A constant reference at full scale and an NCO that turns once in 4,096
    # samples, with FIR1 at a DC gain of two, drive the reference Q channel
    # into negative saturation for a third of each turn. The two-tap FIR2
    # of P = 512 passes a one-step change of a FIR1 output to the result.
    segment = Segment("saturation", {"instance_id": 0, "point_length": 0,
                                     "nco_frequency": 1 << 20, "fir1": FIR1_GAIN2},
                      pulse=(512, 200), adc=(ADC_CYCLE_CODE, 0x7FFF))
    block = 16
    segment.strobe_at(block)
    block += spacing_blocks(0, True) + 4
    while block < 1100:
        segment.strobe_at(block)
        block += spacing_blocks(0, False)
    segment.solve()
    y1_reference_q = [sample[1] for sample in segment.result["y1"]]
    low = sum(1 for m, value in enumerate(y1_reference_q) if value == model.SAMPLE_MINIMUM and m % 4 == 1)
    high = sum(1 for value in y1_reference_q if value == model.SAMPLE_MAXIMUM)
    assert low >= 40 and high >= 100, (low, high)

    # At NCO_FREQUENCY 0 a reference word of 128 mixes to I = 32766 and
    # Q = 0, and FIR1 with a DC sum of 2^18 + 16 turns that into exactly
    # 2^16. A point of eight outputs then has A = 2^19, and the test
    # channel's sawtooth repeats every eight outputs with a 25-bit odd sum,
    # so every real part is an exact FP32 tie.
    tie_fir1 = list(FIR1_GAIN2)
    tie_fir1[0] += 16
    ties = Segment("ratio_ties", {"instance_id": 0, "point_length": 7, "nco_frequency": 0,
                                  "fir1": tie_fir1},
                   kept_bank=segment.coefficients, adc=(ADC_CYCLE_CODE, 128))
    periodic(ties, 96, (spacing_blocks(7, False), spacing_blocks(7, False)), 6)
    ties.solve(tag_base=len(segment.points))
    assert len(ties.points) == 6
    for point in ties.points:
        assert point["a_sum"] == (1 << 19, 0), point["a_sum"]
        assert significant_bits(point["b_sum"][0]) == 25, point["b_sum"]
    return [segment, ties]


class ArmOnlySegment(Segment):
    """A segment that keeps every register of the one before and only arms."""

    def configuration_records(self):
        return []


def rearm(tag_base):
    config = {"instance_id": 3, "point_length": 15}
    before = Segment("rearm_before", config, pulse=(1700, 80), adc=(ADC_XORSHIFT, 0x2B7E1516))
    periodic(before, 16, (spacing_blocks(15, True), spacing_blocks(15, False)), 3)
    late_block = 400
    before.strobe_at(late_block)
    disarm = before.block_end_cycle(late_block + 40)
    before.solve(tag_base=tag_base)
    kept = [point for point in before.points if point["block"] < late_block]
    assert len(kept) == 3
    assert before.block_end_cycle(4 * (kept[-1]["start"] + kept[-1]["length"] - 1)) + 1500 < disarm
    before.points = kept
    before.marks = [(MARK_DISARM, disarm)]
    before.cut = disarm

    after = ArmOnlySegment("rearm_after", config, kept_bank=before.coefficients,
                           adc=(ADC_XORSHIFT, 0x3C6EF372))
    periodic(after, 16, (spacing_blocks(15, False), spacing_blocks(15, False)), 3)
    after.solve(tag_base=tag_base + len(kept))
    return [before, after]


# --------------------------------------------------------------------------
# Clipping status
# --------------------------------------------------------------------------

NCO_EIGHTH  = 1 << 29
NCO_QUARTER = 1 << 30
CIC_KERNEL  = [1]
for _ in range(model.CIC_STAGES):
    CIC_KERNEL = [sum(CIC_KERNEL[max(0, k - 7):k + 1]) for k in range(len(CIC_KERNEL) + 7)]
WORD_LIMIT  = (-(1 << 15), (1 << 15) - 1)



# Generated banks whose taps sum to exactly 2^17, and to 2^17 + 3
BANK_UNITY = (512, 128)
BANK_ABOVE = (872, 0)


def word(value):
    return max(WORD_LIMIT[0], min(WORD_LIMIT[1], value)) & 0xFFFF


def quarter_words(levels, n):
    """Reference and test words for sample n at NCO_FREQUENCY 2^30.

    Even samples carry I and odd samples carry Q, each about level / 2^23
    of full scale, so every channel is set on its own.
    """
    cosine = (model.CORDIC_LIMIT - 6, -2, -(model.CORDIC_LIMIT - 6), 2)
    result = []
    for in_phase, quadrature in ((levels[0], levels[1]), (levels[2], levels[3])):
        phase = n % 4
        if phase == 0:
            value = round(in_phase * 512 / 131065)
        elif phase == 2:
            value = -round(in_phase * 512 / 131065)
        elif phase == 1:
            value = -round(quadrature * 512 / 131065)
        else:
            value = round(quadrature * 512 / 131065)
        result.append(word(value))
    assert cosine[0] == 131065
    return result[0] | (result[1] << 16)


class ClipSegment(Segment):
    """A segment driven from a table of ADC words, with STATUS actions."""

    def __init__(self, name, config, **keywords):
        super().__init__(name, config, adc=(ADC_TABLE, 0), **keywords)
        self.runs = []
        self.samples = {}
        self.table = (self.runs, self.samples)

    def sample_cycle(self, n):
        return self.restart + n

    def levels_from(self, cycle, levels):
        """From bench cycle `cycle` on, hold channel levels at NCO 2^30."""
        for phase in range(8):
            first = cycle + (phase - cycle) % 8
            self.runs.append((cycle, phase, quarter_words(levels, first - self.restart)))

    def action(self, cycle, kind, data=0, expected=0):
        self.actions.append((cycle, kind, data, expected))

    def block_output_cycle(self, block):
        """First edge from which a read sees a clip of CIC output `block`."""
        return (self.restart + block * self.ratio + self.ratio - 1
                + model.CIC_OUTPUT_LATENCY + model.CLIP_DELAY)


def comb_of(segment, block, channel=0):
    reference, test = table_words(segment.table, segment.restart + block * 8 + 8)
    words = (reference if channel < 2 else test)[segment.restart:]
    cosine, sine = model.nco(segment.config["nco_frequency"], len(words))
    i, q = model.mixer(words, cosine, sine)
    values = i if channel % 2 == 0 else q
    last = block * 8 + 7
    return sum(CIC_KERNEL[k] * values[last - k] for k in range(36) if last - k >= 0)


def place_comb(segment, block, target):
    """Reference words around CIC block `block` that give reference I comb `target`.

    At NCO_FREQUENCY 2^29 samples 2 and 6 of every eight mix with a cosine
    of -2 and 2, so they move I by single steps and trim the sum exactly.
    """
    cosine, _ = model.nco(NCO_EIGHTH, 8)
    last = block * 8 + 7
    coarse = [k for k in range(6, 30) if (last - k) % 8 not in (2, 6)]
    fine = sorted((k for k in range(36) if (last - k) % 8 in (2, 6)), key=lambda k: -CIC_KERNEL[k])

    def put(k, value):
        segment.samples[segment.sample_cycle(last - k)] = word(value)

    def coarse_level(level):
        for k in coarse:
            c = cosine[(last - k) % 8]
            put(k, round(level * 512 / c))
        for k in fine:
            put(k, 0)

    low, high = 0, 1 << 23
    sign = -1 if target < 0 else 1
    while high - low > 1:
        middle = (low + high) // 2
        coarse_level(sign * middle)
        if abs(comb_of(segment, block)) <= abs(target):
            low = middle
        else:
            high = middle
    coarse_level(sign * low)
    residual = target - comb_of(segment, block)
    steps = {}
    for k in fine[:-3]:
        step = max(-128, min(127, round(residual / CIC_KERNEL[k])))
        steps[k] = step
        residual -= step * CIC_KERNEL[k]
    a, b, c = fine[-3:]
    found = None
    for step_a in range(-128, 128):
        for step_b in range(-128, 128):
            rest = residual - step_a * CIC_KERNEL[a] - step_b * CIC_KERNEL[b]
            if rest % CIC_KERNEL[c] == 0 and -128 <= rest // CIC_KERNEL[c] < 128:
                found = (step_a, step_b, rest // CIC_KERNEL[c])
                break
        if found:
            break
    assert found, (block, target, residual)
    steps.update(zip((a, b, c), found))
    for k, step in steps.items():
        put(k, 256 * step * (1 if cosine[(last - k) % 8] > 0 else -1))
    assert comb_of(segment, block) == target, (comb_of(segment, block), target)


def possible_reads(events, clears, resets, first, last):
    """Bits 7 to 5 that a read performed between edges first and last may show.

    Returns (surely set, maybe set). Clears are (mask, first, last) edge
    windows, and a reset asserted before an edge clears every bit from it on.
    """
    sure = 0
    maybe = 0
    for bit in (model.CIC_CLIPPED, model.FIR1_CLIPPED, model.FIR2_CLIPPED):
        windows = [(low, high) for mask, low, high in clears if mask >> bit & 1 and high < first]
        windows += [(edge - 1, edge - 1) for edge in resets if edge <= first]
        clear_low, clear_high = max(windows, key=lambda window: window[1], default=(None, None))
        for event_bit, low, high, certain in events:
            if event_bit != bit or any(edge <= high for edge in resets if edge <= first):
                continue
            if low <= last and (clear_low is None or high > clear_low):
                maybe |= 1 << bit
            if certain and high <= first and (clear_high is None or low > clear_high):
                sure |= 1 << bit
    return sure, maybe


class ClipRun(ClipSegment):
    """A clipping segment whose actions are checked against the model."""

    def horizon(self):
        if self.cut is not None:
            return self.cut + 400
        settled = self.last_cycle() + 4 * self.ratio * (GROUPS + 2) + LATENCY_SLACK + self.quiet()
        return max([cycle for cycle, *_ in self.actions] + [settled]) + 2000

    def check_actions(self):
        """Each checked read must have one outcome, which the action records."""
        events = self.solve_clips()
        self.actions.sort(key=lambda action: action[0])
        clears = []
        resets = []
        checked = []
        for index, (cycle, kind, data, expected) in enumerate(self.actions):
            exact = kind & ACTION_EXACT
            first, last = (cycle, cycle) if exact else (cycle + 4, cycle + 60)
            base = kind & 0x0F
            if base == ACTION_CLEAR:
                clears.append((data, first, last))
            elif base == ACTION_CONFIG_RESET and kind & ACTION_WRITE_FIRST:
                clears.append((CLIP_BITS, cycle + 4, cycle + 200))
            elif base == ACTION_SAMPLE_RESET:
                resets.append(cycle + 2)
                if kind & ACTION_WRITE_FIRST:
                    clears.append((CLIP_BITS, cycle + 2, cycle + 400))
            elif base == ACTION_READ and kind & ACTION_CHECK:
                sure, maybe = possible_reads(events, clears, resets, first, last)
                assert sure == maybe, f"{self.name}: read {index} at {cycle} undecided ({sure:03b}, {maybe:03b})"
                self.actions[index] = (cycle, kind, data, sure >> 5)
                checked.append(sure >> 5)
        return checked


def cic_window():
    # Every scaled value of the window of the CIC fault, and its edges, in
    # the reference I channel: each rounds to a limit or stays inside
    segment = ClipRun("cic_window", {"instance_id": 1, "cic_shift": 14, "nco_frequency": NCO_EIGHTH,
                                     "fir1": FIR1_UNITY, "fir2_length": 16, "point_length": 31},
                      pulse=BANK_UNITY)
    segment.strobe_at(16)
    minimum = -(1 << 37)
    maximum = ((1 << 23) - 1) << 14
    window = [(40, minimum - 1), (52, minimum - (1 << 12)), (64, minimum - (1 << 13) + 1),
              (76, minimum - (1 << 13)), (88, minimum), (100, maximum + (1 << 13) - 1),
              (112, minimum - 5000)]
    for block, target in window:
        place_comb(segment, block, target)
    half_test_words(segment)
    segment.action(300, ACTION_CLEAR, CLIP_BITS)
    segment.action(segment.block_output_cycle(64), ACTION_READ | ACTION_CHECK)
    segment.action(segment.block_output_cycle(120), ACTION_READ | ACTION_CHECK)
    segment.solve(cycles=segment.horizon() + 1)
    segment.solve_clips()
    x = [values[0] for values in segment.clip_result["x"]]
    clipped = segment.clip_result["clipped"]
    for block, target in window:
        assert x[block] == model.saturate(model.rhe(target, 14))[0], block
    assert not any(clipped["cic"]) and not any(clipped["fir1"])
    assert len(segment.points) == 1 and segment.points[0]["start"] <= 10 and segment.points[0]["length"] == 32
    assert segment.check_actions() == [0, 0]
    return segment


def half_test_words(segment):
    # Test words at half the reference, so the ratio is defined but the
    # test channels never reach the window
    for cycle, value in list(segment.samples.items()):
        reference = model.signed(value, 16)
        segment.samples[cycle] = (reference & 0xFFFF) | ((reference // 2) & 0xFFFF) << 16


def clip_timing(kept_bank):
    # Clips beside the window, then lone clips with a clear at the edge of
    # the set, one edge after and two before, reads one edge before the
    # first that sees the clip and at it, and a clear after disarming
    segment = ClipRun("clip_timing", {"instance_id": 1, "cic_shift": 14, "nco_frequency": NCO_EIGHTH,
                                      "fir1": FIR1_UNITY, "fir2_length": 16, "point_length": 7},
                      kept_bank=kept_bank)
    segment.strobe_at(16)
    minimum = -(1 << 37)
    maximum = ((1 << 23) - 1) << 14
    clips = [(40, minimum - (1 << 13) - 1), (64, maximum + (1 << 13))]
    lone = [(block, minimum - (1 << 14)) for block in range(104, 296, 32)]
    for block, target in clips + lone:
        place_comb(segment, block, target)
    half_test_words(segment)

    segment.action(segment.block_output_cycle(40) - 100, ACTION_READ | ACTION_CHECK)
    segment.action(segment.block_output_cycle(40) + 10, ACTION_READ | ACTION_CHECK)
    segment.action(segment.block_output_cycle(40) + 30, ACTION_CLEAR, CLIP_BITS)
    segment.action(segment.block_output_cycle(64) - 90, ACTION_READ | ACTION_CHECK)
    segment.action(segment.block_output_cycle(64) + 10, ACTION_READ | ACTION_CHECK)

    placements = [(ACTION_CLEAR, -1), (ACTION_CLEAR, 0), (ACTION_CLEAR, -2), (ACTION_READ, -1),
                  (ACTION_READ, 0), (ACTION_CLEAR, -1)]
    for (block, _), (kind, offset) in zip(lone, placements):
        visible = segment.block_output_cycle(block)
        segment.action(visible - 150, ACTION_CLEAR, CLIP_BITS)
        segment.action(visible - 90, ACTION_READ | ACTION_CHECK)
        if kind == ACTION_CLEAR:
            segment.action(visible + offset, ACTION_CLEAR | ACTION_EXACT, CLIP_BITS)
        else:
            segment.action(visible + offset, ACTION_READ | ACTION_EXACT | ACTION_CHECK)
        segment.action(visible + 60, ACTION_READ | ACTION_CHECK)

    visible = segment.block_output_cycle(lone[-1][0])
    segment.action(visible + 120, ACTION_DISARM)
    segment.action(visible + 180, ACTION_READ | ACTION_CHECK)
    segment.action(visible + 240, ACTION_CLEAR, CLIP_BITS)
    segment.action(visible + 300, ACTION_READ | ACTION_CHECK)
    segment.cut = visible + 120
    segment.solve(cycles=segment.horizon() + 1)

    # Each clip target is the only clipped output of its burst
    segment.solve_clips()
    clipped = segment.clip_result["clipped"]["cic"]
    for block, _ in clips + lone:
        assert [index for index in range(block - 6, block + 7) if clipped[index]] == [block], block
    assert not any(segment.clip_result["clipped"]["fir1"])
    assert not any(segment.clip_result["clipped"]["fir2"])
    checked = segment.check_actions()
    assert checked == [0, 1, 0, 1, 0, 1, 0, 0, 0, 1, 0, 0, 1, 0, 1, 1, 0, 1, 1, 0], checked
    return segment


def clip_stage(name, stage, config, level, kept_bank=None, pulse=None, bank_before=None, edges=False):
    """One channel at a time driven to clip at one stage, read, cleared and read.

    With edges, each burst also has a read one edge before the first edge
    that sees its first clip, or at that edge, in turn.
    """
    segment = ClipRun(name, dict({"instance_id": 1, "nco_frequency": NCO_QUARTER, "fir2_length": 16,
                                  "point_length": 3}, **config),
                      kept_bank=kept_bank, pulse=pulse)
    segment.initial_bank = bank_before
    segment.strobe_at(16)
    baseline = [1 << 20] * 4
    segment.levels_from(0, baseline)
    block = 48
    starts = []
    for channel in range(4):
        levels = list(baseline)
        levels[channel] = level if channel % 2 == 0 else -level
        start = segment.restart + block * 8
        starts.append(start)
        segment.levels_from(start, levels)
        segment.levels_from(start + 64 * 8, baseline)
        done = segment.block_output_cycle(block + 64 + 48)
        segment.action(done, ACTION_READ | ACTION_CHECK)
        segment.action(done + 60, ACTION_CLEAR, CLIP_BITS)
        segment.action(done + 120, ACTION_READ | ACTION_CHECK)
        block += 140
    segment.solve(cycles=segment.horizon() + 1)
    bit = 1 << (stage - 5)
    expected = [bit, 0] * 4
    if edges:
        events = segment.solve_clips()
        expected = []
        for index, start in enumerate(starts):
            visible = min(first for event_bit, first, last, certain in events
                          if event_bit == stage and first >= start and certain)
            segment.action(visible - 1 + index % 2, ACTION_READ | ACTION_EXACT | ACTION_CHECK)
            expected += [bit * (index % 2), bit, 0]
    checked = segment.check_actions()
    assert checked == expected, (name, checked)
    return segment


def clip_resets(kept_bank):
    # Bits kept by config_rst_n and cleared by sample_rst_n in mid-traffic,
    # with an access in the first cycle after each reset
    segment = ClipRun("clip_resets", {"instance_id": 1, "nco_frequency": NCO_QUARTER, "cic_shift": 13,
                                      "fir1": FIR1_UNITY, "fir2_length": 16, "point_length": 3},
                      kept_bank=kept_bank)
    segment.strobe_at(16)
    baseline = [1 << 20] * 4
    segment.levels_from(0, baseline)
    segment.levels_from(segment.restart + 48 * 8, [5 << 20, 1 << 20, 1 << 20, 1 << 20])
    segment.levels_from(segment.restart + 78 * 8, baseline)
    done = segment.block_output_cycle(78 + 40)
    segment.action(done, ACTION_READ | ACTION_CHECK)
    segment.action(done + 100, ACTION_CONFIG_RESET)
    segment.action(done + 400, ACTION_READ | ACTION_CHECK)
    segment.action(done + 500, ACTION_CONFIG_RESET | ACTION_WRITE_FIRST)
    segment.action(done + 800, ACTION_READ | ACTION_CHECK)
    segment.levels_from(segment.restart + 250 * 8, [1 << 20, 1 << 20, 5 << 20, 1 << 20])
    running = segment.block_output_cycle(300)
    segment.action(running, ACTION_READ | ACTION_CHECK)
    segment.action(running + 200, ACTION_SAMPLE_RESET | ACTION_WRITE_FIRST)
    segment.action(running + 300, ACTION_READ | ACTION_CHECK)
    segment.cut = running + 200
    segment.solve(cycles=segment.horizon() + 1)
    checked = segment.check_actions()
    # With a FIR1 of 16 taps the test channel's burst also clips FIR2 before
    # the read in mid-traffic
    assert checked == [1, 1, 0, 1 if LANES == 16 else 5, 0], checked
    return segment


def clip_clears(kept_bank):
    # Clips at all three stages at once, then a clear of one bit alone,
    # which must leave the other two set, for each bit in turn
    segment = ClipRun("clip_clears", {"instance_id": 1, "nco_frequency": NCO_QUARTER, "cic_shift": 13,
                                      "fir1": FIR1_DOUBLE, "fir2_length": 16, "point_length": 3},
                      kept_bank=kept_bank)
    segment.strobe_at(16)
    baseline = [1 << 20] * 4
    segment.levels_from(0, baseline)
    block = 48
    for channel, bit in ((0, model.CIC_CLIPPED), (3, model.FIR1_CLIPPED), (1, model.FIR2_CLIPPED)):
        levels = list(baseline)
        levels[channel] = 5 << 20 if channel % 2 == 0 else -(5 << 20)
        start = segment.restart + block * 8
        segment.levels_from(start, levels)
        segment.levels_from(start + 64 * 8, baseline)
        done = segment.block_output_cycle(block + 64 + 48)
        segment.action(done, ACTION_READ | ACTION_CHECK)
        segment.action(done + 60, ACTION_CLEAR, 1 << bit)
        segment.action(done + 120, ACTION_READ | ACTION_CHECK)
        segment.action(done + 180, ACTION_CLEAR, CLIP_BITS)
        segment.action(done + 240, ACTION_READ | ACTION_CHECK)
        block += 160
    segment.solve(cycles=segment.horizon() + 1)
    checked = segment.check_actions()
    assert checked == [0b111, 0b110, 0, 0b111, 0b101, 0, 0b111, 0b011, 0], checked
    return segment


def clip_armed(kept_bank):
    # Clipping words while armed and waiting for the trigger and for its
    # gate delay, then a restart on words that do not clip, then a clip
    segment = ClipRun("clip_armed", {"instance_id": 1, "nco_frequency": NCO_QUARTER, "cic_shift": 13,
                                     "fir1": FIR1_UNITY, "fir2_length": 16, "point_length": 3,
                                     "gate_delay": 1200},
                      kept_bank=kept_bank)
    segment.triggers = [2000]
    segment.strobe_at(16)
    baseline = [1 << 20] * 4
    waiting = 0x100
    running = 0x300
    segment.levels_from(0, [5 << 20, 5 << 20, 5 << 20, 5 << 20])
    segment.levels_from(segment.restart - 400, baseline)
    segment.action(1000, ACTION_READ | ACTION_CHECK | ACTION_STATE, waiting)
    segment.action(2600, ACTION_READ | ACTION_CHECK | ACTION_STATE, waiting)
    segment.action(segment.restart - 200, ACTION_READ | ACTION_CHECK | ACTION_STATE, waiting)
    segment.action(segment.block_output_cycle(40), ACTION_READ | ACTION_CHECK | ACTION_STATE, running)
    segment.levels_from(segment.restart + 60 * 8, [1 << 20, 1 << 20, 1 << 20, -(5 << 20)])
    segment.levels_from(segment.restart + 90 * 8, baseline)
    done = segment.block_output_cycle(90 + 40)
    segment.action(done, ACTION_READ | ACTION_CHECK | ACTION_STATE, running)
    segment.action(done + 60, ACTION_CLEAR, CLIP_BITS)
    segment.action(done + 120, ACTION_READ | ACTION_CHECK)
    segment.solve(cycles=segment.horizon() + 1)
    checked = segment.check_actions()
    assert checked == [0, 0, 0, 0, 1, 0], checked

    # The words before the restart would clip at the CIC had a trigger at
    # the origin restarted it, and after the restart only the burst clips
    early = model.Receiver(dict(segment.config, gate_delay=0), lanes=LANES)
    reference, test = table_words(segment.table, segment.restart)
    waited = early.run(reference, test, [0], [], segment.bank_events, segment.initial)
    assert all(waited["clipped"]["cic"][8:(segment.restart - 400 - DELAY) // 8 - 8])
    clipped = segment.clip_result["clipped"]
    assert [index for index, flag in enumerate(clipped["cic"]) if flag][0] >= 60
    assert not any(clipped["cic"][:60]) and not any(clipped["fir1"]) and not any(clipped["fir2"])
    return segment


def clipping():
    window = cic_window()
    unity = window.coefficients
    timing = clip_timing(unity)
    above = model.generate_coefficients(*BANK_ABOVE, 16)
    assert sum(unity) == 1 << 17 and sum(above) == (1 << 17) + 3
    cic_stage = clip_stage("clip_cic", model.CIC_CLIPPED, {"cic_shift": 13, "fir1": FIR1_UNITY},
                           5 << 20, kept_bank=unity)
    fir1_stage = clip_stage("clip_fir1", model.FIR1_CLIPPED, {"cic_shift": 14, "fir1": FIR1_DOUBLE},
                            6 << 20, kept_bank=unity, edges=True)
    fir2_stage = clip_stage("clip_fir2", model.FIR2_CLIPPED, {"cic_shift": 14, "fir1": FIR1_NEAR},
                            (1 << 23) - 1, pulse=BANK_ABOVE, bank_before=unity, edges=True)
    clears = clip_clears(above)
    armed = clip_armed(above)
    resets = clip_resets(above)
    tag = 0
    segments = [window, timing, cic_stage, fir1_stage, fir2_stage, clears, armed, resets]
    for segment in segments:
        segment.solve(tag_base=tag, cycles=segment.horizon() + 1)
        tag += len(segment.points)
    return segments


RUNS = {
    "workload":       workload,
    "chain":          chain,
    "strobes":        strobes,
    "swap":           swap,
    "drops":          drops,
    "ratio4096":      ratio4096,
    "long_point":     long_point,
    "traffic_resets": traffic_resets,
    "resets":         resets,
    "rounding":       rounding,
    "clipping":       clipping,
}


def main(arguments):
    parser = argparse.ArgumentParser(description="Write the testbench's case files from the model.")
    parser.add_argument("runs", nargs="*", metavar="RUN",
                        help="runs to write (all of them if none is given)")
    parser.add_argument("--lanes", type=int, default=16, choices=(4, 8, 12, 16, 20),
                        help="LANES value of the design (16)")
    parser.add_argument("--out", type=pathlib.Path,
                        help="folder of the case files (tests/cases, or tests/cases/lanes_N)")
    options = parser.parse_args(arguments)
    unknown = [name for name in options.runs if name not in RUNS]
    if unknown:
        parser.error(f"unknown run {unknown[0]}, choose from {', '.join(RUNS)}")
    use_lanes(options.lanes)
    folder = options.out or (HERE if LANES == 16 else HERE / f"lanes_{LANES}")
    folder.mkdir(parents=True, exist_ok=True)
    for name in options.runs or list(RUNS):
        previous = None
        for segment in RUNS[name]():
            # The bank that the segment before swapped in stays active until
            # this segment swaps, unless a sample reset came between
            if (segment.initial is None and previous is not None and previous.cut is None
                    and segment.follows_bank):
                segment.initial = previous.coefficients
            previous = segment
            segment.emit(end=segment.cut)
            path = segment.write(folder).resolve()
            shown = path.relative_to(ROOT) if path.is_relative_to(ROOT) else path
            print(f"{shown}: {len(segment.points)} results")


if __name__ == "__main__":
    main(sys.argv[1:])
