#!/usr/bin/env python3
"""Stimulus and expected slots for the pilot phase unit test, from the slot model."""

import argparse
import collections
import copy
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import plframe  # noqa: E402
import pilot_phase  # noqa: E402
from pilot_phase import PilotPhase, FLAG_VALID, FLAG_SOF, FLAG_KNOWN, FLAG_PILOT, \
    FLAG_FIELD_LAST, FLAG_PILOTS_ON, FLAG_REF_SHIFT, FLAG_HELD  # noqa: E402

FLAG_HEADER = 1 << 5
FLAG_LOCKED = 1 << 7
FLAG_WIDTH = FLAG_HELD.bit_length()
UNIT_RADIUS = 1024
LATENCY = 1542

# FRAME_CONFIG modulation of 16APSK, and the reserved code that acts as 16APSK
APSK = 2
RESERVED = 3

# the apply strobe leads the SOF at the unit's input, and the shadow moves on to the
# next frame's value before the header closes, so only the applied copy can be right
APPLY_LEAD = 5
SHADOW_CHANGE = 10

# SOF of a frame as the frame synchronizer flags it: found, missed, or held. A held SOF is sent
# as it is, at the level whose gain lies exactly at twice the last field's gain or one above it,
# or turned so that its phase step lies exactly at its bound from the last step or one unit over
# it. The bound is the step tolerance, or half of it for a weak SOF, whose gain lies above 1.5
# times the last field's (previous + previous >> 1). A weak SOF at the half bound is sent at
# WEAK_LEVEL, and one at the weak gain bound at the level whose gain lies exactly at it or one
# above it, turned to the full tolerance.
FOUND = 0
MISSED = 1
HELD = 2
HELD_AT_GAIN_BOUND = 3
HELD_OVER_GAIN_BOUND = 4
HELD_AT_STEP_BOUND = 5
HELD_OVER_STEP_BOUND = 6
HELD_WEAK_AT_STEP_BOUND = 7
HELD_WEAK_OVER_STEP_BOUND = 8
HELD_AT_WEAK_GAIN = 9
HELD_OVER_WEAK_GAIN = 10

STEP_SHAPED = (HELD_AT_STEP_BOUND, HELD_OVER_STEP_BOUND, HELD_WEAK_AT_STEP_BOUND, HELD_WEAK_OVER_STEP_BOUND,
               HELD_AT_WEAK_GAIN, HELD_OVER_WEAK_GAIN)
TURNED_AND_TAKEN = (HELD_AT_STEP_BOUND, HELD_WEAK_AT_STEP_BOUND, HELD_AT_WEAK_GAIN)

# sum of a weak held SOF against the last field's amplitude, between a half and two thirds
WEAK_LEVEL = 0.58

# (modulation, short, pilots, valid, FRAME_CONFIG modulation, SOF) of each frame in the run. A
# missed SOF is bridged as the frame synchronizer does it without pilots: the header keeps SOF,
# HEADER and VALID, but its SOF symbols are noise and carry no KNOWN, FIELD_LAST or REF. The
# modulation changes at the bridged SOF of frame 5, and the pilots go off at that of frame 8.
# Frames 3 and 12 carry pilots and are bridged the same way, so that the unit meets late
# segments with pilots. Frame 3's segment also reaches the count's limit of 2047 data symbols,
# while that of frame 12 starts in the last segment of a 16APSK normal frame, four slots long,
# and holds 1,800 data symbols.
#
# A held SOF carries HELD, REF and FIELD_LAST as a found one does, but no KNOWN. Frame 15's is
# one gain step over twice the gain of the last pilot field and must be refused, so that its
# segment runs on, late, from the 16APSK normal frame 14 to the first pilot field of frame 15
# with 1,800 data symbols. Frame 16's lies exactly at the bound, where its sum is half the last
# field's amplitude, and must be taken. Frames 17 to 20 and 28 to 31 test the step tolerance, a
# quarter turn over the segment, at 1,170 data symbols (after 16APSK short frames), at 1,080
# (after 8PSK short ones), at 900 (after QPSK short ones) and in the last row, at 1,171 and
# 2,046. Frames 17, 19, 28 and 31 lie at it and are taken, 18, 20, 29 and 30 lie one unit over
# it and are refused. Frame 17's last segment holds 1,081 data symbols, the first count of the
# tolerance of 1,170, and frame 29's 1,171, the first count of the last row. The steps of
# frames 18, 19, 29 and 31 lie below the last step, the others above it. The held SOFs of
# frames 14, 22, 24 and 26 are sent as they are and are refused for one reason each: the last
# step's count saturated in frame 13 (see below), the last step comes from a late segment
# (frame 21), their own segment is late (frame 23), or their own count saturates (frame 25).
# Frame 27 is found and gives frame 28 its last step.
#
# Frames 31 to 42 are cut after a pilot block and a last segment of 360, 361, 720 or 721 data
# symbols (see CUT_FRAMES), so that the held SOFs of frames 32 to 43 meet the rows of 360 and 720
# and the first count of the row after each. Frames 32 to 37 are refused: 32 and 33 one over the
# tolerance of 42,908, 35 and 36 one over that of 22,339 at 361 and 720 data symbols, 34 with a
# gain one over 1.5 times the last and its step change at the full tolerance, and the weak 37 one
# over the half tolerance of 9,010 at 721. Frames 38 to 43 are taken: 38 and 42 at 22,339, 39 and
# 41 at 42,908, the weak 40 at the half tolerance of 11,169, and 43 with a gain of exactly 1.5
# times the last at the full tolerance. The steps of frames 33, 36, 37 and 40 to 43 lie below the
# last step.
FRAMES = (
    (plframe.SIXTEEN_APSK, True, True, False, APSK, FOUND),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, FOUND),
    (plframe.EIGHT_PSK, False, True, True, 1, FOUND),
    (plframe.EIGHT_PSK, False, True, True, 1, MISSED),
    (plframe.QPSK, True, False, True, 0, FOUND),
    (plframe.EIGHT_PSK, True, False, True, 1, MISSED),
    (plframe.SIXTEEN_APSK, True, False, True, RESERVED, FOUND),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, FOUND),
    (plframe.QPSK, True, False, True, 0, MISSED),
    (plframe.EIGHT_PSK, True, False, True, 1, FOUND),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, FOUND),
    (plframe.SIXTEEN_APSK, False, True, True, APSK, FOUND),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, MISSED),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, FOUND),
    (plframe.SIXTEEN_APSK, False, True, True, APSK, HELD),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, HELD_OVER_GAIN_BOUND),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, HELD_AT_GAIN_BOUND),
    (plframe.EIGHT_PSK, True, True, True, 1, HELD_AT_STEP_BOUND),
    (plframe.EIGHT_PSK, True, True, True, 1, HELD_OVER_STEP_BOUND),
    (plframe.EIGHT_PSK, True, True, True, 1, HELD_AT_STEP_BOUND),
    (plframe.SIXTEEN_APSK, False, True, True, APSK, HELD_OVER_STEP_BOUND),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, MISSED),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, HELD),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, MISSED),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, HELD),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, FOUND),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, HELD),
    (plframe.QPSK, True, True, True, 0, FOUND),
    (plframe.QPSK, True, True, True, 0, HELD_AT_STEP_BOUND),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, HELD_OVER_STEP_BOUND),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, HELD_OVER_STEP_BOUND),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, HELD_AT_STEP_BOUND),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, HELD_OVER_STEP_BOUND),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, HELD_OVER_STEP_BOUND),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, HELD_OVER_WEAK_GAIN),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, HELD_OVER_STEP_BOUND),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, HELD_OVER_STEP_BOUND),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, HELD_WEAK_OVER_STEP_BOUND),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, HELD_AT_STEP_BOUND),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, HELD_AT_STEP_BOUND),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, HELD_WEAK_AT_STEP_BOUND),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, HELD_AT_STEP_BOUND),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, HELD_AT_STEP_BOUND),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, HELD_AT_WEAK_GAIN),
)

STEPS_BELOW = (18, 19, 29, 31, 33, 36, 37, 40, 41, 42, 43)

# refusal of every held SOF, by frame
HELD_REFUSALS = {14: "last step", 15: "gain", 16: None, 17: None, 18: "step", 19: None, 20: "step",
                 22: "last step", 24: "late", 26: "saturated", 28: None, 29: "step", 30: "step", 31: None,
                 32: "step", 33: "step", 34: "step", 35: "step", 36: "step", 37: "step", 38: None, 39: None,
                 40: None, 41: None, 42: None, 43: None}

# Frames 0 and 10 end with data symbols added after their last segment, so that the segments
# that end at the headers of frames 1 and 11 hold 1,439 and 1,441 data symbols. With the 1,440
# of the 8PSK normal frame 3, whose last segment ends at the header of frame 4, they test the
# bound of a header step. The frame synchronizer never gives such frames.
HEADER_SEGMENTS = {0: 1439, 10: 1441, 17: 1081, 29: 1171, 30: 2046}

# The first pilot block of frame 13 and the second of frame 25 are flagged as data, which gives
# segments with pilots whose count saturates without a missed SOF. The frame synchronizer never
# gives such a segment, and its phase step, taken over the saturated count, is wrong, so the
# frames' symbols are left out of the phase checks.
UNFLAGGED_BLOCKS = {13: 0, 25: 1}

# Frames 21 and 23 end early, after the given symbols that follow the header: frame 21 after its
# first pilot block and 200 data symbols, frame 23 after 600 data symbols. A late segment then
# ends at a pilot field with 1,800 data symbols, and at a held SOF with 1,770. The frame
# synchronizer never gives such frames.
CUT_FRAMES = {21: 1440 + 36 + 200, 23: 600}

# Frames 31 to 43 end after the given number of pilot blocks and data symbols. A refused SOF
# leaves the segment up to its frame's first pilot block late, so the frames of refused SOFs keep
# two blocks to give the next SOF a valid last step. A taken SOF at its bound turns the step from
# it to the first pilot block, and a refused SOF after it would be bridged with that step, so the
# taken ones come last and keep one block, and frame 31 keeps two.
CUT_FRAMES.update({number: blocks * (1440 + 36) + segment for number, (blocks, segment) in {
    31: (2, 360), 32: (2, 360), 33: (2, 360), 34: (2, 361), 35: (2, 720), 36: (2, 721), 37: (2, 720),
    38: (1, 360), 39: (1, 720), 40: (1, 360), 41: (1, 720), 42: (1, 360), 43: (1, 0)}.items()})

# The data of the 16APSK frame without pilots arrive 30 degrees off its header, where only the
# wrong-lock check brings the tracker back. Its first 2,048 data symbols are left out of the
# phase check.
TURNED_FRAME = 6
TURN = np.radians(30.0)
SETTLE_SYMBOLS = 2048

# Rms correction error allowed over the 2,970 symbols of the 8PSK bridge, from the last field
# before the missed SOF to the first one after it. The last segment's slope alone gave 0.017 to
# 0.105 rad over seeds 1 to 6, and a phase held at the last field gives 0.15 rad.
BRIDGE_LIMIT = 0.06


def constellation(modulation):
    if modulation == plframe.QPSK:
        return np.exp(1j * (np.pi / 4 + np.pi / 2 * np.arange(4)))
    if modulation == plframe.EIGHT_PSK:
        return np.exp(1j * np.pi / 4 * np.arange(8))
    inner = np.exp(1j * (np.pi / 4 + np.pi / 2 * np.arange(4)))
    outer = 2.85 * np.exp(1j * (np.pi / 12 + np.pi / 6 * np.arange(12)))
    points = np.concatenate([inner, outer])
    return points / np.sqrt(np.mean(np.abs(points) ** 2))


def frame(modulation, short, pilots, valid, sof, generator, segment=None):
    """Ideal symbols and the flags that the frame synchronizer gives them, with data symbols added
    at the end so that the last segment holds `segment` data symbols."""
    fields = plframe.frame_fields(modulation, short, pilots)
    if segment is not None:
        last = len(fields) - 1 - np.flatnonzero(fields != plframe.FIELD_DATA)[-1]
        fields = np.concatenate([fields, np.full(segment - last, plframe.FIELD_DATA, dtype=fields.dtype)])
    header_quadrants = plframe.header_quadrants(plframe.default_modcod(modulation), short, pilots)
    points = constellation(modulation)
    symbols = np.empty(len(fields), dtype=complex)
    flags = np.zeros(len(fields), dtype=np.int64)
    pilot_index = 0
    for index, field in enumerate(fields):
        value = FLAG_LOCKED | (FLAG_VALID if valid else 0) | (FLAG_PILOTS_ON if pilots else 0)
        if field == plframe.FIELD_HEADER:
            quadrant = header_quadrants[index]
            symbols[index] = np.exp(1j * (np.pi / 4 + np.pi / 2 * quadrant))
            value |= FLAG_HEADER
            if index == 0:
                value |= FLAG_SOF
            if index < plframe.SOF_SYMBOLS and sof == MISSED:
                symbols[index] = np.exp(2j * np.pi * generator.random())
            elif index < plframe.SOF_SYMBOLS:
                value |= (FLAG_KNOWN if sof == FOUND else FLAG_HELD) | quadrant << FLAG_REF_SHIFT
            if index == plframe.SOF_SYMBOLS - 1 and sof != MISSED:
                value |= FLAG_FIELD_LAST
        elif field == plframe.FIELD_PILOT:
            symbols[index] = plframe.PILOT_SYMBOL
            value |= FLAG_KNOWN | FLAG_PILOT
            pilot_index += 1
            if pilot_index % plframe.PILOT_BLOCK_SYMBOLS == 0:
                value |= FLAG_FIELD_LAST
        else:
            symbols[index] = points[generator.integers(len(points))]
        flags[index] = value
    return symbols, flags


def configuration(starts, count):
    """Landed modulation and apply strobe in every slot, as the frame synchronizer and the shadow give them."""
    modulation = np.full(count, FRAMES[0][4], dtype=np.int64)
    apply = np.zeros(count, dtype=np.int64)
    apply[:starts[0] - APPLY_LEAD + 1] = 1
    for number, start in enumerate(starts):
        following = FRAMES[(number + 1) % len(FRAMES)][4]
        modulation[start + SHADOW_CHANGE:] = following
        if number + 1 < len(starts):
            apply[starts[number + 1] - APPLY_LEAD] = 1
    return modulation, apply


def stream(seed, frequency):
    generator = np.random.default_rng(seed)
    lead = 700
    parts = [(np.exp(2j * np.pi * generator.random(lead)), np.zeros(lead, dtype=np.int64))]
    starts = []
    for number, (modulation, short, pilots, valid, _, sof) in enumerate(FRAMES):
        starts.append(sum(len(part[0]) for part in parts))
        symbols, flags = frame(modulation, short, pilots, valid, sof, generator, HEADER_SEGMENTS.get(number))
        if number == TURNED_FRAME:
            symbols = np.where(flags & FLAG_HEADER, symbols, symbols * np.exp(1j * TURN))
        if number in UNFLAGGED_BLOCKS:
            blocks = np.flatnonzero(flags & FLAG_PILOT).reshape(-1, plframe.PILOT_BLOCK_SYMBOLS)
            flags[blocks[UNFLAGGED_BLOCKS[number]]] &= ~(FLAG_KNOWN | FLAG_PILOT | FLAG_FIELD_LAST)
        if number in CUT_FRAMES:
            kept = plframe.HEADER_SYMBOLS + CUT_FRAMES[number]
            symbols, flags = symbols[:kept], flags[:kept]
        parts.append((symbols, flags))
    parts.append((np.zeros(LATENCY + 10, dtype=complex), np.zeros(LATENCY + 10, dtype=np.int64)))
    symbols = np.concatenate([part[0] for part in parts])
    flags = np.concatenate([part[1] for part in parts])

    # carrier offset with Wiener phase noise, amplitude off unity, noise
    count = len(symbols)
    phase = 0.7 + 2 * np.pi * frequency * np.arange(count) + np.cumsum(generator.normal(0, 7e-4, count))
    amplitude = 0.78 * (1 + 0.05 * np.sin(2 * np.pi * np.arange(count) / 9000))
    noise = generator.normal(0, 0.04, count) + 1j * generator.normal(0, 0.04, count)

    def received(span, level=1.0, turn=0.0):
        value = (symbols[span] * level * amplitude[span] + noise[span]) * np.exp(1j * (phase[span] + turn)) \
            * UNIT_RADIUS
        return (np.clip(np.round(value.real), -8192, 8191).astype(int),
                np.clip(np.round(value.imag), -8192, 8191).astype(int))

    cl_i, cl_q = received(slice(None))
    cfg_modulation, cfg_apply = configuration(starts, count)
    shape_held_sofs(flags, cl_i, cl_q, cfg_modulation, cfg_apply, starts, received)
    return flags, cl_i, cl_q, cfg_modulation, cfg_apply, phase, amplitude


def held_outcome(model, flags, cl_i, cl_q, span):
    """Gain and phase step change of the held SOF in `span`, from the registers of a model that
    stands at the SOF."""
    total_i, total_q = model.sum_i, model.sum_q
    for index in range(span.start, span.stop):
        term_i, term_q = pilot_phase.known_term(int(cl_i[index]), int(cl_q[index]),
                                                int(flags[index] >> FLAG_REF_SHIFT) & 3)
        total_i = pilot_phase.wrap(total_i + term_i, pilot_phase.SUM_BITS)
        total_q = pilot_phase.wrap(total_q + term_q, pilot_phase.SUM_BITS)
    _, magnitude = pilot_phase.vector(total_i, total_q)
    gain = min(pilot_phase.divide(pilot_phase.GAIN_DIVIDEND_HEADER, magnitude), pilot_phase.GAIN_MAX)
    result = pilot_phase.estimate(total_i, total_q, True, model.data_count, model.segment_pilots, 0, 0,
                                  model.segment_late, True, model.previous_phase, model.previous_gain,
                                  model.previous_header, model.previous_step, model.previous_step_valid)
    change = pilot_phase.wrap(result["phase_step"], pilot_phase.PHASE_ACC_BITS) - model.previous_step
    return gain, change


def level_for_gain(gain, target, levels=None):
    """Level of a held SOF at which `gain(level)` is `target`, or None."""
    # The gain falls as the level rises. A level step of 1e-6 moves it by far less than one, so
    # the fine scan below the first coarse level at or under the target meets it.
    if levels is None:
        coarse = next((level for level in np.arange(0.3, 0.95, 1e-3) if gain(level) <= target), None)
        if coarse is None:
            return None
        levels = np.arange(coarse - 1e-3, coarse + 1e-6, 1e-6)
    return next((level for level in levels if gain(level) == target), None)


def shape_held_sofs(flags, cl_i, cl_q, cfg_modulation, cfg_apply, starts, received):
    """Set the level or the turn of each held SOF for its bound, from a model run up to the SOF."""
    model = PilotPhase()
    slot = 0

    def advance(model, first, last, trial_i, trial_q):
        for slot in range(first, last):
            model.step(cl_i=int(trial_i[slot]), cl_q=int(trial_q[slot]), cl_flags=int(flags[slot]),
                       cfg_modulation=int(cfg_modulation[slot]), cfg_apply=int(cfg_apply[slot]))

    for number, start in enumerate(starts):
        kind = FRAMES[number][5]
        span = slice(start, start + plframe.SOF_SYMBOLS)
        if kind in (HELD_AT_GAIN_BOUND, HELD_OVER_GAIN_BOUND):
            advance(model, slot, start, cl_i, cl_q)
            slot = start
            trial_i, trial_q = cl_i.copy(), cl_q.copy()

            def gain(level):
                trial_i[span], trial_q[span] = received(span, level)
                return held_outcome(model, flags, trial_i, trial_q, span)[0]

            target = 2 * model.previous_gain + int(kind == HELD_OVER_GAIN_BOUND)
            level = level_for_gain(gain, target)
            if level is None:
                raise SystemExit(f"FAIL: no level of the held SOF of frame {number} gives a gain of {target}")
            cl_i[span], cl_q[span] = received(span, level)
        elif kind in STEP_SHAPED:
            # The CORDIC's phase moves in steps of two units, and the step by 1,024 / span for
            # each unit, so not every step is met at spans under 2,048 slots. The last pilot
            # field is turned by up to 24 units until the last step lets the SOF meet its target.
            ends = np.flatnonzero(flags[:start] & FLAG_FIELD_LAST)
            pilot_span = slice(ends[-1] + 1 - plframe.PILOT_BLOCK_SYMBOLS, ends[-1] + 1)
            advance(model, slot, pilot_span.start, cl_i, cl_q)
            slot = start
            unit = 2 * np.pi / 65536
            weak = kind in (HELD_WEAK_AT_STEP_BOUND, HELD_WEAK_OVER_STEP_BOUND)
            for pilot_turn in unit * np.array(sorted(range(-24, 25), key=abs)):
                trial_i, trial_q = cl_i.copy(), cl_q.copy()
                trial_i[pilot_span], trial_q[pilot_span] = received(pilot_span, turn=pilot_turn)
                trial = copy.deepcopy(model)
                advance(trial, pilot_span.start, start, trial_i, trial_q)

                def outcome(level, turn):
                    trial_i[span], trial_q[span] = received(span, level, turn)
                    return held_outcome(trial, flags, trial_i, trial_q, span)

                # a gain target only at the weak bound, where the level is set first
                level = WEAK_LEVEL if weak else 1.0
                gain_target = None
                if kind in (HELD_AT_WEAK_GAIN, HELD_OVER_WEAK_GAIN):
                    gain_target = trial.previous_gain + (trial.previous_gain >> 1) \
                        + int(kind == HELD_OVER_WEAK_GAIN)
                    level = level_for_gain(lambda level: outcome(level, 0.0)[0], gain_target)
                    if level is None:
                        raise SystemExit(f"FAIL: no level of the held SOF of frame {number} gives a gain "
                                         f"of {gain_target}")

                tolerance = pilot_phase.step_tolerance(trial.data_count)
                if weak:
                    tolerance >>= 1
                target = tolerance + int(kind in (HELD_OVER_STEP_BOUND, HELD_WEAK_OVER_STEP_BOUND))
                if number in STEPS_BELOW:
                    target = -target
                span_slots = pilot_phase.phase_span(trial.data_count, trial.previous_header, True)
                estimate = (target - outcome(level, 0.0)[1]) * span_slots / 1024 * unit
                shaped = None
                for turn in estimate + unit / 8 * np.arange(-64, 65):
                    held_gain, change = outcome(level, turn)
                    if change != target:
                        continue
                    if gain_target is None or held_gain == gain_target:
                        shaped = level, turn
                        break

                    # the turn moves the gain by a unit now and then, so the level is set again
                    turned = level_for_gain(lambda level: outcome(level, turn)[0], gain_target,
                                            np.arange(level - 2e-4, level + 2e-4, 1e-6))
                    if turned is not None and outcome(turned, turn)[1] == target:
                        shaped = turned, turn
                        break
                if shaped is not None:
                    break
            else:
                raise SystemExit(f"FAIL: no turn of the held SOF of frame {number} gives a step change of {target}")
            model = trial
            cl_i[pilot_span], cl_q[pilot_span] = trial_i[pilot_span], trial_q[pilot_span]
            cl_i[span], cl_q[span] = received(span, *shaped)


def around_sofs(flags, numbers):
    """Symbols from the last field before the SOF of each frame in `numbers` to the first field
    after it."""
    marked = np.zeros(len(flags), dtype=bool)
    ends = np.flatnonzero(flags & FLAG_FIELD_LAST)
    for start in np.flatnonzero(flags & FLAG_SOF)[list(numbers)]:
        opening = ends[ends < start][-1] + 1 if np.any(ends < start) else 0
        closing = ends[ends >= start + plframe.SOF_SYMBOLS][0]
        marked[opening:closing] = True
    return marked


def bridged_symbols(flags):
    """Symbols of frames with pilots from the last field before a missed or refused SOF to the next
    field after it."""
    refused = [number for number, refusal in HELD_REFUSALS.items() if refusal]
    missed = [number for number, settings in enumerate(FRAMES) if settings[5] == MISSED and settings[2]]
    return around_sofs(flags, refused + missed)


def flat_frames(flags):
    """Frame number of every data symbol of a frame without pilots whose header was found, else -1."""
    number = np.cumsum((flags & FLAG_SOF) != 0) - 1
    data = (flags & (FLAG_HEADER | FLAG_PILOT)) == 0
    turned = np.flatnonzero((number == TURNED_FRAME) & data)
    settled = turned[SETTLE_SYMBOLS]
    turn_errors = []
    found = np.zeros(len(flags), dtype=bool)
    starts = np.flatnonzero(flags & FLAG_SOF)
    found[starts] = (flags[starts] & FLAG_KNOWN) != 0
    found = found[starts][np.maximum(number, 0)]
    data = (flags & (FLAG_HEADER | FLAG_PILOT)) == 0
    flat = (number >= 0) & found & data & ((flags & FLAG_VALID) != 0) & ((flags & FLAG_PILOTS_ON) == 0)
    return np.where(flat, number, -1)


def held_estimate(finishing, previous, frame_number, strobe):
    """Frame, count, gain, last gain, phase step change, step tolerance, the reasons to refuse and
    the strobe of a held SOF's estimate."""
    total_i, total_q, _, count, _, _, _, late, _ = finishing
    _, previous_gain, _, previous_step, previous_step_valid = previous
    _, magnitude = pilot_phase.vector(total_i, total_q)
    gain = min(pilot_phase.divide(pilot_phase.GAIN_DIVIDEND_HEADER, magnitude), pilot_phase.GAIN_MAX)
    result = pilot_phase.estimate(*finishing, *previous)
    change = pilot_phase.wrap(result["phase_step"], pilot_phase.PHASE_ACC_BITS) - previous_step
    tolerance = pilot_phase.step_tolerance(count)
    reasons = tuple(reason for reason, refused in (
        ("gain", gain > 2 * previous_gain), ("last step", not previous_step_valid), ("late", late),
        ("saturated", count >= pilot_phase.COUNT_MAX),
        ("step", abs(change) > step_limit(gain, previous_gain, tolerance))) if refused)
    return int(frame_number), count, gain, previous_gain, change, tolerance, reasons, strobe


def weak_sum(gain, previous_gain):
    """A held SOF's sum lies below two thirds of the last field's amplitude."""
    return gain > previous_gain + (previous_gain >> 1)


def step_limit(gain, previous_gain, tolerance):
    """Bound of a held SOF's step change, 45 degrees for a weak sum and a quarter turn else."""
    return tolerance >> 1 if weak_sum(gain, previous_gain) else tolerance


def on_bound(kind, gain, previous_gain, change, tolerance):
    """The held SOF lies where its kind puts it."""
    weak = weak_sum(gain, previous_gain)
    step_margin = abs(change) - step_limit(gain, previous_gain, tolerance)
    weak_margin = gain - previous_gain - (previous_gain >> 1)
    return {HELD_AT_GAIN_BOUND: gain == 2 * previous_gain,
            HELD_OVER_GAIN_BOUND: gain == 2 * previous_gain + 1,
            HELD_AT_STEP_BOUND: not weak and step_margin == 0,
            HELD_OVER_STEP_BOUND: not weak and step_margin == 1,
            HELD_WEAK_AT_STEP_BOUND: weak and gain <= 2 * previous_gain and step_margin == 0,
            HELD_WEAK_OVER_STEP_BOUND: weak and gain <= 2 * previous_gain and step_margin == 1,
            HELD_AT_WEAK_GAIN: weak_margin == 0 and abs(change) == tolerance,
            HELD_OVER_WEAK_GAIN: weak_margin == 1 and abs(change) == tolerance}.get(kind, True)


def counting_first_steps():
    """Counts the first steps after a field by kind of field and sign of the step."""
    counts = collections.Counter()
    first_step = pilot_phase.first_step

    def counted(step, header):
        value = pilot_phase.wrap(step, pilot_phase.PHASE_ACC_BITS)
        if value:
            counts[("header" if header else "pilot", "negative" if value < 0 else "positive")] += 1
        return first_step(step, header)
    pilot_phase.first_step = counted
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--frequency", type=float, default=2e-5, help="carrier offset, cycles a symbol")
    arguments = parser.parse_args()
    output = pathlib.Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)

    flags, cl_i, cl_q, cfg_modulation, cfg_apply, phase, amplitude = stream(arguments.seed, arguments.frequency)
    bridged = bridged_symbols(flags)
    # the held SOFs taken at the step tolerance turn the phase around them on purpose
    turned_around = around_sofs(flags, [number for number, settings in enumerate(FRAMES)
                                        if settings[5] in TURNED_AND_TAKEN])
    flat = flat_frames(flags)
    flat_phases = {}
    first_steps = counting_first_steps()
    model = PilotPhase()
    stimulus = []
    expected = []
    errors = []
    radii = []
    bridge_errors = []
    tracked_errors = []
    tracked_frames = []
    tracked_slots = []
    number = np.cumsum((flags & FLAG_SOF) != 0) - 1
    data = (flags & (FLAG_HEADER | FLAG_PILOT)) == 0
    turned = np.flatnonzero((number == TURNED_FRAME) & data)
    settled = turned[SETTLE_SYMBOLS]
    turn_errors = []
    estimates = collections.Counter()
    strobed_steps = collections.Counter()
    held_estimates = []
    header_steps = {}
    for slot, (i, q, flag, modulation, apply) in enumerate(zip(cl_i, cl_q, flags, cfg_modulation, cfg_apply)):
        finishing = model.pending if model.busy and model.slot == model.done_slot else None
        previous = (model.previous_phase, model.previous_gain, model.previous_header, model.previous_step,
                    model.previous_step_valid)
        out = model.step(cl_i=int(i), cl_q=int(q), cl_flags=int(flag), cfg_modulation=int(modulation),
                         cfg_apply=int(apply))
        if finishing is not None:
            total_i, total_q, header, count, pilots, _, _, late, held = finishing
            estimates[(bool(pilots), bool(late), count >= pilot_phase.COUNT_MAX, out["pp_step_strobe"])] += 1
            if held:
                held_estimates.append(held_estimate(finishing, previous, number[slot], out["pp_step_strobe"]))
            elif header and pilots and not late:
                header_steps[count] = out["pp_step_header"]
        word = (int(apply) << FLAG_WIDTH + 30) | (int(modulation) << FLAG_WIDTH + 28) | (int(flag) << 28) \
            | ((int(q) & 0x3FFF) << 14) | (int(i) & 0x3FFF)
        stimulus.append(f"{word:011x}")
        word = (out["pp_i"] & 0x3FF) | (out["pp_q"] & 0x3FF) << 10 | out["pp_valid"] << 20 \
            | out["pp_sof"] << 21 | out["pp_pilot"] << 22 | (out["pp_step"] & 0x3FFFFFF) << 23 \
            | out["pp_step_strobe"] << 49 | out["pp_step_header"] << 50
        expected.append(f"{word:013x}")
        if out["pp_step_strobe"]:
            strobed_steps[bool(out["pp_step_header"])] += 1
        # interpolated phase of the symbol that has just reached the interpolator register
        source = slot - LATENCY + 6
        if source >= 0 and flat[source] >= 0:
            flat_phases.setdefault(int(flat[source]), set()).add(model.phase_acc >> 10)
        source = slot - LATENCY
        if out["pp_valid"] and source >= 0:
            # the correction that was applied, against the channel's own phase and amplitude
            value = complex(out["pp_i"], out["pp_q"]) / 256
            received = complex(cl_i[source], cl_q[source]) / UNIT_RADIUS
            error = np.angle(value / received * np.exp(1j * phase[source]))
            if number[source] in UNFLAGGED_BLOCKS or turned_around[source]:
                pass
            elif abs(received) > 0.5 and bridged[source]:
                bridge_errors.append(error)
            elif abs(received) > 0.5 and flags[source] & FLAG_PILOTS_ON:
                errors.append(error)
                radii.append(abs(value) / abs(received) * amplitude[source])
            elif abs(received) > 0.5 and number[source] == TURNED_FRAME and data[source]:
                error = np.angle(np.exp(1j * (error + TURN)))
                if source >= settled:
                    turn_errors.append(error)
            elif abs(received) > 0.5 and not flags[source] & (FLAG_PILOT | FLAG_HEADER):
                tracked_errors.append(error)
                tracked_frames.append(number[source])
                tracked_slots.append(slot)

    (output / "stimulus.hex").write_text("\n".join(stimulus) + "\n")
    (output / "expected.hex").write_text("\n".join(expected) + "\n")
    (output / "slots.hex").write_text(f"{len(stimulus):08x}\n")
    (output / "tracked_slot.txt").write_text(f"{tracked_slots[-1]}\n")

    errors = np.array(errors)
    radii = np.array(radii)
    tracked_errors = np.array(tracked_errors)
    tracked_frames = np.array(tracked_frames)
    frame_rms = {int(frame): float(np.sqrt(np.mean(tracked_errors[tracked_frames == frame] ** 2)))
                 for frame in np.unique(tracked_frames)}
    bridge_errors = np.array(bridge_errors)
    print(f"{len(stimulus)} slots, {len(errors)} valid symbols of frames with pilots checked, correction error rms {np.sqrt(np.mean(errors ** 2)):.4f} rad,"
          f" mean {np.mean(errors):+.4f} rad, radius mean {np.mean(radii):.4f}")
    print(f"{len(tracked_errors)} valid data symbols of frames without pilots checked, correction error rms"
          f" {np.sqrt(np.mean(tracked_errors ** 2)):.4f} rad, worst {np.max(np.abs(tracked_errors)):.4f} rad,"
          f" rms by frame " + ", ".join(f"{frame}: {rms:.4f}" for frame, rms in frame_rms.items()))
    print(f"{len(bridge_errors)} valid symbols bridged over a missed or refused SOF checked, correction error rms"
          f" {np.sqrt(np.mean(bridge_errors ** 2)):.4f} rad, mean {np.mean(bridge_errors):+.4f} rad")
    turn_errors = np.array(turn_errors)
    print(f"{len(turn_errors)} valid data symbols of the frame turned by 30 degrees checked after the first"
          f" {SETTLE_SYMBOLS}, mean {np.degrees(np.mean(turn_errors)):+.2f} degrees,"
          f" worst {np.degrees(np.max(np.abs(turn_errors))):.2f} degrees")
    if len(turn_errors) == 0 or abs(np.degrees(np.mean(turn_errors))) > 5 \
            or np.sqrt(np.mean(turn_errors ** 2)) > 0.05:
        print("FAIL: the tracker stays in a wrong lock of the 16APSK frame")
        sys.exit(1)
    sloped = [number for number, phases in flat_phases.items() if len(phases) > 1]
    print(f"{len(flat_phases)} frames without pilots after a found header checked for a flat interpolated phase,"
          f" {len(sloped)} sloped")
    if not flat_phases or sloped:
        print("FAIL: the data of a frame without pilots do not keep their header's phase")
        sys.exit(1)
    # the offset gives most segments a phase step of its own sign
    sign = "negative" if arguments.frequency < 0 else "positive"
    print("first steps after a field: " + ", ".join(
        f"{count} after a {field} field, {step}" for (field, step), count in sorted(first_steps.items())))
    if any(first_steps[(field, sign)] == 0 for field in ("pilot", "header")):
        print(f"FAIL: no {sign} first step after a pilot field or after a header")
        sys.exit(1)
    if len(bridge_errors) == 0 or np.sqrt(np.mean(bridge_errors ** 2)) > BRIDGE_LIMIT:
        print("FAIL: the model's phase across a missed SOF is off the channel's")
        sys.exit(1)
    if len(errors) == 0 or np.sqrt(np.mean(errors ** 2)) > 0.03 or abs(np.mean(radii) - 1) > 0.02:
        print("FAIL: the model's corrected symbols are off the ideal ones")
        sys.exit(1)
    if len(tracked_errors) == 0 or max(frame_rms.values()) > 0.05:
        print("FAIL: the model's tracker does not follow the phase of frames without pilots")
        sys.exit(1)

    # every estimate by (pilots, late, count saturated, strobe)
    kinds = {"strobed with pilots": (True, False, False, 1), "without pilots": (False, False, False, 0),
             "late with pilots": (True, True, False, 0), "saturated with pilots": (True, False, True, 0)}
    print("phase step estimates: " + ", ".join(f"{estimates[kind]} {name}" for name, kind in kinds.items())
          + f", {sum(estimates.values())} in all")
    missing = [name for name, kind in kinds.items() if estimates[kind] == 0]
    if missing:
        print("FAIL: no phase step estimate " + ", ".join(missing))
        sys.exit(1)

    # strobed steps by the field that ends their segment
    print(f"strobed phase steps: {strobed_steps[True]} of segments ending at a header, "
          f"{strobed_steps[False]} ending at a pilot field")
    if not strobed_steps[True] or not strobed_steps[False]:
        print("FAIL: no strobed phase step of a segment ending at a header or at a pilot field")
        sys.exit(1)

    # header mark of the steps at the pilot spacing and next to it
    marks = {count: header_steps.get(count) for count in (1439, 1440, 1441)}
    print("header marks of segments ending at a header: " + ", ".join(
        f"{mark} at {count} data symbols" for count, mark in marks.items()))
    if marks != {1439: 1, 1440: 0, 1441: 0}:
        print("FAIL: the segments of 1,439 to 1,441 data symbols ending at a header are not marked as designed")
        sys.exit(1)

    # every held SOF by its frame, its distance from the two gain bounds and from its step bound,
    # and the one reason for its refusal
    print("held SOF estimates:")
    for frame_number, count, gain, previous_gain, change, tolerance, reasons, strobe in held_estimates:
        print(f"  frame {frame_number}: {count} data symbols, gain {gain - 2 * previous_gain:+d} from twice the last"
              f" and {gain - previous_gain - (previous_gain >> 1):+d} from 1.5 times, step change {change:+d}"
              f" against {step_limit(gain, previous_gain, tolerance)},"
              f" {'taken' if strobe else 'refused: ' + ', '.join(reasons)}")
    seen = {frame_number: (reasons, strobe) for frame_number, *_, reasons, strobe in held_estimates}
    designed = {frame_number: ((refusal,) if refusal else (), int(not refusal))
                for frame_number, refusal in HELD_REFUSALS.items()}
    off_bound = [frame_number for frame_number, _, gain, previous_gain, change, tolerance, _, _ in held_estimates
                 if not on_bound(FRAMES[frame_number][5], gain, previous_gain, change, tolerance)]
    if seen != designed or off_bound:
        print("FAIL: the held SOFs are not taken and refused as designed, or do not lie at their bounds")
        sys.exit(1)


if __name__ == "__main__":
    main()
