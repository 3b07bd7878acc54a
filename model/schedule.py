# ==========================================================================
# schedule.py
# Cycle model of the MAC lane schedule
# ==========================================================================

import heapq
import sys

CIC_LATENCY     = 2
FIR1_LATENCY    = 4
BUFFER_DEPTH    = 4
HISTORY_DEPTH   = 512
JOBS_PER_CIC    = 4
LANES_PER_GROUP = 4


def stream_pattern(length, groups):
    """Return the stream step of each cycle of a pass, None when paused."""
    edge = 2 * (groups - 1)
    pattern = list(range(edge))
    for step in range(edge, length):
        pattern += [step, None]
    pattern += list(range(length, length + edge))
    return pattern


def simulate(ratio, length, lanes=16, blocks=16,
             cic_latency=CIC_LATENCY, fir1_latency=FIR1_LATENCY):
    """Run the lane schedule from the restart until pass `blocks` starts.

    Cycle 0 captures sample 0. CIC output x[i] can be used from cycle
    iR + R - 1 + cic_latency, and y1[m] can be written to the history
    fir1_latency cycles after the job with tap 0 of output m.
    """
    groups = lanes // 4
    pattern = stream_pattern(length, groups)
    last_step = max(cycle for cycle, step in enumerate(pattern) if step is not None)

    done = [0] * groups
    waiting_writes = []
    written = {}
    pass_starts = []
    fir2_slots = []
    fir1_slots = []
    history_writes = []
    products = []
    pass_number = None
    pass_start = None
    max_lag = 0
    newest_written = -1
    history_overrun = False
    fir1_completions = {}
    fir2_completions = {}
    cycle = 0

    while True:

        # Pass start
        if pass_number is None:
            newest = 2 * len(pass_starts) * groups + 2 * groups - 2
            if written.get(newest, cycle) < cycle:
                pass_number = len(pass_starts)
                pass_start = cycle
                pass_starts.append(cycle)
                if len(pass_starts) > blocks:
                    break
                fir2_slots.append([0] * groups)
                fir1_slots.append([0] * groups)
                history_writes.append(0)
                products.append(0)
        step = pattern[cycle - pass_start] if pass_number is not None else None
        period = len(pass_starts) - 1

        # Buffer occupancy
        arrived = max(0, (cycle + 1 - cic_latency) // ratio)
        for group in range(groups):
            max_lag = max(max_lag, arrived - done[group] // JOBS_PER_CIC)

        # History ring
        if step is not None:
            word = 2 * pass_number * groups - length + 1 + step
            if word >= 0 and newest_written >= word + HISTORY_DEPTH:
                history_overrun = True

        # Lane slots
        for group in range(groups):
            if step is not None and 2 * group <= step < 2 * group + length:
                if step == 2 * group + length - 1:
                    fir2_completions[pass_number * groups + group] = cycle
                if period >= 0:
                    fir2_slots[period][group] += 1
                    products[period] += LANES_PER_GROUP
                continue
            index = done[group] // JOBS_PER_CIC
            if index >= arrived:
                continue
            if done[group] % JOBS_PER_CIC == 0 and (2 * group - index) % (2 * groups) == 0:
                heapq.heappush(waiting_writes, (cycle + fir1_latency, index // 2))
                fir1_completions[index // 2] = cycle
            done[group] += 1
            if period >= 0:
                fir1_slots[period][group] += 1
                products[period] += LANES_PER_GROUP

        # History write
        if step is None and waiting_writes and waiting_writes[0][0] <= cycle:
            _, output = heapq.heappop(waiting_writes)
            written[output] = cycle
            newest_written = max(newest_written, output)
            if period >= 0:
                history_writes[period] += 1

        # Pass end
        if pass_number is not None and cycle - pass_start == last_step:
            pass_number = None
        cycle += 1

    periods = [later - earlier for earlier, later in zip(pass_starts, pass_starts[1:])]
    steady = blocks - 1
    stream_cycles = sum(step is not None for step in pattern)
    return {
        "pass_starts":            pass_starts,
        "pass_period":            periods[-1],
        "tap_products_per_cycle": products[steady] / periods[steady],
        "fir2_slots":             fir2_slots[steady],
        "fir1_slots":             fir1_slots[steady],
        "slots_per_pass":         [list(zip(fir2, fir1)) for fir2, fir1 in zip(fir2_slots, fir1_slots)],
        "stream_cycles":          stream_cycles,
        "paused_cycles":          len(pattern) - stream_cycles,
        "history_writes":         history_writes[steady],
        "max_lag":                max_lag,
        "overflow":               max_lag > BUFFER_DEPTH,
        "history_overrun":        history_overrun,
        "fir1_completions":       fir1_completions,
        "fir2_completions":       fir2_completions,
    }


def pass_starts(ratio, length, lanes, count, **latencies):
    """Return the start cycles of passes 0 to count - 1 after the restart.

    Passes beyond the simulated ones are extended at the pass period once
    the schedule has settled to it.
    """
    period = ratio * lanes
    simulated = min(count, 48)
    starts = simulate(ratio, length, lanes, blocks=simulated, **latencies)["pass_starts"][:simulated]
    if count > simulated:
        intervals = {later - earlier for earlier, later in zip(starts[-9:], starts[-8:])}
        if intervals != {period}:
            starts = simulate(ratio, length, lanes, blocks=count, **latencies)["pass_starts"][:count]
        else:
            starts += [starts[-1] + period * (number + 1) for number in range(count - simulated)]
    return starts


def completion_cycles(ratio, length, lanes, fir1_count, fir2_count, **latencies):
    """Return the cycles of the jobs that complete y1[0..] and y2[0..].

    A FIR1 output completes with its tap-0 job and a FIR2 output with its
    group's last stream step. Outputs beyond the simulated passes repeat
    those of the settled schedule, one pass period (2G FIR1 and G FIR2
    outputs) later each period.
    """
    groups = lanes // 4
    period = ratio * lanes
    passes = min(48, fir2_count // groups + 2)
    result = simulate(ratio, length, lanes, blocks=max(passes, 10), **latencies)
    fir1 = result["fir1_completions"]
    fir2 = result["fir2_completions"]
    fir1_known = max(fir1)
    fir2_known = max(fir2)

    def extended(known, last, step, count):
        cycles = []
        for index in range(count):
            if index in known and index <= last - 2 * step:
                cycles.append(known[index])
                continue
            base = last - 2 * step + 1 + (index - (last - 2 * step + 1)) % step
            cycles.append(known[base] + period * ((index - base) // step))
        return cycles

    return (extended(fir1, fir1_known, 2 * groups, fir1_count),
            extended(fir2, fir2_known, groups, fir2_count))


def main(arguments):
    cases = [(8, 64, 16), (8, 32, 16), (16, 64, 16), (16, 128, 16), (32, 250, 16),
             (8, 16, 4), (8, 32, 8), (8, 80, 20), (4096, 64, 16)]
    if arguments:
        cases = [tuple(int(value) for value in arguments)]
    print(f"{'R':>5} {'L2':>4} {'lanes':>5} {'period':>6} {'taps/cycle':>10} "
          f"{'FIR2 slots':>12} {'FIR1 slots':>14} {'writes':>6} {'lag':>3} {'overflow':>8}")
    for ratio, length, lanes in cases:
        result = simulate(ratio, length, lanes, blocks=8 if ratio > 256 else 24)
        print(f"{ratio:>5} {length:>4} {lanes:>5} {result['pass_period']:>6} "
              f"{result['tap_products_per_cycle']:>10.3f} "
              f"{min(result['fir2_slots']):>5}..{max(result['fir2_slots']):<5} "
              f"{min(result['fir1_slots']):>6}..{max(result['fir1_slots']):<6} "
              f"{result['history_writes']:>6} {result['max_lag']:>3} {str(result['overflow']):>8}")


if __name__ == "__main__":
    main(sys.argv[1:])
