#!/usr/bin/env python3
"""Frames bridged over lost SOFs on the block model.

A carrier at high Es/N0 loses the SOFs of one frame or of a few frames in a row: their 26
symbols carry random bits in place of the fixed pattern, while the PLS code and the rest of
each frame are as sent. The frames bridged over them, and the frames before them, must come out
right. The first run is the single case of 8PSK short frames with pilots, MODCOD 13, scrambling
code 101,795, 0.974 of the nominal level and SYNC_CONFIG 0x300, with the SOFs of frames 4 and 5
lost. The others draw the modulation, pilots, level and the lost SOFs from their seed. With
--every-other, each run loses the SOF of every other frame from frame 4 on, which gives many
lost SOFs whose random bits happen to come close to the pattern. With --low as well, the runs are
QPSK 1/2 short frames at a low Es/N0 from seed 2000, where a random SOF's sum is noisy, and a frame
is wrong when it breaks the operating range's frame criteria of scripts/frame_errors.py; frames
never presented after a loss of lock are listed but do not fail the run, since the SOFs lost in a
row with a true one below the lock bound reach the miss limit. The exit status is 1 when a run
presents a wrong frame.
"""

import argparse
import multiprocessing
import sys

import numpy as np

import frame_errors
from frame_errors import APSK16, PSK8, QPSK, maloja_sync
from channel import Channel, UNIT_LEVEL
from generator import FrameFormat, Stream
from maloja_sync import FRAME_CONFIG, SCRAMBLING, SYNC_CONFIG
import pilot_phase
import plframe

MODCODS = {QPSK: 4, PSK8: 13, APSK16: 20}
NAMES = {QPSK: "QPSK", PSK8: "8PSK", APSK16: "16APSK"}
FRAMES = 12


def lose_sofs(stream, numbers, generator):
    """Random bits in place of the SOF of each numbered frame."""
    symbols = stream.symbols.copy()
    for number in numbers:
        start = stream.frame_starts[number]
        bits = generator.integers(0, 2, plframe.SOF_SYMBOLS)
        symbols[start:start + plframe.SOF_SYMBOLS] = plframe.pi2_bpsk(bits)
    return symbols


def draw(seed, every_other=0):
    if every_other:
        # the SOF of every other frame from frame 4 on
        generator = np.random.default_rng(seed)
        return {"modulation": (QPSK, PSK8, APSK16)[seed % 3], "pilots": True,
                "level": float(generator.uniform(0.95, 1.05)), "scrambling": int(generator.integers(0, 262142)),
                "lost": tuple(range(4, every_other - 1, 2))}
    if seed == 0:
        return {"modulation": PSK8, "pilots": True, "level": 0.974, "scrambling": 101795, "lost": (4, 5)}
    generator = np.random.default_rng(seed)
    first = int(generator.integers(3, 7))
    run = int(generator.integers(1, 6))
    return {"modulation": int(generator.choice([QPSK, PSK8, APSK16])), "pilots": True,
            "level": float(generator.uniform(0.95, 1.05)), "scrambling": int(generator.integers(0, 262142)),
            "lost": tuple(range(first, first + run))}


def run(job):
    seed, es_n0_db = job[:2]
    every_other = job[2] if len(job) > 2 else 0
    drawn = draw(seed, every_other)
    fmt = FrameFormat(drawn["modulation"], True, drawn["pilots"], modcod=MODCODS[drawn["modulation"]])
    stream = Stream(fmt, every_other or FRAMES, scrambling=drawn["scrambling"], lead=120, seed=seed + 7)
    symbols = lose_sofs(stream, drawn["lost"], np.random.default_rng(seed + 11))
    channel = Channel(rolloff=0.35, es_n0_db=es_n0_db, phase=0.5, timing_offset=0.25,
                      level=UNIT_LEVEL * drawn["level"], seed=seed + 1000)
    samples, _ = channel.run(symbols)
    model = maloja_sync.MalojaSync([(FRAME_CONFIG, fmt.frame_config()), (SCRAMBLING, drawn["scrambling"]),
                                    (SYNC_CONFIG, 0x300)])
    output = model.run(samples)
    checked = frame_errors.output_frames(output, model.output_slots, stream, es_n0_db)
    wrong = []
    for frame in checked:
        start = stream.frame_starts[frame["number"]]
        length = fmt.length
        # every symbol decided as sent, the lost SOF's own symbols aside
        index = output_index(model.output_slots, frame["slot"])
        received = np.array([complex(i, q) for i, q, _, _ in output[index:index + length]]) / 256.0
        sent = stream.reference[start:start + length]
        keep = np.ones(length, dtype=bool)
        keep[:plframe.SOF_SYMBOLS] = frame["number"] not in drawn["lost"]
        data = plframe.frame_fields(fmt.modulation, fmt.short, fmt.pilots) == plframe.FIELD_DATA
        decided = frame_errors.decide(received[data & keep], fmt.points)
        errors = int(np.sum(decided != frame_errors.decide(sent[data & keep], fmt.points)))
        vector = float(np.sqrt(np.mean(np.abs(received[keep] - sent[keep]) ** 2)))
        if errors or vector > 0.2:
            wrong.append((frame["number"], errors, vector))
    return {"drawn": drawn, "frames": len(checked), "wrong": wrong}


def low_run(job):
    """A run at low Es/N0 with the SOF of every other frame from frame 4 on lost, judged by the
    operating range's frame criteria, with the held SOFs and those refused."""
    seed, es_n0_db, modulation, frames = job
    generator = np.random.default_rng(seed)
    level = float(generator.uniform(0.95, 1.05))
    scrambling = int(generator.integers(0, 262142))
    fmt = FrameFormat(modulation, True, True, modcod=MODCODS[modulation])
    stream = Stream(fmt, frames, scrambling=scrambling, lead=120, seed=seed + 7)
    symbols = lose_sofs(stream, tuple(range(4, frames - 1, 2)), np.random.default_rng(seed + 11))
    channel = Channel(rolloff=0.35, es_n0_db=es_n0_db, phase=0.5, timing_offset=0.25, frequency_offset=1e-4,
                      phase_noise=0.001, level=UNIT_LEVEL * level, seed=seed + 1000)
    samples, _ = channel.run(symbols)
    held = []
    original = pilot_phase.estimate

    def recorded(*arguments):
        result = original(*arguments)
        if arguments[8]:
            held.append(bool(result["rejected"]))
        return result

    pilot_phase.estimate = recorded
    try:
        model = maloja_sync.MalojaSync([(FRAME_CONFIG, fmt.frame_config()), (SCRAMBLING, scrambling),
                                        (SYNC_CONFIG, 0x300)])
        output = model.run(samples)
    finally:
        pilot_phase.estimate = original
    checked = frame_errors.output_frames(output, model.output_slots, stream, es_n0_db)
    numbers = [frame["number"] for frame in checked]
    missing = sorted(set(range(numbers[0], numbers[-1] + 1)) - set(numbers)) if numbers else []
    return {"frames": len(checked), "bad": [frame["number"] for frame in checked if not frame["right"]],
            "missing": missing, "held": len(held), "refused": sum(held), "level": level, "scrambling": scrambling}


def output_index(output_slots, slot):
    return output_slots.index(slot)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", type=int, default=16, help="runs, the single case first")
    parser.add_argument("--es-n0", type=float, default=30.0)
    parser.add_argument("--processes", type=int, default=8)
    parser.add_argument("--every-other", type=int, default=0, metavar="FRAMES",
                        help="runs of FRAMES frames from seed 1000, the modulation taken in turn, with the SOF "
                             "of every other frame from frame 4 on lost")
    parser.add_argument("--low", action="store_true",
                        help="with --every-other: QPSK 1/2 short frames at --es-n0 from seed 2000, with a 1e-4 "
                             "carrier offset and phase noise, judged by the operating range's frame criteria")
    arguments = parser.parse_args()
    if arguments.low:
        return low_main(arguments)
    first = 1000 if arguments.every_other else 0
    jobs = [(seed, arguments.es_n0, arguments.every_other) for seed in range(first, first + arguments.runs)]
    with multiprocessing.Pool(arguments.processes) as pool:
        results = pool.map(run, jobs, chunksize=1)
    print("short frames with pilots at %.1f dB Es/N0, SYNC_CONFIG 0x300, lost SOFs with random bits in their "
          "place; a frame is wrong when a data symbol is decided wrong or its error vector passes 0.2" % arguments.es_n0)
    print("%4s %-7s %6s %10s %-14s %6s %s" % ("seed", "mod", "level", "scrambling", "lost SOFs", "frames", "wrong"))
    failed = 0
    for (seed, _, _), result in zip(jobs, results):
        drawn = result["drawn"]
        failed += bool(result["wrong"]) or not result["frames"]
        lost = drawn["lost"] if len(drawn["lost"]) < 6 else drawn["lost"][:1] + ("...",) + drawn["lost"][-1:]
        print("%4d %-7s %6.3f %10d %-14s %6d %s" % (
            seed, NAMES[drawn["modulation"]], drawn["level"], drawn["scrambling"],
            ",".join(str(number) for number in lost), result["frames"],
            "; ".join("frame %d: %d errors, EVM %.2f" % item for item in result["wrong"]) or "-"))
    print("%d of %d runs presented a wrong frame" % (failed, len(jobs)))
    return 1 if failed else 0


def low_main(arguments):
    if not arguments.every_other:
        print("--low needs --every-other FRAMES")
        return 1
    jobs = [(seed, arguments.es_n0, QPSK, arguments.every_other) for seed in range(2000, 2000 + arguments.runs)]
    with multiprocessing.Pool(arguments.processes) as pool:
        results = pool.map(low_run, jobs, chunksize=1)
    print("QPSK 1/2 short frames with pilots at %.2f dB, SOF of every other frame from frame 4 on lost, "
          "+1e-4 cycle a symbol, phase noise 0.001 rad a symbol, SYNC_CONFIG 0x300" % arguments.es_n0)
    print("%4s %6s %10s %6s %5s %5s %-18s %s" % ("seed", "level", "scrambling", "frames", "held", "refd",
                                                 "never presented", "bad frames"))
    failed = 0
    for (seed, _, _, _), result in zip(jobs, results):
        failed += bool(result["bad"]) or not result["frames"]
        print("%4d %6.3f %10d %6d %5d %5d %-18s %s" % (
            seed, result["level"], result["scrambling"], result["frames"], result["held"], result["refused"],
            ",".join(str(number) for number in result["missing"]) or "-",
            ",".join(str(number) for number in result["bad"]) or "-"))
    print("%d of %d runs presented a bad frame" % (failed, len(jobs)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
