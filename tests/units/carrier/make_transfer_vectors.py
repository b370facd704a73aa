#!/usr/bin/env python3
"""Directed vectors for the transfer of the pilot frequency term, fine estimates driven directly."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from carrier import FLAG_LOCKED, FLAG_PILOTS_ON, FLAG_VALID, TRANSFER_LIMIT, CarrierLoop  # noqa: E402

ESTIMATES = [-TRANSFER_LIMIT - 1, -TRANSFER_LIMIT, -TRANSFER_LIMIT + 1, -1, 0,
             TRANSFER_LIMIT - 1, TRANSFER_LIMIT, TRANSFER_LIMIT + 1]

PILOTS = 1 << FLAG_VALID | 1 << FLAG_LOCKED | 1 << FLAG_PILOTS_ON
NO_PILOTS = 1 << FLAG_VALID | 1 << FLAG_LOCKED

KP_SHIFT = 2
KI_SHIFT = 5
FIELDS = 2


def schedule():
    """Returns per slot (flags, pp_step, pp_step_strobe, fe_correction, fe_strobe) and the
    slots of the fine estimates.

    Each case sets up a term of 20 times its step size with three strobes, sends its fine
    estimate, then clears PILOTS_ON for a while. The clear drops the term from the word, so the
    word after it shows whether the term had moved into the integrator.
    """
    slots = []
    strobe_slots = []
    correction = 0

    def add(count, flags=PILOTS, step=0, step_strobe=0, estimate=None):
        nonlocal correction
        for _ in range(count):
            if estimate is not None:
                correction = estimate
            slots.append((flags, step, step_strobe, correction, int(estimate is not None)))

    add(8)
    for index, estimate in enumerate(ESTIMATES):
        size = (index + 1) * 1000 * (1 if index % 2 == 0 else -1)
        for step in (size, size // 2, -(size // 4)):
            add(1, step=step, step_strobe=1)
            add(2)
        add(3)
        strobe_slots.append(len(slots))
        add(1, estimate=estimate)
        add(4)
        add(8, flags=NO_PILOTS)
        add(8)
    add(4)
    return slots, strobe_slots


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    slots, strobe_slots = schedule()
    carrier = CarrierLoop()
    results = []
    terms = {}
    for slot, (flags, step, step_strobe, correction, strobe) in enumerate(slots):
        if strobe:
            terms[slot] = (carrier.pilot_frequency, carrier.integral)
        result = carrier.step(fs_i=181, fs_q=181, fs_flags=flags, cfg_kp_shift=KP_SHIFT,
                              cfg_ki_shift=KI_SHIFT, fe_correction=correction, fe_strobe=strobe,
                              pp_step=step, pp_step_strobe=step_strobe)
        if strobe:
            term, integral = terms[slot]
            terms[slot] = (term, carrier.integral - integral, carrier.pilot_frequency)
        results.append(result)

    # The check compares the loop's fine estimate input one slot later, as with the estimator.
    expected = []
    for slot, result in enumerate(results[:-1]):
        _, _, _, correction, strobe = slots[slot + 1]
        value = (result['cl_i'] & 0x3FFF) << 65 | (result['cl_q'] & 0x3FFF) << 51
        value |= result['cl_flags'] << 41 | (result['frequency_word'] & 0xFFFFFF) << 17
        value |= (correction & 0xFFFF) << 1 | strobe
        expected.append(value)

    folder = pathlib.Path(args.output)
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "stimulus.hex", "w") as stream:
        for flags, step, step_strobe, correction, strobe in slots:
            value = strobe << 77 | (correction & 0xFFFF) << 61 | step_strobe << 60
            value |= (step & 0x3FFFFFF) << 34 | 181 << 22 | 181 << 10 | flags
            stream.write(f"{value:020x}\n")
    with open(folder / "expected.hex", "w") as stream:
        for value in expected:
            stream.write(f"{value:020x}\n")
    with open(folder / "settings.hex", "w") as stream:
        for value in (len(expected), KP_SHIFT, KI_SHIFT, FIELDS):
            stream.write(f"{value:08x}\n")

    # The term must be large enough that the word after the clear differs by at least one
    # unit between a move and none.
    print("estimate      term  integral step      kept")
    failures = 0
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
    print(f"{len(expected)} slots, {len(ESTIMATES)} fine estimates")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
