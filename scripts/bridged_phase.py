#!/usr/bin/env python3
"""Mean phase of the block model's bridged segments in the lock_loss case, at other Es/N0 and seeds."""

import argparse
import copy
import multiprocessing
import pathlib
import sys

import numpy as np

MODEL = pathlib.Path(__file__).resolve().parent.parent / "model"
sys.path.insert(0, str(MODEL))

import make_cases  # noqa: E402
import maloja_sync  # noqa: E402
import pilot_phase  # noqa: E402
import plframe  # noqa: E402
import test_model  # noqa: E402
from channel import Channel  # noqa: E402

CASE = next(case for case in make_cases.CASES if case.name == "lock_loss")


def run(job):
    es_n0_db, seed, slope_alone = job
    if slope_alone:
        # the tracker's error and the 16APSK slip correction held at zero
        pilot_phase.phase_error = lambda *args: 0
        pilot_phase.slip = lambda *args: 0
    case = copy.copy(CASE)
    case.seed = seed
    link = CASE.channel
    case.channel = Channel(rolloff=link.rolloff, es_n0_db=es_n0_db, frequency_offset=link.frequency_offset,
                           phase=link.phase, phase_noise=link.phase_noise, timing_offset=link.timing_offset,
                           clock_offset_ppm=link.clock_offset_ppm, seed=seed + 1000)
    stream = case.stream()
    count = case.symbol_count()
    samples, _ = case.channel.run(stream.symbols, None if count is None else 2 * count)
    fmt = case.format
    fields = plframe.frame_fields(fmt.modulation, fmt.short, fmt.pilots)
    symbols, model = maloja_sync.run(samples, case.writes(), trace=True)
    outcomes = test_model.sof_outcomes(model.trace, fmt.length)

    # the segments that the model test counts as bridged
    means = []
    for ordinal, index, frame in test_model.fixed_frames(symbols, stream, ordinals=True):
        reference = stream.reference[stream.frame_starts[index]:stream.frame_starts[index] + fmt.length]
        table = test_model.segment_statistics(frame, reference, fields)
        own_lost, next_lost = outcomes[ordinal]
        bridged = ({1} if own_lost else set()) | ({len(table) - 1} if next_lost else set())
        means += [table[row][1] for row in sorted(bridged)]
    return np.array(means)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--es-n0", type=float, default=CASE.channel.es_n0_db)
    parser.add_argument("--seeds", default=str(CASE.seed), help="comma list of generator seeds")
    parser.add_argument("--slope-alone", action="store_true",
                        help="hold the decision-directed tracker at zero, so bridged segments keep the last slope")
    parser.add_argument("--processes", type=int, default=3)
    arguments = parser.parse_args()

    seeds = [int(value) for value in arguments.seeds.split(",")]
    jobs = [(arguments.es_n0, seed, arguments.slope_alone) for seed in seeds]
    with multiprocessing.Pool(arguments.processes) as pool:
        results = pool.map(run, jobs, chunksize=1)

    print("lock_loss case at %.1f dB Es/N0, %s; mean phase of each bridged segment in degrees" % (
        arguments.es_n0, "slope alone" if arguments.slope_alone else "slope and tracker"))
    print("%5s %9s %8s %8s" % ("seed", "segments", "rms", "worst"))
    failures = []
    for seed, means in zip(seeds, results):
        if not len(means):
            print("%5d %9d %8s %8s" % (seed, 0, "-", "-"))
            failures.append("seed %d: no bridged segment" % seed)
            continue
        print("%5d %9d %8.2f %8.2f" % (seed, len(means), np.sqrt(np.mean(means ** 2)), np.max(np.abs(means))))
    if failures:
        for failure in failures:
            print("FAIL: " + failure)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
