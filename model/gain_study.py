#!/usr/bin/env python3
# Tracking loop gain study

import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import pce_model as model
from gen_cases import FREQUENCY_UNIT, ToneSource, WestFeed, frequency_word, level_amplitude, loop_gains

LEVELS = [-0.5, -10.0, -20.0, -30.0, -40.0, -46.0]
PORT_OFFSETS = [0.0016, -0.0009, 0.0004, -0.0001]
KP_VALUES = range(0, 7)
KI_VALUES = range(2, 13)
DWELL = 192
TAIL_FRAMES = 96
NOISE = 2.0
LOCK_THRESHOLD = 1 << 27
STABLE_RMS = 1 << 27
SEED = 20
CHOSEN = (4, 9)


def run_point(kp, ki, level, seed, offsets=PORT_OFFSETS, dwell=DWELL, table=None, history=None):
    engine = model.Engine()
    if table is None:
        table = model.nominal_table()
    writes = [(model.ADDRESS_TABLE + index, word) for index, word in enumerate(table)]
    writes.append((model.ADDRESS_LOOP_GAINS, loop_gains(kp, ki)))
    writes.append((model.ADDRESS_LOCK_THRESHOLD, LOCK_THRESHOLD))
    writes.append((model.ADDRESS_DWELL, dwell))
    for port in range(model.PORTS):
        writes.append((model.ADDRESS_DRIFT_GAIN + port, 0))
    writes.append((model.ADDRESS_CONTROL, 1))
    for address, data in writes:
        assert not engine.register_write(address, data)

    # Drive one point from idle
    amplitude = level_amplitude(level)
    generator = random.Random(seed)
    phases = [generator.random() for _ in range(model.RECEIVERS)]
    source = ToneSource(seed, [amplitude] * model.RECEIVERS, phases, offsets, NOISE)
    feed = WestFeed(source, seed)
    queued = False
    while True:
        start = engine.seq_ready and not queued
        queued = queued or start
        valid, mark, samples = feed.full()
        engine.step(valid, mark, samples, start, 0, True)
        if history is not None and engine.points and engine.points[0].start_edge is not None:
            history.append([model.to_signed(loop.v, 32) for loop in engine.points[0].loops])
        if engine.points and engine.points[0].write_back_edge is not None:
            return engine.points[0]


def judge_port(errors, loop, offset):
    count = 0
    first_lock = None
    for frame, error in enumerate(errors, start=2):
        if abs(error) < LOCK_THRESHOLD:
            count += 1
        else:
            count = 0
        if count >= model.LOCK_FRAMES and first_lock is None:
            first_lock = frame
    tail = errors[-TAIL_FRAMES:]
    rms = math.sqrt(sum(error * error for error in tail) / len(tail))
    locked_share = sum(1 for error in tail if abs(error) < LOCK_THRESHOLD) / len(tail)
    v_error = (model.to_signed(loop.v, 32) - offset * FREQUENCY_UNIT) / FREQUENCY_UNIT
    return first_lock, rms, locked_share, v_error


def sweep():
    print("stable: tail |e_n| rms under 0x%08x at every level and port, marginal: under twice that" % STABLE_RMS)
    print("gain study: KP %d..%d, KI %d..%d, levels %s dBFS, dwell %d, noise %.1f LSB rms, lock threshold 0x%08x" % (
        min(KP_VALUES), max(KP_VALUES), min(KI_VALUES), max(KI_VALUES), LEVELS, DWELL, NOISE, LOCK_THRESHOLD))
    results = {}
    for kp in KP_VALUES:
        for ki in KI_VALUES:
            if ki < kp:
                continue
            stable = True
            worst_lock = 0
            worst_rms = 0.0
            shares = {}
            for level in LEVELS:
                point = run_point(kp, ki, level, SEED)
                shares[level] = 1.0
                for port in range(model.PORTS):
                    first_lock, rms, locked_share, v_error = judge_port(point.errors[port], point.loops[port], PORT_OFFSETS[port])
                    stable = stable and rms < STABLE_RMS
                    if first_lock is None:
                        worst_lock = None
                    elif worst_lock is not None:
                        worst_lock = max(worst_lock, first_lock)
                    worst_rms = max(worst_rms, rms)
                    shares[level] = min(shares[level], locked_share)
            if stable:
                verdict = "stable"
            elif worst_rms < 2 * STABLE_RMS:
                verdict = "marginal"
            else:
                verdict = "unstable"
            results[(kp, ki)] = (stable, worst_lock, worst_rms, shares, verdict)
            lock_text = "never" if worst_lock is None else "frame %d" % worst_lock
            print("  KP %d KI %2d: %-8s first lock %-9s tail |e_n| rms %5.2f x threshold, tail locked %3.0f%% at -40 dB, %3.0f%% at -46 dB" % (
                kp, ki, verdict, lock_text, worst_rms / LOCK_THRESHOLD,
                100 * shares[-40.0], 100 * shares[-46.0]))
    return results


def print_table(results):
    print()
    print("worst first-lock frame over %s dBFS and all ports (x unstable, m marginal, n never locked, . not run)" % LEVELS)
    print("KP\\KI " + "".join("%5d" % ki for ki in KI_VALUES))
    for kp in KP_VALUES:
        cells = []
        for ki in KI_VALUES:
            result = results.get((kp, ki))
            if result is None:
                cells.append("    .")
            elif result[4] == "marginal":
                cells.append("    m")
            elif not result[0]:
                cells.append("    x")
            elif result[1] is None:
                cells.append("    n")
            else:
                cells.append("%5d" % result[1])
        print("%5d  " % kp + "".join(cells))
    print()
    print("share of tail frames locked at -46 dBFS, worst port, percent (stable settings)")
    print("KP\\KI " + "".join("%5d" % ki for ki in KI_VALUES))
    for kp in KP_VALUES:
        cells = []
        for ki in KI_VALUES:
            result = results.get((kp, ki))
            if result is None or not result[0]:
                cells.append("    .")
            else:
                cells.append("%5.0f" % (100 * result[3][-46.0]))
        print("%5d  " % kp + "".join(cells))


def zero_mean_study():
    print()
    print("zero-mean error, open loop: sum of the v steps over 100000 frames of e_n uniform in +-3 x 2^KI")
    generator = random.Random(SEED)
    for ki in (6, 9, 12):
        rounded = 0
        floored = 0
        for _ in range(100000):
            error = generator.randint(-(3 << ki), 3 << ki)
            rounded += model.rne(error, ki)
            floored += error >> ki
        print("  KI %2d: v moves %+6d LSB with RNE, %+6d LSB with a floor shift" % (ki, rounded, floored))

    print("zero-mean error, closed loop: no frequency offset at the nominal IF, dwell 1024, KP %d KI %d" % CHOSEN)
    for level in (-0.5, -40.0):
        history = []
        point = run_point(CHOSEN[0], CHOSEN[1], level, SEED, offsets=[0.0] * model.PORTS, dwell=1024, history=history)
        print("  %5.1f dBFS, v over the second half (LSB, 2^32 is one turn per frame):" % level)
        for port in range(model.PORTS):
            values = [entry[port] for entry in history[len(history) // 2:]]
            mean = sum(values) / len(values)
            rms = math.sqrt(sum((value - mean) ** 2 for value in values) / len(values))
            print("    port %d: mean %+10.0f, spread rms %9.0f, final %+10d" % (port, mean, rms, model.to_signed(point.loops[port].v, 32)))


def main():
    results = sweep()
    print_table(results)
    zero_mean_study()


if __name__ == "__main__":
    main()
