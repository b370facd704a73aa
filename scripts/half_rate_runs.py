#!/usr/bin/env python3
"""QPSK 1/2 short frames with pilots at DVB-S2's 1.00 dB point on the block model, from reset.

Each run draws from its seed the sign of a 2e-4 carrier offset, the sign of a 40 ppm sample clock
error, the scrambling code, the carrier and timing phases and up to 2,500 random symbols ahead of
frame 0, with Wiener phase noise of 0.001 rad a symbol and every register at its reset value but
FRAME_CONFIG and SCRAMBLING. A run fails when a frame presented breaks the frame criteria of
scripts/frame_errors.py or a frame after the first presented never reaches the port. The exit
status is 1 when any run fails.
"""

import argparse
import multiprocessing
import sys

import numpy as np

import frame_errors
from frame_errors import QPSK, maloja_sync
from channel import Channel, UNIT_LEVEL
from generator import FrameFormat, Stream
from maloja_sync import FRAME_CONFIG, SCRAMBLING
import pilot_phase

MODCOD = 4
ES_N0_DB = 1.00


def settings(seed):
    generator = np.random.default_rng(seed)
    return {
        "offset": 2e-4 if generator.integers(0, 2) else -2e-4,
        "ppm": 40.0 if generator.integers(0, 2) else -40.0,
        "scrambling": int(generator.integers(0, 262142)),
        "timing": float(generator.uniform(0.0, 1.0)),
        "phase": float(generator.uniform(0.0, 2.0 * np.pi)),
        "lead": int(generator.integers(0, 2500)),
    }


def run(job):
    """Frames presented, bad and missing frames, and held SOFs with those refused.

    With frames_kept, only the samples of that many frames from the run's stream go in, which
    gives the same run up to there in less time.
    """
    seed, frames = job[:2]
    frames_kept = job[2] if len(job) > 2 else None
    drawn = settings(seed)
    fmt = FrameFormat(QPSK, True, True, modcod=MODCOD)
    stream = Stream(fmt, frames, scrambling=drawn["scrambling"], lead=drawn["lead"], seed=seed + 7)
    channel = Channel(rolloff=0.35, es_n0_db=ES_N0_DB, frequency_offset=drawn["offset"], phase=drawn["phase"],
                      phase_noise=0.001, timing_offset=drawn["timing"], clock_offset_ppm=drawn["ppm"],
                      level=UNIT_LEVEL, seed=seed + 1000)
    samples, _ = channel.run(stream.symbols)
    if frames_kept is not None and frames_kept < frames:
        samples = samples[:int(stream.frame_starts[frames_kept] * len(samples) / len(stream.symbols))]

    held = []
    original = pilot_phase.estimate

    def recorded(*arguments):
        result = original(*arguments)
        if arguments[8]:
            held.append(bool(result["rejected"]))
        return result

    pilot_phase.estimate = recorded
    try:
        model = maloja_sync.MalojaSync([(FRAME_CONFIG, fmt.frame_config()), (SCRAMBLING, drawn["scrambling"])])
        symbols = model.run(samples)
    finally:
        pilot_phase.estimate = original
    checked = frame_errors.output_frames(symbols, model.output_slots, stream, ES_N0_DB)
    numbers = [frame["number"] for frame in checked]
    missing = sorted(set(range(numbers[0], numbers[-1] + 1)) - set(numbers)) if numbers else []
    return {"drawn": drawn, "frames": len(checked), "first": numbers[0] if numbers else None,
            "bad": [frame["number"] for frame in checked if not frame["right"]], "missing": missing,
            "held": len(held), "refused": sum(held),
            "worst_turn": max((frame["turn"] for frame in checked), default=None)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", type=int, default=96)
    parser.add_argument("--first-seed", type=int, default=1000)
    parser.add_argument("--frames", type=int, default=24, help="frames sent a run")
    parser.add_argument("--processes", type=int, default=8)
    arguments = parser.parse_args()

    jobs = [(seed, arguments.frames) for seed in range(arguments.first_seed, arguments.first_seed + arguments.runs)]
    with multiprocessing.Pool(arguments.processes) as pool:
        results = pool.map(run, jobs, chunksize=1)

    print("QPSK 1/2 short frames with pilots at %.2f dB, %d frames a run, registers at reset but FRAME_CONFIG "
          "and SCRAMBLING" % (ES_N0_DB, arguments.frames))
    print("%5s %9s %6s %10s %5s %6s %6s %5s %5s %7s %6s %s" % (
        "seed", "offset", "ppm", "scrambling", "lead", "frames", "first", "held", "refd", "worst", "miss",
        "bad frames"))
    failed = 0
    held = refused = 0
    for (seed, _), result in zip(jobs, results):
        drawn = result["drawn"]
        fails = bool(result["bad"]) or bool(result["missing"]) or result["frames"] == 0
        failed += fails
        held += result["held"]
        refused += result["refused"]
        print("%5d %+9.1e %+6.0f %10d %5d %6d %6s %5d %5d %7s %6d %s%s" % (
            seed, drawn["offset"], drawn["ppm"], drawn["scrambling"], drawn["lead"], result["frames"],
            result["first"], result["held"], result["refused"],
            "%.1f" % result["worst_turn"] if result["worst_turn"] is not None else "-", len(result["missing"]),
            ",".join(str(number) for number in result["bad"]) or "-", "  FAIL" if fails else ""))
    print("%d held SOFs, %d of them refused" % (held, refused))
    print("%d of %d runs failed" % (failed, len(jobs)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
