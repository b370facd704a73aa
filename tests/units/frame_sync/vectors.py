"""Stimulus and expected outputs of the frame synchronizer unit test."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import plframe
from frame_sync import (CHECK_LAST, FLAG_FIELD_LAST, FLAG_HEADER, FLAG_HELD, FLAG_KNOWN, FLAG_LOCKED,
                        FLAG_REF_SHIFT, FLAG_SOF, LOCK, LOCK_CUT_SHIFT, SEARCH, SYMBOL_DELAY, VERIFY,
                        FrameSync)

# stimulus depth of the testbench, and the width of its flag field
MAX_SLOTS = 262144
FLAG_WIDTH = FLAG_HELD.bit_length()

RADIUS = 256
FREQUENCY = 0.0031
SNR_DB = 12.0

# config tuple: modulation, short, pilots, scrambling code, threshold, verify count, miss limit
FIRST = (plframe.SIXTEEN_APSK, 1, 1, 17, 320, 1, 2)
SECOND = (plframe.QPSK, 1, 0, 200001, 300, 0, 1)
THIRD = (plframe.EIGHT_PSK, 0, 1, 262141, 340, 2, 3)
FOURTH = (plframe.QPSK, 1, 0, 5, 320, 0, 1)
FIFTH = (plframe.QPSK, 1, 1, 9, None, 0, 1)
SIXTH = (plframe.SIXTEEN_APSK, 1, 0, 1000, None, 1, 2)
SEVENTH = (plframe.SIXTEEN_APSK, 1, 1, 4321, None, 0, 3)

# The first FIFTH header is sent with four PLS pairs broken, so that its pair sum is about
# three quarters of a clean one. Its threshold is then set so that the check's bound equals
# the pair sum's magnitude exactly, which the check must pass.
BROKEN_PAIRS = (3, 9, 17, 25)
PROBE_THRESHOLD = 300

# Random symbols at 1.2 times the radius reach the SOF threshold often, so the header check
# fails many times there, and restarts every RESTART_SPACING slots end some checks early.
DATA_TAIL = 20000
DATA_LEVEL = 1.2
RESTART_SPACING = 157

# Seven SIXTH frames test the SOF bound of verify and lock, threshold - (threshold >> LOCK_CUT_SHIFT),
# with thresholds chosen from the SOF metrics that the model measures. The second SOF is sent at
# 0.7 of the level and lies one below the bound of the threshold that found the first one, which
# must send the unit from verify back to search. After the third frame is found, the fourth SOF
# is sent at 0.8 of the level, lies between the bound and that threshold, and must confirm the
# frame and take the unit to lock. The fifth SOF then lies exactly at the bound of its threshold
# and must be kept, and the sixth one just below it must be bridged as a miss. It must not be
# held, because SIXTH frames have no pilots. An SOF starting at symbol p is decided in slot
# p + SYMBOL_DELAY - 1, and a threshold written in mid-frame decides the SOF that ends the frame
# after.
LOCK_PART_FRAMES = 7
VERIFY_SOF_LEVEL = 0.7
CONFIRM_SOF_LEVEL = 0.8
SOF_DECISION = SYMBOL_DELAY - 1
# (sof flagged, known, held, state after the decision) of each frame
LOCK_PART_OUTCOMES = ((True, True, False, VERIFY), (False, False, False, SEARCH), (True, True, False, VERIFY),
                      (True, True, False, VERIFY), (True, True, False, LOCK), (True, False, False, LOCK),
                      (True, True, False, LOCK))

# Six SEVENTH frames, with pilots, test the hold of a bridged SOF in lock, which takes any metric.
# The first threshold puts the second SOF, sent at 0.6 of the level, one below half the threshold.
# The threshold written in the first frame's middle puts the fourth SOF exactly at the lock bound,
# so it is kept, and the third SOF, at 0.3 of the level, below a quarter of the threshold. The
# threshold written in the third frame's middle puts the fifth SOF, at 0.8 of the level, one below
# the lock bound, and the sixth is kept. The second, third and fifth SOFs are bridged and held,
# and none of them has a known symbol.
HOLD_PART_FRAMES = 6
BELOW_HALF_SOF_LEVEL = 0.6
FAINT_SOF_LEVEL = 0.3
BELOW_LOCK_SOF_LEVEL = 0.8
HOLD_PART_OUTCOMES = ((True, True, False, VERIFY), (True, False, True, LOCK), (True, False, True, LOCK),
                      (True, True, False, LOCK), (True, False, True, LOCK), (True, True, False, LOCK))

# A frame that locks once its header check passes carries LOCKED from this header symbol on,
# the first one output after the check's end.
LOCK_MARK_SYMBOL = CHECK_LAST + 1


def fail(message):
    raise SystemExit(f"FAIL: {message}")


def random_payload(generator, modulation, short):
    length = plframe.payload_symbols(modulation, short)
    order = {plframe.QPSK: 4, plframe.EIGHT_PSK: 8, plframe.SIXTEEN_APSK: 16}[modulation]
    if modulation == plframe.SIXTEEN_APSK:
        inner = np.sqrt(4.0 / (1.0 + 3.0 * 3.15 ** 2))
        points = np.concatenate([inner * np.exp(1j * (np.pi / 4 + np.pi / 2 * np.arange(4))),
                                 3.15 * inner * np.exp(1j * (np.pi / 12 + np.pi / 6 * np.arange(12)))])
    else:
        points = np.exp(1j * (np.pi / order + 2 * np.pi / order * np.arange(order)))
    return points[generator.integers(0, order, length)]


def frames(generator, config, count):
    """Transmitted symbols of `count` frames and the same symbols before scrambling."""
    modulation, short, pilots, code = config[:4]
    modcod = plframe.default_modcod(modulation)
    sent = []
    known = []
    for _ in range(count):
        payload = random_payload(generator, modulation, short)
        sent.append(plframe.build_frame(payload, modcod, short, pilots, code))
        body = plframe.insert_pilots(payload, modulation, short, pilots)
        known.append(np.concatenate([plframe.header_symbols(modcod, short, pilots), body]))
    return np.concatenate(sent), np.concatenate(known)


def noise_symbols(generator, count):
    symbols = np.exp(2j * np.pi * generator.random(count))
    return symbols, np.zeros(count, dtype=complex)


def build(seed, fifth_threshold=PROBE_THRESHOLD, lock_thresholds=(PROBE_THRESHOLD,) * 3,
          hold_thresholds=(PROBE_THRESHOLD,) * 3):
    """Received symbols, restart pulses, per-slot settings and the reference symbols of the run.

    The run locks on FIRST, loses lock in a gap of random symbols, locks again, gets a
    restart in mid-frame, locks once more, and then follows a change to SECOND that is
    written in mid-frame. A second restart under SECOND relocks at the first SOF, and a
    change to THIRD (8PSK normal frames with pilots) follows without losing lock. Random symbols
    at 1.2 times the radius under FOURTH (verify count 0) then start frames whose header check
    fails, with restarts that end some checks early, and two FOURTH frames lock at the first.
    FIFTH then locks at a header whose pair sum meets the check's bound exactly. Last, SIXTH
    frames meet the SOF bound in verify and in lock. `lock_thresholds` holds the thresholds of
    the SOFs in verify, of the SOF kept at the bound and of the one bridged below it. Once the
    unit is back in search, SEVENTH frames bridge three misses with pilots on, the first one below
    half the first of `hold_thresholds`, the second below a quarter of the second, and the third
    one below the lock bound of the third.
    """
    generator = np.random.default_rng(seed)
    sent = []
    known = []
    frame_starts = []
    events = {}

    def append(pair, starts=()):
        base = sum(len(piece) for piece in sent)
        frame_starts.extend(base + start for start in starts)
        sent.append(pair[0])
        known.append(pair[1])
        return base

    first_length = plframe.frame_symbols(*FIRST[:3])
    second_length = plframe.frame_symbols(*SECOND[:3])
    append(noise_symbols(generator, 300))
    append(frames(generator, FIRST, 4), range(0, 4 * first_length, first_length))
    gap = append(noise_symbols(generator, 5000))
    base = append(frames(generator, FIRST, 3), range(0, 3 * first_length, first_length))
    events["restart_first"] = base + 2 * first_length + 1000
    base = append(frames(generator, FIRST, 2), range(0, 2 * first_length, first_length))
    events["change"] = base + first_length + first_length // 2
    base = append(frames(generator, SECOND, 4), range(0, 4 * second_length, second_length))
    events["restart_second"] = base + 2 * second_length + 3000
    events["change_third"] = base + 3 * second_length + second_length // 2
    third_length = plframe.frame_symbols(*THIRD[:3])
    append(frames(generator, THIRD, 3), range(0, 3 * third_length, third_length))
    events["change_fourth"] = append(noise_symbols(generator, DATA_TAIL))
    fourth_length = plframe.frame_symbols(*FOURTH[:3])
    append(frames(generator, FOURTH, 2), range(0, 2 * fourth_length, fourth_length))
    append(noise_symbols(generator, 2000))
    events["change_fifth"] = append(noise_symbols(generator, 1000))
    fifth_length = plframe.frame_symbols(*FIFTH[:3])
    fifth_sent, fifth_known = frames(generator, FIFTH, 2)
    for pair in BROKEN_PAIRS:
        fifth_sent[plframe.SOF_SYMBOLS + 2 * pair + 1] *= -1
        fifth_known[plframe.SOF_SYMBOLS + 2 * pair + 1] *= -1
    events["fifth_frame"] = append((fifth_sent, fifth_known), range(0, 2 * fifth_length, fifth_length))
    append(noise_symbols(generator, 1000))
    deviation = np.sqrt(0.5 * 10 ** (-SNR_DB / 10))
    first_count = sum(len(piece) for piece in sent)
    noise = [(generator.standard_normal(first_count) + 1j * generator.standard_normal(first_count)) * deviation]

    # The lock bound part draws from a generator of its own, which leaves the parts before it
    # with the symbols and noise they had without it.
    part = np.random.default_rng([seed, 6])
    sixth_length = plframe.frame_symbols(*SIXTH[:3])
    events["change_sixth"] = append(noise_symbols(part, 1000))
    base = append(frames(part, SIXTH, LOCK_PART_FRAMES), range(0, LOCK_PART_FRAMES * sixth_length, sixth_length))
    events["sixth_starts"] = [base + frame * sixth_length for frame in range(LOCK_PART_FRAMES)]
    append(noise_symbols(part, 1000))
    part_count = sum(len(piece) for piece in sent) - first_count
    noise.append((part.standard_normal(part_count) + 1j * part.standard_normal(part_count)) * deviation)

    # The hold part waits in random symbols until the frame bridged after the last
    # SIXTH frame has ended and the unit is back in search, because a setting written earlier
    # would give that frame SEVENTH's pilots.
    part = np.random.default_rng([seed, 7])
    before_hold = sum(len(piece) for piece in sent)
    append(noise_symbols(part, sixth_length + 500))
    events["change_seventh"] = append(noise_symbols(part, 1000))
    seventh_length = plframe.frame_symbols(*SEVENTH[:3])
    base = append(frames(part, SEVENTH, HOLD_PART_FRAMES),
                  range(0, HOLD_PART_FRAMES * seventh_length, seventh_length))
    events["seventh_starts"] = [base + frame * seventh_length for frame in range(HOLD_PART_FRAMES)]
    append(noise_symbols(part, 500))
    part_count = sum(len(piece) for piece in sent) - before_hold
    noise.append((part.standard_normal(part_count) + 1j * part.standard_normal(part_count)) * deviation)

    symbols = np.concatenate(sent)
    reference = np.concatenate(known)
    count = len(symbols)
    index = np.arange(count)
    rotation = np.exp(1j * (0.7 + 2 * np.pi * FREQUENCY * index))
    # The start of the gap, which is still descrambled as a missed frame, is sent at full scale,
    # so that the clipped input, the saturating quantizer and the saturating negation are used.
    level = np.full(count, float(RADIUS))
    level[gap:gap + 1000] *= 8.2
    tail = events["change_fourth"]
    level[tail:tail + DATA_TAIL] *= DATA_LEVEL
    verify_sof = events["sixth_starts"][1]
    level[verify_sof:verify_sof + plframe.SOF_SYMBOLS] *= VERIFY_SOF_LEVEL
    confirm_sof = events["sixth_starts"][3]
    level[confirm_sof:confirm_sof + plframe.SOF_SYMBOLS] *= CONFIRM_SOF_LEVEL
    for frame, scale in ((1, BELOW_HALF_SOF_LEVEL), (2, FAINT_SOF_LEVEL), (4, BELOW_LOCK_SOF_LEVEL)):
        start = events["seventh_starts"][frame]
        level[start:start + plframe.SOF_SYMBOLS] *= scale
    received = (symbols + np.concatenate(noise)) * rotation * level
    tl_i = np.clip(np.round(received.real), -2048, 2047).astype(int)
    tl_q = np.clip(np.round(received.imag), -2048, 2047).astype(int)

    # lock bound thresholds, each written in the middle of the frame before the one it decides
    fifth = FIFTH[:4] + (fifth_threshold,) + FIFTH[5:]
    verify_threshold, kept_threshold, bridged_threshold = lock_thresholds
    below_half_threshold, faint_threshold, below_lock_threshold = hold_thresholds
    middles = [start + sixth_length // 2 for start in events["sixth_starts"]]
    hold_middles = [start + seventh_length // 2 for start in events["seventh_starts"]]
    sixth = [SIXTH[:4] + (threshold,) + SIXTH[5:]
             for threshold in (verify_threshold, kept_threshold, bridged_threshold, verify_threshold)]
    configs = ([FIRST] * events["change"] + [SECOND] * (events["change_third"] - events["change"])
               + [THIRD] * (tail - events["change_third"]) + [FOURTH] * (events["change_fifth"] - tail)
               + [fifth] * (events["change_sixth"] - events["change_fifth"])
               + [sixth[0]] * (middles[2] - events["change_sixth"]) + [sixth[1]] * (middles[3] - middles[2])
               + [sixth[2]] * (middles[4] - middles[3]) + [sixth[3]] * (events["change_seventh"] - middles[4])
               + [SEVENTH[:4] + (below_half_threshold,) + SEVENTH[5:]] * (hold_middles[0] - events["change_seventh"])
               + [SEVENTH[:4] + (faint_threshold,) + SEVENTH[5:]] * (hold_middles[2] - hold_middles[0])
               + [SEVENTH[:4] + (below_lock_threshold,) + SEVENTH[5:]] * (count - hold_middles[2]))
    restart = np.zeros(count, dtype=int)
    restart[events["restart_first"]] = 1
    restart[events["restart_second"]] = 1
    restart[tail + 2000:tail + DATA_TAIL - 4000:RESTART_SPACING] = 1
    return tl_i, tl_q, restart, configs, reference, rotation, frame_starts, events


def fifth_threshold(seed):
    """The threshold whose check bound, threshold + threshold / 8, equals the pair sum magnitude
    of the first FIFTH header, from a model run with a lower threshold."""
    tl_i, tl_q, restart, configs, _, _, _, events = build(seed)
    fifth_frame = events["fifth_frame"]
    model = FrameSync()
    magnitude = None
    for slot, config in enumerate(configs):
        modulation, short, pilots, code, threshold, verify_count, miss_limit = config
        if model.checking and model.check_count == CHECK_LAST and slot > fifth_frame:
            magnitude = model._pair_magnitude()
            break
        model.step(tl_i=int(tl_i[slot]), tl_q=int(tl_q[slot]), restart_search=int(restart[slot]),
                   cfg_modulation=modulation, cfg_short=short, cfg_pilots=pilots, cfg_scrambling=code,
                   cfg_sof_threshold=threshold, cfg_verify_count=verify_count, cfg_miss_limit=miss_limit)
    for threshold in range(1, 2048):
        if threshold + (threshold >> 3) == magnitude:
            return threshold
    fail(f"no threshold gives a check bound of {magnitude} at seed {seed}")


def lock_thresholds(seed):
    """Thresholds of the lock bound and hold parts from the SOF metrics of their frames.

    The metric that decides an SOF depends on its own 26 symbols only, so a model started in
    the random symbols ahead of the parts measures what the whole run gives.
    """
    tl_i, tl_q, _, configs, _, _, _, events = build(seed)
    first = events["change_sixth"]
    model = FrameSync()
    metrics = []
    for slot in range(first, len(tl_i)):
        metrics.append(model.metric)
        modulation, short, pilots, code, threshold, verify_count, miss_limit = configs[slot]
        model.step(tl_i=int(tl_i[slot]), tl_q=int(tl_q[slot]), restart_search=0,
                   cfg_modulation=modulation, cfg_short=short, cfg_pilots=pilots, cfg_scrambling=code,
                   cfg_sof_threshold=threshold, cfg_verify_count=verify_count, cfg_miss_limit=miss_limit)
    sof = [metrics[start + SOF_DECISION - first] for start in events["sixth_starts"]]
    hold_sof = [metrics[start + SOF_DECISION - first] for start in events["seventh_starts"]]

    def threshold_at(bound, shift=LOCK_CUT_SHIFT):
        return next(threshold for threshold in range(1, 1 << 16) if threshold - (threshold >> shift) == bound)

    verify_threshold = threshold_at(sof[1] + 1)
    verify_bound = verify_threshold - (verify_threshold >> LOCK_CUT_SHIFT)
    if min(sof[0], sof[2]) < verify_threshold or not verify_bound <= sof[3] < verify_threshold:
        fail(f"SOF metrics {sof} at seed {seed} do not fit the verify threshold "
             f"{verify_threshold}, whose bound {verify_bound} lies one above the second one")

    # Half the threshold is taken as threshold - (threshold >> 1), which rounds up, so the
    # second SOF lies below half of the first threshold, whether that is odd or even.
    below_half_threshold = threshold_at(hold_sof[1] + 1, 1)
    faint_threshold = threshold_at(hold_sof[3])
    if hold_sof[0] < below_half_threshold or hold_sof[2] >= faint_threshold >> 2:
        fail(f"SOF metrics {hold_sof} at seed {seed} do not fit the thresholds {below_half_threshold}, "
             f"whose half lies one above the second one and at most at the first, and {faint_threshold}, "
             "whose lock bound is the fourth one and whose quarter lies above the third")
    below_lock_threshold = threshold_at(hold_sof[4] + 1)
    below_lock_bound = below_lock_threshold - (below_lock_threshold >> LOCK_CUT_SHIFT)
    if hold_sof[5] < below_lock_bound:
        fail(f"SOF metrics {hold_sof} at seed {seed} do not fit the threshold {below_lock_threshold}, "
             f"whose lock bound lies one above the fifth one and at most at the sixth")
    return (sof, (verify_threshold, threshold_at(sof[4]), threshold_at(sof[5] + 1)), hold_sof,
            (below_half_threshold, faint_threshold, below_lock_threshold))


def check_parts(outputs, events):
    """Hold the model to the designed outcome of every SOF in the lock bound and hold parts."""
    parts = (("lock bound", events["sixth_starts"], LOCK_PART_OUTCOMES),
             ("hold", events["seventh_starts"], HOLD_PART_OUTCOMES))
    for name, starts, outcomes in parts:
        for frame, (start, outcome) in enumerate(zip(starts, outcomes)):
            flags = outputs[start + SYMBOL_DELAY]["fs_flags"]
            state = outputs[start + SOF_DECISION]["sync_state"]
            seen = (bool(flags & FLAG_SOF), bool(flags & FLAG_KNOWN), bool(flags & FLAG_HELD), state)
            if seen != outcome:
                fail(f"model check: {name} frame {frame} gives (SOF, known, held, state) {seen}, not {outcome}")


def run_model(tl_i, tl_q, restart, configs, corrupt=None):
    """Model outputs of every slot, and the SOF metric, threshold and pilots that the slot decides with."""
    model = FrameSync()
    outputs = []
    decided = []
    for slot in range(len(tl_i)):
        modulation, short, pilots, code, threshold, verify_count, miss_limit = configs[slot]
        landed = configs[slot] if model.cfg_apply else model.config
        decided.append((model.metric, landed[4], landed[2]))
        result = model.step(tl_i=int(tl_i[slot]), tl_q=int(tl_q[slot]), restart_search=int(restart[slot]),
                            cfg_modulation=modulation, cfg_short=short, cfg_pilots=pilots,
                            cfg_scrambling=code, cfg_sof_threshold=threshold,
                            cfg_verify_count=verify_count, cfg_miss_limit=miss_limit)
        outputs.append(result)
    if corrupt is not None:
        outputs[corrupt]["fs_i"] ^= 1
    return outputs, decided


def check_model(outputs, decided, configs, reference, rotation, frame_starts):
    """Hold the model to the transmitted frames: SOF positions, known-symbol quadrants, the LOCKED
    flag and descrambling.

    A header is bridged when the unit stays in lock over an SOF metric below the lock bound,
    threshold - (threshold >> LOCK_CUT_SHIFT). Its SOF symbols are not known, with pilots or
    without, and those of every other header are known. Every bridged header of a frame with
    pilots is held, whatever its metric: its SOF symbols carry HELD and their quadrants, and the
    last one FIELD_LAST, as known ones do. Without pilots a bridged header carries no HELD. No
    header symbol after the SOF is known or held.
    A frame started in lock carries LOCKED from its SOF. Any other frame carries it only once its
    header check has passed and locked the unit, from header symbol LOCK_MARK_SYMBOL on, and such
    locks are counted by the verify count. A header that starts where no frame was sent in
    search or verify is a found SOF whose header check fails, and the check, or a restart, must
    stop the framing before header symbol 65. One in lock is bridged, or kept on random symbols
    that reach the lock bound. The inner 16APSK ring is left out of the phase count because
    noise alone turns many of its symbols by 0.6 rad.
    """
    starts = set(frame_starts)
    compared = 0
    wrong = 0
    bridged = {True: 0, False: 0}
    below_half = {True: 0, False: 0}
    held = 0
    locks = {}
    rejected = 0
    header_sent = False
    header_start = 0
    known_sof = False
    held_sof = False
    marked = False
    unchecked_from = None
    for slot, result in enumerate(outputs):
        flags = result["fs_flags"]
        symbol = slot - SYMBOL_DELAY
        if flags & FLAG_SOF:
            header_sent = symbol in starts
            header_start = symbol
            metric, threshold, pilots = decided[slot - 1]
            in_lock = outputs[slot - 2]["sync_state"] == LOCK and outputs[slot - 1]["sync_state"] == LOCK
            bridged_header = in_lock and metric < threshold - (threshold >> LOCK_CUT_SHIFT)
            known_sof = not bridged_header
            held_sof = bridged_header and bool(pilots)
            marked = in_lock
            unchecked_from = None
            if bridged_header:
                bridged[bool(pilots)] += 1
                below_half[bool(pilots)] += int(2 * metric < threshold)
                held += int(held_sof)
            elif not header_sent and not in_lock:
                unchecked_from = symbol
        if flags and bool(flags & FLAG_LOCKED) != marked:
            position = symbol - header_start
            if marked or position != LOCK_MARK_SYMBOL or outputs[slot - 1]["sync_state"] != LOCK:
                fail(f"model check: LOCKED turns {'off' if marked else 'on'} at symbol {position} "
                     f"of the frame at symbol {header_start}")
            marked = True
            verify_count = configs[slot][5]
            locks[verify_count] = locks.get(verify_count, 0) + 1
        if flags & FLAG_HEADER:
            position = symbol - header_start
            marks = 0
            if (known_sof or held_sof) and position < plframe.SOF_SYMBOLS:
                marks = FLAG_KNOWN if known_sof else FLAG_HELD
                if position == plframe.SOF_SYMBOLS - 1:
                    marks |= FLAG_FIELD_LAST
            if flags & (FLAG_KNOWN | FLAG_HELD | FLAG_FIELD_LAST) != marks:
                fail(f"model check: header symbol {position} of the header at symbol {header_start} "
                     f"has flags {flags:03x}")
        elif flags & FLAG_HELD:
            fail(f"model check: HELD outside a header at symbol {symbol}")
        if unchecked_from is not None:
            if not flags:
                rejected += 1
                unchecked_from = None
            elif symbol - unchecked_from > 64:
                fail(f"model check: false SOF at symbol {unchecked_from} kept past its header check")
            continue
        if not flags or reference[symbol] == 0:
            continue
        if bool(flags & FLAG_SOF) != (symbol in starts):
            fail(f"model check: SOF flag {flags & FLAG_SOF} at symbol {symbol}")
        if flags & (FLAG_KNOWN | FLAG_HELD):
            quadrant = (flags >> FLAG_REF_SHIFT) & 3
            known = np.exp(1j * (np.pi / 4 + quadrant * np.pi / 2))
            if abs(known - reference[symbol]) > 1e-9:
                fail(f"model check: quadrant {quadrant} at symbol {symbol}")
        if abs(reference[symbol]) < 0.9:
            continue
        value = complex(result["fs_i"], result["fs_q"])
        expected = reference[symbol] * rotation[symbol]
        compared += 1
        if abs(np.angle(value * np.conj(expected))) > 0.6:
            wrong += 1
    if compared < 100000 or wrong > compared // 200:
        fail(f"model check: {wrong} of {compared} framed symbols off by more than 0.6 rad")
    if not bridged[True] or not bridged[False]:
        fail(f"model check: bridged headers {bridged[True]} with pilots and {bridged[False]} without, "
             "the run needs both")
    if not held or not below_half[True]:
        fail(f"model check: held headers {held} of {bridged[True]} bridged with pilots, "
             f"{below_half[True]} of them below half the threshold, the run needs a held header "
             "below half the threshold")
    if not locks.get(0) or not locks.get(1):
        fail(f"model check: locks at a passed header check by verify count {locks}, the run needs "
             "verify counts 0 and 1")
    if rejected == 0:
        fail("model check: no failed header check in the run")
    return compared, wrong, bridged, below_half, held, locks, rejected


def write(folder, tl_i, tl_q, restart, configs, outputs):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
        for slot in range(len(tl_i)):
            modulation, short, pilots, code, threshold, verify_count, miss_limit = configs[slot]
            word = ((int(tl_i[slot]) & 0xFFF) | (int(tl_q[slot]) & 0xFFF) << 12 | int(restart[slot]) << 24
                    | modulation << 25 | short << 27 | pilots << 28 | code << 29
                    | threshold << 47 | verify_count << 63 | miss_limit << 67)
            handle.write(f"{word:018x}\n")
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        for result in outputs:
            apply = 24 + FLAG_WIDTH
            word = ((result["fs_i"] & 0xFFF) | (result["fs_q"] & 0xFFF) << 12 | result["fs_flags"] << 24
                    | result["cfg_apply"] << apply | result["sync_state"] << apply + 1
                    | result["frame_count"] << apply + 3)
            handle.write(f"{word:014x}\n")
    with open(os.path.join(folder, "length.hex"), "w") as handle:
        handle.write(f"{len(tl_i):x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--corrupt", type=int, help="flip one model output bit at this slot")
    arguments = parser.parse_args()
    threshold = fifth_threshold(arguments.seed)
    sof, thresholds, hold_sof, hold_thresholds = lock_thresholds(arguments.seed)
    tl_i, tl_q, restart, configs, reference, rotation, frame_starts, events = build(
        arguments.seed, threshold, thresholds, hold_thresholds)
    if len(tl_i) > MAX_SLOTS:
        fail(f"{len(tl_i)} slots, the testbench holds {MAX_SLOTS}")
    outputs, decided = run_model(tl_i, tl_q, restart, configs, arguments.corrupt)
    compared, wrong, bridged, below_half, held, locks, rejected = check_model(outputs, decided, configs,
                                                                              reference, rotation, frame_starts)
    check_parts(outputs, events)
    print(f"model check: {compared} framed symbols, {wrong} beyond 0.6 rad, "
          f"{rejected} false SOF headers dropped by their check or a restart")
    print(f"bridged headers, SOF not known: {bridged[True]} with pilots, {bridged[False]} without, "
          f"below half the threshold: {below_half[True]} with pilots, {below_half[False]} without, "
          f"held: {held} with pilots")
    print("locks at a passed header check: " + ", ".join(
        f"{count} at verify count {verify_count}" for verify_count, count in sorted(locks.items())))
    print(f"lock bound: SOF metrics {', '.join(map(str, sof))}, thresholds {', '.join(map(str, thresholds))}")
    print(f"hold: SOF metrics {', '.join(map(str, hold_sof))}, "
          f"thresholds {', '.join(map(str, hold_thresholds))}")
    write(arguments.folder, tl_i, tl_q, restart, configs, outputs)


if __name__ == "__main__":
    main()
