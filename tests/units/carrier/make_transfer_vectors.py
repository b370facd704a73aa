#!/usr/bin/env python3
"""Directed vectors for the pilot frequency term and for the integrator's updates while it is armed."""

import argparse
import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from carrier import (ALIAS_LIMIT, ALIAS_PERIOD, ALIAS_TOLERANCE, ARMING_TOLERANCE, FLAG_FIELD_LAST, FLAG_KNOWN,  # noqa: E402
                     FLAG_LOCKED, FLAG_PILOT, FLAG_PILOTS_ON, FLAG_SOF, FLAG_VALID, INSIDE_LIMIT,
                     PILOT_FIELD, PILOT_FREQUENCY_LIMIT, PILOT_STEP_SHIFT, STEP_CORRECTION_SHIFT,
                     TRANSFER_LIMIT, CarrierLoop)

ESTIMATES = [-TRANSFER_LIMIT - 1, -TRANSFER_LIMIT, -TRANSFER_LIMIT + 1, -1, 0,
             TRANSFER_LIMIT - 1, TRANSFER_LIMIT, TRANSFER_LIMIT + 1]

PILOTS = 1 << FLAG_VALID | 1 << FLAG_LOCKED | 1 << FLAG_PILOTS_ON
NO_PILOTS = 1 << FLAG_VALID | 1 << FLAG_LOCKED
UNLOCKED = 1 << FLAG_VALID | 1 << FLAG_PILOTS_ON
MISSED_SOF = PILOTS | 1 << FLAG_SOF
KNOWN_SOF = PILOTS | 1 << FLAG_SOF | 1 << FLAG_KNOWN

FLAG_NAMES = {PILOTS: "pilots", NO_PILOTS: "no pilots", UNLOCKED: "unlocked", MISSED_SOF: "missed SOF",
              KNOWN_SOF: "known SOF"}

# Arming and alias clear: (flags, step, header, term after the step). NO_PILOTS and UNLOCKED are
# held from eight slots ahead of the strobe to two after it, and MISSED_SOF and KNOWN_SOF are a
# single SOF slot three slots ahead of it, whose frame runs on with PILOTS. The loop starts
# unarmed. A header step arms the term only within 5,683 of the last other step, and the steps
# 5,683 and 5,684 from it come on both sides. The steps at the limit, one inside it and at twice
# it less one tell a limit off by one or doubled from the rule. Each header step beyond the limit
# lies outside the window of one alias period around the last other step, so that it only clears
# the term, except in a bridged frame, where it is ignored. With pilots off and unlocked only other
# steps come, since a header step there would be kept for the relock.
ARMING = (
    (PILOTS, 5000, 0, 0),
    (PILOTS, 1000, 1, 16000),
    (PILOTS, 2000, 0, 48000),
    (PILOTS, ALIAS_LIMIT - 1, 1, 411712),
    (PILOTS, 2 * ALIAS_LIMIT, 0, PILOT_FREQUENCY_LIMIT),
    (PILOTS, ALIAS_LIMIT, 1, 0),
    (PILOTS, -18000, 0, 0),
    (PILOTS, -(ALIAS_LIMIT - 1), 1, -363712),
    (PILOTS, -ALIAS_LIMIT, 1, 0),
    (PILOTS, -12000, 0, 0),
    (PILOTS, -8000, 1, -128000),
    (PILOTS, 2 * ALIAS_LIMIT - 1, 1, 0),
    (PILOTS, 12000, 0, 0),
    (PILOTS, 8000, 1, 128000),
    (PILOTS, -(2 * ALIAS_LIMIT - 1), 1, 0),
    (PILOTS, 4000, 0, 0),
    (PILOTS, 4000 + ARMING_TOLERANCE + 1, 1, 0),
    (PILOTS, 4000 + ARMING_TOLERANCE, 1, 154928),
    (PILOTS, -30000, 1, 0),
    (PILOTS, -4000, 0, 0),
    (PILOTS, -4000 - ARMING_TOLERANCE - 1, 1, 0),
    (PILOTS, -4000 - ARMING_TOLERANCE, 1, -154928),
    (NO_PILOTS, 2500, 0, 0),
    (PILOTS, 2500, 0, 0),
    (PILOTS, -3000, 1, -48000),
    (UNLOCKED, -3000, 0, 0),
    (PILOTS, 3000, 0, 0),
    (PILOTS, 1000, 1, 16000),
    (MISSED_SOF, 2000, 0, 16000),
    (PILOTS, 2000, 1, 16000),
    (KNOWN_SOF, 2000, 0, 48000),
    (MISSED_SOF, -(ALIAS_LIMIT + 1), 1, 48000),
    (KNOWN_SOF, 2000, 0, 80000),
    (PILOTS, -(ALIAS_LIMIT + 1), 1, 0),
    (PILOTS, 2000, 0, 0),
    (PILOTS, 2000, 1, 32000),
)

STEP_MAX = (1 << 25) - 1
STEP_MIN = -(1 << 25)
INTEGRAL_MAX = (1 << 31) - 1
INTEGRAL_MIN = -(1 << 31)

# Corrections: (flags of the last step, last step, header step in between or None, header step,
# fine estimate in the header step's slot or None, corrected, armed after). Each case arms the
# term with a header step of 1000 first, near the step before it, so the term is nonzero at the
# header step unless the last step clears it. NO_PILOTS, UNLOCKED and MISSED_SOF apply to the last
# step as in ARMING, and a known SOF follows the missed one before the header step. The edges of
# the window, 34,100 and 56,832, come with the step just outside each, for differences of either
# sign and header steps of either sign. A header step inside the limit at the window's edge of
# 34,100 lies beyond 5,683 from one period, so it only adds to the armed term. A header step in
# between must not count as the last step, and it lies 35,000 from the last step, so that it only
# adds to the term as well rather than move into the integrator. Fine estimates of 100
# and -2,800 come in the slot of a correction, and 100 in that of a header step outside the
# window, whose term is then lost. Its last step lies beyond 11,366, so that the estimate does not
# arm the term again. The last full-scale cases drive the integrator into each bound twice, the
# second time beyond the range of a 33-bit sum, and back.
CORRECTIONS = (
    (PILOTS, 10000, None, 44100, None, 1, 1),
    (PILOTS, 10000, None, 44099, None, 0, 0),
    (PILOTS, -10000, None, -44100, None, 1, 1),
    (PILOTS, -10000, None, -44099, None, 0, 0),
    (PILOTS, 60000, None, 25900, None, 1, 1),
    (PILOTS, 60000, None, 25901, None, 0, 0),
    (PILOTS, -60000, None, -25900, None, 1, 1),
    (PILOTS, -60000, None, -25901, None, 0, 0),
    (PILOTS, 10000, None, 66832, None, 1, 1),
    (PILOTS, 10000, None, 66833, None, 0, 0),
    (PILOTS, -10000, None, -66832, None, 1, 1),
    (PILOTS, -10000, None, -66833, None, 0, 0),
    (PILOTS, 20000, None, -36832, None, 1, 1),
    (PILOTS, 20000, None, -36833, None, 0, 0),
    (PILOTS, -20000, None, 36832, None, 1, 1),
    (PILOTS, -20000, None, 36833, None, 0, 0),
    (PILOTS, -20000, None, 14100, None, 0, 1),
    (PILOTS, 5000, None, -40466, None, 1, 1),
    (UNLOCKED, 30000, None, 75466, None, 1, 1),
    (NO_PILOTS, -30000, None, -75466, None, 1, 1),
    (MISSED_SOF, 30000, None, 75466, None, 1, 1),
    (PILOTS, -20000, 15000, 25466, None, 1, 1),
    (PILOTS, 10000, None, 55466, 100, 1, 1),
    (PILOTS, -10000, None, -55466, -TRANSFER_LIMIT, 1, 1),
    (PILOTS, 15000, None, 35000, 100, 0, 0),
    (PILOTS, STEP_MAX - 40000, None, STEP_MAX, None, 1, 1),
    (PILOTS, STEP_MAX - 40000, None, STEP_MAX, None, 1, 1),
    (PILOTS, STEP_MIN + 40000, None, STEP_MIN, None, 1, 1),
    (PILOTS, STEP_MIN + 40000, None, STEP_MIN, None, 1, 1),
    (PILOTS, STEP_MIN + 40000, None, STEP_MIN, None, 1, 1),
    (PILOTS, STEP_MAX - 40000, None, STEP_MAX, None, 1, 1),
)
WINDOW_EDGES = (34100, 56832, 34099, 56833)

# Agreement with the last fine estimate: (fine estimate, flags held after it or None, last step,
# header step, corrected). Each case arms the term, sends its estimate, and after NO_PILOTS or
# UNLOCKED arms the term again. Every header step lies inside the window. Four times the estimate
# less the header step is 11,366 or 11,367 either way, for header steps of either sign, and the
# header step of 40,000 agrees exactly. After a clear the same estimate would refuse the header
# step, which is then taken.
AGREEMENT = (
    (10000, None, -16832, 28634, 1),
    (10000, None, -16832, 28633, 0),
    (10000, None, 5900, 51366, 1),
    (10000, None, 5900, 51367, 0),
    (-10000, None, 16832, -28634, 1),
    (-10000, None, 16832, -28633, 0),
    (-10000, None, -5900, -51366, 1),
    (-10000, None, -5900, -51367, 0),
    (10000, None, -5466, 40000, 1),
    (-10000, NO_PILOTS, 10000, 55466, 1),
    (-10000, UNLOCKED, 10000, 55466, 1),
    (10000, NO_PILOTS, -10000, -55466, 1),
    (10000, UNLOCKED, -10000, -55466, 1),
)
AGREEMENT_EDGES = (ALIAS_TOLERANCE, -ALIAS_TOLERANCE, ALIAS_TOLERANCE + 1, -ALIAS_TOLERANCE - 1)
FOLLOW_STEP = 500

# Header steps inside the limit one alias period from the last step: (flags, armed before, last
# step, header step, other step after it or None, flags of a clear before the header step or
# None, moved, armed after). Each case clears the term. Where armed before, a step and a header
# step of 1000 arm it ahead of the last step, which it then takes. Once a step between pilot
# fields has come since lock, a header step 39,783 to 51,149 from the last step moves into the
# integrator with the term and arms it, whether armed before or not. At 39,782 and 51,150 it is
# taken as a quarter step if armed and ignored if not. Both edges and the distances just outside
# come for header steps of either sign. MISSED_SOF puts the header step in a bridged frame, where
# it is ignored, and a known SOF follows before the next step. NO_PILOTS and UNLOCKED are held
# from eight slots ahead of the last step to the relock, so the header step is kept as a lock step
# and taken in the first locked slot. No step has come since lock there, so it never moves. It
# arms the term only within 5,683 of the last step, which the other step after it can become.
# With a clear, its flags are held for eight slots after the last step, and the header step comes
# once the loop is locked with pilots again, before any step since. It then moves nothing, whether
# the last step came unlocked, with pilots off or with pilots before the clear, and only an armed
# term takes it, as a quarter step. Armed before there means that a header step equal to the last
# step has armed the term after the relock. The same header step after the same last step with
# pilots moves. The refused cases of AGREEMENT lie in the same range beyond the limit, where a
# header step must meet the window and the estimate instead.
EDGE_ALIASES = (
    (PILOTS, 0, 30000, -9783, None, None, 1, 1),
    (PILOTS, 1, -30000, 9783, None, None, 1, 1),
    (PILOTS, 1, 30000, -21149, None, None, 1, 1),
    (PILOTS, 0, -30000, 21149, None, None, 1, 1),
    (PILOTS, 1, 30000, -9782, None, None, 0, 1),
    (PILOTS, 0, -30000, 9782, None, None, 0, 0),
    (PILOTS, 0, 30000, -21150, None, None, 0, 0),
    (PILOTS, 1, -30000, 21150, None, None, 0, 1),
    (PILOTS, 1, 25000, -20466, None, None, 1, 1),
    (MISSED_SOF, 1, 30000, -15466, None, None, 0, 1),
    (NO_PILOTS, 0, 25000, -20466, -18000, None, 0, 1),
    (UNLOCKED, 0, -25000, 20466, None, None, 0, 0),
    (UNLOCKED, 0, 30000, -15466, None, UNLOCKED, 0, 0),
    (NO_PILOTS, 0, -30000, 15466, None, NO_PILOTS, 0, 0),
    (UNLOCKED, 1, -19000, 22000, None, UNLOCKED, 0, 1),
    (NO_PILOTS, 1, 19000, -22000, None, NO_PILOTS, 0, 1),
    (PILOTS, 0, 30000, -15466, None, None, 1, 1),
    (PILOTS, 0, -30000, 15466, None, None, 1, 1),
    (PILOTS, 0, 30000, -15466, None, UNLOCKED, 0, 0),
    (PILOTS, 0, -30000, 15466, None, NO_PILOTS, 0, 0),
)
EDGE_DISTANCES = (ALIAS_PERIOD - ARMING_TOLERANCE, ALIAS_PERIOD + ARMING_TOLERANCE,
                  ALIAS_PERIOD - ARMING_TOLERANCE - 1, ALIAS_PERIOD + ARMING_TOLERANCE + 1)

# Integrator updates from a pilot field whose symbols turn by FIELD_TURN cycle each: (armed, moved).
# The term is armed by a header step ahead of the field or not, and the integrator takes the
# detector's update only while it is not. The first field also takes the fine correction left
# pending by the estimates before.
GATING = ((0, 1), (1, 0), (0, 1))
FIELD_TURN = 1 / 32

SOF = 1 << FLAG_SOF
KNOWN = 1 << FLAG_KNOWN

# Lock steps: (flags, last step, header step, SOF flags or 0, strobe in the first locked slot or
# None, term after the follow step). The flags are held from eight slots ahead of the two steps to
# the relock, and an SOF seen in between drops a kept step. A header step inside the limit, one
# inside it among them, is kept and taken as a header step in the first locked slot, where it arms
# the term only within 5,683 of the last step. One at the limit is not kept, although it lies one
# alias period from the last step and would correct the integrator. A strobe in the first locked
# slot comes in place of the kept step, which is dropped.
LOCK_STEPS = (
    (UNLOCKED, 8000, 3000, 0, None, 56000),
    (NO_PILOTS, -8000, -3000, 0, None, -40000),
    (UNLOCKED, 18000, ALIAS_LIMIT - 1, 0, None, 371712),
    (NO_PILOTS, -18000, -(ALIAS_LIMIT - 1), 0, None, -355712),
    (UNLOCKED, -ALIAS_LIMIT, ALIAS_LIMIT, 0, None, 0),
    (NO_PILOTS, ALIAS_LIMIT, -ALIAS_LIMIT, 0, None, 0),
    (UNLOCKED, 20000, 3000, 0, None, 0),
    (UNLOCKED, 8000, 3000, SOF, None, 0),
    (NO_PILOTS, -8000, -3000, SOF | KNOWN, None, 0),
    (UNLOCKED, 8000, 3000, 0, 700, 0),
    (NO_PILOTS, -8000, -3000, 0, -700, 0),
)

# Fine estimates against the last step between pilot fields: (last step, estimate, step since lock,
# armed). Each case clears the term with pilots off, sends the last step, the estimate and a step
# that the term takes only once armed. Four times the estimate lies 11,366 or 11,367 from the last
# step on either side, and the last step lies at INSIDE_LIMIT or one inside on either side with an
# agreeing estimate. Without a step since lock, the last step comes ahead of the clear, and a header
# step 13,000 from it, which does not arm, after it.
FINE_ARMING = (
    (8000, 2000, 1, 1),
    (8002, 4842, 1, 1),
    (8001, 4842, 1, 0),
    (7366, -1000, 1, 1),
    (7367, -1000, 1, 0),
    (INSIDE_LIMIT - 1, 4262, 1, 1),
    (INSIDE_LIMIT, 4262, 1, 0),
    (-(INSIDE_LIMIT - 1), -4262, 1, 1),
    (-INSIDE_LIMIT, -4262, 1, 0),
    (20000, 5000, 1, 0),
    (4000, 1000, 0, 0),
)

# Alias votes: (last step, events, residuals moved, armed after). An event is a fine estimate, a
# step (value, header) or a clear of PILOTS_ON or LOCKED. Each case clears the term first, sends
# the last step and its events three slots apart, and a step that the term takes only once armed.
# Four times an estimate lies one alias period from the last step, at 45,464 or at the window's
# edges of 34,100 and 56,832 and one beyond, on either side. Three votes in a row move the residual
# into the integrator, two do not, nor do votes broken by another direction, by an estimate
# outside the window or by a clear, and none are counted while a header step has armed the term.
# After a move, a header step beyond the limit outside the window disarms the term, and three
# more votes move it again. Each vote must lie within 11,366 of the one before, so other steps
# move the last step between the votes to give them 56,832, 45,466 and 34,100 and the reverse,
# and 45,465 or 45,467 in place of the middle one breaks the row.
VOTE_UP = 11616
VOTE_DOWN = -11116
VOTES = (
    (1000, (VOTE_UP,) * 3, (1000 + ALIAS_PERIOD,), 1),
    (-1000, (-VOTE_UP,) * 3, (-1000 - ALIAS_PERIOD,), 1),
    (1900, (9000,) * 3, (1900 + ALIAS_PERIOD,), 1),
    (1901, (9000,) * 3, (), 0),
    (1168, (14500,) * 3, (1168 + ALIAS_PERIOD,), 1),
    (1167, (14500,) * 3, (), 0),
    (-1900, (-9000,) * 3, (-1900 - ALIAS_PERIOD,), 1),
    (-1901, (-9000,) * 3, (), 0),
    (-1168, (-14500,) * 3, (-1168 - ALIAS_PERIOD,), 1),
    (-1167, (-14500,) * 3, (), 0),
    (1000, (VOTE_UP, VOTE_UP, VOTE_DOWN), (), 0),
    (1000, (VOTE_UP, 5000, VOTE_UP, VOTE_UP), (), 0),
    (1000, (VOTE_UP, VOTE_UP), (), 0),
    (1000, ((1500, 1), VOTE_UP, VOTE_UP, VOTE_UP), (), 1),
    (1000, (VOTE_UP, VOTE_UP, NO_PILOTS, (1000, 0), VOTE_UP), (), 0),
    (1000, (VOTE_UP, VOTE_UP, UNLOCKED, (1000, 0), VOTE_UP), (), 0),
    (1000, (VOTE_UP,) * 3 + ((30000, 1),) + (VOTE_UP,) * 3, (1000 + ALIAS_PERIOD,) * 2, 1),
    (1168, (14500, (998, 0), 11616, (1900, 0), 9000), (1900 + ALIAS_PERIOD,), 1),
    (1168, (14500, (999, 0), 11616, 11616), (), 0),
    (1900, (9000, (998, 0), 11616, (1168, 0), 14500), (1168 + ALIAS_PERIOD,), 1),
    (1900, (9000, (997, 0), 11616, 11616), (), 0),
    (-1168, (-14500, (-998, 0), -11616, (-1900, 0), -9000), (-1900 - ALIAS_PERIOD,), 1),
    (-1168, (-14500, (-999, 0), -11616, -11616), (), 0),
)

KP_SHIFT = 2
KI_SHIFT = 5
FIELDS = 2


def schedule():
    """Returns per slot (flags, pp_step, pp_step_strobe, pp_step_header, fe_correction, fe_strobe,
    fs_i, fs_q), and per part the slots that its checks read: after the arming strobes, at the
    fine estimates, at the header and following steps of the corrections (those of AGREEMENT
    last) and of EDGE_ALIASES, and at the start and end of each case of the later parts.

    The arming part sends the strobes of ARMING three slots apart. Then each transfer case sets up
    a term of 20 times its step size with three strobes, the first a header step that arms the
    term, sends its fine estimate, then clears PILOTS_ON for a while. The clear drops the term from
    the word, so the word after it shows whether the term had moved into the integrator. Each
    correction case sends its steps three slots apart, then a step of FOLLOW_STEP that the term
    takes only if the header step left it armed, and clears PILOTS_ON for a while. The cases of
    EDGE_ALIASES, lock steps, fine estimates and votes end on such a step as well. The symbols are 181 + 181j except in
    the pilot fields of GATING.
    """
    slots = []
    marks = {'arming': [], 'estimates': [], 'corrections': [], 'edge aliases': [], 'gating': [],
             'lock steps': [], 'fine arming': [], 'votes': []}
    correction = 0

    def add(count, flags=PILOTS, step=0, step_strobe=0, step_header=0, estimate=None, symbol=(181, 181)):
        nonlocal correction
        for _ in range(count):
            if estimate is not None:
                correction = estimate
            strobe = int(estimate is not None)
            slots.append((flags, step, step_strobe, step_header, correction, strobe) + symbol)

    add(8)
    for flags, step, header, _ in ARMING:
        held = flags in (NO_PILOTS, UNLOCKED)
        if held:
            add(8, flags=flags)
        elif flags != PILOTS:
            add(1, flags=flags)
            add(3)
        add(1, flags=flags if held else PILOTS, step=step, step_strobe=1, step_header=header)
        add(2, flags=flags if held else PILOTS)
        marks['arming'].append(len(slots))
        if held:
            add(3)
    add(8, flags=NO_PILOTS)
    add(8)

    for index, estimate in enumerate(ESTIMATES):
        size = (index + 1) * 1000 * (1 if index % 2 == 0 else -1)
        for step, header in ((size, 0), (size, 1), (size // 2, 0), (-(size // 4), 0)):
            add(1, step=step, step_strobe=1, step_header=header)
            add(2)
        add(3)
        marks['estimates'].append(len(slots))
        add(1, estimate=estimate)
        add(4)
        add(8, flags=NO_PILOTS)
        add(8)

    def strobe(step, header, flags=PILOTS, estimate=None):
        add(1, flags=flags, step=step, step_strobe=1, step_header=header, estimate=estimate)
        add(2, flags=flags)

    def clear(flags=NO_PILOTS):
        add(8, flags=flags)
        add(4)

    for flags, last, between, step, estimate, _, _ in CORRECTIONS:
        strobe(1000, 1)
        if flags in (NO_PILOTS, UNLOCKED):
            add(8, flags=flags)
            strobe(last, 0, flags=flags)
            add(3)
        elif flags == MISSED_SOF:
            add(1, flags=MISSED_SOF)
            add(3)
            strobe(last, 0)
            add(1, flags=KNOWN_SOF)
            add(3)
        else:
            strobe(last, 0)
        if between is not None:
            strobe(between, 1)
        header_slot = len(slots)
        strobe(step, 1, estimate=estimate)
        marks['corrections'].append((header_slot, len(slots)))
        strobe(FOLLOW_STEP, 0)
        clear()

    for estimate, flags, last, step, _ in AGREEMENT:
        strobe(1000, 1)
        add(1, estimate=estimate)
        add(2)
        if flags is not None:
            add(8, flags=flags)
            add(3)
            strobe(1000, 1)
        strobe(last, 0)
        header_slot = len(slots)
        strobe(step, 1)
        marks['corrections'].append((header_slot, len(slots)))
        strobe(FOLLOW_STEP, 0)
        clear()

    for flags, armed, last, step, after, relock, _, _ in EDGE_ALIASES:
        clear()
        if armed and relock is None:
            strobe(1000, 0)
            strobe(1000, 1)
        held = flags in (NO_PILOTS, UNLOCKED)
        kept = held and relock is None
        if held:
            add(8, flags=flags)
        strobe(last, 0, flags=flags if held else PILOTS)
        if relock is not None:
            clear(relock)
            if armed:
                strobe(last, 1)
        if flags == MISSED_SOF:
            add(1, flags=MISSED_SOF)
            add(3)
        header_slot = len(slots)
        strobe(step, 1, flags=flags if kept else PILOTS)
        if after is not None:
            strobe(after, 0, flags=flags)
        if kept:
            add(6)
        if flags == MISSED_SOF:
            add(1, flags=KNOWN_SOF)
            add(3)
        follow = len(slots)
        strobe(FOLLOW_STEP, 0)
        marks['edge aliases'].append((header_slot, follow, len(slots)))
    clear()

    # pilot fields turning at FIELD_TURN, after a header step that arms the term or none
    for armed, _ in GATING:
        strobe(FOLLOW_STEP, 0)
        if armed:
            strobe(1000, 1)
        add(3)
        start = len(slots)
        for index in range(PILOT_FIELD):
            angle = 2 * math.pi * (FIELD_TURN * index + 1 / 8)
            flags = PILOTS | KNOWN | 1 << FLAG_PILOT | (index == PILOT_FIELD - 1) << FLAG_FIELD_LAST
            add(1, flags=flags, symbol=(round(256 * math.cos(angle)), round(256 * math.sin(angle))))
        add(8)
        marks['gating'].append((start, len(slots)))
        clear()

    # The loop sees the flags three slots late, so its first locked slot is the fourth after them.
    for flags, last, step, sof, first, _ in LOCK_STEPS:
        start = len(slots)
        add(8, flags=flags)
        strobe(last, 0, flags=flags)
        strobe(step, 1, flags=flags)
        if sof:
            add(1, flags=flags | sof)
            add(2, flags=flags)
        add(3)
        if first is not None:
            strobe(first, 0)
        else:
            add(3)
        strobe(FOLLOW_STEP, 0)
        marks['lock steps'].append((start, len(slots)))
        clear()

    for last, estimate, stepped, _ in FINE_ARMING:
        if not stepped:
            strobe(last, 0)
        clear()
        if stepped:
            strobe(last, 0)
        else:
            strobe(last - 13000, 1)
        add(1, estimate=estimate)
        add(2)
        follow = len(slots)
        strobe(FOLLOW_STEP, 0)
        marks['fine arming'].append((follow, len(slots)))

    for last, events, _, _ in VOTES:
        clear()
        start = len(slots)
        strobe(last, 0)
        for event in events:
            if isinstance(event, tuple):
                strobe(*event)
            elif event in (NO_PILOTS, UNLOCKED):
                clear(event)
            else:
                add(1, estimate=event)
                add(2)
        follow = len(slots)
        strobe(FOLLOW_STEP, 0)
        marks['votes'].append((start, follow, len(slots)))
    add(4)
    return slots, marks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    slots, marks = schedule()
    carrier = CarrierLoop()
    results = []
    terms = {}
    states = []
    for slot, (flags, step, step_strobe, step_header, correction, strobe, i, q) in enumerate(slots):
        states.append((carrier.integral, carrier.pilot_frequency, carrier.estimated, carrier.correction))
        if strobe:
            terms[slot] = (carrier.pilot_frequency, carrier.integral)
        result = carrier.step(fs_i=i, fs_q=q, fs_flags=flags, cfg_kp_shift=KP_SHIFT,
                              cfg_ki_shift=KI_SHIFT, fe_correction=correction, fe_strobe=strobe,
                              pp_step=step, pp_step_strobe=step_strobe, pp_step_header=step_header)
        if strobe:
            term, integral = terms[slot]
            terms[slot] = (term, carrier.integral - integral, carrier.pilot_frequency)
        results.append(result)
    states.append((carrier.integral, carrier.pilot_frequency, carrier.estimated, carrier.correction))

    # The check compares the loop's fine estimate input one slot later, as with the estimator.
    expected = []
    for slot, result in enumerate(results[:-1]):
        correction, strobe = slots[slot + 1][4:6]
        value = (result['cl_i'] & 0x3FFF) << 66 | (result['cl_q'] & 0x3FFF) << 52
        value |= result['cl_flags'] << 41 | (result['frequency_word'] & 0xFFFFFF) << 17
        value |= (correction & 0xFFFF) << 1 | strobe
        expected.append(value)

    folder = pathlib.Path(args.output)
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "stimulus.hex", "w") as stream:
        for flags, step, step_strobe, step_header, correction, strobe, i, q in slots:
            value = step_header << 79 | strobe << 78 | (correction & 0xFFFF) << 62 | step_strobe << 61
            value |= (step & 0x3FFFFFF) << 35 | (i & 0xFFF) << 23 | (q & 0xFFF) << 11 | flags
            stream.write(f"{value:020x}\n")
    with open(folder / "expected.hex", "w") as stream:
        for value in expected:
            stream.write(f"{value:020x}\n")
    with open(folder / "settings.hex", "w") as stream:
        for value in (len(expected), KP_SHIFT, KI_SHIFT, FIELDS):
            stream.write(f"{value:08x}\n")

    # The loop takes each arming strobe three slots after the input, as it sees the flags.
    print("flags           step  header      term")
    failures = 0
    for slot, (flags, step, header, designed) in zip(marks['arming'], ARMING):
        term = states[slot][1]
        print(f"{FLAG_NAMES[flags]:10}  {step:8d}  {header:6d}  {term:8d}")
        if term != designed:
            print(f"FAIL: the model's term after step {step} (header {header}) is {term}, not {designed}")
            failures += 1
    if states[marks['arming'][-1]][0] != 0:
        print("FAIL: a header step of the arming strobes moves the integrator")
        failures += 1

    # The term must be large enough that the word after the clear differs by at least one
    # unit between a move and none.
    print("estimate      term  integral step      kept")
    for slot, estimate in zip(marks['estimates'], ESTIMATES):
        term, integral_step, kept = terms[slot]
        moved = abs(estimate) < TRANSFER_LIMIT
        print(f"{estimate:8d}  {term:8d}  {integral_step:13d}  {kept:8d}")
        if abs(term) < 256:
            print(f"FAIL: the term before estimate {estimate} is too small to show in the word")
            failures += 1
        if (integral_step, kept) != ((term, 0) if moved else (0, term)):
            print(f"FAIL: the model {'keeps' if moved else 'moves'} the term at estimate {estimate}")
            failures += 1

    # The integrator must move by the term and 64 times the header step exactly where the table
    # has a correction, and the step after it must be taken exactly where it arms.
    print("flags           last      header  distance      term  integral step  follow")
    counts = {'positive': 0, 'negative': 0, 'outside': 0, 'with term': 0, 'with transfer': 0,
              'high': 0, 'low': 0, 'beyond 33 bits': 0, 'taken after': 0}
    edges = dict.fromkeys(WINDOW_EDGES, 0)
    agreement = {'refused positive': 0, 'refused negative': 0, 'agreeing': 0, 'unestimated': 0,
                 'after unlock': 0, 'after pilots off': 0}
    agreement_edges = {(difference, sign): 0 for difference in AGREEMENT_EDGES for sign in (1, -1)}
    cases = list(CORRECTIONS)
    for estimate, flags, last, step, corrected in AGREEMENT:
        cases.append((flags or PILOTS, last, None, step, None, corrected, corrected))
    for (header_slot, follow_slot), case in zip(marks['corrections'], cases):
        flags, last, _, step, estimate, corrected, armed = case
        integral, term, estimated, latched = states[header_slot]
        integral_step = states[header_slot + 1][0] - integral
        follow = states[follow_slot + 1][1] - states[follow_slot][1]
        distance = abs(step - last)
        print(f"{FLAG_NAMES[flags]:10}  {last:9d}  {step:9d}  {distance:8d}  {term:8d}  {integral_step:13d}  "
              f"{follow:6d}")
        total = integral + term + 64 * step
        moved = min(max(total, INTEGRAL_MIN), INTEGRAL_MAX) - integral if corrected else 0
        if integral_step != moved:
            print(f"FAIL: the model moves the integrator by {integral_step}, not {moved}, "
                  f"at header step {step}")
            failures += 1
        if follow != (FOLLOW_STEP << PILOT_STEP_SHIFT if armed else 0):
            print(f"FAIL: the model {'ignores' if armed else 'takes'} the step after header step {step}")
            failures += 1
        aliased = abs(step) >= ALIAS_LIMIT
        if aliased and distance in edges:
            edges[distance] += 1

        # agreement with the last fine estimate, and a stale one after a clear
        difference = 4 * latched - step
        if aliased and 34100 <= distance <= 56832:
            if estimated:
                agreement['refused positive'] += not corrected and step > 0
                agreement['refused negative'] += not corrected and step < 0
                agreement['agreeing'] += corrected
                if difference in AGREEMENT_EDGES:
                    agreement_edges[difference, 1 if step > 0 else -1] += 1
            elif corrected:
                agreement['unestimated'] += 1
                stale = abs(difference) > ALIAS_TOLERANCE
                agreement['after unlock'] += stale and flags == UNLOCKED
                agreement['after pilots off'] += stale and flags == NO_PILOTS
        counts['outside'] += aliased and not corrected
        if corrected:
            counts['positive'] += step > 0
            counts['negative'] += step < 0
            counts['with term'] += term != 0
            counts['with transfer'] += estimate is not None and abs(estimate) < TRANSFER_LIMIT
            counts['high'] += total > INTEGRAL_MAX
            counts['low'] += total < INTEGRAL_MIN
            counts['beyond 33 bits'] += not -(1 << 32) <= total < 1 << 32
            counts['taken after'] += armed
    print("corrections: " + ", ".join(f"{count} {name}" for name, count in counts.items()))
    print("window edges: " + ", ".join(f"{count} at {distance}" for distance, count in edges.items()))
    if min(counts.values()) == 0 or min(edges.values()) == 0:
        print("FAIL: the corrections miss a header step of either sign, one outside the window, a term, a "
              "transfer, a bound, a sum beyond 33 bits, a step taken after one or an edge of the window")
        failures += 1
    print("agreement: " + ", ".join(f"{count} {name}" for name, count in agreement.items()))
    signs = {1: "positive", -1: "negative"}
    print("agreement edges: " + ", ".join(f"{count} at {difference:+d} for {signs[sign]} steps"
                                          for (difference, sign), count in agreement_edges.items()))
    if min(agreement.values()) == 0 or min(agreement_edges.values()) == 0:
        print("FAIL: the corrections miss a header step refused by the fine estimate of either sign, one "
              "taken with an agreeing estimate, before any since lock or after an unlock or pilots off "
              "cleared one, or an agreement edge")
        failures += 1

    # A header step inside the limit must move 64 times itself and the term exactly where the
    # table has a move, over the slots up to the next step, which must be taken exactly where it
    # leaves the term armed.
    print("flags       armed       last    header  distance  relock          term  integral step  follow")
    edge_cases = {'armed before': 0, 'unarmed before': 0, 'bridged': 0, 'kept': 0, 'lock step unmoved': 0,
                  'before a step since lock': 0, 'armed before a step since lock': 0, 'after a relock': 0}
    edge_distances = {(distance, sign): 0 for distance in EDGE_DISTANCES for sign in (1, -1)}
    for (header_slot, follow_slot, end), case in zip(marks['edge aliases'], EDGE_ALIASES):
        flags, armed, last, step, after, relock, moved, armed_after = case
        integral, term = states[header_slot][:2]
        integral_step = states[follow_slot][0] - integral
        follow = states[end][1] - states[follow_slot][1]
        distance = abs(step - last)
        cleared = "-" if relock is None else FLAG_NAMES[relock]
        print(f"{FLAG_NAMES[flags]:10}  {armed:5d}  {last:9d}  {step:8d}  {distance:8d}  {cleared:10}  "
              f"{term:8d}  {integral_step:13d}  {follow:6d}")
        total = integral + term + 64 * step
        designed = min(max(total, INTEGRAL_MIN), INTEGRAL_MAX) - integral if moved else 0
        if integral_step != designed:
            print(f"FAIL: the model moves the integrator by {integral_step}, not {designed}, at header step "
                  f"{step} after last step {last}")
            failures += 1
        if follow != (FOLLOW_STEP << PILOT_STEP_SHIFT if armed_after else 0):
            print(f"FAIL: the model {'ignores' if armed_after else 'takes'} the step after header step "
                  f"{step} after last step {last}")
            failures += 1
        window = EDGE_DISTANCES[0] <= distance <= EDGE_DISTANCES[1]
        held = flags in (NO_PILOTS, UNLOCKED)
        if (distance, 1 if step > 0 else -1) in edge_distances and flags == PILOTS and relock is None:
            edge_distances[distance, 1 if step > 0 else -1] += 1
        if flags == PILOTS and relock is None and moved:
            edge_cases['armed before' if armed else 'unarmed before'] += 1
        edge_cases['bridged'] += flags == MISSED_SOF and not moved
        edge_cases['kept'] += held and relock is None and not moved and after is not None
        edge_cases['lock step unmoved'] += held and relock is None and window and after is None and not moved
        if relock is not None and window and not moved:
            edge_cases['before a step since lock'] += held and not armed and not armed_after
            edge_cases['armed before a step since lock'] += held and armed and armed_after
            edge_cases['after a relock'] += flags == PILOTS
    print("edge aliases: " + ", ".join(f"{count} {name}" for name, count in edge_cases.items()))
    print("edge alias distances: " + ", ".join(f"{count} at {distance} for {signs[sign]} steps"
                                               for (distance, sign), count in edge_distances.items()))
    if min(edge_cases.values()) == 0 or min(edge_distances.values()) == 0:
        print("FAIL: the header steps inside the limit miss a move armed before or not, a bridged frame, a "
              "lock step kept, one that does not move at lock, one before a step since lock armed before "
              "or not, one after a relock, or an edge distance for steps of either sign")
        failures += 1

    # The detector's update must reach the integrator exactly while the term is unarmed.
    print("armed  integral step")
    for (start, end), (armed, designed) in zip(marks['gating'], GATING):
        integral_step = states[end][0] - states[start][0]
        print(f"{armed:5d}  {integral_step:13d}")
        if (integral_step != 0) != designed:
            print(f"FAIL: the model {'keeps' if designed else 'moves'} the integrator over a field "
                  f"{'un' if not armed else ''}armed")
            failures += 1

    # A kept step must arm the term or not as designed, and never correct the integrator.
    print("flags           last      step   SOF  first      term")
    for (start, end), case in zip(marks['lock steps'], LOCK_STEPS):
        flags, last, step, sof, first, designed = case
        term = states[end][1]
        first = "-" if first is None else first
        sof = sof >> FLAG_SOF & 1
        print(f"{FLAG_NAMES[flags]:10}  {last:8d}  {step:8d}  {sof:4d}  {first:>5}  {term:8d}")
        if term != designed:
            print(f"FAIL: the model's term after lock step {step} is {term}, not {designed}")
            failures += 1
        if states[end][0] != states[start][0]:
            print(f"FAIL: lock step {step} moves the integrator")
            failures += 1

    print("    last  estimate  stepped  follow")
    for (follow, end), (last, estimate, stepped, armed) in zip(marks['fine arming'], FINE_ARMING):
        taken = states[end][1] - states[follow][1]
        print(f"{last:8d}  {estimate:8d}  {stepped:7d}  {taken:6d}")
        if taken != (FOLLOW_STEP << PILOT_STEP_SHIFT if armed else 0):
            print(f"FAIL: the model {'ignores' if armed else 'takes'} the step after estimate {estimate} "
                  f"at last step {last}")
            failures += 1

    # Each move is the residual times 64 into the integrator, in a slot of its own.
    print("    last  events                                          moves  follow")
    for (start, follow, end), (last, events, residuals, armed) in zip(marks['votes'], VOTES):
        moves = [states[slot + 1][0] - states[slot][0] for slot in range(start, follow)
                 if states[slot + 1][0] != states[slot][0]]
        taken = states[end][1] - states[follow][1]
        names = " ".join(FLAG_NAMES.get(event, str(event)).replace(" ", "") if not isinstance(event, tuple)
                         else f"{event[0]}{'h' if event[1] else ''}" for event in events)
        print(f"{last:8d}  {names:46}  {len(moves):5d}  {taken:6d}")
        if moves != [residual << STEP_CORRECTION_SHIFT for residual in residuals]:
            print(f"FAIL: the model moves {moves}, not the residuals {list(residuals)} times 64, "
                  f"at last step {last}")
            failures += 1
        if taken != (FOLLOW_STEP << PILOT_STEP_SHIFT if armed else 0):
            print(f"FAIL: the model {'ignores' if armed else 'takes'} the step after the votes at last "
                  f"step {last}")
            failures += 1

    print(f"{len(expected)} slots, {len(ARMING)} arming strobes, {len(ESTIMATES)} fine estimates, "
          f"{len(CORRECTIONS) + len(AGREEMENT)} corrections, {len(EDGE_ALIASES)} edge aliases, "
          f"{len(GATING)} fields, {len(LOCK_STEPS)} lock steps, {len(FINE_ARMING)} arming estimates, "
          f"{len(VOTES)} vote cases")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
