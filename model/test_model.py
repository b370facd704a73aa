#!/usr/bin/env python3
"""Checks the block model against the floating-point chain and against the channel's own truth."""

import argparse
import contextlib
import math
import multiprocessing
import os
import pathlib
import sys
import time

import numpy as np

import carrier
import channel
import float_reference
import frame_sync
import generator
import maloja_sync
import make_cases
import pilot_phase
import plframe
import timing_loop

FREQUENCY_WORD_UNIT = 2.0 ** -24

# Limits. The frequency limit is the rms frequency error that "Algorithms for carrier frequency
# recovery in DVB-S2 receivers" (Laskov, Jordanova), section on D&M and L&R, asks of carrier
# recovery. A segment's mean phase error carries about 0.7 degrees rms of the Wiener phase
# noise that linear interpolation cannot follow. With pilots off the decision-directed
# tracker holds every block of 1,000 data symbols within the block limit, and the symbol
# error rate within a factor of the AWGN figure for the Es/N0.
SEGMENT_PHASE_LIMIT = 5.0
BLOCK_SYMBOLS = 1000
BLOCK_PHASE_LIMIT = 3.0
SYMBOL_ERROR_FACTOR = 2.0
RMS_PHASE_MARGIN = 2.0
MER_MARGIN = 1.5
MER_LOSS_LIMIT = 4.0
FREQUENCY_LIMIT = 5.3e-5
TIMING_LIMIT = 0.05
SETTLE_SYMBOLS = 3000
TIMING_BLOCK = 1000

FAULTS = ("last-segment", "frequency", "timing")

# A segment next to a lost SOF has no estimate at its far end within the pilot buffer's reach.
# Its phase goes on with the slope of the segment before, and the decision-directed tracker
# follows the data on top of it, so such segments keep the segment limit. In the lock_loss case
# their worst mean phase is 0.13 degrees, against 4.4 degrees with the slope alone, which the
# 5 degree limit also lets pass, so this case no longer shows that the tracker is needed.

# Model-only run beside the testbench cases. The fine estimator averages 8 fields, so it
# corrects the loop every fourth 16APSK short frame. With 2 fields its estimate has an rms
# error near 1.2e-4 at 20 dB, and one bad correction can turn the phase between two pilot
# fields past half a cycle, which the pilot phase estimator cannot unwrap.
EXTRA_CASES = [
    make_cases.Case("fine_frequency", make_cases.APSK16, True, True, frames=14, verify_count=0,
                    frequency_offset=2e-4, extra_writes=[(maloja_sync.FREQ_AVERAGE, 8)], seed=21),
]

# QPSK at low Es/N0 with a carrier offset, at the reset carrier gains
MARGIN_CASES = [
    make_cases.Case("qpsk_12db", make_cases.QPSK, True, True, frames=3, tail=1800, verify_count=0,
                    es_n0_db=12.0, frequency_offset=-1e-4, seed=31),
    make_cases.Case("qpsk_6db", make_cases.QPSK, True, True, frames=3, tail=1800, verify_count=0,
                    es_n0_db=6.0, frequency_offset=-1e-4, seed=32),
]

# A 16APSK short frame without pilots at 9 dB whose data arrive 30 degrees off its header's
# phase, where the outer ring alone holds the tracker. The wrong-lock check must bring every
# block of data symbols back within the limit after two of its windows.
WRONG_LOCK_ES_N0 = 13.0
WRONG_LOCK_TURN = 30.0
WRONG_LOCK_SETTLE = 2048
WRONG_LOCK_BLOCK = 256
WRONG_LOCK_LIMIT = 5.0
WRONG_LOCK_LATENCY = 1542
WRONG_LOCK_TAIL = 1600

# QPSK 1/2 short frames with pilots at roll-off 0.35 and the reset gains and FREQ_AVERAGE, with no
# carrier or clock offset. At 11 dB a 16-field window at 8 lags jitters by about 2,800 frequency
# word units rms, and a correction taken whole can carry the loop past the pilot phase
# estimator's unwrap range (5,465 units), which turns every segment up to the next estimate by a
# whole cycle. Every frame must decide its data within twice the AWGN symbol error rate of a
# channel 1 dB worse, where such a segment alone gives 10% or more.
FINE_NOISE_RUNS = ((11.0, 14), (8.0, 2))
FINE_NOISE_FRAMES = 12
FINE_NOISE_SCRAMBLING = 235936
FINE_NOISE_ROLLOFF = 0.35
FINE_NOISE_LOSS = 1.0

# QPSK with pilots at its DVB-S2 point for code rate 1/2, and 8PSK and 16APSK with pilots at their
# lowest DVB-S2 points, with the carrier offset, phase noise, timing and clock offsets of the operating
# range runs, on seeds that no setting was chosen on. A frame fails when its data symbol error
# rate passes twice the AWGN rate 1 dB lower or a block of 256 data symbols turns by half the
# angle between neighbouring outer points, and a run fails when a frame after the first one
# presented is missing.
OPERATING_POINTS = ((generator.QPSK, 1, 1.0), (generator.PSK8, 12, 5.5), (generator.APSK16, 18, 8.97))
OPERATING_SEEDS = (300, 301)
OPERATING_FRAMES = 24
OPERATING_BLOCK = 256
OPERATING_SLIP = {generator.QPSK: 45.0, generator.PSK8: 22.5, generator.APSK16: 15.0}
OPERATING_AWGN_SYMBOLS = 400_000

# QPSK short frames with pilots and nothing but a carrier offset of 2e-4 cycles a symbol, the
# cases' largest, through the pilot phase model alone. A linear phase is interpolated exactly
# between the field middles, so the first and last data symbols of every segment must be
# within the output's rounding of the channel's phase. Each end is the mean of 8 symbols.
SEGMENT_END_FREQUENCIES = (2e-4, -2e-4)
SEGMENT_END_FRAMES = 3
SEGMENT_END_SYMBOLS = 8
SEGMENT_END_LIMIT = 0.3

# The carrier loop and the fine estimator alone, driven with QPSK short frames with pilots at
# 20 dB and a known carrier offset, at the reset CARRIER_GAIN and the block's 8 lags. With 2
# fields an estimate comes every third pilot field, about 4,300 symbols, so the loop's time
# constant of 16 estimates takes 70,000 symbols where the reset 16 fields would take 450,000.
# The loop has settled after 64 estimates, and the frequency word averaged from there to the
# end must lie within the frequency limit of the offset. The 1e-3 run also measures the
# estimator's gain (its estimates against the offset less the loop frequency) and the pull-in,
# the estimates until that residual falls below 1/e of the offset. A shift error of the
# correction or a scaled estimate is a power of two, so both bounds lie a factor of sqrt(2)
# from the expected figure.
SETTLED_FREQUENCIES = (2e-4, -2e-4, 1e-3)
SETTLED_GAIN_FREQUENCY = 1e-3
SETTLED_FIELDS = 2
SETTLED_FRAMES = 48
SETTLED_AFTER = 64
SETTLED_AVERAGED = 16
SETTLED_ES_N0 = 20.0
PULL_IN_ESTIMATES = 16
SCALE_BOUND = math.sqrt(2.0)

# A QPSK normal frame without pilots (32,490 symbols) at 10 dB with a carrier offset and
# phase noise. Held at its header's phase, the frame turns by tens of degrees before its end.
TRACKING_CASES = [
    make_cases.Case("qpsk_normal_pilots_off", make_cases.QPSK, False, False, frames=2, tail=1800,
                    verify_count=0, es_n0_db=10.0, frequency_offset=2e-5, phase_noise=0.001, seed=41),
]


# Listed misses: checks known to fail, with their cause. Such a check still runs and prints its
# figure, and it fails the test again once it passes, so that the list stays true.
LISTED_MISSES = {}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.missed = 0

    def check_listed(self, key, name, value, limit, ok, unit=""):
        reason = LISTED_MISSES.get(key)
        if reason is None:
            return self.check(name, value, limit, ok, unit)
        state = "FAIL, listed as a miss but passes" if ok else "listed miss: " + reason
        print("  %-44s %12s  limit %-12s %s" % (name, format_value(value, unit), limit, state))
        if ok:
            self.failed += 1
        else:
            self.missed += 1
        return ok

    def check(self, name, value, limit, ok, unit=""):
        state = "ok" if ok else "FAIL"
        print("  %-44s %12s  limit %-12s %s" % (name, format_value(value, unit), limit, state))
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


def format_value(value, unit):
    if isinstance(value, float):
        if abs(value) < 1e-2 and value != 0.0:
            return "%.2e%s" % (value, unit)
        return "%.2f%s" % (value, unit)
    return "%s%s" % (value, unit)


def segments(fields):
    """Header and every data run of a frame, as (label, first, end)."""
    runs = [("header", 0, plframe.HEADER_SYMBOLS)]
    data = (fields == plframe.FIELD_DATA).astype(np.int8)
    edges = np.diff(np.concatenate([[0], data, [0]]))
    starts = np.flatnonzero(edges == 1)
    ends = np.flatnonzero(edges == -1)
    for number, (first, end) in enumerate(zip(starts, ends)):
        label = "last" if number == len(starts) - 1 else "data %d" % (number + 1)
        runs.append((label, first, end))
    return runs


def segment_statistics(symbols, reference, fields):
    """Mean and rms phase error (degrees) and MER (dB) of every segment."""
    table = []
    for label, first, end in segments(fields):
        y = symbols[first:end]
        x = reference[first:end]
        angle = np.angle(y * np.conj(x))
        mean = np.degrees(np.angle(np.sum(y * np.conj(x))))
        rms = np.degrees(np.sqrt(np.mean(angle ** 2)))
        mer = 10.0 * np.log10(np.sum(np.abs(x) ** 2) / np.sum(np.abs(y - x) ** 2))
        table.append((label, mean, rms, mer))
    return table


def data_mer(symbols, reference, fields):
    data = fields == plframe.FIELD_DATA
    error = symbols[data] - reference[data]
    return 10.0 * np.log10(np.sum(np.abs(reference[data]) ** 2) / np.sum(np.abs(error) ** 2))


def match_frame(symbols, stream):
    """Index of the stream frame whose data the output frame carries."""
    length = stream.format.length
    window = slice(plframe.HEADER_SYMBOLS, min(length, plframe.HEADER_SYMBOLS + 2000))
    scores = []
    for start in stream.frame_starts:
        reference = stream.reference[start:start + length]
        scores.append(np.abs(np.sum(symbols[window] * np.conj(reference[window]))))
    return int(np.argmax(scores))


def fixed_frames(symbols, stream, ordinals=False):
    """Complete output frames at unit radius, with their stream frame index.

    With ordinals, each frame also comes with its place among the output frames.
    """
    length = stream.format.length
    values = np.array([complex(i, q) for i, q, _, _ in symbols]) / 256.0
    starts = [index for index, symbol in enumerate(symbols) if symbol[2]]
    frames = []
    for ordinal, start in enumerate(starts):
        if start + length <= len(values):
            frame = values[start:start + length]
            entry = (match_frame(frame, stream), frame)
            frames.append((ordinal,) + entry if ordinals else entry)
    return frames


def sof_outcomes(trace, length):
    """For every output frame in order, whether its own SOF was lost and whether the next one was.

    A next SOF counts as lost unless the frame synchronizer flags a known SOF exactly one
    frame later, so a frame whose successor lost lock counts too.
    """
    starts = {}
    for slot, step in enumerate(trace):
        flags = step[1]["fs_flags"]
        if flags & pilot_phase.FLAG_SOF:
            starts[slot] = flags
    outcomes = []
    for slot, flags in sorted(starts.items()):
        if flags & pilot_phase.FLAG_VALID:
            following = starts.get(slot + length, 0)
            outcomes.append((not flags & pilot_phase.FLAG_KNOWN, not following & pilot_phase.FLAG_KNOWN))
    return outcomes


def fixed_timing_errors(trace, samples_truth, stream, rolloff):
    """Least-squares timing error (symbols) of the timing loop's output, per block.

    Each block fits r = A a(k) + B s'(k) to the output after the true carrier phase is
    taken off, where s' is the slope of the noise-free matched-filter output at symbol k.
    The timing error is then Re(B / A).
    """
    output = np.array([complex(slot[0]["tl_i"], slot[0]["tl_q"]) for slot in trace]) / 256.0
    times = samples_truth["times"]
    symbols = stream.symbols
    step = 1e-3
    span = np.arange(len(symbols), dtype=np.float64)
    slope = (channel.shaped_samples(symbols, span + step, rolloff)
             - channel.shaped_samples(symbols, span - step, rolloff)) / (2.0 * step)
    phase = np.interp(span, times, samples_truth["carrier_phase"])

    # one symbol a slot, so output n is symbol n + shift for the whole run unless the loop slips
    head = trace[SETTLE_SYMBOLS][5]
    guess = int(np.round(times[head])) - SETTLE_SYMBOLS
    window = np.arange(SETTLE_SYMBOLS, min(len(output), SETTLE_SYMBOLS + 2000))
    scores = []
    for shift in range(guess - 4, guess + 5):
        index = window + shift
        derotated = output[window] * np.exp(-1j * phase[index])
        scores.append((np.abs(np.sum(derotated * np.conj(symbols[index]))), shift))
    shift = max(scores)[1]

    errors = []
    for first in range(SETTLE_SYMBOLS, len(output) - TIMING_BLOCK, TIMING_BLOCK):
        block = np.arange(first, first + TIMING_BLOCK)
        index = block + shift
        if index[-1] >= len(symbols) or index[0] < 0:
            break
        r = output[block] * np.exp(-1j * phase[index])
        basis = np.stack([symbols[index], slope[index]], axis=1)
        solution, *_ = np.linalg.lstsq(basis, r, rcond=None)
        errors.append((solution[1] / solution[0]).real)
    return np.array(errors)


def print_segments(title, fixed_table, float_table):
    print("  %s" % title)
    print("    %-8s %10s %10s %8s %10s %10s %8s" % ("segment", "mean", "rms", "MER", "float mean", "float rms", "MER"))
    for row, other in zip(fixed_table, float_table or [None] * len(fixed_table)):
        line = "    %-8s %9.2f° %9.2f° %7.2f" % row
        if other is not None:
            line += "  %9.2f° %9.2f° %7.2f" % other[1:]
        print(line)


def inject(fault, symbols, stream_frames, fields):
    """Spoil the model's output the way a shared error would, to show that the checks see it."""
    if fault != "last-segment":
        return symbols
    symbols = list(symbols)
    starts = [index for index, symbol in enumerate(symbols) if symbol[2]]
    last = segments(fields)[-1]
    turn = np.exp(1j * np.radians(10.0))
    for start in starts:
        for index in range(start + last[1], min(start + last[2], len(symbols))):
            i, q, sof, pilot = symbols[index]
            value = complex(i, q) * turn
            symbols[index] = (int(round(value.real)), int(round(value.imag)), sof, pilot)
    return symbols


def qpsk_symbol_error_rate(es_n0_db):
    """AWGN symbol error rate of Gray-coded QPSK."""
    tail = 0.5 * math.erfc(math.sqrt(10.0 ** (es_n0_db / 10.0) / 2.0))
    return 2.0 * tail - tail * tail


def block_statistics(frame, reference, fields):
    """Worst mean phase error (degrees) of the blocks of data symbols, and the QPSK symbol error rate."""
    data = fields == plframe.FIELD_DATA
    y = frame[data]
    x = reference[data]
    means = [np.degrees(np.angle(np.sum(y[first:first + BLOCK_SYMBOLS] * np.conj(x[first:first + BLOCK_SYMBOLS]))))
             for first in range(0, len(y) - BLOCK_SYMBOLS + 1, BLOCK_SYMBOLS)]
    decisions = (np.sign(y.real) + 1j * np.sign(y.imag)) / np.sqrt(2.0)
    errors = float(np.mean(np.abs(decisions - x) > 1e-6))
    return max(means, key=abs), errors


@contextlib.contextmanager
def tracker_held():
    """The rule before the tracker: every data symbol keeps its header's phase."""
    error = pilot_phase.phase_error
    pilot_phase.phase_error = lambda *detector: 0
    try:
        yield
    finally:
        pilot_phase.phase_error = error


def check_tracking(case, samples, stream, fields, report):
    length = case.format.length
    expected = qpsk_symbol_error_rate(case.channel.es_n0_db)
    ser_limit = SYMBOL_ERROR_FACTOR * expected
    for label, held in (("tracker", False), ("header phase held", True)):
        with tracker_held() if held else contextlib.nullcontext():
            symbols, _ = maloja_sync.run(samples, case.writes())
        frames = fixed_frames(symbols, stream)
        passed = bool(frames)
        for index, frame in frames:
            reference = stream.reference[stream.frame_starts[index]:stream.frame_starts[index] + length]
            worst, errors = block_statistics(frame, reference, fields)
            print("  %s, frame %d: worst mean phase of a %d-symbol block %.2f°, symbol error rate %.2e"
                  " (AWGN %.2e)" % (label, index, BLOCK_SYMBOLS, worst, errors, expected))
            passed = passed and abs(worst) <= BLOCK_PHASE_LIMIT and errors <= ser_limit
        if held:
            report.check("header phase held fails the block checks", "fails" if not passed else "passes",
                         "fails", not passed)
        else:
            report.check("tracked frames within %.1f° a block and SER limit" % BLOCK_PHASE_LIMIT,
                         "pass" if passed else "fail", "%.2e" % ser_limit, passed)


@contextlib.contextmanager
def wrong_lock_unchecked():
    """The tracker before the 16APSK wrong-lock check."""
    slip = pilot_phase.slip
    pilot_phase.slip = lambda cosines, sines: 0
    try:
        yield
    finally:
        pilot_phase.slip = slip


def wrong_lock_blocks(seed=51):
    """Mean phase error (degrees) of every block of data symbols of a 16APSK frame without pilots
    whose data arrive 30 degrees off its header, through the pilot phase model alone."""
    rng = np.random.default_rng(seed)
    fields = plframe.frame_fields(plframe.SIXTEEN_APSK, True, False)
    quadrants = plframe.header_quadrants(plframe.default_modcod(plframe.SIXTEEN_APSK), True, False)
    points = generator.constellation(generator.APSK16, "3/4")
    lead = 700
    length = len(fields)
    count = lead + length + WRONG_LOCK_TAIL
    sent = np.exp(2j * np.pi * rng.random(count))
    flags = np.zeros(count, dtype=np.int64)
    data = np.zeros(count, dtype=bool)
    for index, field in enumerate(fields):
        slot = lead + index
        flags[slot] = pilot_phase.FLAG_VALID | 1 << 5 | 1 << 7
        if field == plframe.FIELD_HEADER:
            sent[slot] = np.exp(1j * (np.pi / 4 + np.pi / 2 * quadrants[index]))
            if index < plframe.SOF_SYMBOLS:
                flags[slot] |= pilot_phase.FLAG_KNOWN | int(quadrants[index]) << pilot_phase.FLAG_REF_SHIFT
            flags[slot] |= pilot_phase.FLAG_SOF if index == 0 else 0
            flags[slot] |= pilot_phase.FLAG_FIELD_LAST if index == plframe.SOF_SYMBOLS - 1 else 0
        else:
            flags[slot] &= ~(1 << 5)
            sent[slot] = points[rng.integers(len(points))]
            data[slot] = True
    turn = np.where(data, np.radians(WRONG_LOCK_TURN), 0.0)
    sigma = math.sqrt(0.5 * 10.0 ** (-WRONG_LOCK_ES_N0 / 10.0))
    received = (sent * np.exp(1j * (turn + 0.4)) + sigma * (rng.normal(size=count) + 1j * rng.normal(size=count))) * 1024
    model = pilot_phase.PilotPhase()
    output = np.zeros(count, dtype=complex)
    for slot in range(count):
        out = model.step(cl_i=int(np.clip(np.round(received[slot].real), -8192, 8191)),
                         cl_q=int(np.clip(np.round(received[slot].imag), -8192, 8191)),
                         cl_flags=int(flags[slot]), cfg_modulation=2, cfg_apply=int(slot == 0))
        source = slot - WRONG_LOCK_LATENCY
        if source >= 0:
            output[source] = complex(out["pp_i"], out["pp_q"])
    products = (output * np.conj(sent))[data]
    return [np.degrees(np.angle(np.sum(products[first:first + WRONG_LOCK_BLOCK])))
            for first in range(0, len(products) - WRONG_LOCK_BLOCK + 1, WRONG_LOCK_BLOCK)]


def known_stream(modulation, frames, lead, rng):
    """Ideal symbols and frame synchronizer flags of frames with pilots, after a lead of symbols
    without flags, with the first slot of one more frame after them. Returns the symbols, the
    flags and a mask of the data symbols."""
    fields = plframe.frame_fields(modulation, True, True)
    quadrants = plframe.header_quadrants(plframe.default_modcod(modulation), True, True)
    points = generator.constellation(modulation, "1/2")
    body = np.concatenate([np.tile(fields, frames), fields[:plframe.HEADER_SYMBOLS + plframe.SLOT_SYMBOLS]])
    count = lead + len(body)
    sent = np.exp(2j * np.pi * rng.random(count))
    flags = np.zeros(count, dtype=np.int64)
    data = np.zeros(count, dtype=bool)
    pilot_count = 0
    for index, field in enumerate(body):
        slot = lead + index
        place = index % len(fields)
        flags[slot] = pilot_phase.FLAG_VALID | pilot_phase.FLAG_PILOTS_ON | 1 << 7
        if field == plframe.FIELD_HEADER:
            flags[slot] |= 1 << 5
            sent[slot] = np.exp(1j * (np.pi / 4 + np.pi / 2 * quadrants[place]))
            if place < plframe.SOF_SYMBOLS:
                flags[slot] |= pilot_phase.FLAG_KNOWN | int(quadrants[place]) << pilot_phase.FLAG_REF_SHIFT
            flags[slot] |= pilot_phase.FLAG_SOF if place == 0 else 0
            flags[slot] |= pilot_phase.FLAG_FIELD_LAST if place == plframe.SOF_SYMBOLS - 1 else 0
        elif field == plframe.FIELD_PILOT:
            sent[slot] = plframe.PILOT_SYMBOL
            flags[slot] |= pilot_phase.FLAG_KNOWN | pilot_phase.FLAG_PILOT
            pilot_count += 1
            if pilot_count % plframe.PILOT_BLOCK_SYMBOLS == 0:
                flags[slot] |= pilot_phase.FLAG_FIELD_LAST
        else:
            sent[slot] = points[rng.integers(len(points))]
            data[slot] = True
    return sent, flags, data


def segment_end_errors(frequency, seed=61):
    """Mean phase error (degrees) of the first and of the last data symbols of every complete
    segment, for a carrier offset of frequency cycles a symbol, through the pilot phase model alone."""
    rng = np.random.default_rng(seed)
    lead = 700
    sent, flags, data = known_stream(plframe.QPSK, SEGMENT_END_FRAMES, lead, rng)
    count = len(sent) + WRONG_LOCK_LATENCY
    sent = np.concatenate([sent, np.zeros(WRONG_LOCK_LATENCY)])
    flags = np.concatenate([flags, np.zeros(WRONG_LOCK_LATENCY, dtype=np.int64)])
    data = np.concatenate([data, np.zeros(WRONG_LOCK_LATENCY, dtype=bool)])
    received = sent * np.exp(1j * (0.4 + 2 * np.pi * frequency * np.arange(count))) * 1024
    model = pilot_phase.PilotPhase()
    output = np.zeros(count, dtype=complex)
    for slot in range(count):
        out = model.step(cl_i=int(np.clip(np.round(received[slot].real), -8192, 8191)),
                         cl_q=int(np.clip(np.round(received[slot].imag), -8192, 8191)),
                         cl_flags=int(flags[slot]), cfg_modulation=0, cfg_apply=int(slot == 0))
        source = slot - WRONG_LOCK_LATENCY
        if source >= 0:
            output[source] = complex(out["pp_i"], out["pp_q"])

    # complete segments: data runs with a field on both sides
    edges = np.diff(np.concatenate([[0], data.astype(np.int8), [0]]))
    starts = np.flatnonzero(edges == 1)
    ends = np.flatnonzero(edges == -1)
    errors = []
    for first, end in zip(starts, ends):
        if flags[end] & pilot_phase.FLAG_VALID == 0:
            continue
        ends_of_run = (slice(first, first + SEGMENT_END_SYMBOLS), slice(end - SEGMENT_END_SYMBOLS, end))
        after = "header" if flags[first - 1] & 1 << 5 else "pilots"
        before = "header" if flags[end] & pilot_phase.FLAG_SOF else "pilots"
        means = [np.degrees(np.angle(np.sum(output[part] * np.conj(sent[part])))) for part in ends_of_run]
        errors.append(("%s to %s" % (after, before), means[0], means[1]))
    return errors


def check_segment_ends(report):
    for frequency in SEGMENT_END_FREQUENCIES:
        errors = segment_end_errors(frequency)
        for kind in sorted({label for label, _, _ in errors}):
            firsts = [first for label, first, _ in errors if label == kind]
            lasts = [last for label, _, last in errors if label == kind]
            print("  %+.0e cycles a symbol, %-18s worst first %+6.2f°, worst last %+6.2f°" % (
                frequency, kind, max(firsts, key=abs), max(lasts, key=abs)))
        worst = max((value for _, first, last in errors for value in (first, last)), key=abs)
        report.check("segment ends at %+.0e cycles a symbol (%d segments)" % (frequency, len(errors)),
                     float(worst), "%.1f°" % SEGMENT_END_LIMIT, len(errors) > 0 and abs(worst) <= SEGMENT_END_LIMIT, "°")


def check_wrong_lock(report):
    settled = WRONG_LOCK_SETTLE // WRONG_LOCK_BLOCK
    for label, unchecked in (("wrong-lock check", False), ("no wrong-lock check", True)):
        with wrong_lock_unchecked() if unchecked else contextlib.nullcontext():
            blocks = wrong_lock_blocks()
        worst = max(blocks[settled:], key=abs)
        print("  %s: mean phase of %d-symbol blocks %s" % (label, WRONG_LOCK_BLOCK,
                                                         " ".join("%.1f" % block for block in blocks)))
        passed = abs(worst) <= WRONG_LOCK_LIMIT
        if unchecked:
            report.check("16APSK 30° off without the check fails", "fails" if not passed else "passes",
                         "fails", not passed)
        else:
            report.check("16APSK 30° off, worst block after %d symbols" % WRONG_LOCK_SETTLE, float(worst),
                         "%.1f°" % WRONG_LOCK_LIMIT, passed, "°")


@contextlib.contextmanager
def correction_whole():
    """The rule before the first-order loop: every fine correction enters the integrator whole."""
    shift = carrier.CORRECTION_SHIFT
    carrier.CORRECTION_SHIFT = 8
    try:
        yield
    finally:
        carrier.CORRECTION_SHIFT = shift


def fine_noise_rates(es_n0_db, seed):
    """Symbol error rate of the data of every complete output frame, by stream frame."""
    fmt = generator.FrameFormat(generator.QPSK, True, True, modcod=4)
    stream = generator.Stream(fmt, FINE_NOISE_FRAMES, scrambling=FINE_NOISE_SCRAMBLING, lead=120, seed=seed)
    link = channel.Channel(rolloff=FINE_NOISE_ROLLOFF, es_n0_db=es_n0_db, frequency_offset=0.0, phase=0.0,
                           phase_noise=0.0, timing_offset=0.0, clock_offset_ppm=0.0, seed=seed + 1000)
    samples, _ = link.run(stream.symbols)
    writes = [(maloja_sync.FRAME_CONFIG, fmt.frame_config()), (maloja_sync.SCRAMBLING, FINE_NOISE_SCRAMBLING),
              (maloja_sync.SYNC_CONFIG, 0x300)]
    symbols, _ = maloja_sync.run(samples, writes)
    fields = plframe.frame_fields(fmt.modulation, fmt.short, fmt.pilots)
    rates = []
    for index, frame in fixed_frames(symbols, stream):
        reference = stream.reference[stream.frame_starts[index]:stream.frame_starts[index] + fmt.length]
        rates.append((index, block_statistics(frame, reference, fields)[1]))
    return rates


def check_fine_noise(report):
    for label, whole in (("first-order loop", False), ("correction added whole", True)):
        passed = True
        for es_n0_db, seed in FINE_NOISE_RUNS:
            limit = 2.0 * qpsk_symbol_error_rate(es_n0_db - FINE_NOISE_LOSS)
            with correction_whole() if whole else contextlib.nullcontext():
                rates = fine_noise_rates(es_n0_db, seed)
            worst = max(rate for _, rate in rates) if rates else 1.0
            print("  %s, %.0f dB, seed %d, SER by frame: %s" % (
                label, es_n0_db, seed, " ".join("%.4f" % rate for _, rate in rates)))
            ok = len(rates) >= FINE_NOISE_FRAMES - 2 and worst <= limit
            passed = passed and ok
            if not whole:
                report.check("QPSK %.0f dB, worst SER of %d frames" % (es_n0_db, len(rates)), worst,
                             "%.2e" % limit, ok)
        if whole:
            report.check("correction added whole fails", "fails" if not passed else "passes", "fails", not passed)


def awgn_symbol_error_rate(points, es_n0_db):
    """Symbol error rate of nearest-point decisions in AWGN, by a fixed-seed count."""
    rng = np.random.default_rng(5)
    sent = rng.integers(0, len(points), OPERATING_AWGN_SYMBOLS)
    deviation = math.sqrt(10.0 ** (-es_n0_db / 10.0) / 2.0)
    received = points[sent] + deviation * (rng.standard_normal(sent.size) + 1j * rng.standard_normal(sent.size))
    decided = np.argmin(np.abs(received[:, None] - points[None, :]), axis=1)
    return float(np.mean(decided != sent))


def operating_point_run(modulation, modcod, es_n0_db, seed, pilots=True):
    """Bad frames of one run: (presented, bad, missing, worst ratio to the rate limit, worst turn)."""
    fmt = generator.FrameFormat(modulation, True, pilots, modcod=modcod)
    stream = generator.Stream(fmt, OPERATING_FRAMES, scrambling=FINE_NOISE_SCRAMBLING, lead=120, seed=seed)
    link = channel.Channel(rolloff=FINE_NOISE_ROLLOFF, es_n0_db=es_n0_db,
                           frequency_offset=2e-4 if pilots else 2e-5, phase=0.7,
                           phase_noise=0.001, timing_offset=0.3, clock_offset_ppm=40.0, seed=seed + 1000)
    samples, _ = link.run(stream.symbols)
    writes = [(maloja_sync.FRAME_CONFIG, fmt.frame_config()), (maloja_sync.SCRAMBLING, FINE_NOISE_SCRAMBLING)]
    symbols, _ = maloja_sync.run(samples, writes)
    fields = plframe.frame_fields(fmt.modulation, fmt.short, fmt.pilots)
    data = fields == plframe.FIELD_DATA
    limit = SYMBOL_ERROR_FACTOR * awgn_symbol_error_rate(fmt.points, es_n0_db - FINE_NOISE_LOSS)
    numbers = []
    bad = 0
    worst_ratio = 0.0
    worst_turn = 0.0
    for index, frame in fixed_frames(symbols, stream):
        reference = stream.reference[stream.frame_starts[index]:stream.frame_starts[index] + fmt.length]
        received = frame[data]
        sent = reference[data]
        decided = np.argmin(np.abs(received[:, None] - fmt.points[None, :]), axis=1)
        truth = np.argmin(np.abs(sent[:, None] - fmt.points[None, :]), axis=1)
        rate = float(np.mean(decided != truth))
        turn = max(abs(np.degrees(np.angle(np.sum(received[first:first + OPERATING_BLOCK]
                                                  * np.conj(sent[first:first + OPERATING_BLOCK])))))
                   for first in range(0, len(received) - OPERATING_BLOCK + 1, OPERATING_BLOCK))
        numbers.append(index)
        worst_ratio = max(worst_ratio, rate / limit)
        worst_turn = max(worst_turn, turn)
        bad += rate > limit or turn >= OPERATING_SLIP[modulation]
    missing = (numbers[-1] - numbers[0] + 1 - len(set(numbers))) if numbers else OPERATING_FRAMES
    return len(numbers), bad, missing, worst_ratio, worst_turn


@contextlib.contextmanager
def operating_variant(overrides):
    """Module constants of the model set to other values for the length of a run."""
    saved = {(module, name): getattr(module, name) for module, name in overrides}
    for (module, name), value in overrides.items():
        setattr(module, name, value)
    try:
        yield
    finally:
        for (module, name), value in saved.items():
            setattr(module, name, value)


# Each variant must leave a bad or missing frame at one of its points on the operating seeds, or
# present fewer frames there than the reset values do.
OPERATING_VARIANTS = (
    ("proportional path at full gain", {(carrier, "PROPORTIONAL_SHIFT"): 0},
     ((generator.QPSK, 1, 1.0), (generator.PSK8, 12, 5.5))),
    ("SOF in verify and lock at the whole threshold", {(frame_sync, "LOCK_CUT_SHIFT"): 16},
     ((generator.QPSK, 1, 1.0), (generator.PSK8, 12, 5.5))),
    ("no pilot frequency term", {(carrier, "PILOT_FREQUENCY_LIMIT"): 0}, ((generator.QPSK, 1, 1.0),)),
    ("timing loop at release 4.3's gains", {(timing_loop, "PROPORTIONAL_SCALE"): 4,
                                            (timing_loop, "INTEGRAL_SCALE"): 12}, ((generator.QPSK, 1, 0.5),)),
)


def check_operating_points(report):
    names = {generator.QPSK: "QPSK", generator.PSK8: "8PSK", generator.APSK16: "16APSK"}

    def run_point(label, modulation, modcod, es_n0_db, seed):
        presented, bad, missing, ratio, turn = operating_point_run(modulation, modcod, es_n0_db, seed)
        print("  %s, %s %.2f dB, seed %d: %d frames, %d bad, %d missing, worst SER %.2f of the limit, "
              "worst block turn %.1f°" % (label, names[modulation], es_n0_db, seed, presented, bad, missing,
                                          ratio, turn))
        return presented > 0 and bad == 0 and missing == 0, bad + missing, presented

    presented_at_reset = {}
    for modulation, modcod, es_n0_db in OPERATING_POINTS:
        for seed in OPERATING_SEEDS:
            ok, count, presented = run_point("reset values", modulation, modcod, es_n0_db, seed)
            presented_at_reset[(modulation, es_n0_db, seed)] = presented
            report.check("%s %.2f dB seed %d, bad frames" % (names[modulation], es_n0_db, seed), count, "0", ok)
    # a variant also fails where it presents fewer frames than the reset values, which is how a
    # later lock shows
    for label, overrides, points in OPERATING_VARIANTS:
        failed = 0
        with operating_variant(overrides):
            for modulation, modcod, es_n0_db in points:
                for seed in OPERATING_SEEDS:
                    ok, _, presented = run_point(label, modulation, modcod, es_n0_db, seed)
                    failed += not ok or presented < presented_at_reset.get((modulation, es_n0_db, seed), 0)
        report.check_listed(("variant", label), "%s fails" % label, "fails" if failed else "passes", "fails",
                            failed > 0)


@contextlib.contextmanager
def correction_shifted(shift):
    """The loop takes each fine correction at another power of two."""
    kept = carrier.CORRECTION_SHIFT
    carrier.CORRECTION_SHIFT = shift
    try:
        yield
    finally:
        carrier.CORRECTION_SHIFT = kept


@contextlib.contextmanager
def estimate_doubled():
    """The fine estimator's vectoring steps at twice their value, so every estimate doubles."""
    constants = carrier.vector_constants

    def doubled(lags):
        steps, quarter = constants(lags)
        return [2 * step for step in steps], 2 * quarter

    carrier.vector_constants = doubled
    try:
        yield
    finally:
        carrier.vector_constants = constants


def settled_run(frequency, seed=71):
    """Frequency word of every slot and the fine estimates (slot, correction) of the carrier loop
    and the fine estimator alone, for a carrier offset of frequency cycles a symbol."""
    rng = np.random.default_rng(seed)
    sent, flags, _ = known_stream(plframe.QPSK, SETTLED_FRAMES, 700, rng)
    count = len(sent)
    sigma = math.sqrt(0.5 * 10.0 ** (-SETTLED_ES_N0 / 10.0))
    noise = sigma * (rng.normal(size=count) + 1j * rng.normal(size=count))
    received = (sent * np.exp(1j * (0.4 + 2 * np.pi * frequency * np.arange(count))) + noise) * 256
    in_phase = np.clip(np.round(received.real), -2048, 2047).astype(int).tolist()
    quadrature = np.clip(np.round(received.imag), -2048, 2047).astype(int).tolist()
    gains = maloja_sync.gain_fields(maloja_sync.RESET_VALUES[maloja_sync.CARRIER_GAIN])

    loop = carrier.CarrierLoop()
    estimator = carrier.FrequencyEstimator(lags=maloja_sync.LAGS)
    cl = {"cl_i": 0, "cl_q": 0, "cl_flags": 0}
    fe = {"fe_correction": 0, "fe_strobe": 0}
    words = np.zeros(count)
    estimates = []
    for slot in range(count):
        cl_now = cl
        cl = loop.step(fs_i=in_phase[slot], fs_q=quadrature[slot], fs_flags=int(flags[slot]),
                       fe_correction=fe["fe_correction"], fe_strobe=fe["fe_strobe"], **gains)
        fe = estimator.step(cl_i=cl_now["cl_i"], cl_q=cl_now["cl_q"], cl_flags=cl_now["cl_flags"],
                            cfg_fields=SETTLED_FIELDS)
        words[slot] = cl["frequency_word"]
        if fe["fe_strobe"]:
            estimates.append((slot, fe["fe_correction"]))
    return words, estimates


def settled_figures(frequency, words, estimates, unit=FREQUENCY_WORD_UNIT):
    """Mean loop frequency error after SETTLED_AFTER estimates, the estimator's gain and the
    estimates taken to pull the residual below 1/e of the offset, all from the true offset.

    An estimate's residual is the offset less the mean loop frequency since the one before.
    """
    if len(estimates) < SETTLED_AFTER + SETTLED_AVERAGED:
        return None
    strobes = [0] + [slot for slot, _ in estimates]
    residuals = np.array([frequency - float(np.mean(words[first:end])) * unit
                          for first, end in zip(strobes[:-1], strobes[1:])])
    corrections = np.array([correction for _, correction in estimates]) * unit
    error = float(np.mean(words[estimates[SETTLED_AFTER][0]:])) * unit - frequency
    gain = float(np.sum(corrections * residuals) / np.sum(residuals ** 2))
    below = np.flatnonzero(np.abs(residuals) < abs(frequency) / math.e)
    pull_in = int(below[0]) if len(below) else len(residuals)
    return error, gain, pull_in


def settled_passes(frequency, figures):
    if figures is None:
        return False
    error, gain, pull_in = figures
    passed = abs(error) <= FREQUENCY_LIMIT
    if frequency == SETTLED_GAIN_FREQUENCY:
        passed = passed and 1.0 / SCALE_BOUND <= gain <= SCALE_BOUND
        passed = passed and PULL_IN_ESTIMATES / SCALE_BOUND <= pull_in <= PULL_IN_ESTIMATES * SCALE_BOUND
    return passed


def print_settled(label, frequency, estimates, figures):
    if figures is None:
        print("  %s, %+.0e: %d estimates, too few" % (label, frequency, len(estimates)))
        return
    print("  %s, %+.0e: %d estimates, settled error %.2e, estimator gain %.2f, pull-in %d estimates" % (
        (label, frequency, len(estimates)) + figures))


def check_settled(report):
    gain_limit = "%.2f to %.2f" % (1.0 / SCALE_BOUND, SCALE_BOUND)
    pull_in_limit = "%.1f to %.1f" % (PULL_IN_ESTIMATES / SCALE_BOUND, PULL_IN_ESTIMATES * SCALE_BOUND)
    runs = {}
    for frequency in SETTLED_FREQUENCIES:
        words, estimates = settled_run(frequency)
        figures = settled_figures(frequency, words, estimates)
        runs[frequency] = (words, estimates)
        print_settled("loop and estimator", frequency, estimates, figures)
        if figures is None:
            report.check("settled loop at %+.0e, estimates" % frequency, len(estimates),
                         ">= %d" % (SETTLED_AFTER + SETTLED_AVERAGED), False)
            continue
        error, gain, pull_in = figures
        report.check("settled loop frequency error at %+.0e" % frequency, error, "%.1e" % FREQUENCY_LIMIT,
                     abs(error) <= FREQUENCY_LIMIT)
        if frequency == SETTLED_GAIN_FREQUENCY:
            report.check("fine estimator gain at %+.0e" % frequency, gain, gain_limit,
                         1.0 / SCALE_BOUND <= gain <= SCALE_BOUND)
            report.check("pull-in to 1/e at %+.0e, estimates" % frequency, pull_in, pull_in_limit,
                         PULL_IN_ESTIMATES / SCALE_BOUND <= pull_in <= PULL_IN_ESTIMATES * SCALE_BOUND)

    # spoiled runs, each of which must fail
    spoils = (("correction taken at 2x", lambda: correction_shifted(carrier.CORRECTION_SHIFT + 1)),
              ("correction taken at 0.5x", lambda: correction_shifted(carrier.CORRECTION_SHIFT - 1)),
              ("estimate doubled", estimate_doubled))
    frequency = SETTLED_GAIN_FREQUENCY
    for label, spoil in spoils:
        with spoil():
            words, estimates = settled_run(frequency)
        figures = settled_figures(frequency, words, estimates)
        print_settled(label, frequency, estimates, figures)
        passed = settled_passes(frequency, figures)
        report.check("%s fails" % label, "fails" if not passed else "passes", "fails", not passed)
    for frequency in SETTLED_FREQUENCIES:
        words, estimates = runs[frequency]
        figures = settled_figures(frequency, words, estimates, 2.0 * FREQUENCY_WORD_UNIT)
        print_settled("word read at twice its unit", frequency, estimates, figures)
        passed = settled_passes(frequency, figures)
        report.check("word at twice its unit fails at %+.0e" % frequency, "fails" if not passed else "passes",
                     "fails", not passed)


def run_case(case, report, fault=None, verbose=False):
    started = time.time()
    stream = case.stream()
    sample_count = None if case.symbol_count() is None else 2 * case.symbol_count()
    samples, truth = case.channel.run(stream.symbols, sample_count)
    fmt = case.format
    fields = plframe.frame_fields(fmt.modulation, fmt.short, fmt.pilots)
    length = fmt.length
    es_n0 = case.channel.es_n0_db

    symbols, model = maloja_sync.run(samples, case.writes(), trace=True)
    symbols = inject(fault, symbols, stream.frame_starts, fields)
    fixed = fixed_frames(symbols, stream, ordinals=True)
    outcomes = sof_outcomes(model.trace, fmt.length)

    chain = float_reference.Chain(fmt.modulation, fmt.short, fmt.pilots, case.scrambling, fmt.modcod)
    float_frames = chain.run(samples)
    float_by_frame = {}
    if chain.frame_starts:
        first_time = float_reference.sample_time(chain.positions[chain.frame_starts[0]], truth["times"])
        first = int(np.argmin(np.abs(np.array(stream.frame_starts) - first_time)))
        for number, frame in enumerate(float_frames):
            float_by_frame[first + number] = frame

    print("%s: %d samples, %d output symbols, %d complete frames, %.1f s" % (
        case.name, len(samples), len(symbols), len(fixed), time.time() - started))
    report.check("complete output frames", len(fixed), ">= 1", len(fixed) >= 1)

    true_frequency = case.channel.frequency_offset
    if fault == "frequency":
        true_frequency += 1e-4

    # per frame and segment; segments next to a lost SOF are bridged
    runs = segments(fields)
    for number, (ordinal, index, frame) in enumerate(fixed):
        reference = stream.reference[stream.frame_starts[index]:stream.frame_starts[index] + length]
        table = segment_statistics(frame, reference, fields)
        float_frame = float_by_frame.get(index)
        float_table = None if float_frame is None else segment_statistics(float_frame, reference, fields)
        own_lost, next_lost = outcomes[ordinal]
        bridged = {1} if own_lost else set()
        if next_lost:
            bridged.add(len(table) - 1)
        title = "frame %d%s" % (index, ", SOF lost" if own_lost else "")
        if verbose or number == len(fixed) - 1 or bridged:
            print_segments("%s of the stream, model against float chain" % title, table, float_table)

        interpolated = [row for place, row in enumerate(table) if place and place not in bridged]
        if interpolated:
            worst = max(interpolated, key=lambda row: abs(row[1]))
            report.check_listed((case.name, index, "worst"), "%s worst segment mean phase (%s)" % (title, worst[0]),
                                worst[1], "%.1f°" % SEGMENT_PHASE_LIMIT, abs(worst[1]) <= SEGMENT_PHASE_LIMIT, "°")
        for row_number in sorted(bridged):
            row = table[row_number]
            report.check("%s bridged segment mean phase (%s)" % (title, row[0]), row[1],
                         "%.1f°" % SEGMENT_PHASE_LIMIT, abs(row[1]) <= SEGMENT_PHASE_LIMIT, "°")
        if len(table) - 1 not in bridged:
            last_mean = table[-1][1]
            report.check_listed((case.name, index, "last"), "%s last segment mean phase" % title, last_mean,
                                "%.1f°" % SEGMENT_PHASE_LIMIT, abs(last_mean) <= SEGMENT_PHASE_LIMIT, "°")
        mask = fields.copy()
        for row_number in bridged:
            _, first, end = runs[row_number]
            mask[first:end] = plframe.FIELD_HEADER
        floor = es_n0 - MER_LOSS_LIMIT
        if (mask == plframe.FIELD_DATA).any():
            mer = data_mer(frame, reference, mask)
            report.check_listed((case.name, index, "mer"), "%s data MER%s" % (title, " (interpolated)" if bridged else ""),
                                mer, ">= %.1f dB" % floor, mer >= floor, " dB")
        if float_frame is None or bridged:
            continue
        float_mer = data_mer(float_frame, reference, fields)
        if float_mer < floor:
            print("  frame %d: float chain not settled (MER %.2f dB), no comparison" % (index, float_mer))
            continue
        report.check("frame %d MER against float chain" % index, mer - float_mer,
                     ">= -%.1f dB" % MER_MARGIN, mer - float_mer >= -MER_MARGIN, " dB")
        rms = np.sqrt(np.mean([row[2] ** 2 for row in table[1:]]))
        float_rms = np.sqrt(np.mean([row[2] ** 2 for row in float_table[1:]]))
        report.check("frame %d rms phase over float chain" % index, rms - float_rms,
                     "%.1f°" % RMS_PHASE_MARGIN, rms - float_rms <= RMS_PHASE_MARGIN, "°")

    if case in TRACKING_CASES:
        check_tracking(case, samples, stream, fields, report)

    # frequency once the fine estimator has corrected the loop twice
    strobes = [slot for slot, step in enumerate(model.trace) if step[3]["fe_strobe"]]
    words = np.array([step[2]["frequency_word"] for step in model.trace])
    if len(strobes) >= 2:
        settled = words[strobes[1]:] * FREQUENCY_WORD_UNIT
        error = float(np.mean(settled)) - true_frequency
        report.check_listed((case.name, "frequency"), "model frequency error (mean, %d corrections)" % len(strobes),
                            error, "%.1e" % FREQUENCY_LIMIT, abs(error) <= FREQUENCY_LIMIT)
        print("  model frequency jitter %.2e rms" % float(np.std(settled)))
    else:
        after = words[model.output_slots[0]:] if model.output_slots else words
        print("  model frequency error %.2e, jitter %.2e, not checked: %d fine corrections" % (
            float(np.mean(after)) * FREQUENCY_WORD_UNIT - true_frequency,
            float(np.std(after)) * FREQUENCY_WORD_UNIT, len(strobes)))
    if chain.frequency:
        print("  float chain frequency error %.2e" % (chain.frequency[-1][1] - true_frequency))

    # timing
    errors = fixed_timing_errors(model.trace, truth, stream, case.channel.rolloff)
    if fault == "timing":
        errors = errors + 0.25
    if len(errors):
        mean = float(np.mean(errors))
        report.check("model timing error (mean of blocks)", mean, "%.2f" % TIMING_LIMIT, abs(mean) <= TIMING_LIMIT)
        spread = float(np.max(np.abs(errors)))
        report.check("model timing error (worst block)", spread, "%.2f" % TIMING_LIMIT, spread <= TIMING_LIMIT)
    float_times = float_reference.sample_time(chain.positions, truth["times"])
    float_errors = (float_times - np.round(float_times))[SETTLE_SYMBOLS:]
    report.check("float timing error (mean)", float(np.mean(float_errors)), "%.2f" % TIMING_LIMIT,
                 abs(np.mean(float_errors)) <= TIMING_LIMIT)


# Acquisition runs of the scripts. QPSK normal frames with pilots at 2/3 and 3.10 dB from reset
# with a verify count of 0: lock must start with the loop's word where reset left it, since in
# search no candidate moves it, and the first frame presented must be right (noise seeds 0 and 2
# turned it by a whole cycle when each candidate's header moved the loop). Pull-in at 5e-4 cycle
# a symbol either way within the 5 fine estimates that release 4.2 stated. Lost SOFs at 30 dB
# with random bits in their place, whose frames and the frames before them must be right.
NORMAL_SEEDS = (0, 2)
NORMAL_FRAMES = 8
PULL_IN_OFFSETS = (5e-4, -5e-4)
PULL_IN_LIMIT = 5
PULL_IN_FRAMES = 30
LOST_SOF_SEEDS = (1, 2, 3, 10)

# QPSK 1/2 normal frames with pilots at 1.00 dB, 1.072 of the level, SOF_THRESHOLD 368, verify
# count 1, +1.98e-4 and 11.5 ppm without phase noise (the interface's rule for that level):
# every frame presented must be right. Release 4.5 turned a frame on each of these noise seeds,
# since its pilot frequency term waited for a header step while the integrator walked.
QPSK_NORMAL_SEEDS = (11, 28)
QPSK_NORMAL_FRAMES = 9
# 8PSK 2/3 normal frames with pilots at 20 dB and 5e-4 either way: the first right frame within
# the 5 fine estimates from lock that release 4.2 stated (release 4.5 took 10 or 11).
PSK8_NORMAL_SEEDS = (0, 1)
PSK8_NORMAL_FRAMES = 12
# 8PSK 3/5 short frames with pilots at 5.50 dB: the SOFs of four frames carry extra noise, so
# that their metric falls between half and three quarters of the threshold as a true SOF's does
# now and then at that point. Such an SOF must be held and taken, and every frame presented must
# be right.
FAINT_SOF_SEEDS = (3, 4)
FAINT_SOF_FRAMES = 16
FAINT_SOFS = (5, 8, 11, 14)
FAINT_NOISE = 1.0
# QPSK 3/5 normal frames with pilots at 2.23 dB and a verify count of 0 (seed 615 of
# scripts/normal_frame_points.py, the samples of the first 4 of its 24 frames): the frame that
# locks has no header step before it, and the first frame presented must be right. Release 4.6
# turned it, because the header step into it lay one alias period from a last pilot step that
# had aliased at the edge of the unwrap range.
VERIFY0_SEED = 615
VERIFY0_KEPT = 4
# QPSK 1/2 short frames with pilots at 1.00 dB from reset (seeds of scripts/half_rate_runs.py
# with the samples of the first frames given): every frame presented must be right. On both,
# release 4.6 refused a true held SOF by its amplitude or phase step bound and turned frames next
# to it (frames 7 and 8, and frame 17), which the tracker carried on the last step's slope.
HALF_RATE_RUNS = ((1052, 10), (1064, 19))
HALF_RATE_FRAMES = 24
# 40 short frames with pilots at 30 dB with the SOF of every other frame lost from frame 4 on
# (scripts/lost_sof_frames.py --every-other 40), where a gain test alone took random bits for
# an SOF on these two seeds
EVERY_OTHER_SEEDS = (1001, 1045)
EVERY_OTHER_FRAMES = 40
# The same at 1.00 dB in QPSK 1/2 short frames (scripts/lost_sof_frames.py --every-other 40 --low):
# a random SOF's sum at just over half the last field's amplitude and 67 degrees off the last
# step was taken under a quarter-turn bound, and two frames were turned; below two thirds of the
# amplitude the bound is 45 degrees.
LOW_LOST_SEEDS = (2011,)
ACQUISITION_PROCESSES = 6


def frames_right(stream, symbols, output_slots, es_n0_db):
    """Frames presented, and the numbers of those that are bad or missing."""
    import frame_errors
    checked = frame_errors.output_frames(symbols, output_slots, stream, es_n0_db)
    numbers = [frame["number"] for frame in checked]
    bad = [frame["number"] for frame in checked if not frame["right"]]
    if numbers:
        bad += sorted(set(range(numbers[0], numbers[-1] + 1)) - set(numbers))
    return checked, bad


def qpsk_normal_run(seed):
    rng = np.random.default_rng(seed)
    phase = float(rng.uniform(0.0, 2.0 * np.pi))
    timing = float(rng.uniform(0.0, 1.0))
    fmt = generator.FrameFormat(generator.QPSK, False, True, modcod=4)
    stream = generator.Stream(fmt, QPSK_NORMAL_FRAMES, scrambling=197881, lead=120, seed=seed)
    link = channel.Channel(rolloff=0.35, es_n0_db=1.0, frequency_offset=1.98e-4, phase=phase,
                           timing_offset=timing, clock_offset_ppm=11.5, level=channel.UNIT_LEVEL * 1.072,
                           seed=seed + 1000)
    samples, _ = link.run(stream.symbols)
    model = maloja_sync.MalojaSync([(maloja_sync.FRAME_CONFIG, fmt.frame_config()), (maloja_sync.SCRAMBLING, 197881),
                                    (maloja_sync.SOF_THRESHOLD, 0x170), (maloja_sync.SYNC_CONFIG, 0x301)])
    symbols = model.run(samples)
    return frames_right(stream, symbols, model.output_slots, 1.0)


def psk8_normal_run(seed):
    import frame_errors
    rng = np.random.default_rng(seed)
    offset = 5e-4 if rng.integers(0, 2) else -5e-4
    phase = float(rng.uniform(0.0, 2.0 * np.pi))
    timing = float(rng.uniform(0.0, 1.0))
    fmt = generator.FrameFormat(generator.PSK8, False, True, modcod=15)
    stream = generator.Stream(fmt, PSK8_NORMAL_FRAMES, scrambling=79362, lead=120, seed=seed)
    link = channel.Channel(rolloff=0.35, es_n0_db=20.0, frequency_offset=offset, phase=phase, phase_noise=0.001,
                           timing_offset=timing, clock_offset_ppm=40.0, seed=seed + 1000)
    samples, _ = link.run(stream.symbols)
    model = maloja_sync.MalojaSync([(maloja_sync.FRAME_CONFIG, fmt.frame_config()), (maloja_sync.SCRAMBLING, 79362)])
    with frame_errors.Recorder() as recorder:
        symbols = model.run(samples)
    checked, _ = frames_right(stream, symbols, model.output_slots, 20.0)
    for index in range(len(checked)):
        if all(frame["right"] for frame in checked[index:]):
            slot = checked[index]["slot"]
            return offset, index, sum(1 for strobe in recorder.strobes if recorder.lock_slot <= strobe < slot)
    return offset, None, None


def faint_sof_run(seed):
    """Bad or missing frames, and the outcome of each held SOF: (frame, faded, metric, taken)."""
    import lost_sof_frames
    rng = np.random.default_rng(seed)
    fmt = generator.FrameFormat(generator.PSK8, True, True, modcod=12)
    stream = generator.Stream(fmt, FAINT_SOF_FRAMES, scrambling=42824, lead=120, seed=seed)
    symbols = stream.symbols.copy()
    for number in FAINT_SOFS:
        start = stream.frame_starts[number]
        noise = rng.normal(size=plframe.SOF_SYMBOLS) + 1j * rng.normal(size=plframe.SOF_SYMBOLS)
        symbols[start:start + plframe.SOF_SYMBOLS] += FAINT_NOISE * np.sqrt(0.5) * noise
    link = channel.Channel(rolloff=0.35, es_n0_db=5.5, frequency_offset=2e-4, phase=float(rng.uniform(0.0, 6.28)),
                           phase_noise=0.001, timing_offset=float(rng.uniform(0.0, 1.0)), clock_offset_ppm=40.0,
                           seed=seed + 1000)
    samples, _ = link.run(symbols)
    held = getattr(frame_sync, "FLAG_HELD", None)
    outcomes = []
    original = pilot_phase.estimate

    def recorded(*arguments):
        result = original(*arguments)
        if "rejected" in result and arguments[8]:
            outcomes.append(not result["rejected"])
        return result

    pilot_phase.estimate = recorded
    try:
        symbols_out, model = maloja_sync.run(
            samples, [(maloja_sync.FRAME_CONFIG, fmt.frame_config()), (maloja_sync.SCRAMBLING, 42824)], trace=True)
    finally:
        pilot_phase.estimate = original
    # a core slot takes one symbol, so an SOF leaves the frame synchronizer about its delay after
    # the symbol's place in the stream, far less than a frame
    sof_slots = [slot for slot, entry in enumerate(model.trace) if entry[1]["fs_flags"] & frame_sync.FLAG_SOF]
    _, bad = frames_right(stream, symbols_out, model.output_slots, 5.5)
    held_frames = []
    if held is not None:
        starts = np.array(stream.frame_starts)
        for slot in sof_slots:
            if model.trace[slot][1]["fs_flags"] & held:
                held_frames.append(int(np.argmin(np.abs(starts + frame_sync.SYMBOL_DELAY - slot))))
    return bad, held_frames, outcomes, sof_slots


def lost_sof_run(job):
    """A lost-SOF run, with whether each held SOF was taken."""
    import lost_sof_frames
    original = pilot_phase.estimate
    held = []

    def recorded(*arguments):
        result = original(*arguments)
        if "rejected" in result and arguments[8]:
            held.append(not result["rejected"])
        return result

    pilot_phase.estimate = recorded
    try:
        result = lost_sof_frames.run(job)
    finally:
        pilot_phase.estimate = original
    return result, held


def acquisition_run(job):
    """One run of the acquisition check, by its kind."""
    import carrier_acquisition
    import half_rate_runs
    import lost_sof_frames
    import normal_frame_points
    kind, arguments = job
    if kind == "normal":
        point = normal_frame_points.POINTS[0]
        return normal_frame_points.run((point[1], point[2], NORMAL_FRAMES, arguments, False))
    if kind == "pull-in":
        return carrier_acquisition.run((generator.QPSK, True, arguments, 20.0, PULL_IN_FRAMES,
                                        maloja_sync.RESET_VALUES[maloja_sync.CARRIER_GAIN], 60))
    if kind == "verify0":
        point = normal_frame_points.POINTS[1]
        return normal_frame_points.run((point[1], point[2], 24, VERIFY0_SEED, False, VERIFY0_KEPT))
    if kind == "half-rate":
        return half_rate_runs.run((arguments[0], HALF_RATE_FRAMES, arguments[1]))
    if kind == "qpsk-normal":
        return qpsk_normal_run(arguments)
    if kind == "psk8-normal":
        return psk8_normal_run(arguments)
    if kind == "faint":
        return faint_sof_run(arguments)
    if kind == "lost":
        return lost_sof_run(arguments)
    return lost_sof_frames.low_run((arguments, 1.0, generator.QPSK, EVERY_OTHER_FRAMES))


def check_acquisition(report):
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))
    import normal_frame_points

    # the runs are independent, so they share the cores, and their checks follow in order
    jobs = ([("normal", seed) for seed in NORMAL_SEEDS] + [("pull-in", offset) for offset in PULL_IN_OFFSETS]
            + [("verify0", None)] + [("half-rate", run) for run in HALF_RATE_RUNS]
            + [("qpsk-normal", seed) for seed in QPSK_NORMAL_SEEDS] + [("psk8-normal", seed) for seed in PSK8_NORMAL_SEEDS]
            + [("faint", seed) for seed in FAINT_SOF_SEEDS]
            + [("lost", (seed, 30.0)) for seed in LOST_SOF_SEEDS]
            + [("lost", (seed, 30.0, EVERY_OTHER_FRAMES)) for seed in EVERY_OTHER_SEEDS]
            + [("low-lost", seed) for seed in LOW_LOST_SEEDS])
    with multiprocessing.Pool(min(ACQUISITION_PROCESSES, os.cpu_count() or 1)) as pool:
        results = pool.map(acquisition_run, jobs, chunksize=1)

    for (kind, arguments), result in zip(jobs, results):
        if kind == "normal":
            point = normal_frame_points.POINTS[0]
            bad = len(result["bad"]) + result["missing"]
            print("  normal frames %s at %.2f dB, seed %d: %d frames, first %s, bad %s" % (
                point[0], point[2], arguments, result["frames"], result["first"], result["bad"] or "-"))
            report.check("normal frames seed %d, bad frames" % arguments, bad, "0", result["frames"] > 0 and bad == 0)
        elif kind == "pull-in":
            right = result["right_from"]
            estimates = None if right is None else right["estimates"]
            print("  pull-in at %+.0e: %s" % (arguments, "never right" if right is None else
                                               "%d estimates, %d wrong frames" % (right["estimates"], right["frames"])))
            report.check("pull-in at %+.0e, estimates" % arguments, estimates if estimates is not None else "never",
                         "<= %d" % PULL_IN_LIMIT, estimates is not None and estimates <= PULL_IN_LIMIT)
        elif kind == "verify0":
            point = normal_frame_points.POINTS[1]
            bad = len(result["bad"]) + result["missing"]
            print("  normal frames %s at %.2f dB, seed %d, verify count %d: %d frames, first %s, bad %s" % (
                point[0], point[2], VERIFY0_SEED, result["drawn"]["verify"], result["frames"], result["first"],
                result["bad"] or "-"))
            report.check("normal frames %s seed %d, bad frames" % (point[0], VERIFY0_SEED), bad, "0",
                         result["frames"] > 0 and bad == 0)
        elif kind == "half-rate":
            seed = arguments[0]
            bad = len(result["bad"]) + len(result["missing"])
            print("  QPSK 1/2 short frames at 1.00 dB, seed %d: %d frames, %d held SOFs, %d refused, bad %s" % (
                seed, result["frames"], result["held"], result["refused"], result["bad"] or "-"))
            report.check("QPSK 1/2 short seed %d, bad frames" % seed, bad, "0", result["frames"] > 0 and bad == 0)
        elif kind == "qpsk-normal":
            checked, bad = result
            print("  QPSK 1/2 normal frames at 1.00 dB, seed %d: %d frames, bad %s" % (arguments, len(checked), bad or "-"))
            report.check("QPSK 1/2 normal seed %d, bad frames" % arguments, len(bad), "0", len(checked) > 0 and not bad)
        elif kind == "psk8-normal":
            offset, wrong, estimates = result
            print("  8PSK normal frames at %+.0e, seed %d: %s" % (
                offset, arguments, "never right" if wrong is None else "%d estimates, %d wrong frames" % (estimates, wrong)))
            report.check("8PSK normal pull-in at %+.0e, estimates" % offset, "never" if estimates is None else estimates,
                         "<= %d" % PULL_IN_LIMIT, estimates is not None and estimates <= PULL_IN_LIMIT)
        elif kind == "faint":
            bad, held_frames, outcomes, _ = result
            faint_held = [number for number in held_frames if number in FAINT_SOFS]
            taken = dict(zip(held_frames, outcomes))
            print("  faint SOFs %s, seed %d: held %s, taken %s, bad %s" % (
                FAINT_SOFS, arguments, held_frames or "-",
                [number for number in held_frames if taken.get(number)] or "-", bad or "-"))
            report.check("faint SOFs seed %d, held and taken" % arguments, len([n for n in faint_held if taken.get(n)]),
                         ">= 1", len([n for n in faint_held if taken.get(n)]) >= 1)
            report.check("faint SOFs seed %d, bad frames" % arguments, len(bad), "0", not bad)
        elif kind == "lost":
            seed = arguments[0]
            result, held = result
            # a held SOF of random bits that is taken must still leave every frame right
            print("  lost SOFs, seed %d: %d held, %d of them taken" % (seed, len(held), sum(held)))
            drawn = result["drawn"]
            print("  lost SOFs %s, seed %d: %d frames, wrong %s" % (
                ",".join(str(number) for number in drawn["lost"]), seed, result["frames"],
                "; ".join("frame %d: %d errors, EVM %.2f" % item for item in result["wrong"]) or "-"))
            report.check("lost SOFs seed %d, wrong frames" % seed, len(result["wrong"]), "0",
                         result["frames"] > 0 and not result["wrong"])
        else:
            print("  lost SOFs at 1.00 dB, seed %d: %d frames, %d held SOFs, %d refused, never presented %s, bad %s" % (
                arguments, result["frames"], result["held"], result["refused"], result["missing"] or "-",
                result["bad"] or "-"))
            report.check("lost SOFs at 1.00 dB seed %d, bad frames" % arguments, len(result["bad"]), "0",
                         result["frames"] > 0 and not result["bad"])

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", choices=FAULTS, help="spoil the model's output or the truth, which must fail")
    parser.add_argument("--verbose", action="store_true", help="segment table of every frame")
    parser.add_argument("cases", nargs="*", help="case names (all but the register and overflow runs by default)")
    arguments = parser.parse_args()

    # These cases break the stream on purpose (an overflow, a chip reset, clock stops, gains
    # written in mid-frame, or a carrier offset beyond the fine estimator's range), so their
    # frames are checked by the testbench and not against the channel here.
    skipped = {"overflow", "registers", "timing_gain", "clock_stop", "left_half_plane"}
    cases = make_cases.CASES + EXTRA_CASES + MARGIN_CASES + TRACKING_CASES
    names = arguments.cases or [case.name for case in cases if case.name not in skipped]
    report = Report()
    for case in cases:
        if case.name in names:
            run_case(case, report, arguments.fault, arguments.verbose)
    if not arguments.cases or "apsk_wrong_lock" in names:
        print("apsk_wrong_lock")
        check_wrong_lock(report)
    if not arguments.cases or "fine_noise" in names:
        print("fine_noise")
        check_fine_noise(report)
    if not arguments.cases or "operating_points" in names:
        print("operating_points")
        check_operating_points(report)
    if not arguments.cases or "settled" in names:
        print("settled")
        check_settled(report)
    if not arguments.cases or "segment_ends" in names:
        print("segment_ends")
        check_segment_ends(report)
    if not arguments.cases or "acquisition" in names:
        print("acquisition")
        check_acquisition(report)

    print("%d passed, %d failed, %d listed misses" % (report.passed, report.failed, report.missed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
