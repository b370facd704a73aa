#!/usr/bin/env python3
"""Stimulus and expected slots for the pilot phase unit test, from the slot model."""

import argparse
import collections
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import plframe  # noqa: E402
import pilot_phase  # noqa: E402
from pilot_phase import PilotPhase, FLAG_VALID, FLAG_SOF, FLAG_KNOWN, FLAG_PILOT, \
    FLAG_FIELD_LAST, FLAG_PILOTS_ON, FLAG_REF_SHIFT  # noqa: E402

FLAG_HEADER = 1 << 5
FLAG_LOCKED = 1 << 7
UNIT_RADIUS = 1024
LATENCY = 1542

# FRAME_CONFIG modulation of 16APSK, and the reserved code that acts as 16APSK
APSK = 2
RESERVED = 3

# the apply strobe leads the SOF at the unit's input, and the shadow moves on to the
# next frame's value before the header closes, so only the applied copy can be right
APPLY_LEAD = 5
SHADOW_CHANGE = 10

# (modulation, short, pilots, valid, FRAME_CONFIG modulation, SOF missed) of each frame in
# the run. A missed SOF is bridged as the frame synchronizer does it without pilots: the header
# keeps SOF, HEADER and VALID, but its SOF symbols are noise and carry no KNOWN, FIELD_LAST or
# REF. The modulation changes at the bridged SOF of frame 5, and the pilots go off at that of
# frame 8. Frames 3 and 12 carry pilots and are bridged the same way, so that the unit meets
# late segments with pilots. Frame 3's segment also reaches the count's limit of 2047 data
# symbols, while that of frame 12 starts in the last segment of a 16APSK normal frame, four
# slots long, and holds 1,800 data symbols.
FRAMES = (
    (plframe.SIXTEEN_APSK, True, True, False, APSK, False),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, False),
    (plframe.EIGHT_PSK, False, True, True, 1, False),
    (plframe.EIGHT_PSK, False, True, True, 1, True),
    (plframe.QPSK, True, False, True, 0, False),
    (plframe.EIGHT_PSK, True, False, True, 1, True),
    (plframe.SIXTEEN_APSK, True, False, True, RESERVED, False),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, False),
    (plframe.QPSK, True, False, True, 0, True),
    (plframe.EIGHT_PSK, True, False, True, 1, False),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, False),
    (plframe.SIXTEEN_APSK, False, True, True, APSK, False),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, True),
    (plframe.SIXTEEN_APSK, True, True, True, APSK, False),
)

# The first pilot block of frame 13 is flagged as data, which gives a segment with pilots whose
# count saturates without a missed SOF. The frame synchronizer never gives such a segment, and
# its phase step, taken over the saturated count, is wrong, so the frame's symbols are left out
# of the phase checks.
UNFLAGGED_FRAME = 13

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


def frame(modulation, short, pilots, valid, missed, generator):
    """Ideal symbols and the flags that the frame synchronizer gives them."""
    fields = plframe.frame_fields(modulation, short, pilots)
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
            if index < plframe.SOF_SYMBOLS and missed:
                symbols[index] = np.exp(2j * np.pi * generator.random())
            elif index < plframe.SOF_SYMBOLS:
                value |= FLAG_KNOWN | quadrant << FLAG_REF_SHIFT
            if index == plframe.SOF_SYMBOLS - 1 and not missed:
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
    for number, (modulation, short, pilots, valid, _, missed) in enumerate(FRAMES):
        starts.append(sum(len(part[0]) for part in parts))
        symbols, flags = frame(modulation, short, pilots, valid, missed, generator)
        if number == TURNED_FRAME:
            symbols = np.where(flags & FLAG_HEADER, symbols, symbols * np.exp(1j * TURN))
        if number == UNFLAGGED_FRAME:
            block = np.flatnonzero(flags & FLAG_PILOT)[:plframe.PILOT_BLOCK_SYMBOLS]
            flags[block] &= ~(FLAG_KNOWN | FLAG_PILOT | FLAG_FIELD_LAST)
        parts.append((symbols, flags))
    parts.append((np.zeros(LATENCY + 10, dtype=complex), np.zeros(LATENCY + 10, dtype=np.int64)))
    symbols = np.concatenate([part[0] for part in parts])
    flags = np.concatenate([part[1] for part in parts])

    # carrier offset with Wiener phase noise, amplitude off unity, noise
    count = len(symbols)
    phase = 0.7 + 2 * np.pi * frequency * np.arange(count) + np.cumsum(generator.normal(0, 7e-4, count))
    amplitude = 0.78 * (1 + 0.05 * np.sin(2 * np.pi * np.arange(count) / 9000))
    noise = generator.normal(0, 0.04, count) + 1j * generator.normal(0, 0.04, count)
    received = (symbols * amplitude + noise) * np.exp(1j * phase) * UNIT_RADIUS
    cl_i = np.clip(np.round(received.real), -8192, 8191).astype(int)
    cl_q = np.clip(np.round(received.imag), -8192, 8191).astype(int)
    cfg_modulation, cfg_apply = configuration(starts, count)
    return flags, cl_i, cl_q, cfg_modulation, cfg_apply, phase, amplitude


def bridged_symbols(flags):
    """Symbols of frames with pilots from the last field before a missed SOF to the next field after it."""
    bridged = np.zeros(len(flags), dtype=bool)
    opening = 0
    for index, value in enumerate(flags):
        if value & FLAG_SOF and not value & FLAG_KNOWN and value & FLAG_PILOTS_ON:
            closing = index
            while not flags[closing] & FLAG_FIELD_LAST:
                closing += 1
            bridged[opening:closing] = True
        if value & FLAG_FIELD_LAST:
            opening = index + 1
    return bridged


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
    for slot, (i, q, flag, modulation, apply) in enumerate(zip(cl_i, cl_q, flags, cfg_modulation, cfg_apply)):
        finishing = model.pending if model.busy and model.slot == model.done_slot else None
        out = model.step(cl_i=int(i), cl_q=int(q), cl_flags=int(flag), cfg_modulation=int(modulation),
                         cfg_apply=int(apply))
        if finishing is not None:
            _, _, _, count, pilots, _, _, late = finishing
            estimates[(bool(pilots), bool(late), count >= pilot_phase.COUNT_MAX, out["pp_step_strobe"])] += 1
        word = (int(apply) << 40) | (int(modulation) << 38) | (int(flag) << 28) | ((int(q) & 0x3FFF) << 14) \
            | (int(i) & 0x3FFF)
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
            if number[source] == UNFLAGGED_FRAME:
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
    print(f"{len(bridge_errors)} valid symbols bridged over a missed SOF checked, correction error rms"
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


if __name__ == "__main__":
    main()
