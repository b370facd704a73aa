#!/usr/bin/env python3
"""Stimulus and expected slots for the timing loop unit test, from the slot model."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from timing_loop import INTEGRATOR_WIDTH, LOOP_WORD_WIDTH, TimingLoop  # noqa: E402

ROLLOFF = 0.35
PULSE_SPAN = 16


def raised_cosine(time):
    denominator = 1 - (2 * ROLLOFF * time) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    pulse = np.sinc(time) * np.cos(np.pi * ROLLOFF * time) / safe
    return np.where(singular, np.pi / 4 * np.sinc(1 / (2 * ROLLOFF)), pulse)


def root_raised_cosine(time):
    time = np.asarray(time, dtype=float)
    pulse = np.empty_like(time)
    for index, value in enumerate(time):
        if abs(value) < 1e-9:
            pulse[index] = 1 - ROLLOFF + 4 * ROLLOFF / np.pi
        elif abs(abs(value) - 1 / (4 * ROLLOFF)) < 1e-9:
            pulse[index] = ROLLOFF / np.sqrt(2) * ((1 + 2 / np.pi) * np.sin(np.pi / (4 * ROLLOFF))
                                                   + (1 - 2 / np.pi) * np.cos(np.pi / (4 * ROLLOFF)))
        else:
            pulse[index] = (np.sin(np.pi * value * (1 - ROLLOFF))
                            + 4 * ROLLOFF * value * np.cos(np.pi * value * (1 + ROLLOFF))) \
                / (np.pi * value * (1 - (4 * ROLLOFF * value) ** 2))
    return pulse


def matched_filter_stream(count, offset_symbols, clock_ppm, snr_db, seed, radius):
    """QPSK after the receive RRC filter at two samples a symbol, quantized to 8 bits."""
    generator = np.random.default_rng(seed)
    symbol_count = int(count * 0.5 * (1 + abs(clock_ppm) * 1e-6) + abs(offset_symbols)) + 2 * PULSE_SPAN + 8
    symbols = (generator.choice([-1, 1], symbol_count) + 1j * generator.choice([-1, 1], symbol_count)) / np.sqrt(2)

    # sample instants in symbols, with the sample clock running fast by clock_ppm
    times = np.arange(count) * 0.5 * (1 + clock_ppm * 1e-6) + PULSE_SPAN + offset_symbols
    signal = np.zeros(count, dtype=complex)
    nearest = np.round(times).astype(int)
    for lag in range(-PULSE_SPAN, PULSE_SPAN + 1):
        index = nearest + lag
        signal += symbols[index] * raised_cosine(times - index)

    # white noise through the receive filter keeps the noise spectrum right
    noise_sigma = np.sqrt(0.5 * 10 ** (-snr_db / 10))
    rrc = root_raised_cosine(np.arange(-4 * PULSE_SPAN, 4 * PULSE_SPAN + 1) / 2)
    rrc /= np.sqrt(np.sum(rrc ** 2))
    white = noise_sigma * (generator.standard_normal(count + len(rrc)) + 1j * generator.standard_normal(count + len(rrc)))
    noise = np.convolve(white, rrc, mode="valid")[:count]

    scaled = (signal + noise) * radius
    in_phase = np.clip(np.round(scaled.real), -128, 127).astype(int)
    quadrature = np.clip(np.round(scaled.imag), -128, 127).astype(int)
    return list(zip(in_phase.tolist(), quadrature.tolist()))


def run_model(samples, slots, kp_shift, ki_shift):
    loop = TimingLoop()
    position = 0
    results = []
    errors = []
    bounds = {"loop word": 1 << (LOOP_WORD_WIDTH - 1), "integrator": 1 << (INTEGRATOR_WIDTH - 1)}
    saturated = {(name, sign): 0 for name in bounds for sign in ("high", "low")}
    for _ in range(slots):
        head = samples[position:position + 3]
        outputs = loop.step(head[0][0], head[0][1], head[1][0], head[1][1], head[2][0], head[2][1],
                            cfg_kp_shift=kp_shift, cfg_ki_shift=ki_shift)
        results.append(outputs)
        errors.append(loop.error)
        position += outputs["consume"]
        for name, value in (("loop word", loop.loop_word), ("integrator", loop.integrator)):
            saturated[(name, "high")] += value == bounds[name] - 1
            saturated[(name, "low")] += value == -bounds[name]
    return results, errors, position, saturated


def convergence_figure(results, errors, window):
    print(f"{'slots':>11} {'mean error':>11} {'rms error':>10} {'symbol rms':>11} {'cluster spread':>15}")
    for start in range(0, len(results) - window + 1, window):
        block = results[start:start + window]
        points = np.array([entry["tl_i"] + 1j * entry["tl_q"] for entry in block]) / 256
        magnitude = np.sqrt(np.mean(np.abs(points) ** 2))
        ideal = (np.sign(points.real) + 1j * np.sign(points.imag)) / np.sqrt(2) * magnitude
        spread = np.sqrt(np.mean(np.abs(points - ideal) ** 2)) / magnitude
        error = np.array(errors[start:start + window]) / 2048
        print(f"{start:5d}-{start + window - 1:<5d} {error.mean():11.4f} {np.sqrt(np.mean(error ** 2)):10.4f}"
              f" {magnitude:11.3f} {spread:15.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True, help="folder for the hex files")
    parser.add_argument("--slots", type=int, default=6000)
    parser.add_argument("--offset", type=float, default=0.3, help="initial timing offset in symbols")
    parser.add_argument("--ppm", type=float, default=100.0, help="sample clock offset")
    parser.add_argument("--snr", type=float, default=12.0, help="Es/N0 in dB")
    parser.add_argument("--radius", type=float, default=64.0, help="symbol radius at the input, in LSB")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--kp-shift", type=int, default=4)
    parser.add_argument("--ki-shift", type=int, default=10)
    parser.add_argument("--window", type=int, default=500)
    parser.add_argument("--saturate", action="store_true",
                        help="fail unless the loop word and the integrator reach both of their bounds")
    arguments = parser.parse_args()

    samples = matched_filter_stream(3 * arguments.slots + 8, arguments.offset, arguments.ppm,
                                    arguments.snr, arguments.seed, arguments.radius)
    results, errors, used, saturated = run_model(samples, arguments.slots, arguments.kp_shift, arguments.ki_shift)
    convergence_figure(results, errors, arguments.window)
    print("slots at a bound: " + ", ".join(f"{name} {sign} {count}" for (name, sign), count in saturated.items()))
    if arguments.saturate and min(saturated.values()) == 0:
        print("FAIL: the loop word or the integrator misses a bound")
        sys.exit(1)

    folder = pathlib.Path(arguments.output)
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "samples.hex", "w") as handle:
        for in_phase, quadrature in samples:
            handle.write(f"{(quadrature & 0xFF) << 8 | (in_phase & 0xFF):04x}\n")
    with open(folder / "expected.hex", "w") as handle:
        for entry in results:
            word = entry["consume"] << 24 | (entry["tl_i"] & 0xFFF) << 12 | (entry["tl_q"] & 0xFFF)
            handle.write(f"{word:07x}\n")
    with open(folder / "settings.hex", "w") as handle:
        handle.write(f"{arguments.slots:08x}\n{arguments.kp_shift:08x}\n{arguments.ki_shift:08x}\n")
    print(f"{arguments.slots} slots, {used} samples consumed")


if __name__ == "__main__":
    main()
