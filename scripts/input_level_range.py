#!/usr/bin/env python3
"""SOF metric and false locks of the frame synchronizer model against the input level."""

import argparse
import math
import multiprocessing
import pathlib
import sys

import numpy as np

MODEL = pathlib.Path(__file__).resolve().parent.parent / "model"
sys.path.insert(0, str(MODEL))

import frame_sync  # noqa: E402
from channel import UNIT_LEVEL, Channel  # noqa: E402
from generator import APSK16, PSK8, QPSK, FrameFormat, Stream  # noqa: E402
from maloja_sync import RESET_VALUES, SOF_THRESHOLD, SYNC_CONFIG, TIMING_GAIN  # noqa: E402
from timing_loop import TimingLoop  # noqa: E402

NAMES = {QPSK: "QPSK", PSK8: "8PSK", APSK16: "16APSK"}

RESET_THRESHOLD = RESET_VALUES[SOF_THRESHOLD]
MISS_LIMIT = (RESET_VALUES[SYNC_CONFIG] >> 8) & 0xF
KP_SHIFT = RESET_VALUES[TIMING_GAIN] & 0xF
KI_SHIFT = (RESET_VALUES[TIMING_GAIN] >> 8) & 0xF

# 20 dB shows the level alone. 8PSK at 5.5 dB and 16APSK at 9 dB are the lowest DVB-S2
# points at which a verify count of 0 is safe at the nominal level.
NOISE_POINTS = [(QPSK, 20.0), (PSK8, 20.0), (APSK16, 20.0), (PSK8, 5.5), (APSK16, 9.0)]
LEVELS = (0.8, 0.85, 0.9, 0.95, 1.0, 1.05, 1.1, 1.15, 1.2, 1.25, 1.3)

# levels run with the threshold scaled by the square of the level
SCALED_LEVELS = (0.5, 0.7, 1.2, 1.4)

# lead of data before the first frame, for the timing loop to settle
LEAD = 1000

# A frame start within this many slots of an SOF's peak counts as that SOF's. The peak sits
# SYMBOL_DELAY slots after the SOF's first symbol as long as the timing loop does not slip.
ALIGNMENT = 2


def point_seed(modulation, es_n0_db):
    return 100 * modulation + int(round(10 * es_n0_db)) + 7000


def search_run(samples, modulation, threshold, peaks):
    """Timing loop and frame synchronizer on the samples, verify count 0, the search restarted
    one slot after every lock. Returns the metric of every slot and the counts."""
    loop = TimingLoop()
    synchronizer = frame_sync.FrameSync()
    settings = {"cfg_modulation": modulation, "cfg_short": 1, "cfg_pilots": 1,
                "cfg_scrambling": 0, "cfg_sof_threshold": threshold, "cfg_verify_count": 0,
                "cfg_miss_limit": MISS_LIMIT}
    near_peak = set(peak + offset for peak in peaks for offset in range(-ALIGNMENT, ALIGNMENT + 1))

    in_phase = samples[:, 0].tolist()
    quadrature = samples[:, 1].tolist()
    metrics = []
    counts = {"search_slots": 0, "false_starts": 0, "false_locks": 0, "true_locks": 0}
    tl_i = tl_q = 0
    head = 0
    slot = 0
    restart = 0
    start_slot = None
    while len(in_phase) - head >= 3:
        timing = loop.step(in_phase[head], quadrature[head], in_phase[head + 1], quadrature[head + 1],
                           in_phase[head + 2], quadrature[head + 2], KP_SHIFT, KI_SHIFT)
        head += timing["consume"]

        searching = synchronizer.state == frame_sync.SEARCH and synchronizer.holdoff == 0 \
            and not synchronizer.checking
        if searching and not restart and slot not in near_peak:
            counts["search_slots"] += 1
        metrics.append(synchronizer.metric)
        old_state = synchronizer.state
        state = synchronizer.step(tl_i, tl_q, restart, **settings)["sync_state"]

        if old_state == frame_sync.SEARCH and state == frame_sync.VERIFY:
            start_slot = slot
            if slot not in near_peak:
                counts["false_starts"] += 1
        restart = 0
        if state == frame_sync.LOCK:
            counts["true_locks" if start_slot in near_peak else "false_locks"] += 1
            restart = 1

        tl_i, tl_q = timing["tl_i"], timing["tl_q"]
        slot += 1
    return np.asarray(metrics), counts


def run_point(arguments):
    modulation, es_n0_db, factor, threshold, slots = arguments
    seed = point_seed(modulation, es_n0_db)
    fmt = FrameFormat(modulation, True, True)
    frames = max(1, math.ceil((slots - LEAD) / fmt.length))
    stream = Stream(fmt, frames, scrambling=0, lead=LEAD, seed=seed)
    channel = Channel(es_n0_db=es_n0_db, frequency_offset=2e-4, phase=0.7, phase_noise=0.001,
                      timing_offset=0.3, clock_offset_ppm=40.0, level=UNIT_LEVEL * factor,
                      seed=seed + 1)
    samples, truth = channel.run(stream.symbols)
    expected = [start + frame_sync.SYMBOL_DELAY for start in stream.frame_starts]
    metrics, counts = search_run(samples, modulation, threshold, expected)

    # the last frame's SOF needs its header check inside the run
    sofs = [peak for peak in expected if peak + 2 * frame_sync.CHECK_LAST < len(metrics)]
    windows = [metrics[peak - ALIGNMENT:peak + ALIGNMENT + 1] for peak in sofs]
    sof_metrics = np.asarray([window.max() for window in windows])
    aligned = sum(int(np.argmax(window)) == ALIGNMENT for window in windows)
    return {"modulation": modulation, "es_n0_db": es_n0_db, "factor": factor,
            "threshold": threshold, "slots": len(metrics), "clipped": truth["clipped"],
            "samples": len(samples), "sofs": len(sofs), "aligned": aligned,
            "sof_mean": float(np.mean(sof_metrics)), "sof_min": int(np.min(sof_metrics)),
            "sof_max": int(np.max(sof_metrics)),
            "sof_below": int(np.sum(sof_metrics < threshold)), **counts}


def row(result):
    search = result["search_slots"]
    starts = 1e6 * result["false_starts"] / search if search else float("nan")
    return ("%-6s %5.1f  %4.2f %5.1f %5d  %4d %5.0f %4d %4d %4d %4d  %7d %8.1f %5d  %6.4f" % (
        NAMES[result["modulation"]], result["es_n0_db"], result["factor"],
        UNIT_LEVEL * result["factor"], result["threshold"], result["sofs"], result["sof_mean"],
        result["sof_min"], result["sof_max"], result["sof_below"], result["true_locks"],
        search, starts, result["false_locks"], result["clipped"] / result["samples"]))


HEADING = ("point         level radius thr  SOFs  mean  min  max  <thr lock  search  starts/M false"
           "  clipped")


def level_range(results):
    """Lowest and highest swept level, around the nominal one, from which no point locks falsely
    and every 20 dB point brings every SOF to the threshold."""
    good = {}
    for result in results:
        ok = result["false_locks"] == 0 and (result["es_n0_db"] < 20.0 or result["sof_below"] == 0)
        good[result["factor"]] = good.get(result["factor"], True) and ok
    factors = sorted(good)
    if 1.0 not in good or not good[1.0]:
        return None
    nominal = factors.index(1.0)
    low = nominal
    while low > 0 and good[factors[low - 1]]:
        low -= 1
    high = nominal
    while high < len(factors) - 1 and good[factors[high + 1]]:
        high += 1
    return factors[low], factors[high]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slots", type=int, default=200_000, help="slots a point")
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--expect-range", default=None,
                        help="LOW,HIGH: fail unless the derived level range is exactly this")
    arguments = parser.parse_args()

    jobs = [(modulation, es_n0_db, factor, RESET_THRESHOLD, arguments.slots)
            for modulation, es_n0_db in NOISE_POINTS for factor in LEVELS]
    scaled = [(modulation, es_n0_db, factor, round(RESET_THRESHOLD * factor ** 2), arguments.slots)
              for modulation, es_n0_db in NOISE_POINTS for factor in SCALED_LEVELS]
    with multiprocessing.Pool(arguments.processes) as pool:
        results = pool.map(run_point, jobs + scaled, chunksize=1)
    fixed = results[:len(jobs)]

    print("Search runs at verify count 0, the search restarted after every lock; short frames with "
          "pilots, %d slots a point." % arguments.slots)
    print("SOF metric: the peak within %d slots of the SOF; starts/M: frame starts away from the "
          "SOFs per million search slots; false: locks there." % ALIGNMENT)
    print()
    print("At the reset SOF_THRESHOLD (%d)" % RESET_THRESHOLD)
    print(HEADING)
    for result in fixed:
        print(row(result))
    print()
    print("With SOF_THRESHOLD scaled by the square of the level")
    print(HEADING)
    for result in results[len(jobs):]:
        print(row(result))
    print()

    failures = []
    for result in results:
        if result["sofs"] == 0 or result["search_slots"] == 0:
            failures.append("no SOF or no search slot at %s" % row(result).split("  ")[0])
    for result in results:
        if result["es_n0_db"] >= 20.0 and result["aligned"] < 0.9 * result["sofs"] \
                and result["sof_below"] == 0:
            failures.append("SOF peaks off the expected slot at %s %.2f: %d of %d aligned" % (
                NAMES[result["modulation"]], result["factor"], result["aligned"], result["sofs"]))

    ratios = [result["sof_mean"] / result["factor"] ** 2 for result in results if result["es_n0_db"] >= 20.0]
    print("mean SOF metric at 20 dB over the square of the level: %.0f to %.0f" % (min(ratios), max(ratios)))
    for result in results[len(jobs):]:
        if result["sof_below"] or result["false_locks"]:
            print("scaled threshold at %s %.1f dB, level %.2f: %d of %d SOFs below, %d false locks" % (
                NAMES[result["modulation"]], result["es_n0_db"], result["factor"], result["sof_below"],
                result["sofs"], result["false_locks"]))

    found = level_range(fixed)
    if found is None:
        failures.append("a point misses an SOF or locks falsely at the nominal level")
    else:
        print("level range at the reset threshold (no false lock, every SOF at 20 dB reaches it): "
              "%.2f to %.2f of the nominal radius (%.0f to %.0f)" % (
                  found[0], found[1], UNIT_LEVEL * found[0], UNIT_LEVEL * found[1]))
        if arguments.expect_range is not None:
            expected = tuple(float(value) for value in arguments.expect_range.split(","))
            if expected != found:
                failures.append("level range %.2f to %.2f, expected %.2f to %.2f" % (found + expected))

    if failures:
        for failure in failures:
            print("FAIL: " + failure)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
