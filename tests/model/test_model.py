# ==========================================================================
# test_model.py
# Self-checks of the reference model and schedule
# ==========================================================================

import math
import os
import random
import struct
import sys
from fractions import Fraction
from pathlib import Path

# numpy must not start more threads than the test machine gives the job
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import kinross_model as model
import schedule

MINIMUM = -(1 << 23)
MAXIMUM = (1 << 23) - 1


# --------------------------------------------------------------------------
# Independent forms of the arithmetic
# --------------------------------------------------------------------------

def cordic_reference(phase):
    top = phase >> 14
    quadrant, z = top >> 16, top & 0xFFFF
    x, y = 79590, 0
    for step, angle in enumerate(model.CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        else:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
    x = max(-131071, min(131071, x))
    y = max(-131071, min(131071, y))
    return [(x, y), (-y, x), (-x, -y), (y, -x)][quadrant]


def cic_reference(samples, ratio, shift):
    mask = (1 << 84) - 1
    integrators = [0] * 5
    combs = [0] * 5
    outputs = []
    for n, sample in enumerate(samples):
        value = sample
        for stage in range(5):
            integrators[stage] = (integrators[stage] + value) & mask
            value = integrators[stage]
        if n % ratio == ratio - 1:
            for stage in range(5):
                value, combs[stage] = (value - combs[stage]) & mask, value
            outputs.append(model.sat24(model.rhe(model.signed(value, 84), shift)))
    return outputs


def fir_reference(samples, taps, newest):
    total = 0
    for k, tap in enumerate(taps):
        if 0 <= newest - k < len(samples):
            total += tap * samples[newest - k]
    return model.sat24(model.rhe(model.signed(total, 48), 17))


def fp32_value(bits):
    return Fraction(struct.unpack("<f", struct.pack("<I", bits))[0])


def nearest_fp32(bits, exact):
    """Check that bits is the FP32 value nearest to exact, ties to even."""
    magnitude = bits & 0x7FFFFFFF
    value = fp32_value(bits)
    below = fp32_value((bits & 0x80000000) | (magnitude - 1))
    above = fp32_value((bits & 0x80000000) | (magnitude + 1))
    error = abs(value - exact)
    for neighbour in (below, above):
        other = abs(neighbour - exact)
        if other < error or (other == error and bits & 1):
            return False
    return True


# --------------------------------------------------------------------------
# Stimulus and rounding
# --------------------------------------------------------------------------

def test_xorshift32_known_states():
    assert model.xorshift32(1, 3) == [270369, 67634689, 2647435461]
    assert model.xorshift32(0, 2) == [0, 0]


def test_adc_words_split():
    state = model.xorshift32(12345, 1)[0]
    reference, test = model.adc_words(12345, 1)
    assert reference[0] == model.signed(state & 0xFFFF, 16)
    assert test[0] == model.signed(state >> 16, 16)


def test_rhe_ties_to_even():
    cases = [(1, 1, 0), (3, 1, 2), (5, 1, 2), (-1, 1, 0), (-3, 1, -2), (-5, 1, -2),
             (6, 2, 2), (10, 2, 2), (7, 2, 2), (9, 2, 2), (-6, 2, -2), (-10, 2, -2),
             (-7, 2, -2), (-9, 2, -2), (12345, 0, 12345), (-(1 << 60), 60, -1),
             ((1 << 59) * 3, 60, 2)]
    for value, shift, expected in cases:
        assert model.rhe(value, shift) == expected, (value, shift)


def test_rhe_array_matches_scalar():
    generator = random.Random(3)
    values = [generator.randint(-(1 << 47), 1 << 47) for _ in range(2000)]
    values += [5 << 16, 3 << 16, -(5 << 16), -(3 << 16)]
    array = model._rhe_array(model.np.asarray(values, model.np.int64), 17).tolist()
    assert array == [model.rhe(value, 17) for value in values]


def test_sat24_limits():
    assert model.sat24(1 << 23) == MAXIMUM
    assert model.sat24(-(1 << 23) - 1) == MINIMUM
    assert model.sat24(MAXIMUM) == MAXIMUM
    assert model.sat24(-5) == -5


def test_cic_output_window():
    # Comb outputs whose scaled value lies in [-2^23 - 0.5, -2^23) round to
    # -2^23 and do not clip, the window of the CIC fault
    minimum = -(1 << 37)
    for comb in (minimum - 1, minimum - (1 << 12), minimum - (1 << 13) + 1, minimum - (1 << 13)):
        assert model.cic_output(comb, 14) == (MINIMUM, False)
    assert model.cic_output(minimum, 14) == (MINIMUM, False)
    assert model.cic_output(minimum - (1 << 13) - 1, 14) == (MINIMUM, True)
    maximum = MAXIMUM << 14
    assert model.cic_output(maximum + (1 << 13) - 1, 14) == (MAXIMUM, False)
    assert model.cic_output(maximum + (1 << 13), 14) == (MAXIMUM, True)


def test_clip_flags_of_fir_stages():
    flags = []
    values = model.fir1([MAXIMUM] * 40, [1 << 17] + [1 << 10] + [0] * 30, flags)
    assert values[-1] == MAXIMUM and flags[-1] and not flags[0]
    flags = []
    model.fir1([MINIMUM] * 40, [1 << 17] + [0] * 31, flags)
    assert not any(flags)


def test_clip_status_rules():
    status = model.ClipStatus()
    status.set(model.CIC_CLIPPED, 100)
    assert status.read(99) == 0 and status.read(100) == 1 << 5
    status.clear(1 << 5, 99)
    assert status.read(101) == 1 << 5
    status.clear(1 << 5, 100)
    assert status.read(101) == 0
    status.set(model.FIR1_CLIPPED, 200)
    status.reset(150)
    assert status.read(300) == 0
    status.set(model.FIR2_CLIPPED, 400)
    assert status.read(400) == 1 << 7



def test_drop_status_set_wins():
    status = model.DropStatus()
    assert status.read(1000) == 0
    status.drop(100)
    assert status.read(100) == 0 and status.read(101) == 1
    status.clear(100)
    assert status.read(101) == 1 and status.read(5000) == 1
    status.clear(101)
    assert status.read(101) == 1 and status.read(102) == 0
    status.clear(199)
    status.drop(200)
    assert status.read(201) == 1
    status.clear(201)
    assert status.read(201) == 1 and status.read(202) == 0


def test_counter_clear_wins_and_saturates():
    counter = model.EventCounter()
    counter.event(10)
    counter.event(20)
    assert counter.read(10) == 0 and counter.read(11) == 1 and counter.read(21) == 2
    counter.clear(30)
    counter.event(30)
    assert counter.read(31) == 0
    counter.event(40)
    counter.clear(39)
    assert counter.read(41) == 1
    counter.event(50, 0x10000)
    assert counter.read(51) == 0xFFFF
    counter.clear(60)
    assert counter.read(61) == 0


def test_fir2_length_write_regenerates():
    banks = model.CoefficientBanks()
    banks.write("fir2_length", 64)
    banks.write("pulse_period", 1500)
    banks.write("pulse_duty", 50)
    assert banks.finish() == model.generate_coefficients(1500, 50, 64)
    assert banks.swap() and banks.active_fits() and banks.active_length == 64
    assert banks.write("fir2_length", 32)
    assert banks.busy and banks.pending is None and not banks.active_fits()
    assert banks.finish() == model.generate_coefficients(1500, 50, 32)
    assert banks.pending_length == 32 and banks.swap() and banks.active_fits()
    assert banks.write("fir2_length", 64)
    assert banks.finish() == model.generate_coefficients(1500, 50, 64)


def test_fir2_length_write_of_held_value_cancels():
    banks = model.CoefficientBanks(period=1152, duty=100, length=64)
    banks.write("pulse_period", 1152)
    first = banks.finish()
    assert first is not None and banks.pending == first
    assert banks.write("fir2_length", 64)
    assert banks.pending is None and banks.busy
    assert banks.finish() == first


def test_fir2_length_write_while_armed_is_ignored():
    banks = model.CoefficientBanks()
    banks.write("pulse_period", 1152)
    banks.finish()
    banks.arm(True)
    assert not banks.write("fir2_length", 32)
    assert banks.length == 64 and banks.pending is not None and not banks.busy


def test_fir2_length_write_refused():
    # P = 0x2800 and U = 128 give a boxcar of 40 taps
    banks = model.CoefficientBanks(length=64)
    banks.write("pulse_period", 0x2800)
    banks.write("pulse_duty", 128)
    assert len(banks.finish()) == 64 and banks.swap()
    assert banks.write("fir2_length", 32)
    assert banks.finish() is None
    assert banks.refused and banks.pending is None and not banks.swap()
    assert banks.active_length == 64 and not banks.active_fits()
    assert model.generate_coefficients(0x2800, 128, 40) is not None
    assert model.generate_coefficients(0x2800, 128, 39) is None


# --------------------------------------------------------------------------
# NCO and mixers
# --------------------------------------------------------------------------

def test_nco_quadrant_edges():
    cosine, sine = model.nco(1 << 30, 4)
    assert cosine == [131065, -2, -131065, 2]
    assert sine == [2, 131065, -2, -131065]


def test_nco_matches_cordic_and_cosine():
    frequency = 0x9E3779B9
    count = 3000
    cosine, sine = model.nco(frequency, count)
    amplitude = 79590 * math.prod(math.sqrt(1 + 4.0 ** -step) for step in range(16))
    for n in range(count):
        phase = (frequency * n) % (1 << 32)
        assert (cosine[n], sine[n]) == cordic_reference(phase)
        angle = 2 * math.pi * (phase >> 14) / (1 << 18)
        assert abs(cosine[n] - amplitude * math.cos(angle)) < 16
        assert abs(sine[n] - amplitude * math.sin(angle)) < 16


def test_mixer_rounding():
    assert model.mixer(1, 256, 256) == (0, 0)
    assert model.mixer(3, 256, 256) == (2, -2)
    assert model.mixer(-32768, 131071, -131071) == (-8388544, -8388544)
    i, q = model.mixer([1, 3, -32768], [256, 256, 131071], [256, 256, -131071])
    assert (i, q) == ([0, 2, -8388544], [0, -2, -8388544])


# --------------------------------------------------------------------------
# Filters
# --------------------------------------------------------------------------

def test_cic_constant_gain():
    ratio = 8
    constant = 100
    unscaled = model.cic([constant] * (ratio * 10), ratio, 0)
    assert unscaled[0] == constant * math.comb(ratio + 4, 5)
    assert unscaled[4:] == [constant * ratio ** 5] * 6
    assert model.cic([constant] * (ratio * 10), ratio, 15)[4:] == [constant] * 6
    assert len(model.cic([constant] * (ratio * 10 + 7), ratio, 15)) == 10


def test_cic_full_scale_at_largest_ratio():
    ratio = 4096
    for level in (MINIMUM, MAXIMUM):
        outputs = model.cic([level] * (ratio * 5), ratio, 60)
        assert outputs[4] == level
        assert model.cic([level] * (ratio * 5), ratio, 0)[4] == (MAXIMUM if level > 0 else MINIMUM)


def test_cic_matches_stepwise_form():
    generator = random.Random(5)
    for ratio, shift in ((8, 15), (13, 19), (64, 30)):
        samples = [generator.randint(MINIMUM, MAXIMUM) for _ in range(ratio * 40 + 3)]
        assert model.cic(samples, ratio, shift) == cic_reference(samples, ratio, shift)


def test_fir1_impulse_response():
    taps = [(-1) ** k * (1000 * k + 7) for k in range(32)]
    even = model.fir1([1 << 17] + [0] * 79, taps)
    assert even == [taps[2 * m] if 2 * m < 32 else 0 for m in range(40)]
    odd = model.fir1([0, 1 << 17] + [0] * 78, taps)
    assert odd == [taps[2 * m - 1] if 0 < 2 * m - 1 < 32 else 0 for m in range(40)]
    assert len(model.fir1([0] * 81, taps)) == 41


def test_fir1_matches_definition():
    generator = random.Random(7)
    samples = [generator.randint(MINIMUM, MAXIMUM) for _ in range(401)]
    taps = [generator.randint(-(1 << 17), (1 << 17) - 1) for _ in range(32)]
    expected = [fir_reference(samples, taps, 2 * m) for m in range(201)]
    assert model.fir1(samples, taps) == expected
    assert model.fir1([MAXIMUM] * 40, [(1 << 17) - 1] * 32)[-1] == MAXIMUM


def test_fir2_impulse_response():
    length = 64
    stream = [s * 3 - 90 for s in range(length)]
    impulse = [0] * 200
    impulse[21] = 1 << 17
    outputs = model.fir2(impulse, stream, length)
    expected = [stream[length - 1 - (2 * j - 21)] if 0 <= 2 * j - 21 < length else 0
                for j in range(100)]
    assert outputs == expected


def test_fir2_wraps_at_48_bits():
    length = 250
    outputs = model.fir2([MINIMUM] * 600, [-(1 << 17)] * length, length)
    assert outputs[-1] == MINIMUM
    generator = random.Random(11)
    samples = [generator.randint(MINIMUM, MAXIMUM) for _ in range(300)]
    stream = [generator.randint(-(1 << 17), (1 << 17) - 1) for _ in range(length)]
    expected = [fir_reference(samples, stream[::-1], 2 * j) for j in range(150)]
    assert model.fir2(samples, stream, length) == expected


# --------------------------------------------------------------------------
# Coefficient generator and banks
# --------------------------------------------------------------------------

def test_generator_hand_cases():
    assert model.generate_coefficients(512, 128, 64) == [0] * 62 + [65536, 65536]
    assert model.generate_coefficients(640, 200, 8) == [0, 0, 0, 0, 0, 26214, 52429, 52429]
    assert model.generate_coefficients(512, 31, 8)[-5:] == [8192, 32768, 49152, 32768, 8192]


def test_generator_refusals():
    assert model.generate_coefficients(511, 128, 64) is None
    assert model.generate_coefficients(0, 128, 64) is None
    assert model.generate_coefficients(2048, 0, 28) is None
    assert len(model.generate_coefficients(2048, 0, 29)) == 29
    assert model.generate_coefficients(64 * 256 + 1, 128, 64) is None


def test_generator_gain_and_shape():
    for period in (512, 600, 777, 1024, 2047, 3000, 4100, 8191, 16000):
        for duty in (255, 128, 127, 64, 63, 32, 31, 0):
            stream = model.generate_coefficients(period, duty, 250)
            taps = model.boxcar_order(duty) * (-(-period // 256) - 1) + 1
            if stream is None:
                assert taps > 250
                continue
            impulse = stream[::-1][:taps]
            assert stream[::-1][taps:] == [0] * (250 - taps)
            assert abs(sum(stream) - (1 << 17)) <= taps / 2
            assert max(stream) < 1 << 17
            if period % 256 == 0:
                assert impulse == impulse[::-1]


def test_bank_word_layout():
    length = 64
    stream = [s + 1 for s in range(length)]
    stream[1] = -1
    low, high = model.bank_words(stream, length)
    assert len(low) == len(high) == length + 6
    assert low[0] == 1 and high[0] == 0
    assert low[5] == 6 | (4 << 18)
    assert high[5] == 0x3FFFF
    assert high[6] == 3 | (1 << 18)
    assert low[69] == 0 and high[69] == 64 << 18
    low, high = model.bank_words(stream, length, lanes=20)
    assert low[4] == 5 | (3 << 18) | (1 << 36)
    assert high[6] == 1


# --------------------------------------------------------------------------
# Ratio unit
# --------------------------------------------------------------------------

def test_ratio_hand_cases():
    cases = [
        ((1, 0), (1, 0), (0x3F800000, 0)),
        ((3, 0), (1, 0), (0x3EAAAAAB, 0)),
        ((3, 4), (1, 2), (0x3EE147AE, 0x3DA3D70A)),
        ((1, 0), (0, -1), (0, 0xBF800000)),
        ((1, 0), ((1 << 24) + 1, 0), (0x4B800000, 0)),
        ((1, 0), ((1 << 24) + 3, 0), (0x4B800002, 0)),
        ((1, 0), (-(1 << 24) - 3, 0), (0xCB800002, 0)),
        ((1 << 25, 0), ((1 << 24) + 1, 0), (0x3F000000, 0)),
        ((1 << 24, 0), ((1 << 25) - 1, 0), (0x40000000, 0)),
        ((0, 0), (5, 7), (0x7FC00000, 0x7FC00000)),
        ((0, 0), (0, 0), (0x7FC00000, 0x7FC00000)),
        ((5, -2), (0, 0), (0, 0)),
    ]
    for a_sum, b_sum, expected in cases:
        assert model.ratio(a_sum, b_sum) == expected, (a_sum, b_sum)


def test_ratio_is_nearest_even():
    generator = random.Random(13)
    limit = 1 << 55
    for _ in range(3000):
        bits = generator.choice((4, 20, 40, 56))
        a_sum = tuple(generator.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1) for _ in range(2))
        b_sum = tuple(generator.randint(-limit, limit - 1) for _ in range(2))
        denominator = a_sum[0] ** 2 + a_sum[1] ** 2
        if denominator == 0:
            continue
        parts = (b_sum[0] * a_sum[0] + b_sum[1] * a_sum[1],
                 b_sum[1] * a_sum[0] - b_sum[0] * a_sum[1])
        for bits_out, numerator in zip(model.ratio(a_sum, b_sum), parts):
            if numerator == 0:
                assert bits_out == 0
            else:
                assert nearest_fp32(bits_out, Fraction(numerator, denominator))
    assert not nearest_fp32(0x3EAAAAAA, Fraction(1, 3))


# --------------------------------------------------------------------------
# Receiver
# --------------------------------------------------------------------------

FIR1_TAPS = [int(20000 * math.sin((k + 1) * math.pi / 33)) for k in range(32)]
BANK = model.generate_coefficients(2048, 128, 64)
OTHER_BANK = model.generate_coefficients(1300, 40, 64)


def receiver(**registers):
    config = {"nco_frequency": 0x0A3D70A4, "cic_ratio": 8, "cic_shift": 15,
              "fir1": FIR1_TAPS, "fir2_length": 64}
    config.update(registers)
    return model.Receiver(config)


def test_receiver_matches_stage_functions():
    reference, test = model.adc_words(99, 4000)
    unit = receiver(gate_delay=2)
    result = unit.run(reference, test, [10], [], [(BANK, 0)])
    restart = 15
    assert result["restart_cycle"] == restart
    count = len(reference) - restart
    cosine, sine = model.nco(0x0A3D70A4, count)
    channels = [*model.mixer(reference[restart:], cosine, sine), *model.mixer(test[restart:], cosine, sine)]
    x = [model.cic(channel, 8, 15) for channel in channels]
    y1 = [model.fir1(channel, FIR1_TAPS) for channel in x]
    assert result["x"] == list(zip(*x))
    assert result["y1"] == list(zip(*y1))
    assert result["y2"] == [(0, 0, 0, 0)] * len(result["y2"])
    assert len(result["y2"]) == (len(y1[0]) + 1) // 2


def test_receiver_unity_ratio_and_swap():
    reference, _ = model.adc_words(21, 12000)
    test = [-word for word in reference]
    unit = receiver(point_length=3, settle_outputs=2)
    strobes = [300, 2300, 6300]
    result = unit.run(reference, reference, [4], strobes, [(BANK, 1000)])
    assert result["aborts"] == 0
    first, second, third = result["points"]
    assert first["bank"] is None
    assert second["bank"] == 0 and third["bank"] == 0
    assert second["start"] % 4 == 2 and second["length"] == 4
    assert (second["real_bits"], second["imag_bits"]) == (0x3F800000, 0)
    assert [swap["taken"] for swap in result["swaps"]] == [True]

    y2 = [model.fir2(channel, BANK, 64) for channel in zip(*result["y1"])]
    start = second["start"]
    assert result["y2"][start:start + 4] == list(zip(*y2))[start:start + 4]
    block = (2300 + 3 - 7) // 8
    first_output = -(-block // 4)
    assert start == 4 * -(-first_output // 4) + 2

    negative = unit.run(reference, test, [4], strobes, [(BANK, 1000)])
    assert negative["points"][1]["real_bits"] == 0xBF800000
    assert [point["tag"] for point in negative["points"]] == [0, 1, 2]


def test_receiver_cancelled_swap():
    reference, test = model.adc_words(5, 6000)
    unit = receiver()
    taken = unit.run(reference, test, [0], [500], [(BANK, 100)])
    swap_cycle = taken["swaps"][0]["cycle"]
    for cancel, expected in ((swap_cycle, False), (swap_cycle + 1, True)):
        result = unit.run(reference, test, [0], [500], [(BANK, 100, cancel)])
        assert result["swaps"][0]["taken"] is expected
        assert result["points"][0]["start"] == taken["points"][0]["start"]
        assert (result["points"][0]["bank"] == 0) is expected

    # cancelled before the strobe, so no pass waits for a swap
    result = unit.run(reference, test, [0], [500], [(BANK, 100, 400)])
    assert result["swaps"] == []
    assert result["points"][0]["start"] == -(-(500 // 8) // 4)


def test_receiver_two_banks():
    reference, test = model.adc_words(8, 9000)
    result = receiver().run(reference, test, [0], [200, 3000, 6000],
                            [(BANK, 0, 2500), (OTHER_BANK, 2600)])
    assert [point["bank"] for point in result["points"]] == [0, 1, 1]
    assert [swap["bank"] for swap in result["swaps"]] == [0, 1]


def test_receiver_aborts_at_last_block():
    reference, test = model.adc_words(3, 8000)
    unit = receiver(point_length=4, settle_outputs=1)
    first = 100
    last = -(-(first // 8) // 4) + 1 + 4
    aborting = 4 * last * 8
    result = unit.run(reference, test, [0], [first, aborting], [])
    assert result["aborts"] == 1 and len(result["points"]) == 1
    result = unit.run(reference, test, [0], [first, aborting + 8], [])
    assert result["aborts"] == 0 and len(result["points"]) == 2
    spacing = (1 + 4 + 2) * 4 * 8
    result = unit.run(reference, test, [0], list(range(50, 7000, spacing)), [])
    assert result["aborts"] == 0


def test_receiver_trigger_replacement():
    reference, test = model.adc_words(4, 600)
    assert receiver().run(reference, test, [10, 11], [], [])["restart_cycle"] == 14
    assert receiver().run(reference, test, [10, 13], [], [])["restart_cycle"] == 13
    assert receiver(gate_delay=5).run(reference, test, [10, 17], [], [])["restart_cycle"] == 25
    assert receiver(gate_delay=5).run(reference, test, [10, 18], [], [])["restart_cycle"] == 18
    assert receiver().run(reference, test, [], [], [])["y2"] == []


def test_receiver_trigger_across_arm():
    # A trigger in cycle 10 with a gate delay of 100 acts on the words of
    # cycle 113, and ARM must read 1 in cycle 112
    reference, test = model.adc_words(5, 3000)
    unit = receiver(gate_delay=100)
    assert unit.run(reference, test, [10], [], [], arm_cycle=112)["restart_cycle"] == 113
    assert unit.run(reference, test, [10], [], [], arm_cycle=11)["restart_cycle"] == 113
    assert unit.run(reference, test, [10], [], [], arm_cycle=113)["restart_cycle"] is None
    assert unit.run(reference, test, [10, 400], [], [], arm_cycle=113)["restart_cycle"] == 503
    late = unit.run(reference, test, [10, 400], [], [], arm_cycle=113)
    early = unit.run(reference, test, [400], [], [])
    assert late["x"] == early["x"] and late["x"]


def test_receiver_windowed_gate():
    reference, test = model.adc_words(6, 3000)
    unit = receiver(windowed=1, gate_width=40)
    result = unit.run(reference, test, [10, 500, 520], [], [])
    restart = 13
    gate = [0] * (len(reference) - restart)
    for action in (13, 503, 523):
        for n in range(action - restart, action - restart + 40):
            gate[n] = 1
    cosine, sine = model.nco(0x0A3D70A4, len(gate))
    gated = [word * open_ for word, open_ in zip(test[restart:], gate)]
    assert [values[2] for values in result["x"]] == model.cic(model.mixer(gated, cosine, sine)[0], 8, 15)


def test_receiver_refused_configuration():
    reference, test = model.adc_words(1, 500)
    unit = receiver(fir2_length=72)
    assert unit.refused() == 1 | (1 << 4)
    assert unit.run(reference, test, [0], [100], [])["y2"] == []
    assert receiver(cic_ratio=7, cic_shift=61).refused() == 1 | 2 | 4 | 16


# --------------------------------------------------------------------------
# Lane schedule
# --------------------------------------------------------------------------

def test_schedule_full_load():
    result = schedule.simulate(8, 64, 16, blocks=24)
    assert result["tap_products_per_cycle"] == 16.0
    assert result["pass_period"] == 128
    assert result["fir2_slots"] == [64] * 4
    assert result["fir1_slots"] == [64] * 4
    assert (result["stream_cycles"], result["paused_cycles"]) == (70, 58)
    assert result["history_writes"] == 8
    assert result["max_lag"] <= schedule.BUFFER_DEPTH
    assert not result["overflow"] and not result["history_overrun"]


def test_schedule_other_configurations():
    for ratio, length, lanes in ((8, 32, 16), (16, 128, 16), (32, 250, 16),
                                 (8, 16, 4), (8, 32, 8), (8, 80, 20)):
        groups = lanes // 4
        result = schedule.simulate(ratio, length, lanes, blocks=12)
        expected = 4 * (lanes + length / 4) / ratio
        assert result["pass_period"] == 4 * groups * ratio
        assert result["tap_products_per_cycle"] == expected, (ratio, length, lanes)
        assert result["fir2_slots"] == [length] * groups
        assert result["fir1_slots"] == [4 * 4 * groups] * groups
        assert not result["overflow"] and not result["history_overrun"]


def test_schedule_rejects_too_long_filter():
    result = schedule.simulate(8, 72, 16, blocks=12)
    assert result["pass_period"] != 128


def test_pass_starts_extension():
    simulated = schedule.simulate(8, 64, 16, blocks=60)["pass_starts"][:60]
    assert schedule.pass_starts(8, 64, 16, 60) == simulated



# Cycles after the restart in which fir1_done and fir2_done were high in
# the RTL, from a trace of the bench's clip_fir1, strobes_pl0 and ratio4096
# segments
RTL_OUTPUT_CYCLES = {
    (8, 16):    ([40, 56, 72, 88, 104, 120, 136, 152, 172, 184, 200, 216],
                 [173, 175, 177, 179, 301, 303, 305, 307]),
    (8, 64):    ([40, 56, 72, 88, 104, 120, 136, 152, 172, 188, 202, 216, 236, 252, 266, 281],
                 [269, 271, 273, 275]),
    (4096, 250): ([4128, 12320, 20512, 28704, 36896, 45088, 53280, 61472],
                  [53785, 53787, 53789, 53791]),
}


def test_output_cycles_match_rtl_trace():
    for (ratio, length), (fir1, fir2) in RTL_OUTPUT_CYCLES.items():
        cycles = schedule.output_cycles(ratio, length, 16, len(fir1), len(fir2))
        assert cycles == (fir1, fir2), (ratio, length, cycles)


def test_output_cycles_extension():
    for ratio, length in ((8, 64), (8, 16), (9, 72), (32, 250)):
        simulated = schedule.output_cycles(ratio, length, 16, 600, 300, passes=80)
        assert schedule.output_cycles(ratio, length, 16, 600, 300, passes=20) == simulated
        fir1, fir2 = simulated
        assert all(earlier < later for earlier, later in zip(fir1, fir1[1:]))
        for start in range(0, 300, 4):
            assert [later - earlier for earlier, later in zip(fir2[start:start + 4], fir2[start + 1:start + 4])] == [2, 2, 2]


def test_clip_events_are_exact():
    config = {"cic_ratio": 8, "cic_shift": 13, "fir2_length": 16, "fir1": [1 << 16] * 32}
    unit = model.Receiver(config)
    reference = [32767] * 4000
    test = [0] * 4000
    coefficients = model.generate_coefficients(872, 0, 16)
    assert sum(coefficients) > 1 << 17
    result = unit.run(reference, test, [10], [], [(coefficients, 0)], coefficients)
    restart = result["restart_cycle"]
    fir1, fir2 = schedule.output_cycles(8, 16, 16, len(result["y1"]), len(result["y2"]))
    events = unit.clip_events(result)
    assert events and all(first == last for _, first, last, _ in events)
    seen = {(bit, first) for bit, first, _, _ in events}
    for stage, bit, cycles in (("fir1", model.FIR1_CLIPPED, fir1), ("fir2", model.FIR2_CLIPPED, fir2)):
        flags = result["clipped"][stage]
        assert any(flags)
        for flag, produced in zip(flags, cycles):
            assert ((bit, restart + produced + 1 + model.CLIP_DELAY) in seen) == flag


# --------------------------------------------------------------------------
# Stand-alone run
# --------------------------------------------------------------------------

def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    if not tests:
        print("no tests found")
        return 1
    failures = 0
    for test in tests:
        try:
            test()
        except Exception as error:
            failures += 1
            print(f"FAIL {test.__name__}: {type(error).__name__} {error}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
