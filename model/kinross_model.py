# ==========================================================================
# kinross_model.py
# Bit-exact reference model of the receiver
# ==========================================================================

from itertools import accumulate

import numpy as np

try:
    from . import schedule
except ImportError:
    import schedule

# --------------------------------------------------------------------------
# Constants
# --------------------------------------------------------------------------

WORD_MASK         = 0xFFFFFFFF
SAMPLE_MINIMUM    = -(1 << 23)
SAMPLE_MAXIMUM    = (1 << 23) - 1
CIC_STAGES        = 5
CIC_BITS          = 84
ACCUMULATOR_BITS  = 48
COEFFICIENT_BITS  = 18
FRACTION_BITS     = 17
MIXER_SHIFT       = 9
CAPTURE_DELAY     = 3
QUIET_NAN         = 0x7FC00000

# Clipping status: STATUS bits, the delay D of the interface specification,
# and the edge that ends the cycle in which a CIC output register first
# holds output i, counted from the capture of the last word of its block.
# FIR outputs are produced in the cycles that schedule.output_cycles gives.
CIC_CLIPPED        = 5
FIR1_CLIPPED       = 6
FIR2_CLIPPED       = 7
CLIP_STAGES        = ("cic", "fir1", "fir2")
CLIP_DELAY         = 3
CIC_OUTPUT_LATENCY = 26

CORDIC_START      = 79590
CORDIC_LIMIT      = 131071
CORDIC_ANGLES     = (32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
                     163, 81, 41, 20, 10, 5, 3, 1)

REGISTER_DEFAULTS = {
    "nco_frequency":  0,
    "cic_ratio":      8,
    "cic_shift":      15,
    "windowed":       0,
    "gate_delay":     0,
    "gate_width":     0,
    "fir2_length":    64,
    "point_length":   0,
    "settle_outputs": 0,
    "strobe_delay":   0,
    "instance_id":    0,
}


# --------------------------------------------------------------------------
# Stimulus
# --------------------------------------------------------------------------

def xorshift32(seed, count):
    """Return count successive xorshift32 states after seed."""
    state = seed & WORD_MASK
    states = []
    for _ in range(count):
        state ^= (state << 13) & WORD_MASK
        state ^= state >> 17
        state ^= (state << 5) & WORD_MASK
        states.append(state)
    return states


def adc_words(seed, count):
    """Return (reference, test) signed 16-bit words from xorshift32."""
    states = xorshift32(seed, count)
    reference = [signed(state & 0xFFFF, 16) for state in states]
    test = [signed(state >> 16, 16) for state in states]
    return reference, test


# --------------------------------------------------------------------------
# Integer arithmetic
# --------------------------------------------------------------------------

def signed(value, bits):
    """Read the low bits of value as a two's complement number."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def rhe(v, k):
    """v / 2^k rounded to nearest, ties to even."""
    if k == 0:
        return v
    quotient = v >> k
    remainder = v - (quotient << k)
    half = 1 << (k - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat24(v):
    """Clamp v to the signed 24-bit range."""
    return min(max(v, SAMPLE_MINIMUM), SAMPLE_MAXIMUM)


def saturate(v):
    """Return (sat24(v), clipped), clipped when saturation changes v.

    The underflow is tested first, so a value that rounds to -2^23 exactly
    is kept as it is and does not clip.
    """
    if v < SAMPLE_MINIMUM:
        return SAMPLE_MINIMUM, True
    if v > SAMPLE_MAXIMUM:
        return SAMPLE_MAXIMUM, True
    return v, False


def cic_output(comb, shift):
    """Return (x, clipped) for one 84-bit comb output and CIC_SHIFT."""
    return saturate(rhe(signed(comb, CIC_BITS), shift))


def divide_half_even(numerator, denominator):
    """numerator / denominator rounded to nearest, ties to even (denominator > 0)."""
    quotient, remainder = divmod(numerator, denominator)
    twice = 2 * remainder
    if twice > denominator or (twice == denominator and quotient & 1):
        quotient += 1
    return quotient


def _rhe_array(values, k):
    if k == 0:
        return values
    quotient = values >> k
    remainder = values & ((1 << k) - 1)
    half = 1 << (k - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up


def _wrap_array(values, bits):
    offset = 1 << (bits - 1)
    return ((values + offset) & ((1 << bits) - 1)) - offset


def _round_sample_array(sums, clipped=None):
    rounded = _rhe_array(_wrap_array(sums, ACCUMULATOR_BITS), FRACTION_BITS)
    if clipped is not None:
        clipped.extend(((rounded < SAMPLE_MINIMUM) | (rounded > SAMPLE_MAXIMUM)).tolist())
    return np.clip(rounded, SAMPLE_MINIMUM, SAMPLE_MAXIMUM)


# --------------------------------------------------------------------------
# NCO and mixers
# --------------------------------------------------------------------------

def nco(frequency, count):
    """Return (cos_list, sin_list) of samples 0 to count - 1."""
    index = np.arange(count, dtype=np.uint64)
    phase = (index * np.uint64(frequency & WORD_MASK)) & np.uint64(WORD_MASK)
    top = (phase >> np.uint64(14)).astype(np.int64)
    quadrant = top >> 16

    x = np.full(count, CORDIC_START, dtype=np.int64)
    y = np.zeros(count, dtype=np.int64)
    z = top & 0xFFFF
    for step, angle in enumerate(CORDIC_ANGLES):
        x_shifted = x >> step
        y_shifted = y >> step
        forward = z >= 0
        x, y, z = (np.where(forward, x - y_shifted, x + y_shifted),
                   np.where(forward, y + x_shifted, y - x_shifted),
                   np.where(forward, z - angle, z + angle))
    x = np.clip(x, -CORDIC_LIMIT, CORDIC_LIMIT)
    y = np.clip(y, -CORDIC_LIMIT, CORDIC_LIMIT)

    cosine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [x, -y, -x], y)
    sine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [y, x, -y], -x)
    return cosine.tolist(), sine.tolist()


def mixer(d, c, s):
    """Return (I, Q) for ADC word d and NCO cosine c and sine s.

    Takes either integers or equal-length sequences.
    """
    if all(isinstance(value, (int, np.integer)) for value in (d, c, s)):
        return rhe(int(d) * int(c), MIXER_SHIFT), rhe(-(int(d) * int(s)), MIXER_SHIFT)
    i, q = _mixer_array(np.asarray(d, np.int64), np.asarray(c, np.int64),
                        np.asarray(s, np.int64))
    return i.tolist(), q.tolist()


def _adc_array(words):
    return ((np.asarray(words, np.int64) + 0x8000) & 0xFFFF) - 0x8000


def _mixer_array(d, c, s):
    return _rhe_array(d * c, MIXER_SHIFT), _rhe_array(-(d * s), MIXER_SHIFT)


# --------------------------------------------------------------------------
# Decimating filters
# --------------------------------------------------------------------------

def cic(samples, ratio, shift, clipped=None):
    """Return x[i] for every complete block of one channel's samples.

    A list passed as clipped receives one flag per output.
    """
    mask = (1 << CIC_BITS) - 1

    # Integrators wrap at 84 bits, so reducing once at the decimation
    # points gives the same residues as wrapping every step.
    values = [int(sample) for sample in samples]
    for _ in range(CIC_STAGES):
        values = list(accumulate(values))
    blocks = len(values) // ratio
    decimated = [values[i * ratio + ratio - 1] & mask for i in range(blocks)]

    for _ in range(CIC_STAGES):
        decimated = [(value - previous) & mask
                     for value, previous in zip(decimated, [0] + decimated[:-1])]

    outputs = [cic_output(value, shift) for value in decimated]
    if clipped is not None:
        clipped.extend(flag for _, flag in outputs)
    return [value for value, _ in outputs]


def fir1(x, h1, clipped=None):
    """Return y1[m] for every m with x[2m] present."""
    samples = np.asarray(x, dtype=np.int64)
    taps = np.asarray(h1, dtype=np.int64)
    if samples.size == 0:
        return []
    sums = np.convolve(samples, taps)[:samples.size:2]
    return _round_sample_array(sums, clipped).tolist()


def fir2(y1, c_stream, length, clipped=None):
    """Return y2[j] for every j with y1[2j] present (c_stream in stream order)."""
    if len(c_stream) < length:
        raise ValueError("bank holds fewer than FIR2_LENGTH coefficients")
    samples = np.asarray(y1, dtype=np.int64)
    taps = np.asarray(c_stream[:length], dtype=np.int64)[::-1]
    if samples.size == 0:
        return []
    sums = np.convolve(samples, taps)[:samples.size:2]
    return _round_sample_array(sums, clipped).tolist()


# --------------------------------------------------------------------------
# Coefficient generator and banks
# --------------------------------------------------------------------------

def boxcar_order(duty):
    """Return the convolution order K for PULSE_DUTY."""
    if duty >= 128:
        return 1
    if duty >= 64:
        return 2
    if duty >= 32:
        return 3
    return 4


def generate_coefficients(period, duty, length):
    """Return c[s] in stream order, or None when the generator refuses."""
    if period < 512:
        return None

    full, fraction = divmod(period, 256)
    boxcar = [256] * full + ([fraction] if fraction else [])
    order = boxcar_order(duty)

    response = [1]
    for _ in range(order):
        product = [0] * (len(response) + len(boxcar) - 1)
        for i, left in enumerate(response):
            for k, right in enumerate(boxcar):
                product[i + k] += left * right
        response = product
    if len(response) > length:
        return None

    scale = period ** order
    impulse = [divide_half_even(tap << FRACTION_BITS, scale) for tap in response]
    impulse += [0] * (length - len(impulse))
    return impulse[::-1]


def bank_words(c_stream, length, lanes=16):
    """Return (low_words, high_words), one 64-bit word per stream step t."""
    groups = lanes // 4
    western = (groups + 1) // 2
    steps = length + 2 * (groups - 1)
    field_mask = (1 << COEFFICIENT_BITS) - 1

    low_words = []
    high_words = []
    for t in range(steps):
        words = [0, 0]
        for group in range(groups):
            s = t - 2 * group
            if not 0 <= s < length:
                continue
            east = group >= western
            field = group - western if east else group
            words[east] |= (c_stream[s] & field_mask) << (COEFFICIENT_BITS * field)
        low_words.append(words[0])
        high_words.append(words[1])
    return low_words, high_words


# --------------------------------------------------------------------------
# Ratio unit
# --------------------------------------------------------------------------

def fp32_quotient(numerator, denominator):
    """Return the FP32 bit pattern of numerator / denominator (denominator > 0)."""
    if numerator == 0:
        return 0
    sign = 0x80000000 if numerator < 0 else 0
    magnitude = abs(numerator)

    # 2^exponent <= magnitude / denominator < 2^(exponent + 1)
    exponent = magnitude.bit_length() - denominator.bit_length()
    if (magnitude << max(0, -exponent)) < (denominator << max(0, exponent)):
        exponent -= 1

    shift = 23 - exponent
    if shift >= 0:
        mantissa = divide_half_even(magnitude << shift, denominator)
    else:
        mantissa = divide_half_even(magnitude, denominator << -shift)
    if mantissa == 1 << 24:
        mantissa >>= 1
        exponent += 1

    biased = exponent + 127
    if not 1 <= biased <= 254:
        raise ValueError("quotient outside the normal FP32 range")
    return sign | (biased << 23) | (mantissa - (1 << 23))


def ratio(a_sum, b_sum):
    """Return (real_bits, imag_bits) of b/a for complex sums (re, im)."""
    a_real, a_imag = (int(value) for value in a_sum)
    b_real, b_imag = (int(value) for value in b_sum)
    denominator = a_real * a_real + a_imag * a_imag
    if denominator == 0:
        return QUIET_NAN, QUIET_NAN
    real = b_real * a_real + b_imag * a_imag
    imag = b_imag * a_real - b_real * a_imag
    return fp32_quotient(real, denominator), fp32_quotient(imag, denominator)


# --------------------------------------------------------------------------
# Receiver
# --------------------------------------------------------------------------

class Receiver:
    """One armed instance, from register values to FIR2 outputs and points.

    Cycles are bench cycles, and adc_*[c] is the word captured in cycle c.
    pass_offset moves every FIR2 pass start by that many cycles from the
    schedule model's figure, for a design with another pipeline depth.
    """

    def __init__(self, config, lanes=16, pass_offset=0):
        self.config = dict(REGISTER_DEFAULTS)
        self.config.update(config)
        self.lanes = lanes
        self.groups = lanes // 4
        self.pass_offset = pass_offset
        self.config.setdefault("fir1", [0] * (2 * lanes))
        if len(self.config["fir1"]) != 2 * lanes:
            raise ValueError("fir1 must hold 2 x lanes coefficients")
        self._pass_starts = []

    def refused(self):
        """Return the STATUS bits that a write of ARM = 1 would set (0 if accepted)."""
        ratio_value = self.config["cic_ratio"]
        length = self.config["fir2_length"]
        bits = 0
        if not 8 <= ratio_value <= 4096:
            bits |= 1 << 1
        if self.config["cic_shift"] > 60:
            bits |= 1 << 2
        if not 8 <= length <= 256 - 2 * (self.groups - 1):
            bits |= 1 << 3
        if length > 2 * self.groups * ratio_value:
            bits |= 1 << 4
        if bits:
            bits |= 1
        return bits

    def delayed_triggers(self, trigger_cycles):
        """Return the cycles whose captured words the surviving triggers act on."""
        delay = CAPTURE_DELAY + self.config["gate_delay"]
        cycles = sorted(set(trigger_cycles))
        kept = [cycle for cycle, later in zip(cycles, cycles[1:] + [None])
                if later is None or later >= cycle + delay]
        return [cycle + delay for cycle in kept]

    def pass_cycle(self, number, restart):
        """Return the bench cycle in which FIR2 pass `number` starts."""
        if number >= len(self._pass_starts):
            self._pass_starts = schedule.pass_starts(
                self.config["cic_ratio"], self.config["fir2_length"], self.lanes,
                max(number + 1, 2 * len(self._pass_starts)))
        return restart + self._pass_starts[number] + self.pass_offset

    def run(self, adc_reference, adc_test, trigger_cycles, strobe_cycles, banks=(),
            initial_bank=None, arm_cycle=None):
        """Return y2, points and aborts for one run of the bench.

        banks holds (coefficients, pending_from_cycle) or
        (coefficients, pending_from_cycle, cancel_cycle) events in order.
        initial_bank holds the coefficients of the active bank before the
        first swap, or None when that bank is undefined. arm_cycle is the
        first cycle in which ARM reads 1, when the write of ARM = 1 falls
        inside the run. A delayed trigger counts when ARM is 1 in the cycle
        before the capture of its words, wherever the trigger arrived, and
        one that acts earlier is lost.
        """
        config = self.config
        ratio_value = config["cic_ratio"]
        length = config["fir2_length"]
        groups = self.groups
        cycles = min(len(adc_reference), len(adc_test))
        result = {"restart_cycle": None, "x": [], "y1": [], "y2": [],
                  "points": [], "aborts": 0, "swaps": [], "refused": self.refused(),
                  "clipped": {stage: [] for stage in CLIP_STAGES}}

        triggers = [cycle for cycle in self.delayed_triggers(trigger_cycles)
                    if cycle < cycles and (arm_cycle is None or cycle - 1 >= arm_cycle)]
        if result["refused"] or not triggers:
            return result
        restart = triggers[0]
        result["restart_cycle"] = restart
        count = cycles - restart

        # Gate
        if config["windowed"]:
            gate = np.zeros(count, dtype=bool)
            for cycle in triggers:
                gate[cycle - restart:cycle - restart + config["gate_width"]] = True
        else:
            gate = np.ones(count, dtype=bool)
        reference = np.where(gate, _adc_array(adc_reference[restart:cycles]), 0)
        test = np.where(gate, _adc_array(adc_test[restart:cycles]), 0)

        # Mixers and filters
        cosine, sine = (np.asarray(values, np.int64) for values in nco(config["nco_frequency"], count))
        mixed = [*_mixer_array(reference, cosine, sine), *_mixer_array(test, cosine, sine)]
        x_clipped = [[] for _ in mixed]
        y1_clipped = [[] for _ in mixed]
        x = [cic(channel.tolist(), ratio_value, config["cic_shift"], flags)
             for channel, flags in zip(mixed, x_clipped)]
        y1 = [fir1(channel, config["fir1"], flags) for channel, flags in zip(x, y1_clipped)]
        result["x"] = list(zip(*x))
        result["y1"] = list(zip(*y1))
        result["clipped"]["cic"] = [any(flags) for flags in zip(*x_clipped)]
        result["clipped"]["fir1"] = [any(flags) for flags in zip(*y1_clipped)]

        # Strobes, swaps and points
        events = []
        for event in banks:
            coefficients, pending_from = event[0], event[1]
            cancel = event[2] if len(event) > 2 and event[2] is not None else float("inf")
            if len(coefficients) < length:
                raise ValueError("bank holds fewer than FIR2_LENGTH coefficients")
            events.append((coefficients, pending_from, cancel))
        consumed = set()
        request = None
        taken = []
        current = None
        points = []
        aborts = 0

        def settle(stamp):
            nonlocal request
            if request is None:
                return
            event, number = request
            start = self.pass_cycle(number, restart)
            cancel = events[event][2]
            if start <= stamp or cancel <= stamp:
                swapped = start < cancel
                result["swaps"].append({"pass": number, "cycle": start, "bank": event,
                                        "taken": swapped})
                if swapped:
                    consumed.add(event)
                    taken.append((number, event))
                request = None

        def pending_bank(stamp):
            latest = None
            for index, (_, pending_from, _) in enumerate(events):
                if pending_from <= stamp:
                    latest = index
            if latest is None or latest in consumed or stamp >= events[latest][2]:
                return None
            return latest

        delay = CAPTURE_DELAY + config["strobe_delay"]
        for strobe in sorted(set(strobe_cycles)):
            stamp = strobe + delay
            if stamp < restart or stamp >= cycles:
                continue
            settle(stamp)
            block = (stamp - restart) // ratio_value
            first = -(-block // 4)
            pending = pending_bank(stamp)
            if pending is not None:
                number = -(-first // groups)
                first = number * groups
                if request is None:
                    request = (pending, number)
            start = first + config["settle_outputs"]
            last = start + config["point_length"]

            if current is not None:
                if block <= 4 * current["last"]:
                    aborts += 1
                else:
                    points.append(current)
            current = {"strobe_cycle": strobe, "block": block, "start": start, "last": last}
        if current is not None:
            points.append(current)
        settle(float("inf"))

        # FIR2 by bank
        outputs = (len(y1[0]) + 1) // 2
        passes = -(-outputs // groups)
        bank_of_pass = [None] * passes
        for number, event in sorted(taken):
            for later in range(number, passes):
                bank_of_pass[later] = event
        y2 = np.zeros((4, outputs), dtype=np.int64)
        y2_clipped = np.zeros((4, outputs), dtype=bool)
        defined = np.ones(outputs, dtype=bool)
        for event in sorted(set(bank_of_pass), key=lambda event: -1 if event is None else event):
            selected = np.repeat(np.array([bank == event for bank in bank_of_pass]), groups)[:outputs]
            if event is None and initial_bank is None:
                defined[selected] = False
                continue
            coefficients = initial_bank if event is None else events[event][0]
            for channel in range(4):
                flags = []
                values = np.asarray(fir2(y1[channel], coefficients, length, flags), np.int64)
                y2[channel, selected] = values[selected]
                y2_clipped[channel, selected] = np.asarray(flags, dtype=bool)[selected]
        result["y2"] = [tuple(column) for column in y2.T.tolist()]
        result["clipped"]["fir2"] = [bool(flag) if known else None
                                     for flag, known in zip(y2_clipped.any(axis=0).tolist(),
                                                            defined.tolist())]

        # Averager and ratio unit
        sequence = 0
        for point in points:
            if point["last"] >= outputs:
                continue
            span = y2[:, point["start"]:point["last"] + 1]
            a_sum = (int(span[0].sum()), int(span[1].sum()))
            b_sum = (int(span[2].sum()), int(span[3].sum()))
            real_bits, imag_bits = ratio(a_sum, b_sum)
            result["points"].append({
                "start":        point["start"],
                "length":       point["last"] - point["start"] + 1,
                "bank":         bank_of_pass[point["start"] // groups],
                "real_bits":    real_bits,
                "imag_bits":    imag_bits,
                "a_sum":        a_sum,
                "b_sum":        b_sum,
                "strobe_cycle": point["strobe_cycle"],
                "block":        point["block"],
                "data":         (imag_bits << 32) | real_bits,
                "tag":          ((config["instance_id"] & 3) << 6) | (sequence & 63),
            })
            sequence += 1
        result["aborts"] = aborts
        return result

    def clip_events(self, result):
        """Return the clipping events of a run as (bit, first, last, certain).

        A STATUS read performed at the edge that ends bench cycle c - 1, in
        the bench's count of edges, sees the event for every c from last on
        and never before first. Every event is exact, so first equals last.
        certain is False for a FIR2 output of an undefined bank, which may
        or may not clip.
        """
        restart = result["restart_cycle"]
        if restart is None:
            return []
        ratio_value = self.config["cic_ratio"]
        clipped = result["clipped"]
        fir1_cycles, fir2_cycles = schedule.output_cycles(
            ratio_value, self.config["fir2_length"], self.lanes,
            len(clipped["fir1"]), len(clipped["fir2"]))
        events = []
        for index, flag in enumerate(clipped["cic"]):
            if flag:
                cycle = restart + index * ratio_value + ratio_value - 1 + CIC_OUTPUT_LATENCY + CLIP_DELAY
                events.append((CIC_CLIPPED, cycle, cycle, True))
        for bit, flags, cycles in ((FIR1_CLIPPED, clipped["fir1"], fir1_cycles),
                                   (FIR2_CLIPPED, clipped["fir2"], fir2_cycles)):
            for flag, produced in zip(flags, cycles):
                if flag is not False:
                    cycle = restart + produced + 1 + CLIP_DELAY
                    events.append((bit, cycle, cycle, flag is True))
        return sorted(events, key=lambda event: (event[1], event[0]))


class ClipStatus:
    """The three clipping bits as the host reads them.

    Edges are counted as the testbench counts them. An event seen from edge
    v sets its bit at edge v - 1. A clear performed at edge w makes the bit
    read 0 from edge w + 1, except that a set at edge w itself wins. A
    sample reset before edge r clears the bits, and events recorded before
    it never set them from edge r on.
    """

    ALL_BITS = (1 << CIC_CLIPPED) | (1 << FIR1_CLIPPED) | (1 << FIR2_CLIPPED)

    def __init__(self):
        self.events = []
        self.clears = []

    def set(self, bit, visible):
        self.events.append((bit, visible, None))

    def clear(self, mask, edge):
        self.clears.append((mask, edge))

    def reset(self, edge):
        self.events = [(bit, visible, edge if until is None else until)
                       for bit, visible, until in self.events]
        self.clears.append((self.ALL_BITS, edge - 1))

    def read(self, edge):
        value = 0
        for bit in (CIC_CLIPPED, FIR1_CLIPPED, FIR2_CLIPPED):
            cleared = max((w for mask, w in self.clears if mask >> bit & 1 and w < edge),
                          default=None)
            for event_bit, visible, until in self.events:
                if event_bit != bit or visible > edge:
                    continue
                if cleared is not None and visible <= cleared:
                    continue
                if until is not None and edge >= until:
                    continue
                value |= 1 << bit
                break
        return value


class DropStatus:
    """STATUS.DROPPED as the host reads it.

    Edges are counted as the testbench counts them. A drop sets the bit at
    the edge at which its result is dropped, and a read performed at edge e
    sees the sets and clears of edges before e. A clear performed at edge w
    makes the bit read 0 from edge w + 1, except that a drop at edge w
    itself wins, as for the clipping bits.
    """

    def __init__(self):
        self.drops = []
        self.clears = []

    def drop(self, edge):
        self.drops.append(edge)

    def clear(self, edge):
        self.clears.append(edge)

    def read(self, edge):
        last = max((drop for drop in self.drops if drop < edge), default=None)
        if last is None:
            return 0
        return 0 if any(last < clear < edge for clear in self.clears) else 1


class EventCounter:
    """ABORT_COUNT or DROP_COUNT as the host reads it.

    Each event adds one at its edge, up to 0xFFFF. A write performed at
    edge w clears the counter, and an event at edge w itself is lost, so a
    clearing write always wins. A read performed at edge e returns the
    count before the events of edge e.
    """

    LIMIT = 0xFFFF

    def __init__(self):
        self.events = []
        self.clears = []

    def event(self, edge, count=1):
        self.events.append((edge, count))

    def clear(self, edge):
        self.clears.append(edge)

    def read(self, edge):
        cleared = max((clear for clear in self.clears if clear < edge), default=None)
        total = sum(count for event, count in self.events
                    if event < edge and (cleared is None or event > cleared))
        return min(total, self.LIMIT)


class CoefficientBanks:
    """Generator and banks under register writes, finished jobs and swaps.

    A write of PULSE_PERIOD or PULSE_DUTY, or a write of FIR2_LENGTH that
    is taken (not while armed) whatever value it holds, cancels the pending
    bank and restarts the generator, which takes L2 when it starts. When the
    job ends the bank is pending, laid out for that L2, or the generator
    refuses. A swap makes the pending bank active.
    """

    def __init__(self, period=0x0800, duty=128, length=64):
        self.period = period
        self.duty = duty
        self.length = length
        self.armed = False
        self.busy = False
        self.refused = False
        self.pending = None
        self.pending_length = None
        self.active = None
        self.active_length = None
        self._job_length = None

    def write(self, name, value):
        """A register write; returns True when it restarts the generator."""
        if name == "fir2_length":
            if self.armed:
                return False
            self.length = value
        elif name == "pulse_period":
            self.period = value
        elif name == "pulse_duty":
            self.duty = value
        else:
            return False
        self.pending = None
        self.pending_length = None
        self.refused = False
        self.busy = True
        self._job_length = self.length
        return True

    def arm(self, armed):
        self.armed = bool(armed)

    def finish(self):
        """The generator ends its job and returns the pending coefficients, or None."""
        if not self.busy:
            return self.pending
        self.busy = False
        coefficients = generate_coefficients(self.period, self.duty, self._job_length)
        self.refused = coefficients is None
        self.pending = coefficients
        self.pending_length = None if coefficients is None else self._job_length
        return coefficients

    def swap(self):
        """A pass takes the pending bank; returns False when none is pending."""
        if self.pending is None:
            return False
        self.active, self.active_length = self.pending, self.pending_length
        self.pending = None
        self.pending_length = None
        return True

    def active_fits(self):
        """True when the active bank is laid out for the current L2."""
        return self.active is not None and self.active_length == self.length
