#!/usr/bin/env python3
"""Stimulus and expected slots for the carrier unit test, from the slot models."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from carrier import (ALIAS_LIMIT, ALIAS_PERIOD, ALIAS_TOLERANCE, ALIAS_VOTES, ARMING_TOLERANCE, FLAG_KNOWN,  # noqa: E402
                     FLAG_LOCKED, FLAG_PILOTS_ON, FLAG_SOF, INSIDE_LIMIT, PILOT_FREQUENCY_LIMIT,
                     PILOT_STEP_SHIFT, STEP_CORRECTION_SHIFT, TRANSFER_LIMIT, CarrierLoop,
                     FrequencyEstimator)
from stream import header_segments, make_stream  # noqa: E402

STEP_MAX = (1 << 25) - 1
STEP_MIN = -(1 << 25)
HEADER_STROBES = 4
ALIAS_SLOTS = 600
WINDOW_LOW = ALIAS_PERIOD - ALIAS_TOLERANCE
WINDOW_HIGH = ALIAS_PERIOD + ALIAS_TOLERANCE
WINDOW_EDGES = (WINDOW_LOW, WINDOW_HIGH, WINDOW_LOW - 1, WINDOW_HIGH + 1)
AGREEMENT_EDGES = (ALIAS_TOLERANCE, -ALIAS_TOLERANCE, ALIAS_TOLERANCE + 1, -ALIAS_TOLERANCE - 1)
EDGE_LOW = ALIAS_PERIOD - ARMING_TOLERANCE
EDGE_HIGH = ALIAS_PERIOD + ARMING_TOLERANCE
EDGE_DISTANCES = (EDGE_LOW, EDGE_HIGH, EDGE_LOW - 1, EDGE_HIGH + 1)
INTEGRAL_MAX = (1 << 31) - 1
INTEGRAL_MIN = -(1 << 31)

# A correction may leave the integrator at most 2^21 (4.9e-4 cycle a symbol) from the offset, so
# that the loop still meets small fine estimates.
DEVIATION = 1 << 21

# The word holds from a missed SOF until the first pilot field of its frame has updated it.
BRIDGED_SLOTS = 90 + 16 * 90 + 39


def away_from_edges(step, last):
    """Returns the step, or its negative where it would lie one alias period from the last step."""
    if EDGE_LOW <= abs(step - last) <= EDGE_HIGH:
        return -step
    return step


class PilotSteps:
    """Phase steps of the pilot phase estimator, as the carrier loop receives them.

    Strobes come at random slots and in bursts on every slot around each change of the lock
    or PILOTS_ON flag and after each missed SOF. The steps walk the pilot frequency term from
    one bound to the other and back, and one in 16 is a full-scale step. A step taken while the
    last field to end was a header's SOF is marked as a header step, and these come
    HEADER_STROBES times as often as the others, so that every frame meets the arming. In the
    first ALIAS_SLOTS slots after a header, one header step in four lies beyond ALIAS_LIMIT, up
    to twice the limit or at full scale and of either sign, and clears the term. Another one in
    four lies one alias period from the last step between pilot fields, at a distance inside
    the window or at one of its edges, which come in turn, or just outside them. The others lie
    inside the limit, one in eight of them just inside. These arm the term again only within
    ARMING_TOLERANCE of the last step between pilot fields, which most of them miss. One in
    sixteen of them lies one alias period from the last step instead, within ARMING_TOLERANCE
    of it or just outside, where such a step moves into the integrator or not, and never before a
    step between pilot fields since lock. Any other that would lie there takes the opposite sign,
    so that only these move. While unlocked or without pilots, such a header step is kept as a
    lock step, and the burst at the relock drops it with a strobe in the first locked slot.

    A header step beyond the limit one alias period from the last step adds 64 times itself,
    3.4e-4 cycle a symbol or more, and the term to the integrator. It is sent only where that
    leaves the integrator within DEVIATION of the offset, and inside the window it lies nearest
    the step that would bring the integrator there. Header steps beyond the limit up to twice it
    may fall inside the window as well. Once a fine estimate has come since lock, a header step
    inside the window also lies within ALIAS_TOLERANCE of four times it, or, in some of the
    slots, at that distance or one more, so that the estimate alone decides. The other steps of the
    ALIAS_SLOTS slots before a header then lie about one period from four times the estimate, so
    that the window allows such a step. After a full-scale step the step one period away is near
    full scale too, so it comes only in the last header of the run, which must come before any
    fine estimate since lock. Every step in the ALIAS_SLOTS slots before it is at full scale,
    and half of its header steps drive the integrator into its bound.

    No strobe comes in the first three slots of a missed frame, because the loop sees its SOF
    only three slots after the input and would still take them, which moves the word that the
    bridged header must hold. Half of the small fine estimates outside a bridged header meet a
    header step inside the window in their own slot where one is allowed, so that a correction
    and a transfer come together.
    """

    def __init__(self, size, spacing, seed, flag_changes, missed_starts, headers, target):
        self.size = size
        self.headers = headers
        self.spacing = spacing
        self.target = target
        self.generator = np.random.default_rng([seed, 1])
        self.bursts = {slot + offset for slot in flag_changes for offset in range(-2, 8)}
        self.bursts |= {start + offset for start in missed_starts for offset in range(3, 40)}
        self.quiet = {start + offset for start in missed_starts for offset in range(3)}
        self.held = {start + offset for start in missed_starts for offset in range(BRIDGED_SLOTS)}
        starts = [slot for slot in range(1, len(headers)) if headers[slot] and not headers[slot - 1]]
        self.last_header = starts[-1] if starts else len(headers)
        self.approaches = {start - offset for start in starts[:-1] for offset in range(1, ALIAS_SLOTS + 1)}
        self.direction = 1
        self.at_bound = 0
        self.since_header = 0
        self.edge = 0
        self.agreement_edge = 0
        self.edge_uses = dict.fromkeys(EDGE_DISTANCES, 0)

    def next(self, slot, carrier, estimate):
        header = int(self.headers[slot])
        self.since_header = self.since_header + 1 if header else 0
        if slot in self.quiet:
            return 0, 0, 0
        full_scale = carrier.last_step in (STEP_MAX, STEP_MIN)
        correction, strobe = estimate
        if strobe and abs(correction) < TRANSFER_LIMIT and not full_scale and slot not in self.held:
            step = self.window_step(carrier, correcting=True) if self.generator.random() < 1 / 2 else None
            if step is not None:
                return step, 1, 1
        rate = HEADER_STROBES / self.spacing if header else 1 / self.spacing
        if slot not in self.bursts and self.generator.random() >= rate:
            return 0, 0, 0
        if carrier.pilot_frequency == self.direction * PILOT_FREQUENCY_LIMIT:
            self.at_bound += 1
            if self.at_bound > 2:
                self.direction = -self.direction
                self.at_bound = 0
        if header:
            return self.header_step(self.since_header <= ALIAS_SLOTS, slot >= self.last_header, carrier), 1, 1
        if self.last_header - ALIAS_SLOTS <= slot < self.last_header or self.generator.random() < 1 / 16:
            return (STEP_MAX if self.direction > 0 else STEP_MIN), 1, 0
        if slot in self.approaches and carrier.estimated:
            side = int(self.generator.choice([-1, 1]))
            offset = int(self.generator.choice([-1, 1]) * self.generator.integers(1, ALIAS_TOLERANCE // 4))
            return 4 * carrier.correction - side * (ALIAS_PERIOD + offset), 1, 0
        return self.direction * int(self.generator.integers(self.size // 2, self.size + 1)), 1, 0

    def header_step(self, aliasing, final, carrier):
        draw = self.generator.random() if aliasing else 1.0
        full_scale = carrier.last_step in (STEP_MAX, STEP_MIN)
        step = self.window_step(carrier, anywhere=True) if draw < 1 / 2 and final and full_scale else None
        if step is not None:
            return step
        if draw < 1 / 16:
            return int(self.generator.choice([STEP_MAX, STEP_MIN]))
        if draw < 1 / 4:
            return int(self.generator.choice([-1, 1]) * self.generator.integers(ALIAS_LIMIT, 2 * ALIAS_LIMIT))
        step = None
        if 1 / 4 <= draw < 7 / 16 and carrier.estimated and not full_scale:
            step = self.agreement_step(carrier)
        if step is None and 1 / 4 <= draw < 1 / 2 and not full_scale:
            step = self.window_step(carrier)
        if step is not None:
            return step
        if self.generator.random() < 1 / 16:
            step = self.edge_step(carrier)
            if step is not None:
                return step
        if self.generator.random() < 1 / 8:
            return away_from_edges(self.direction * (ALIAS_LIMIT - 1), carrier.last_step)
        # near the last step half the time, which is where a header step arms the term
        if self.generator.random() < 1 / 2:
            near = carrier.last_step + int(self.generator.integers(-ARMING_TOLERANCE, ARMING_TOLERANCE + 1))
            if abs(near) < ALIAS_LIMIT:
                return near
        largest = min(self.size, ALIAS_LIMIT - 1)
        return away_from_edges(self.direction * int(self.generator.integers(largest // 2, largest + 1)),
                               carrier.last_step)

    def window_step(self, carrier, anywhere=False, correcting=False):
        """Returns a header step one alias period from the last step, or None.

        Half of the steps lie at the next edge in turn that allows them, the others inside the
        window nearest the step that would bring the integrator to the offset. Once a fine
        estimate has come since lock, every step lies within ALIAS_TOLERANCE of four times the
        last one, so that only the window decides. Unless anywhere is set, a step whose
        correction leaves the integrator more than DEVIATION from the offset is not sent. With
        correcting set, the edges outside the window are passed over.
        """
        last = carrier.last_step
        start = carrier.integral + carrier.pilot_frequency - self.target
        ideal = -start / (1 << STEP_CORRECTION_SHIFT)
        agreed_low, agreed_high = STEP_MIN, STEP_MAX
        if carrier.estimated:
            agreed_low = max(STEP_MIN, 4 * carrier.correction - ALIAS_TOLERANCE)
            agreed_high = min(STEP_MAX, 4 * carrier.correction + ALIAS_TOLERANCE)

        def allowed(step):
            return abs(step) >= ALIAS_LIMIT and agreed_low <= step <= agreed_high

        def deviation(step):
            if not WINDOW_LOW <= abs(step - last) <= WINDOW_HIGH:
                return 0
            return abs(start + (step << STEP_CORRECTION_SHIFT))

        if self.generator.random() < 1 / 2:
            for turn in range(len(WINDOW_EDGES)):
                distance = WINDOW_EDGES[(self.edge + turn) % len(WINDOW_EDGES)]
                if correcting and not WINDOW_LOW <= distance <= WINDOW_HIGH:
                    continue
                steps = [step for step in (last + distance, last - distance) if allowed(step)]
                steps = [step for step in steps if anywhere or deviation(step) <= DEVIATION]
                if steps:
                    self.edge += turn + 1
                    return min(self.generator.permutation(steps).tolist(), key=deviation)
            return None

        # nearest point of the window's two ranges to the ideal step, outside the alias limit
        candidates = []
        for low, high in ((last + WINDOW_LOW, last + WINDOW_HIGH), (last - WINDOW_HIGH, last - WINDOW_LOW)):
            low, high = max(low, agreed_low), min(high, agreed_high)
            for part_low, part_high in ((max(low, ALIAS_LIMIT), high), (low, min(high, -ALIAS_LIMIT))):
                if part_low <= part_high:
                    candidates.append(int(min(max(round(ideal), part_low), part_high)))
        candidates = [step for step in candidates if anywhere or deviation(step) <= DEVIATION]
        if not candidates:
            return None
        return min(candidates, key=deviation)

    def edge_step(self, carrier):
        """Returns a header step inside the limit one alias period from the last step, or None.

        Half of the steps lie at the distance of EDGE_DISTANCES used least so far that allows
        them, the edges of the window where the step moves into the integrator and one outside
        each, where it does not. The others lie inside the window nearest the step that would
        bring the integrator to the offset. A step that moves must leave the integrator within
        DEVIATION of the offset.
        """
        last = carrier.last_step
        start = carrier.integral + carrier.pilot_frequency - self.target
        ideal = -start / (1 << STEP_CORRECTION_SHIFT)

        def deviation(step):
            if not EDGE_LOW <= abs(step - last) <= EDGE_HIGH:
                return 0
            return abs(start + (step << STEP_CORRECTION_SHIFT))

        if self.generator.random() < 1 / 2:
            for distance in sorted(EDGE_DISTANCES, key=self.edge_uses.get):
                steps = [step for step in (last + distance, last - distance)
                         if abs(step) < ALIAS_LIMIT and deviation(step) <= DEVIATION]
                if steps:
                    self.edge_uses[distance] += 1
                    return int(self.generator.choice(steps))
            return None

        candidates = []
        for low, high in ((last + EDGE_LOW, last + EDGE_HIGH), (last - EDGE_HIGH, last - EDGE_LOW)):
            low, high = max(low, 1 - ALIAS_LIMIT), min(high, ALIAS_LIMIT - 1)
            if low <= high:
                candidates.append(int(min(max(round(ideal), low), high)))
        candidates = [step for step in candidates if deviation(step) <= DEVIATION]
        if not candidates:
            return None
        return min(candidates, key=deviation)

    def agreement_step(self, carrier):
        """Returns a header step inside the window at the next agreement edge in turn, or None.

        The step lies ALIAS_TOLERANCE or one more from four times the last fine estimate, on
        either side, so that it is taken or refused by the agreement alone. One that is taken
        must leave the integrator within DEVIATION of the offset.
        """
        last = carrier.last_step
        start = carrier.integral + carrier.pilot_frequency - self.target
        for turn in range(len(AGREEMENT_EDGES)):
            difference = AGREEMENT_EDGES[(self.agreement_edge + turn) % len(AGREEMENT_EDGES)]
            step = 4 * carrier.correction - difference
            if abs(step) < ALIAS_LIMIT or not WINDOW_LOW <= abs(step - last) <= WINDOW_HIGH:
                continue
            taken = abs(difference) <= ALIAS_TOLERANCE
            if taken and abs(start + (step << STEP_CORRECTION_SHIFT)) > DEVIATION:
                continue
            self.agreement_edge += turn + 1
            return step
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    parser.add_argument("--frames", type=int, default=8)
    parser.add_argument("--data-slots", type=int, default=90)
    parser.add_argument("--offset", type=float, default=1e-3, help="cycles per symbol")
    parser.add_argument("--snr", type=float, default=20.0, help="Es/N0 in dB")
    parser.add_argument("--kp-shift", type=int, default=2)
    parser.add_argument("--ki-shift", type=int, default=5)
    parser.add_argument("--fields", type=int, default=6)
    parser.add_argument("--lags", type=int, default=16)
    parser.add_argument("--unlocked", type=int, nargs="*", default=[0, 4],
                        help="frames without LOCKED")
    parser.add_argument("--missed", type=int, nargs="*", default=[],
                        help="frames whose SOF is missed and bridged")
    parser.add_argument("--held", type=int, nargs="*", default=[],
                        help="missed frames whose faint SOF is flagged HELD")
    parser.add_argument("--pilotless", type=int, nargs="*", default=[],
                        help="frames without pilot fields and with PILOTS_ON clear")
    parser.add_argument("--pilot-steps", type=int, default=0,
                        help="largest pilot phase step of the strobes, except the full-scale ones "
                             "(0 sends none)")
    parser.add_argument("--step-spacing", type=int, default=300,
                        help="mean slots between pilot step strobes outside the bursts")
    parser.add_argument("--radius", type=float, default=256.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tolerance", type=float, default=0.0,
                        help="largest mean error of the frequency word in the last frame, "
                             "as a fraction of the offset (0 skips the check)")
    args = parser.parse_args()
    if set(args.missed) & set(args.pilotless):
        parser.error("a missed frame must have pilots, since its word is held up to its first pilot field")
    if not set(args.held) <= set(args.missed):
        parser.error("a held frame must be a missed one")

    locked = [f for f in range(args.frames) if f not in args.unlocked]
    fs_i, fs_q, flags = make_stream(args.frames, args.data_slots, args.offset, args.snr,
                                    args.seed, locked, args.radius, args.missed, args.pilotless, args.held)
    slots = len(fs_i)
    starts = [int(slot) for slot in np.flatnonzero(flags >> FLAG_SOF & 1)] + [slots]

    carrier = CarrierLoop()
    estimator = FrequencyEstimator(lags=args.lags)
    cl = {'cl_i': 0, 'cl_q': 0, 'cl_flags': 0}
    fe = {'fe_correction': 0, 'fe_strobe': 0}
    words = []
    expected = []
    strobes = []
    flag_mask = 1 << FLAG_LOCKED | 1 << FLAG_PILOTS_ON
    flag_changes = [slot for slot in range(1, slots) if (flags[slot] ^ flags[slot - 1]) & flag_mask]
    missed_starts = [starts[frame] for frame in args.missed]
    steps = None
    if args.pilot_steps:
        steps = PilotSteps(args.pilot_steps, args.step_spacing, args.seed, flag_changes, missed_starts,
                           header_segments(flags), round(args.offset * 2 ** 32))
    pilot_steps = []
    pilot_counts = {'strobes': 0, 'upper': 0, 'lower': 0, 'unlocked': 0, 'clears': 0}
    rule_counts = {'bridged': 0, 'pilots off': 0, 'transfers': 0, 'kept': 0}
    arming_counts = {'arming': 0, 'far': 0, 'armed': 0, 'unarmed': 0, 'clearing': 0, 'below twice': 0,
                     'disarmed': 0}
    lock_counts = {'kept': 0, 'used': 0, 'dropped at an SOF': 0, 'dropped for a strobe': 0}
    fine_counts = {'arming': 0, 'votes': 0, 'moves': 0, 'held updates': 0, 'taken updates': 0}
    correction_counts = {'positive': 0, 'negative': 0, 'inconsistent': 0, 'with term': 0, 'with transfer': 0,
                         'saturating': 0, 'taken after': 0}
    edge_counts = dict.fromkeys(WINDOW_EDGES, 0)
    agreement_counts = {'refused positive': 0, 'refused negative': 0, 'agreeing': 0, 'unestimated': 0,
                        'after unlock': 0, 'after pilots off': 0}
    agreement_edge_counts = dict.fromkeys(AGREEMENT_EDGES, 0)
    edge_alias_counts = {'positive': 0, 'negative': 0, 'armed before': 0, 'unarmed before': 0, 'with term': 0,
                         'taken after': 0, 'unstepped': 0}
    edge_distance_counts = dict.fromkeys(EDGE_DISTANCES, 0)
    armed_by_correction = 0
    armed_by_edge_alias = 0
    cleared_by = None
    for slot in range(slots):
        pp_step, pp_step_strobe, pp_step_header = (0, 0, 0)
        if steps:
            estimate = (fe['fe_correction'], fe['fe_strobe'])
            pp_step, pp_step_strobe, pp_step_header = steps.next(slot, carrier, estimate)
        pilot_steps.append((pp_step, pp_step_strobe, pp_step_header))
        cl_flags = carrier.cl[2]
        locked = cl_flags >> FLAG_LOCKED & 1
        pilots_on = cl_flags >> FLAG_PILOTS_ON & 1
        active = locked and pilots_on
        bridged = not cl_flags >> FLAG_KNOWN & 1 if cl_flags >> FLAG_SOF & 1 else carrier.bridged
        armed = carrier.armed
        term = carrier.pilot_frequency
        estimated = carrier.estimated

        # the step in use: the lock step in the first locked slot without a strobe
        lock_step = active and not pp_step_strobe and carrier.lock_step_valid
        step, step_strobe, step_header = pp_step, pp_step_strobe, pp_step_header
        if lock_step:
            step, step_strobe, step_header = carrier.lock_step, 1, 1
        distance = abs(step - carrier.last_step)
        agreement = 4 * carrier.correction - step
        kept = pp_step_strobe and pp_step_header and abs(pp_step) < ALIAS_LIMIT
        sof = cl_flags >> FLAG_SOF & 1
        lock_counts['kept'] += not active and kept
        lock_counts['dropped at an SOF'] += not active and sof and carrier.lock_step_valid and not kept
        lock_counts['dropped for a strobe'] += active and pp_step_strobe and carrier.lock_step_valid
        lock_counts['used'] += lock_step

        # fine estimates against the last step, once a step has come since lock
        fine = fe['fe_strobe'] and active and carrier.stepped
        error = 4 * fe['fe_correction'] - carrier.last_step
        vote = 0
        if fine and not armed and WINDOW_LOW <= abs(error) <= WINDOW_HIGH:
            vote = 1 if error > 0 else -1
        fine_arming = fine and abs(error) <= ALIAS_TOLERANCE and abs(carrier.last_step) < INSIDE_LIMIT
        fine_counts['arming'] += fine_arming and not armed
        close = vote == carrier.vote_sign and abs(error - carrier.vote_error) <= ALIAS_TOLERANCE
        fine_counts['votes'] += vote != 0
        fine_counts['moves'] += vote != 0 and close and carrier.votes == ALIAS_VOTES - 1
        fine_counts['held updates'] += carrier.update and armed
        fine_counts['taken updates'] += carrier.update and not armed

        next_cl = carrier.step(fs_i=int(fs_i[slot]), fs_q=int(fs_q[slot]), fs_flags=int(flags[slot]),
                               cfg_kp_shift=args.kp_shift, cfg_ki_shift=args.ki_shift,
                               fe_correction=fe['fe_correction'], fe_strobe=fe['fe_strobe'],
                               pp_step=pp_step, pp_step_strobe=pp_step_strobe, pp_step_header=pp_step_header)
        aliased = step_header and abs(step) >= ALIAS_LIMIT and not bridged
        inside = step_header and abs(step) < ALIAS_LIMIT and not bridged
        edge_alias = inside and carrier.stepped and EDGE_LOW <= distance <= EDGE_HIGH
        near = step_header and distance <= ARMING_TOLERANCE
        taken = step_strobe and active and not aliased and not edge_alias and (armed or near) and not bridged
        pilot_counts['strobes'] += pp_step_strobe
        pilot_counts['unlocked'] += pp_step_strobe and not locked and pp_step != 0
        pilot_counts['clears'] += not locked and term != 0
        if taken:
            pilot_counts['upper'] += term + (step << PILOT_STEP_SHIFT) > PILOT_FREQUENCY_LIMIT
            pilot_counts['lower'] += term + (step << PILOT_STEP_SHIFT) < -PILOT_FREQUENCY_LIMIT

        # arming and the alias clear, neither of them in a bridged frame
        if step_strobe and active and not bridged and not aliased:
            arming_counts['arming'] += step_header and not armed and near
            arming_counts['far'] += step_header and not armed and not near and not edge_alias
            arming_counts['armed'] += not step_header and armed
            arming_counts['unarmed'] += not step_header and not armed and step != 0
        if step_strobe and active and aliased and term != 0:
            arming_counts['clearing'] += 1
            arming_counts['below twice'] += abs(step) < 2 * ALIAS_LIMIT
        arming_counts['disarmed'] += armed and not active

        # corrections by a header step one alias period from the last step
        window = WINDOW_LOW <= distance <= WINDOW_HIGH
        agrees = not estimated or abs(agreement) <= ALIAS_TOLERANCE
        consistent = window and agrees
        transfer = fe['fe_strobe'] and abs(fe['fe_correction']) < TRANSFER_LIMIT
        if step_strobe and active and aliased:
            correction_counts['inconsistent'] += not window
            if distance in edge_counts and agrees:
                edge_counts[distance] += 1
            if window and estimated:
                agreement_counts['refused positive'] += not agrees and step > 0
                agreement_counts['refused negative'] += not agrees and step < 0
                agreement_counts['agreeing'] += agrees
                if agreement in agreement_edge_counts:
                    agreement_edge_counts[agreement] += 1
            if consistent and not estimated:
                agreement_counts['unestimated'] += 1
                if cleared_by and abs(agreement) > ALIAS_TOLERANCE:
                    agreement_counts[cleared_by] += 1
        if step_strobe and active and aliased and consistent:
            correction = term + (step << STEP_CORRECTION_SHIFT)
            bound = INTEGRAL_MAX if correction > 0 else INTEGRAL_MIN
            correction_counts['positive'] += step > 0
            correction_counts['negative'] += step < 0
            correction_counts['with term'] += term != 0
            correction_counts['with transfer'] += transfer
            correction_counts['saturating'] += correction != 0 and carrier.integral == bound
        correction_counts['taken after'] += taken and not step_header and armed_by_correction
        if step_strobe and active and step_header and not bridged:
            armed_by_correction = aliased and consistent
        armed_by_correction = armed_by_correction and active

        # header steps inside the limit one alias period from the last step, which move only once a
        # step has come since lock
        if step_strobe and active and inside and carrier.stepped and distance in edge_distance_counts:
            edge_distance_counts[distance] += 1
        edge_alias_counts['unstepped'] += (step_strobe and active and inside and not carrier.stepped
                                           and EDGE_LOW <= distance <= EDGE_HIGH)
        if step_strobe and active and edge_alias:
            edge_alias_counts['positive'] += step > 0
            edge_alias_counts['negative'] += step < 0
            edge_alias_counts['armed before'] += armed
            edge_alias_counts['unarmed before'] += not armed
            edge_alias_counts['with term'] += term != 0

        # Steps taken only because a move armed the term, until a header step or fine estimate that
        # arms it on its own
        edge_alias_counts['taken after'] += taken and not near and armed_by_edge_alias
        if step_strobe and active and step_header and not bridged:
            armed_by_edge_alias = edge_alias or (armed_by_edge_alias and taken and not near)
        armed_by_edge_alias = armed_by_edge_alias and active and not fine_arming

        # what cleared the last estimate, while none has come since
        if estimated and not active:
            cleared_by = 'after pilots off' if locked else 'after unlock'
        if carrier.estimated:
            cleared_by = None

        # The term before the slot stands for the one that a transfer moves, since a strobe in
        # the same slot only changes its size. A header step beyond the limit or one that moves
        # into the integrator clears it first.
        rule_counts['bridged'] += step_strobe and active and bridged and armed and step != 0
        rule_counts['pilots off'] += locked and not pilots_on and term != 0
        if fe['fe_strobe'] and active and term != 0 and not (step_strobe and (aliased or edge_alias)):
            small = abs(fe['fe_correction']) < TRANSFER_LIMIT
            rule_counts['transfers'] += small
            rule_counts['kept'] += not small

        next_fe = estimator.step(cl_i=cl['cl_i'], cl_q=cl['cl_q'], cl_flags=cl['cl_flags'],
                                 cfg_fields=args.fields)
        cl = next_cl
        fe = next_fe
        words.append(cl['frequency_word'])
        if fe['fe_strobe']:
            strobes.append((slot, fe['fe_correction'], cl['frequency_word']))
        value = (cl['cl_i'] & 0x3FFF) << 66 | (cl['cl_q'] & 0x3FFF) << 52 | cl['cl_flags'] << 41
        value |= (cl['frequency_word'] & 0xFFFFFF) << 17 | (fe['fe_correction'] & 0xFFFF) << 1
        value |= fe['fe_strobe']
        expected.append(value)

    folder = pathlib.Path(args.output)
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "stimulus.hex", "w") as stream:
        for i, q, f, (step, strobe, header) in zip(fs_i, fs_q, flags, pilot_steps):
            value = header << 79 | strobe << 61 | (step & 0x3FFFFFF) << 35
            value |= (int(i) & 0xFFF) << 23 | (int(q) & 0xFFF) << 11 | int(f)
            stream.write(f"{value:020x}\n")
    with open(folder / "expected.hex", "w") as stream:
        for value in expected:
            stream.write(f"{value:020x}\n")
    with open(folder / "settings.hex", "w") as stream:
        for value in (slots, args.kp_shift, args.ki_shift, args.fields):
            stream.write(f"{value:08x}\n")

    # pull-in table
    target = args.offset * 2 ** 24
    print(f"offset {args.offset:g} cycle/symbol = word {target:.0f}, Es/N0 {args.snr:g} dB, "
          f"gains {args.kp_shift}/{args.ki_shift}, {args.fields} fields, unlocked frames {args.unlocked}")
    print("frame  mean word  error/offset")
    for frame in range(args.frames):
        mean = float(np.mean(words[starts[frame]:starts[frame + 1]]))
        print(f"{frame:5d}  {mean:9.0f}  {(mean - target) / target:12.3f}")
    for slot, correction, word in strobes:
        print(f"slot {slot:6d}: correction {correction:6d}, word {word:6d}")
    print(f"{slots} slots, {len(strobes)} corrections")

    if steps:
        print(f"pilot steps: {pilot_counts['strobes']} strobes, {pilot_counts['upper']} clamped at "
              f"+{PILOT_FREQUENCY_LIMIT} and {pilot_counts['lower']} at -{PILOT_FREQUENCY_LIMIT}, "
              f"{pilot_counts['unlocked']} while unlocked, {pilot_counts['clears']} slots clearing the term")
        print(f"pilot term rules: {rule_counts['bridged']} strobes ignored in a bridged frame, "
              f"{rule_counts['pilots off']} slots clearing the term with pilots off, "
              f"{rule_counts['transfers']} transfers of a nonzero term, {rule_counts['kept']} fine estimates "
              f"at or above {TRANSFER_LIMIT} that keep a nonzero term")
        if min(pilot_counts.values()) == 0:
            print("FAIL: the pilot steps miss a bound, a strobe while unlocked or a clear")
            sys.exit(1)
        if min(rule_counts.values()) == 0:
            print("FAIL: the pilot steps miss a bridged strobe, a clear with pilots off, a transfer "
                  "or a fine estimate that keeps the term")
            sys.exit(1)
        print(f"pilot term arming: {arming_counts['arming']} header steps arming the term, "
              f"{arming_counts['far']} inside the limit but beyond {ARMING_TOLERANCE} from the last step "
              f"that do not, {arming_counts['armed']} other steps taken while armed, "
              f"{arming_counts['unarmed']} ignored while unarmed, {arming_counts['clearing']} header steps "
              f"at or beyond {ALIAS_LIMIT} clearing a nonzero term, {arming_counts['below twice']} of them "
              f"below {2 * ALIAS_LIMIT}, "
              f"{arming_counts['disarmed']} slots disarming on an unlock or with pilots off")
        if min(arming_counts.values()) == 0:
            print("FAIL: the pilot steps miss a header step arming the term or too far to, a step taken or "
                  "ignored by the arming, an alias clear or a disarm")
            sys.exit(1)
        print(f"pilot term lock steps: {lock_counts['kept']} header steps kept while unlocked or without "
              f"pilots, {lock_counts['used']} used at lock, {lock_counts['dropped at an SOF']} dropped at an "
              f"SOF and {lock_counts['dropped for a strobe']} for a strobe in the first locked slot")
        print(f"pilot term fine estimates: {fine_counts['arming']} arming the term, {fine_counts['votes']} "
              f"votes, {fine_counts['moves']} moves; detector updates: {fine_counts['held updates']} held "
              f"while armed, {fine_counts['taken updates']} taken")
        updates = (fine_counts['held updates'], fine_counts['taken updates'])
        if min(lock_counts['dropped for a strobe'], *updates) == 0:
            print("FAIL: the pilot steps miss a lock step dropped for a strobe, or a detector update held by "
                  "the arming or taken")
            sys.exit(1)
        print(f"pilot term corrections: {correction_counts['positive']} by positive and "
              f"{correction_counts['negative']} by negative header steps, {correction_counts['with term']} "
              f"with a nonzero term, {correction_counts['with transfer']} with a transfer in the same slot, "
              f"{correction_counts['saturating']} saturating the integrator, "
              f"{correction_counts['taken after']} steps taken after one, "
              f"{correction_counts['inconsistent']} header steps beyond the limit outside the window")
        print("pilot term window edges: " + ", ".join(f"{count} at a distance of {distance}"
                                                      for distance, count in edge_counts.items()))
        if min(correction_counts.values()) == 0 or min(edge_counts.values()) == 0:
            print("FAIL: the pilot steps miss a correction of either sign, with a term, with a transfer, "
                  "saturating or followed by a step, a header step outside the window or an edge of it")
            sys.exit(1)
        print(f"pilot term agreement: {agreement_counts['refused positive']} positive and "
              f"{agreement_counts['refused negative']} negative header steps inside the window refused by "
              f"the last fine estimate, {agreement_counts['agreeing']} taken with an agreeing one, "
              f"{agreement_counts['unestimated']} taken before any since lock, "
              f"{agreement_counts['after unlock']} of them after an unlock and "
              f"{agreement_counts['after pilots off']} after pilots off cleared a disagreeing one")
        print("pilot term agreement edges: " + ", ".join(
            f"{count} at {difference:+d}" for difference, count in agreement_edge_counts.items()))
        # An unlock and pilots off clear the estimate in the same branch, so either one will do.
        cleared = agreement_counts.pop('after unlock') + agreement_counts.pop('after pilots off')
        if min(agreement_counts.values()) == 0 or cleared == 0 or min(agreement_edge_counts.values()) == 0:
            print("FAIL: the pilot steps miss a header step refused by the fine estimate of either sign, one "
                  "taken with an agreeing estimate, before any since lock or after an unlock or pilots off "
                  "cleared one, or an agreement edge")
            sys.exit(1)
        print(f"pilot term edge aliases: {edge_alias_counts['positive']} positive and "
              f"{edge_alias_counts['negative']} negative header steps inside the limit moving into the "
              f"integrator, {edge_alias_counts['armed before']} of them armed before and "
              f"{edge_alias_counts['unarmed before']} unarmed, {edge_alias_counts['with term']} with a "
              f"nonzero term, {edge_alias_counts['taken after']} steps taken after one, "
              f"{edge_alias_counts['unstepped']} one period from the last step before a step since lock "
              f"that do not move")
        print("pilot term edge alias distances: " + ", ".join(
            f"{count} at {distance}" for distance, count in edge_distance_counts.items()))
        if min(edge_alias_counts.values()) == 0 or min(edge_distance_counts.values()) == 0:
            print("FAIL: the pilot steps miss a header step inside the limit moving into the integrator of "
                  "either sign, armed before or not, with a term or followed by a step, one before a step "
                  "since lock, or an edge distance")
            sys.exit(1)

    # The loop takes no step from a bridged header and ignores the pilot steps of the missed
    # frame: the word set after the last pilot field of the frame before holds until the first
    # pilot field of the missed frame has updated it. A field whose last symbol is at fs in
    # slot t changes the word that slot t + 4 returns.
    for frame in args.missed:
        start = starts[frame]
        held = words[start:start + BRIDGED_SLOTS]
        if len(set(held)) != 1:
            print(f"FAIL: the frequency word moves across the bridged header of frame {frame}")
            sys.exit(1)
        print(f"frame {frame}: bridged header, word held at {held[0]} for {len(held)} slots")

    if args.tolerance > 0:
        final = float(np.mean(words[starts[-2]:]))
        if abs(final - target) > args.tolerance * abs(target):
            print(f"FAIL: frequency word {final:.0f} not within {args.tolerance:g} of {target:.0f}")
            sys.exit(1)


if __name__ == "__main__":
    main()
