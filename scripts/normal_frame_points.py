#!/usr/bin/env python3
"""QPSK normal frames with pilots at DVB-S2's 2/3, 3/5 and 1/2 points on the block model.

Each run starts from reset with its own carrier offset (within 2e-4 cycle a symbol either way),
signal level (0.95 to 1.1 of the nominal radius, SOF_THRESHOLD set to 320 (r/64)^2 above 1.05),
sample clock (within 50 ppm), carrier phase, timing phase and verify count (SYNC_CONFIG 0x300 or
0x301), all drawn from the run's seed. A run fails when a frame presented after the first one
breaks the frame criteria of scripts/frame_errors.py or a frame after the first presented never
reaches the port. The exit status is 1 when any run fails.
"""

import argparse
import multiprocessing
import sys

import numpy as np

import frame_errors
from frame_errors import QPSK, maloja_sync
from channel import Channel, UNIT_LEVEL
from generator import FrameFormat, Stream
from maloja_sync import FRAME_CONFIG, SCRAMBLING, SOF_THRESHOLD, SYNC_CONFIG

# ETSI EN 302 307-1, table 13: QPSK code rate, MODCOD and Es/N0 (dB) for normal FECFRAMEs
POINTS = (("2/3", 6, 3.10), ("3/5", 5, 2.23), ("1/2", 4, 1.00))
SCRAMBLING_CODE = 0
FALSE_LOCK_MATCH = 0.3


# the single case: 2/3 at 3.10 dB, +95 in FREQUENCY's units, 1.023 of the level, 28 ppm slow
SINGLE = {"offset": 95 * 2.0 ** -24, "level": 1.023, "ppm": -28.0, "phase": 1.0, "timing": 0.4, "verify": 0}


def settings(seed):
    if seed < 100:
        return dict(SINGLE)
    generator = np.random.default_rng(seed)
    return {
        "offset": float(generator.uniform(-2e-4, 2e-4)),
        "level": float(generator.uniform(0.95, 1.1)),
        "ppm": float(generator.uniform(-50.0, 50.0)),
        "phase": float(generator.uniform(0.0, 2.0 * np.pi)),
        "timing": float(generator.uniform(0.0, 1.0)),
        "verify": int(generator.integers(0, 2)),
    }


def run(job):
    """With a sixth item, only the samples of that many frames of the run's stream go in, which
    gives the same run up to there in less time."""
    modcod, es_n0_db, frames, seed, short = job[:5]
    frames_kept = job[5] if len(job) > 5 else None
    drawn = settings(seed)
    fmt = FrameFormat(QPSK, short, True, modcod=modcod)
    stream = Stream(fmt, frames, scrambling=SCRAMBLING_CODE, lead=120, seed=seed)
    channel = Channel(rolloff=0.35, es_n0_db=es_n0_db, frequency_offset=drawn["offset"],
                      phase=drawn["phase"], timing_offset=drawn["timing"],
                      clock_offset_ppm=drawn["ppm"], level=UNIT_LEVEL * drawn["level"], seed=seed + 1000)
    samples, _ = channel.run(stream.symbols)
    if frames_kept is not None and frames_kept < frames:
        samples = samples[:int(stream.frame_starts[frames_kept] * len(samples) / len(stream.symbols))]
    writes = [(FRAME_CONFIG, fmt.frame_config()), (SCRAMBLING, SCRAMBLING_CODE),
              (SYNC_CONFIG, 0x300 | drawn["verify"])]
    if drawn["level"] > 1.05:
        writes.append((SOF_THRESHOLD, int(round(320 * drawn["level"] ** 2))))
    model = maloja_sync.MalojaSync(writes)
    symbols = model.run(samples)
    checked = frame_errors.output_frames(symbols, model.output_slots, stream, es_n0_db)
    numbers = [frame["number"] for frame in checked]
    missing = 0 if not numbers else (numbers[-1] - numbers[0] + 1) - len(set(numbers))
    bad = [frame["number"] for frame in checked if not frame["right"]]
    # A false lock presents frames of other symbols, whose data match the frames sent by about
    # 1/sqrt(N), where a frame of the right symbols matches by its amplitude, turned or not.
    false_lock = bool(checked) and checked[0]["match"] < FALSE_LOCK_MATCH
    return {"drawn": drawn, "frames": len(checked), "bad": bad, "missing": missing, "false_lock": false_lock,
            "first": numbers[0] if numbers else None,
            "worst_turn": max((frame["turn"] for frame in checked), default=None),
            "worst_ratio": max((frame["ser"] / frame["limit"] for frame in checked), default=None)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", type=int, default=8, help="runs a point")
    parser.add_argument("--first-seed", type=int, default=500, help="at least 100")
    parser.add_argument("--frames", type=int, default=12, help="frames sent a run")
    parser.add_argument("--short", action="store_true", help="short frames instead of normal ones")
    parser.add_argument("--points", default="2/3,3/5,1/2")
    parser.add_argument("--single", type=int, default=0,
                        help="runs of the single case (2/3 at 3.10 dB) with noise seeds 0, 1, ... instead")
    parser.add_argument("--processes", type=int, default=8)
    arguments = parser.parse_args()

    chosen = [point for point in POINTS if point[0] in arguments.points.split(",")]
    jobs = [(modcod, es_n0_db, arguments.frames, arguments.first_seed + 100 * index + run_number,
             arguments.short)
            for index, (_, modcod, es_n0_db) in enumerate(chosen) for run_number in range(arguments.runs)]
    if arguments.single:
        jobs = [(POINTS[0][1], POINTS[0][2], arguments.frames, seed, arguments.short)
                for seed in range(arguments.single)]
    with multiprocessing.Pool(arguments.processes) as pool:
        results = pool.map(run, jobs, chunksize=1)

    print("QPSK %s frames with pilots, %d frames a run, registers at reset but FRAME_CONFIG, SCRAMBLING, "
          "SYNC_CONFIG and SOF_THRESHOLD" % ("short" if arguments.short else "normal", arguments.frames))
    print("%-5s %6s %5s %9s %6s %5s %4s %7s %6s %6s %8s %s" % (
        "rate", "Es/N0", "seed", "offset", "level", "ppm", "ver", "frames", "first", "miss", "worst", "bad frames"))
    failed = 0
    false_locks = {}
    for job, result in zip(jobs, results):
        modcod, es_n0_db, _, seed, _ = job
        rate = [point[0] for point in POINTS if point[1] == modcod][0]
        drawn = result["drawn"]
        fails = bool(result["bad"]) or result["missing"] > 0 or result["frames"] == 0
        failed += fails
        runs, locks = false_locks.get((rate, drawn["verify"]), (0, 0))
        false_locks[(rate, drawn["verify"])] = (runs + 1, locks + result["false_lock"])
        print("%-5s %6.2f %5d %9.2e %6.3f %5.1f %4d %7d %6s %6d %8s %s%s" % (
            rate, es_n0_db, seed, drawn["offset"], drawn["level"], drawn["ppm"], drawn["verify"],
            result["frames"], result["first"], result["missing"],
            "%.1f" % result["worst_turn"] if result["worst_turn"] is not None else "-",
            ",".join(str(number) for number in result["bad"]) or "-",
            "  FAIL, false lock" if result["false_lock"] else "  FAIL" if fails else ""))
    for (rate, verify), (runs, locks) in sorted(false_locks.items()):
        print("%s at a verify count of %d: %d false locks in %d runs" % (rate, verify, locks, runs))
    print("%d of %d runs failed" % (failed, len(jobs)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
