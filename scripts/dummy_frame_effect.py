#!/usr/bin/env python3
"""What one dummy PLFRAME in the carrier does to the block model's output."""

import argparse
import math
import multiprocessing
import pathlib
import sys

import numpy as np

MODEL = pathlib.Path(__file__).resolve().parent.parent / "model"
sys.path.insert(0, str(MODEL))

import frame_sync  # noqa: E402
import maloja_sync  # noqa: E402
import plframe  # noqa: E402
from channel import Channel  # noqa: E402
from generator import APSK16, DUMMY_LENGTH, PSK8, QPSK, FrameFormat, Stream  # noqa: E402
from maloja_sync import FREQ_AVERAGE, FRAME_CONFIG, SCRAMBLING, SYNC_CONFIG  # noqa: E402

NAMES = {QPSK: "QPSK", PSK8: "8PSK", APSK16: "16APSK"}

# modulation, short frames, pilots
CONFIGS = [(APSK16, True, True), (PSK8, True, True), (QPSK, True, True), (QPSK, True, False),
           (PSK8, False, True)]
VERIFY_COUNTS = (maloja_sync.RESET_VALUES[SYNC_CONFIG] & 0xF, 0)

SCRAMBLING_CODE = 3

# The dummy is sent at every frame of one estimate period of the frequency estimator (its
# pilot fields at the reset FREQ_AVERAGE), starting once the lock and a first estimate have
# passed, and two more periods follow the relock.
LOCK_FRAMES = 4
RELOCK_FRAMES = 9

# an output symbol is wrong when it lies half the constellation's least distance or more from
# the symbol sent, and an output frame is right when less than this share of it is wrong
RIGHT_FRAME_ERRORS = 0.05


def channel_for(pilots, seed):
    # Without pilots the frequency estimator has nothing to work on, so those carriers have no
    # frequency offset and no phase noise, as in the cases.
    if pilots:
        return Channel(es_n0_db=20.0, frequency_offset=2e-4, phase=0.7, phase_noise=0.001,
                       timing_offset=0.3, clock_offset_ppm=40.0, seed=seed)
    return Channel(es_n0_db=20.0, frequency_offset=0.0, phase=0.7, phase_noise=0.0,
                   timing_offset=0.3, clock_offset_ppm=40.0, seed=seed)


def output_frames(symbols, stream):
    """Every complete output frame as (index of the stream frame it carries or None, wrong share)."""
    fmt = stream.format
    length = fmt.length
    values = np.array([complex(i, q) for i, q, _, _ in symbols]) / 256.0
    starts = [index for index, symbol in enumerate(symbols) if symbol[2]]
    distances = np.abs(fmt.points[:, None] - fmt.points[None, :])
    tolerance = 0.5 * np.min(distances[distances > 0])
    frames = []
    for start in starts:
        if start + length > len(values):
            break
        frame = values[start:start + length]
        best = None
        for number, sent in enumerate(stream.frame_starts):
            reference = stream.reference[sent:sent + length]
            wrong = float(np.mean(np.abs(frame - reference) >= tolerance))
            if best is None or wrong < best[1]:
                best = (number, wrong)
        frames.append(best if best[1] < RIGHT_FRAME_ERRORS else (None, best[1]))
    return frames


def estimate_frames(modulation, short, pilots):
    """Frames in one estimate period of the frequency estimator, 0 without pilots. The field
    that ends after a strobe is skipped, so a period spans one field more than it averages."""
    fields = plframe.pilot_blocks(modulation, short, pilots)
    return 0 if not fields else math.ceil((maloja_sync.RESET_VALUES[FREQ_AVERAGE] + 1) / fields)


def dummy_places(modulation, short, pilots):
    """Frame numbers that a dummy is sent before, and the frames sent in all."""
    estimate = estimate_frames(modulation, short, pilots)
    first = LOCK_FRAMES + estimate
    places = list(range(first, first + max(estimate, 1)))
    return places, places[-1] + RELOCK_FRAMES + 2 * estimate


def run(arguments):
    modulation, short, pilots, verify_count, before = arguments
    fmt = FrameFormat(modulation, short, pilots)
    seed = 40 + 10 * modulation + 2 * int(short) + int(pilots)
    _, frames = dummy_places(modulation, short, pilots)
    stream = Stream(fmt, frames, scrambling=SCRAMBLING_CODE, lead=120, seed=seed,
                    dummies=() if before is None else (before,))
    samples, _ = channel_for(pilots, seed + 1000).run(stream.symbols)
    sync_config = (maloja_sync.RESET_VALUES[SYNC_CONFIG] & ~0xF) | verify_count
    writes = [(FRAME_CONFIG, fmt.frame_config()), (SCRAMBLING, SCRAMBLING_CODE), (SYNC_CONFIG, sync_config)]
    symbols, model = maloja_sync.run(samples, writes, trace=True)
    states = [entry[1]["sync_state"] for entry in model.trace]
    return {"length": fmt.length, "before": before, "dummy_starts": stream.dummy_starts,
            "frames": [number for number, _ in output_frames(symbols, stream)], "states": states}


def first_slot(states, begin, wanted):
    for slot in range(begin, len(states)):
        if states[slot] == wanted:
            return slot
    return None


def in_order(numbers):
    return bool(numbers) and None not in numbers and numbers == list(range(numbers[0], numbers[0] + len(numbers)))


def effect(result):
    """Wrong and lost frames and the timeline after one dummy, in frames from the dummy's SOF."""
    length = result["length"]
    before = result["before"]
    frames = result["frames"]
    # the dummy's SOF peak, counted from the dummy's first symbol as the frame synchronizer sees it
    dummy_slot = result["dummy_starts"][0] + frame_sync.SYMBOL_DELAY
    search = first_slot(result["states"], dummy_slot, frame_sync.SEARCH)
    relock = None if search is None else first_slot(result["states"], search, frame_sync.LOCK)

    ahead = frames[:next((index for index, number in enumerate(frames)
                          if number is None or number >= before), len(frames))]
    # the first sent frame from which every output frame is right and in order
    recovered = next((frames[index] for index in range(len(frames))
                      if len(frames) - index >= 2 and in_order(frames[index:]) and frames[index] >= before),
                     None)
    lost = None if recovered is None else sum(1 for number in range(before, recovered) if number not in frames)
    return {
        "locked_before": in_order(ahead) and ahead[-1] == before - 1,
        "wrong": sum(1 for number in frames if number is None),
        "lost": lost,
        "search": None if search is None else (search - dummy_slot) / length,
        "relock": None if relock is None else (relock - dummy_slot) / length,
        "recovered": None if recovered is None else recovered - before,
    }


def spread(values, form="%d"):
    if any(value is None for value in values):
        return "never"
    low, high = min(values), max(values)
    return form % low if form % low == form % high else (form + "-" + form) % (low, high)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--expect-wrong", default=None,
                        help="LOW,HIGH: fail unless the wrong frames of every run span exactly this range")
    arguments = parser.parse_args()

    jobs = []
    for modulation, short, pilots in CONFIGS:
        places, _ = dummy_places(modulation, short, pilots)
        for verify_count in VERIFY_COUNTS:
            jobs += [(modulation, short, pilots, verify_count, before) for before in [None] + places]
    with multiprocessing.Pool(arguments.processes) as pool:
        results = dict(zip(jobs, pool.map(run, jobs, chunksize=1)))

    print("20 dB Es/N0, one dummy PLFRAME (%d symbols) a run, sent before each frame of one estimate "
          "period of the frequency estimator in turn; times in frames of the configured type from "
          "the dummy's SOF" % DUMMY_LENGTH)
    print("%-20s %6s %6s %6s  %5s %5s  %6s %9s %5s  %7s" % (
        "configuration", "verify", "length", "runs", "wrong", "lost", "search", "relock", "right",
        "control"))
    failures = []
    every_wrong = []
    for modulation, short, pilots in CONFIGS:
        places, frames = dummy_places(modulation, short, pilots)
        name = "%s %s%s" % (NAMES[modulation], "short" if short else "normal", " pilots" if pilots else "")
        for verify_count in VERIFY_COUNTS:
            control = results[(modulation, short, pilots, verify_count, None)]["frames"]
            control_ok = in_order(control) and control[0] < places[0]
            effects = [effect(results[(modulation, short, pilots, verify_count, before)]) for before in places]
            every_wrong += [entry["wrong"] for entry in effects]
            print("%-20s %6d %6d %6d  %5s %5s  %6s %9s %5s  %7s" % (
                name, verify_count, FrameFormat(modulation, short, pilots).length, len(places),
                spread([entry["wrong"] for entry in effects]), spread([entry["lost"] for entry in effects]),
                spread([entry["search"] for entry in effects], "%.2f"),
                spread([entry["relock"] for entry in effects], "%.2f"),
                spread([entry["recovered"] for entry in effects]), "ok" if control_ok else "bad"))
            if not control_ok:
                failures.append("%s, verify count %d: the run without a dummy presents wrong or missing "
                                "frames" % (name, verify_count))
            for before, entry in zip(places, effects):
                if not entry["locked_before"]:
                    failures.append("%s, verify count %d, dummy before frame %d: the frames before it are "
                                    "not all presented right" % (name, verify_count, before))
    print("runs: places of the dummy; wrong: output frames that carry no frame that was sent; lost: "
          "frames sent after the dummy and never presented; search, relock: when the frame "
          "synchronizer returns to search and locks again; right: the first frame after the dummy "
          "from which every output frame is right; control: the runs without a dummy present only "
          "right frames, in order")
    print("wrong frames in every run: %s" % spread(every_wrong))

    if arguments.expect_wrong is not None:
        expected = tuple(int(value) for value in arguments.expect_wrong.split(","))
        if (min(every_wrong), max(every_wrong)) != expected:
            failures.append("wrong frames %d to %d, expected %d to %d" % (
                min(every_wrong), max(every_wrong), expected[0], expected[1]))
    if failures:
        for failure in failures:
            print("FAIL: " + failure)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
