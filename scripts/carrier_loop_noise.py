#!/usr/bin/env python3
"""Frequency error and phase steps that the carrier loop and fine estimator models leave on noise alone."""

import argparse
import math
import multiprocessing
import pathlib
import sys

import numpy as np

MODEL = pathlib.Path(__file__).resolve().parent.parent / "model"
sys.path.insert(0, str(MODEL))

import carrier  # noqa: E402
import maloja_sync  # noqa: E402
import plframe  # noqa: E402
from maloja_sync import CARRIER_GAIN, FREQ_AVERAGE, RESET_VALUES  # noqa: E402
from test_model import known_stream  # noqa: E402

WORD_UNIT = 2.0 ** -24
LEAD = 700

# Figures start after this many frames, once the first fine estimates have entered the loop.
SETTLE_FRAMES = 10


def field_middles(flags):
    """Slot of the middle of every known field, from its first and last KNOWN symbol."""
    known = (flags >> carrier.FLAG_KNOWN) & 1
    last = (flags >> carrier.FLAG_FIELD_LAST) & 1
    middles = []
    first = None
    for slot in range(len(flags)):
        if known[slot] and first is None:
            first = slot
        if known[slot] and last[slot]:
            middles.append(0.5 * (first + slot))
            first = None
    return middles


def run(job):
    es_n0_db, frames, carrier_gain, proportional_shift, seed = job
    carrier.PROPORTIONAL_SHIFT = proportional_shift
    rng = np.random.default_rng(seed)
    sent, flags, _ = known_stream(plframe.QPSK, frames, LEAD, rng)
    count = len(sent)
    sigma = math.sqrt(0.5 * 10.0 ** (-es_n0_db / 10.0))
    noise = sigma * (rng.normal(size=count) + 1j * rng.normal(size=count))
    received = (sent * np.exp(0.4j) + noise) * 256
    in_phase = np.clip(np.round(received.real), -2048, 2047).astype(int).tolist()
    quadrature = np.clip(np.round(received.imag), -2048, 2047).astype(int).tolist()
    gains = maloja_sync.gain_fields(carrier_gain)

    loop = carrier.CarrierLoop()
    estimator = carrier.FrequencyEstimator(lags=maloja_sync.LAGS)
    cl = {"cl_i": 0, "cl_q": 0, "cl_flags": 0}
    fe = {"fe_correction": 0, "fe_strobe": 0}
    words = np.zeros(count)
    estimates = 0
    for slot in range(count):
        cl_now = cl
        cl = loop.step(fs_i=in_phase[slot], fs_q=quadrature[slot], fs_flags=int(flags[slot]),
                       fe_correction=fe["fe_correction"], fe_strobe=fe["fe_strobe"], **gains)
        fe = estimator.step(cl_i=cl_now["cl_i"], cl_q=cl_now["cl_q"], cl_flags=cl_now["cl_flags"],
                            cfg_fields=RESET_VALUES[FREQ_AVERAGE])
        words[slot] = cl["frequency_word"]
        estimates += fe["fe_strobe"]

    # The word of slot t turns the symbol of slot t + 1, so the phase that the loop adds between
    # two field middles is the sum of the words over the slots between them.
    start = LEAD + SETTLE_FRAMES * len(plframe.frame_fields(plframe.QPSK, True, True))
    middles = [middle for middle in field_middles(flags) if middle >= start]
    phase = np.concatenate([[0.0], np.cumsum(words)])
    steps = [(phase[int(math.floor(after))] - phase[int(math.floor(before))]) * WORD_UNIT
             for before, after in zip(middles[:-1], middles[1:])]
    settled = words[start:]
    return {"rms": float(np.sqrt(np.mean(settled ** 2))) if settled.size else float("nan"),
            "steps": np.abs(np.array(steps)),
            "estimates": estimates}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--es-n0", default="11,8,5", help="comma list of Es/N0 points in dB")
    parser.add_argument("--frames", type=int, default=300, help="QPSK short frames with pilots a point")
    parser.add_argument("--carrier-gain", type=lambda text: int(text, 0), default=RESET_VALUES[CARRIER_GAIN])
    parser.add_argument("--proportional-shift", type=int, default=carrier.PROPORTIONAL_SHIFT,
                        help="the model's further shift of the proportional term (0 gives its full gain)")
    parser.add_argument("--seed", type=int, default=31)
    parser.add_argument("--processes", type=int, default=3)
    arguments = parser.parse_args()

    points = [float(value) for value in arguments.es_n0.split(",")]
    jobs = [(es_n0_db, arguments.frames, arguments.carrier_gain, arguments.proportional_shift, arguments.seed)
            for es_n0_db in points]
    with multiprocessing.Pool(arguments.processes) as pool:
        results = pool.map(run, jobs, chunksize=1)

    print("carrier loop and fine estimator models alone, ideal QPSK short frames with pilots, no carrier "
          "offset; CARRIER_GAIN 0x%04X, further proportional shift %d, FREQ_AVERAGE %d; %d frames a point, "
          "figures after the first %d" % (arguments.carrier_gain, arguments.proportional_shift,
                                          RESET_VALUES[FREQ_AVERAGE], arguments.frames, SETTLE_FRAMES))
    print("%7s %10s %12s %14s %10s" % ("Es/N0", "estimates", "rms (units)", "largest step", "over 0.5"))
    failures = []
    for es_n0_db, result in zip(points, results):
        steps = result["steps"]
        print("%7.2f %10d %12.0f %10.2f cyc %5d/%-5d" % (
            es_n0_db, result["estimates"], result["rms"], steps.max() if len(steps) else float("nan"),
            int(np.sum(steps > 0.5)), len(steps)))
        if not len(steps) or not result["estimates"]:
            failures.append("%.2f dB: no step or no fine estimate after settling" % es_n0_db)
    if failures:
        for failure in failures:
            print("FAIL: " + failure)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
