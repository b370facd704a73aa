#!/usr/bin/env python3
"""Directed vectors for the arming, alias clear and transfer of the pilot frequency term."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from carrier import (ALIAS_LIMIT, FLAG_KNOWN, FLAG_LOCKED, FLAG_PILOTS_ON, FLAG_SOF, FLAG_VALID,  # noqa: E402
                     PILOT_FREQUENCY_LIMIT, TRANSFER_LIMIT, CarrierLoop)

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
# unarmed, and the steps at the limit, one inside it and at twice it less one tell a limit off
# by one or doubled from the rule.
ARMING = (
    (PILOTS, 5000, 0, 0),
    (PILOTS, 1000, 1, 16000),
    (PILOTS, 2000, 0, 48000),
    (PILOTS, ALIAS_LIMIT - 1, 1, 411712),
    (PILOTS, 2 * ALIAS_LIMIT, 0, PILOT_FREQUENCY_LIMIT),
    (PILOTS, ALIAS_LIMIT, 1, 0),
    (PILOTS, 3000, 0, 0),
    (PILOTS, -(ALIAS_LIMIT - 1), 1, -363712),
    (PILOTS, -ALIAS_LIMIT, 1, 0),
    (PILOTS, -4000, 0, 0),
    (PILOTS, -2000, 1, -32000),
    (PILOTS, 2 * ALIAS_LIMIT - 1, 1, 0),
    (PILOTS, -1000, 0, 0),
    (PILOTS, -1500, 1, -24000),
    (PILOTS, -(2 * ALIAS_LIMIT - 1), 1, 0),
    (PILOTS, 2500, 1, 40000),
    (NO_PILOTS, 2500, 1, 0),
    (PILOTS, 2500, 0, 0),
    (PILOTS, -3000, 1, -48000),
    (UNLOCKED, -3000, 1, 0),
    (PILOTS, 3000, 0, 0),
    (PILOTS, 1000, 1, 16000),
    (MISSED_SOF, 2000, 0, 16000),
    (PILOTS, 2000, 1, 16000),
    (KNOWN_SOF, 2000, 0, 48000),
    (MISSED_SOF, -(ALIAS_LIMIT + 1), 1, 0),
    (KNOWN_SOF, 2000, 0, 0),
    (PILOTS, 2000, 1, 32000),
)

KP_SHIFT = 2
KI_SHIFT = 5
FIELDS = 2


def schedule():
    """Returns per slot (flags, pp_step, pp_step_strobe, pp_step_header, fe_correction, fe_strobe),
    the slots after the arming strobes and the slots of the fine estimates.

    The arming part sends the strobes of ARMING three slots apart. Then each transfer case sets up
    a term of 20 times its step size with three strobes, the first a header step that arms the
    term, sends its fine estimate, then clears PILOTS_ON for a while. The clear drops the term from
    the word, so the word after it shows whether the term had moved into the integrator.
    """
    slots = []
    arming_slots = []
    strobe_slots = []
    correction = 0

    def add(count, flags=PILOTS, step=0, step_strobe=0, step_header=0, estimate=None):
        nonlocal correction
        for _ in range(count):
            if estimate is not None:
                correction = estimate
            slots.append((flags, step, step_strobe, step_header, correction, int(estimate is not None)))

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
        arming_slots.append(len(slots))
        if held:
            add(3)
    add(8, flags=NO_PILOTS)
    add(8)

    for index, estimate in enumerate(ESTIMATES):
        size = (index + 1) * 1000 * (1 if index % 2 == 0 else -1)
        for step, header in ((size, 1), (size // 2, 0), (-(size // 4), 0)):
            add(1, step=step, step_strobe=1, step_header=header)
            add(2)
        add(3)
        strobe_slots.append(len(slots))
        add(1, estimate=estimate)
        add(4)
        add(8, flags=NO_PILOTS)
        add(8)
    add(4)
    return slots, arming_slots, strobe_slots


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    slots, arming_slots, strobe_slots = schedule()
    carrier = CarrierLoop()
    results = []
    terms = {}
    arming_terms = {}
    for slot, (flags, step, step_strobe, step_header, correction, strobe) in enumerate(slots):
        if slot in arming_slots:
            arming_terms[slot] = carrier.pilot_frequency
        if strobe:
            terms[slot] = (carrier.pilot_frequency, carrier.integral)
        result = carrier.step(fs_i=181, fs_q=181, fs_flags=flags, cfg_kp_shift=KP_SHIFT,
                              cfg_ki_shift=KI_SHIFT, fe_correction=correction, fe_strobe=strobe,
                              pp_step=step, pp_step_strobe=step_strobe, pp_step_header=step_header)
        if strobe:
            term, integral = terms[slot]
            terms[slot] = (term, carrier.integral - integral, carrier.pilot_frequency)
        results.append(result)

    # The check compares the loop's fine estimate input one slot later, as with the estimator.
    expected = []
    for slot, result in enumerate(results[:-1]):
        _, _, _, _, correction, strobe = slots[slot + 1]
        value = (result['cl_i'] & 0x3FFF) << 65 | (result['cl_q'] & 0x3FFF) << 51
        value |= result['cl_flags'] << 41 | (result['frequency_word'] & 0xFFFFFF) << 17
        value |= (correction & 0xFFFF) << 1 | strobe
        expected.append(value)

    folder = pathlib.Path(args.output)
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "stimulus.hex", "w") as stream:
        for flags, step, step_strobe, step_header, correction, strobe in slots:
            value = step_header << 78 | strobe << 77 | (correction & 0xFFFF) << 61 | step_strobe << 60
            value |= (step & 0x3FFFFFF) << 34 | 181 << 22 | 181 << 10 | flags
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
    for slot, (flags, step, header, designed) in zip(arming_slots, ARMING):
        term = arming_terms[slot]
        print(f"{FLAG_NAMES[flags]:10}  {step:8d}  {header:6d}  {term:8d}")
        if term != designed:
            print(f"FAIL: the model's term after step {step} (header {header}) is {term}, not {designed}")
            failures += 1

    # The term must be large enough that the word after the clear differs by at least one
    # unit between a move and none.
    print("estimate      term  integral step      kept")
    for slot, estimate in zip(strobe_slots, ESTIMATES):
        term, integral_step, kept = terms[slot]
        moved = abs(estimate) < TRANSFER_LIMIT
        print(f"{estimate:8d}  {term:8d}  {integral_step:13d}  {kept:8d}")
        if abs(term) < 256:
            print(f"FAIL: the term before estimate {estimate} is too small to show in the word")
            failures += 1
        if (integral_step, kept) != ((term, 0) if moved else (0, term)):
            print(f"FAIL: the model {'keeps' if moved else 'moves'} the term at estimate {estimate}")
            failures += 1
    print(f"{len(expected)} slots, {len(ARMING)} arming strobes, {len(ESTIMATES)} fine estimates")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
