#!/usr/bin/env python3
# ==========================================================================
# make_expected.py
# Expected column results from the reference model
# ==========================================================================

import argparse
import math
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "model"))

import kinross_model as model  # noqa: E402

# --------------------------------------------------------------------------
# Record layout, the same as in tests/column/column_pkg.sv
# --------------------------------------------------------------------------

RECORD_RUN     = 0x01
RECORD_WRITE   = 0x02
RECORD_PULSE   = 0x03
RECORD_ARM     = 0x04
RECORD_ADC     = 0x05
RECORD_TRIGGER = 0x06
RECORD_STROBE  = 0x07
RECORD_RESULT  = 0x08
RECORD_END     = 0x09

RUN_IDENTICAL = 1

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

# --------------------------------------------------------------------------
# Column
# --------------------------------------------------------------------------

INSTANCES  = 4
LANES      = 16
GROUPS     = LANES // 4
L1         = 2 * LANES
GATE_BASE  = 5
DELAY      = model.CAPTURE_DELAY

# Pass start, pacing buffer, ratio unit and result buffer, in cycles after
# the last block of the last point
LATENCY_SLACK = 2000

# The design's pass start may come later than the schedule model's, so a
# strobe keeps clear of a pass that takes a bank.
MARGIN_BEFORE_PASS = 24
MARGIN_AFTER_PASS  = 64


def lowpass(taps, cutoff, total=1 << 17):
    """Hamming-windowed sinc in 18 bits with an exact DC sum."""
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


class Run:
    """One armed stretch of the column, from configuration to its last result."""

    def __init__(self, name, config, pulse, seeds, identical):
        self.name = name
        self.config = dict(model.REGISTER_DEFAULTS)
        self.config.update({"nco_frequency": 0x0A3D70A4, "fir1": lowpass(L1, 0.21)})
        self.config.update(config)
        self.pulse = pulse
        self.seeds = seeds
        self.identical = identical
        self.triggers = [64]
        self.strobes = []
        self.results = []
        self.last_output = 0

    @property
    def ratio(self):
        return self.config["cic_ratio"]

    @property
    def restart(self):
        # Instance 0 sees the trigger first and has the longest delay
        return self.triggers[0] + DELAY + GATE_BASE + 3

    def instance_config(self, k):
        config = dict(self.config)
        config.update({"instance_id": k, "gate_delay": GATE_BASE + 3 - k,
                       "strobe_delay": 3 - k})
        return config

    def strobe_blocks(self, first, gaps, count):
        """Strobes at instance 0 whose stamps fall on the given CIC blocks."""
        block = first
        for index in range(count):
            if index:
                block += gaps[0] if index == 1 else gaps[1]
            stamp = self.restart + block * self.ratio
            self.strobes.append(stamp - DELAY - 3)

    def cycles(self):
        stamp = max(self.strobes) + DELAY + 3
        block = (stamp - self.restart) // self.ratio
        outputs = (-(-block // 4) + GROUPS + self.config["settle_outputs"]
                   + self.config["point_length"] + 1)
        return self.restart + (4 * outputs + 4 * GROUPS + 9) * self.ratio

    def solve(self, tag_bases):
        length = self.config["fir2_length"]
        coefficients = model.generate_coefficients(*self.pulse, length)
        assert coefficients is not None, f"{self.name}: generator refuses {self.pulse}"
        count = self.cycles()
        self.results = []
        for k in range(INSTANCES):
            reference, test = model.adc_words(self.seeds[k], count)
            receiver = model.Receiver(self.instance_config(k), lanes=LANES)
            result = receiver.run(reference, test,
                                  [cycle + k for cycle in self.triggers],
                                  [cycle + k for cycle in self.strobes],
                                  [(coefficients, 0)])
            assert not result["refused"], f"{self.name}: instance {k} refused"
            assert result["restart_cycle"] == self.restart, f"{self.name}: instance {k} restart"
            assert len(result["points"]) == len(self.strobes), (
                f"{self.name}: instance {k} completes {len(result['points'])} of "
                f"{len(self.strobes)} points")
            assert result["aborts"] == 0, f"{self.name}: instance {k} aborts a point"
            assert all(point["bank"] is not None for point in result["points"])
            self.check_margins(result)
            points = [(((k & 3) << 6) | ((tag_bases[k] + index) & 63), point["data"])
                      for index, point in enumerate(result["points"])]
            self.results.append(points)
            self.last_output = max(point["start"] + point["length"] - 1
                                   for point in result["points"])
        if self.identical:
            data = [[value for _, value in points] for points in self.results]
            assert all(values == data[0] for values in data), f"{self.name}: not identical"
        return [len(points) for points in self.results]

    def check_margins(self, result):
        for swap in result["swaps"]:
            for strobe in self.strobes:
                gap = strobe + DELAY + 3 - swap["cycle"]
                assert gap >= MARGIN_AFTER_PASS or -gap >= MARGIN_BEFORE_PASS, (
                    f"{self.name}: strobe {strobe} is {gap} cycles from pass {swap['pass']}")

    def deadline(self):
        last_block_end = self.restart + (4 * self.last_output + 1) * self.ratio - 1
        return last_block_end + 4 * self.ratio * (GROUPS + 2) + LATENCY_SLACK

    def records(self):
        records = [(RECORD_RUN, 0, RUN_IDENTICAL if self.identical else 0, 0)]
        for k in range(INSTANCES):
            config = self.instance_config(k)
            records.append((RECORD_WRITE, k, REGISTER["control"], 0))
            for name in ("instance_id", "nco_frequency", "cic_ratio", "cic_shift",
                         "gate_delay", "gate_width", "fir2_length", "point_length",
                         "settle_outputs", "strobe_delay"):
                records.append((RECORD_WRITE, k, REGISTER[name], config[name]))
            for index, value in enumerate(config["fir1"]):
                records.append((RECORD_WRITE, k, FIR1_BASE + index, value & 0x3FFFF))
            records.append((RECORD_PULSE, k, REGISTER["pulse_period"], self.pulse[0]))
            records.append((RECORD_PULSE, k, REGISTER["pulse_duty"], self.pulse[1]))
            records.append((RECORD_ARM, k, REGISTER["control"], (config["windowed"] << 1) | 1))
            records.append((RECORD_ADC, k, 0, self.seeds[k]))
        for cycle in self.triggers:
            records.append((RECORD_TRIGGER, 0, 0, cycle))
        for cycle in self.strobes:
            records.append((RECORD_STROBE, 0, 0, cycle))
        for k, points in enumerate(self.results):
            for index, (tag, data) in enumerate(points):
                records.append((RECORD_RESULT, k, tag, data))
        records.append((RECORD_END, 0, 0, self.deadline()))
        return records


def runs():
    # Same words everywhere and a gate that opens and closes, so that a gate
    # or restart one cycle off in any instance changes its results
    aligned = Run("aligned",
                  {"windowed": 1, "gate_width": 200, "point_length": 1},
                  pulse=(1152, 100), seeds=[0x1234ABCD] * INSTANCES, identical=True)
    aligned.strobe_blocks(16, (28, 12), 24)
    aligned.triggers = [64 + 640 * index for index in range(aligned.cycles() // 640 + 1)]

    # Own words per instance, continuous gate, one result per strobe
    separate = Run("separate",
                   {"point_length": 0},
                   pulse=(2600, 20),
                   seeds=[0xC0FFEE01, 0x2468ACE0, 0x31415927, 0x600DCAFE],
                   identical=False)
    separate.strobe_blocks(17, (40, 8), 32)
    return [aligned, separate]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=str(HERE / "expected.memh"))
    arguments = parser.parse_args()

    tag_bases = [0] * INSTANCES
    lines = ["// Generated by tests/cases/column/make_expected.py from model/kinross_model.py; do not edit"]
    for run in runs():
        counts = run.solve(tag_bases)
        tag_bases = [base + count for base, count in zip(tag_bases, counts)]
        lines.append(f"// {run.name}: {counts[0]} results per instance, "
                     f"deadline cycle {run.deadline()}")
        for kind, instance, aux, value in run.records():
            lines.append(f"{kind:02x}{instance:02x}{aux:04x}{value & ((1 << 64) - 1):016x}")
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
