#!/usr/bin/env python3
"""Stimulus and expected slots for the carrier unit test, from the slot models."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from carrier import CarrierLoop, FrequencyEstimator  # noqa: E402
from stream import make_stream  # noqa: E402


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
    parser.add_argument("--radius", type=float, default=256.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tolerance", type=float, default=0.0,
                        help="largest mean error of the frequency word in the last frame, "
                             "as a fraction of the offset (0 skips the check)")
    args = parser.parse_args()

    locked = [f for f in range(args.frames) if f not in args.unlocked]
    fs_i, fs_q, flags = make_stream(args.frames, args.data_slots, args.offset, args.snr,
                                    args.seed, locked, args.radius, args.missed)
    slots = len(fs_i)
    frame_length = slots // args.frames

    carrier = CarrierLoop()
    estimator = FrequencyEstimator(lags=args.lags)
    cl = {'cl_i': 0, 'cl_q': 0, 'cl_flags': 0}
    fe = {'fe_correction': 0, 'fe_strobe': 0}
    words = []
    expected = []
    strobes = []
    for slot in range(slots):
        next_cl = carrier.step(fs_i=int(fs_i[slot]), fs_q=int(fs_q[slot]), fs_flags=int(flags[slot]),
                               cfg_kp_shift=args.kp_shift, cfg_ki_shift=args.ki_shift,
                               fe_correction=fe['fe_correction'], fe_strobe=fe['fe_strobe'])
        next_fe = estimator.step(cl_i=cl['cl_i'], cl_q=cl['cl_q'], cl_flags=cl['cl_flags'],
                                 cfg_fields=args.fields)
        cl = next_cl
        fe = next_fe
        words.append(cl['frequency_word'])
        if fe['fe_strobe']:
            strobes.append((slot, fe['fe_correction'], cl['frequency_word']))
        value = (cl['cl_i'] & 0x3FFF) << 65 | (cl['cl_q'] & 0x3FFF) << 51 | cl['cl_flags'] << 41
        value |= (cl['frequency_word'] & 0xFFFFFF) << 17 | (fe['fe_correction'] & 0xFFFF) << 1
        value |= fe['fe_strobe']
        expected.append(value)

    folder = pathlib.Path(args.output)
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "stimulus.hex", "w") as stream:
        for i, q, f in zip(fs_i, fs_q, flags):
            stream.write(f"{(int(i) & 0xFFF) << 22 | (int(q) & 0xFFF) << 10 | int(f):09x}\n")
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
        mean = float(np.mean(words[frame * frame_length:(frame + 1) * frame_length]))
        print(f"{frame:5d}  {mean:9.0f}  {(mean - target) / target:12.3f}")
    for slot, correction, word in strobes:
        print(f"slot {slot:6d}: correction {correction:6d}, word {word:6d}")
    print(f"{slots} slots, {len(strobes)} corrections")

    # The loop takes no step from a bridged header: the word set after the last pilot field of
    # the frame before holds until the first pilot field of the missed frame has updated it.
    # A field whose last symbol is at fs in slot t changes the word that slot t + 4 returns.
    for frame in args.missed:
        start = frame * frame_length
        first_pilot_last = start + 90 + 16 * 90 + 35
        held = words[start:first_pilot_last + 4]
        if len(set(held)) != 1:
            print(f"FAIL: the frequency word moves across the bridged header of frame {frame}")
            sys.exit(1)
        print(f"frame {frame}: bridged header, word held at {held[0]} for {len(held)} slots")

    if args.tolerance > 0:
        final = float(np.mean(words[-frame_length:]))
        if abs(final - target) > args.tolerance * abs(target):
            print(f"FAIL: frequency word {final:.0f} not within {args.tolerance:g} of {target:.0f}")
            sys.exit(1)


if __name__ == "__main__":
    main()
