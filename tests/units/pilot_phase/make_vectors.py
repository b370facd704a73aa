#!/usr/bin/env python3
"""Stimulus and expected slots for the pilot phase unit test, from the slot model."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import plframe  # noqa: E402
from pilot_phase import PilotPhase, FLAG_VALID, FLAG_SOF, FLAG_KNOWN, FLAG_PILOT, \
    FLAG_FIELD_LAST, FLAG_PILOTS_ON, FLAG_REF_SHIFT  # noqa: E402

FLAG_HEADER = 1 << 5
FLAG_LOCKED = 1 << 7
UNIT_RADIUS = 1024
LATENCY = 1542

# (modulation, short, pilots, valid) of each frame in the run
FRAMES = (
    (plframe.SIXTEEN_APSK, True, True, False),
    (plframe.SIXTEEN_APSK, True, True, True),
    (plframe.EIGHT_PSK, False, True, True),
    (plframe.QPSK, True, False, True),
    (plframe.SIXTEEN_APSK, True, True, True),
)


def constellation(modulation):
    if modulation == plframe.QPSK:
        return np.exp(1j * (np.pi / 4 + np.pi / 2 * np.arange(4)))
    if modulation == plframe.EIGHT_PSK:
        return np.exp(1j * np.pi / 4 * np.arange(8))
    inner = np.exp(1j * (np.pi / 4 + np.pi / 2 * np.arange(4)))
    outer = 2.85 * np.exp(1j * (np.pi / 12 + np.pi / 6 * np.arange(12)))
    points = np.concatenate([inner, outer])
    return points / np.sqrt(np.mean(np.abs(points) ** 2))


def frame(modulation, short, pilots, valid, generator):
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
            if index < plframe.SOF_SYMBOLS:
                value |= FLAG_KNOWN | quadrant << FLAG_REF_SHIFT
            if index == plframe.SOF_SYMBOLS - 1:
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


def stream(seed):
    generator = np.random.default_rng(seed)
    lead = 700
    parts = [(np.exp(2j * np.pi * generator.random(lead)), np.zeros(lead, dtype=np.int64))]
    for modulation, short, pilots, valid in FRAMES:
        parts.append(frame(modulation, short, pilots, valid, generator))
    parts.append((np.zeros(LATENCY + 10, dtype=complex), np.zeros(LATENCY + 10, dtype=np.int64)))
    symbols = np.concatenate([part[0] for part in parts])
    flags = np.concatenate([part[1] for part in parts])

    # slow phase drift with a random walk, amplitude off unity, noise
    count = len(symbols)
    phase = 0.7 + 3e-5 * np.arange(count) + np.cumsum(generator.normal(0, 5e-4, count))
    amplitude = 0.78 * (1 + 0.05 * np.sin(2 * np.pi * np.arange(count) / 9000))
    noise = generator.normal(0, 0.04, count) + 1j * generator.normal(0, 0.04, count)
    received = (symbols * amplitude + noise) * np.exp(1j * phase) * UNIT_RADIUS
    cl_i = np.clip(np.round(received.real), -8192, 8191).astype(int)
    cl_q = np.clip(np.round(received.imag), -8192, 8191).astype(int)
    return symbols, flags, cl_i, cl_q, phase, amplitude


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=5)
    arguments = parser.parse_args()
    output = pathlib.Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)

    symbols, flags, cl_i, cl_q, phase, amplitude = stream(arguments.seed)
    model = PilotPhase()
    stimulus = []
    expected = []
    errors = []
    radii = []
    for slot, (i, q, flag) in enumerate(zip(cl_i, cl_q, flags)):
        out = model.step(cl_i=int(i), cl_q=int(q), cl_flags=int(flag))
        stimulus.append(f"{(int(flag) << 28) | ((int(q) & 0x3FFF) << 14) | (int(i) & 0x3FFF):010x}")
        word = (out["pp_i"] & 0x3FF) | (out["pp_q"] & 0x3FF) << 10 | out["pp_valid"] << 20 \
            | out["pp_sof"] << 21 | out["pp_pilot"] << 22
        expected.append(f"{word:06x}")
        source = slot - LATENCY
        if out["pp_valid"] and source >= 0:
            # the correction that was applied, against the channel's own phase and amplitude
            value = complex(out["pp_i"], out["pp_q"]) / 256
            received = complex(cl_i[source], cl_q[source]) / UNIT_RADIUS
            if abs(received) > 0.5 and flags[source] & FLAG_PILOTS_ON:
                errors.append(np.angle(value / received * np.exp(1j * phase[source])))
                radii.append(abs(value) / abs(received) * amplitude[source])

    (output / "stimulus.hex").write_text("\n".join(stimulus) + "\n")
    (output / "expected.hex").write_text("\n".join(expected) + "\n")
    (output / "slots.hex").write_text(f"{len(stimulus):08x}\n")

    errors = np.array(errors)
    radii = np.array(radii)
    print(f"{len(stimulus)} slots, {len(errors)} valid symbols of frames with pilots checked, correction error rms {np.sqrt(np.mean(errors ** 2)):.4f} rad,"
          f" mean {np.mean(errors):+.4f} rad, radius mean {np.mean(radii):.4f}")
    if len(errors) == 0 or np.sqrt(np.mean(errors ** 2)) > 0.03 or abs(np.mean(radii) - 1) > 0.02:
        print("FAIL: the model's corrected symbols are off the ideal ones")
        sys.exit(1)


if __name__ == "__main__":
    main()
