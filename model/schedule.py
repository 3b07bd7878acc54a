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


# --------------------------------------------------------------------------
# Output cycles of the lanes
# --------------------------------------------------------------------------

# Cycles after the restart: x[i] is produced in cycle iR + R + CIC_VALID_DELAY,
# the sequencer leaves its clear in cycle CLEAR_CYCLES, and a group holds a
# FIR1 or FIR2 output FIR1_DONE_DELAY cycles after the job with tap 0 or
# FIR2_DONE_DELAY cycles after its last stream step.
CIC_VALID_DELAY = 24
CLEAR_CYCLES    = 3
FIR1_DONE_DELAY = 7
FIR2_DONE_DELAY = 9


def _steady(cycles, stride, period):
    """True when the last three strides of cycles repeat at the period."""
    if len(cycles) < 4 * stride:
        return False
    tail = cycles[-3 * stride:]
    return all(later - earlier == period for earlier, later in zip(tail, tail[stride:]))


def output_cycles(ratio, length, lanes, fir1_count, fir2_count, passes=48):
    """Return the cycles in which each FIR1 and FIR2 output is produced.

    Cycle 0 captures sample 0, and an output is produced in the cycle in
    which its group's fir1_done or fir2_done is high. The sequencer is
    stepped as the RTL clocks it for `passes` passes, and later outputs
    repeat the settled schedule one pass period later each period.
    """
    groups = lanes // 4
    stride = 2 * groups
    period = 4 * groups * ratio
    last_step = length + stride - 3
    first_valid = ratio + CIC_VALID_DELAY

    fir1 = []
    fir2 = []
    pending_done = {}
    state = "idle"
    step = 0
    next_pass = False
    pass_number = -1
    ready = [False] * groups
    write_group = 0
    words_ahead = 1 - stride
    backlog = [0] * groups
    job = [0] * groups
    tap_offset = [2 * group for group in range(groups)]
    window_delayed = [False] * groups
    busy = [False] * groups

    cycle = CLEAR_CYCLES
    end = CLEAR_CYCLES + (passes + 1) * period + 4 * length + first_valid
    while cycle < end and (len(fir1) < fir1_count or len(fir2) < fir2_count):
        cic_valid = cycle >= first_valid and (cycle - first_valid) % ratio == 0
        stepping = state == "step"
        start = words_ahead >= 0 and (state == "idle" or (stepping and step == last_step))
        write = not stepping and ready[write_group]

        # Nothing moves until the next CIC output
        if (state == "idle" and not start and not any(backlog) and not any(ready)
                and not pending_done and not any(busy) and not any(window_delayed)):
            following = max(first_valid, cycle)
            following += (first_valid - following) % ratio
            if following > cycle:
                cycle = following
                continue

        # FIR1 jobs and FIR2 windows
        window = []
        takes = []
        for group in range(groups):
            offset = step - 2 * group
            window.append(stepping and 0 <= offset < length)
            if stepping and offset == length - 1:
                fir2.append(cycle + FIR2_DONE_DELAY)
            take = not busy[group] and backlog[group] != 0
            takes.append(take)
            if take and tap_offset[group] == 0 and job[group] == 0:
                fir1.append(cycle + FIR1_DONE_DELAY)
                pending_done.setdefault(cycle + FIR1_DONE_DELAY, []).append(group)

        # Pass pattern
        if state == "idle":
            if start:
                state, next_pass = "tail", True
        elif state == "step":
            if step == last_step:
                state, next_pass = "tail", start
            elif length - 2 >= step >= stride - 2:
                state = "pause"
            step += 1
        elif state == "pause":
            state = "step"
        elif next_pass:
            state, step = "step", 0
            pass_number += 1
        else:
            state = "idle"

        # History writes and their count against the passes
        for group in pending_done.pop(cycle, []):
            ready[group] = True
        if write:
            ready[write_group] = False
            write_group = (write_group + 1) % groups
        words_ahead += int(write) - (stride if start else 0)

        # Group backlogs
        for group in range(groups):
            finish = takes[group] and job[group] == 3
            backlog[group] += int(cic_valid) - int(finish)
            if takes[group]:
                job[group] = (job[group] + 1) % 4
            if finish:
                tap_offset[group] = stride - 1 if tap_offset[group] == 0 else tap_offset[group] - 1
        busy = window_delayed
        window_delayed = window
        cycle += 1

    fir1.sort()
    fir2.sort()
    for cycles, count, step_outputs in ((fir1, fir1_count, stride), (fir2, fir2_count, groups)):
        if len(cycles) >= count:
            del cycles[count:]
            continue
        if not _steady(cycles, step_outputs, period):
            raise ValueError("lane schedule has not settled to its pass period")
        while len(cycles) < count:
            cycles.append(cycles[-step_outputs] + period)
    return fir1, fir2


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
