#!/usr/bin/env python3
"""Lowest Es/N0 at which every frame of the block model keeps the error rate that the noise gives."""

import argparse
import multiprocessing
import sys

import frame_errors
from frame_errors import APSK16, LOWEST_MODCOD, NAMES, PSK8, QPSK, maloja_sync
from channel import Channel
from generator import FrameFormat, Stream
from maloja_sync import CARRIER_GAIN, FRAME_CONFIG, SCRAMBLING, SOF_THRESHOLD, SYNC_CONFIG, TIMING_GAIN

SETTABLE = {"TIMING_GAIN": TIMING_GAIN, "CARRIER_GAIN": CARRIER_GAIN, "SOF_THRESHOLD": SOF_THRESHOLD,
            "SYNC_CONFIG": SYNC_CONFIG, "FREQ_AVERAGE": maloja_sync.FREQ_AVERAGE}

SCRAMBLING_CODE = 235936

# default Es/N0 grid (dB) of each modulation and pilot mode, from its DVB-S2 floor upwards
GRIDS = {
    (QPSK, True): (-2.35, 0.0, 2.0, 4.0, 6.0, 8.0),
    (QPSK, False): (-2.35, 0.0, 2.0, 3.0, 4.0, 6.0),
    (PSK8, True): (5.5, 6.5, 7.5, 8.5, 10.0),
    (PSK8, False): (5.5, 7.0, 8.0, 9.0, 10.0, 12.0),
    (APSK16, True): (9.0, 10.0, 11.0, 12.0, 13.0),
    (APSK16, False): (9.0, 11.0, 12.0, 13.0, 14.0, 16.0),
}

CONFIG_NAMES = {"%s-%s" % (NAMES[modulation].lower(), "pilots" if pilots else "plain"): (modulation, pilots)
                for modulation, pilots in GRIDS}


def channel_for(pilots, es_n0_db, rolloff, seed):
    # The tracker alone follows the carrier in frames without pilots, so those carry the residual
    # offset of the model test's tracking case; frames with pilots carry the cases' largest offset.
    return Channel(rolloff=rolloff, es_n0_db=es_n0_db, frequency_offset=2e-4 if pilots else 2e-5,
                   phase=0.7, phase_noise=0.001, timing_offset=0.3, clock_offset_ppm=40.0, seed=seed)


def run(job):
    modulation, pilots, short, es_n0_db, rolloff, settings, frames, seed = job
    fmt = FrameFormat(modulation, short, pilots, modcod=LOWEST_MODCOD[modulation])
    stream = Stream(fmt, frames, scrambling=SCRAMBLING_CODE, lead=120, seed=seed)
    samples, _ = channel_for(pilots, es_n0_db, rolloff, seed + 1000).run(stream.symbols)
    writes = [(FRAME_CONFIG, fmt.frame_config()), (SCRAMBLING, SCRAMBLING_CODE)] + list(settings)
    model = maloja_sync.MalojaSync(writes)
    symbols = model.run(samples)
    checked = frame_errors.output_frames(symbols, model.output_slots, stream, es_n0_db)
    # frames after the first one presented that never reach the port count as bad
    numbers = [frame["number"] for frame in checked]
    missing = 0 if not numbers else (numbers[-1] - numbers[0] + 1) - len(set(numbers))
    return {"frames": len(checked), "bad": sum(not frame["right"] for frame in checked) + missing,
            "missing": missing, "worst_ratio": max((frame["ser"] / frame["limit"] for frame in checked), default=None),
            "worst_turn": max((frame["turn"] for frame in checked), default=None),
            "limit": frame_errors.rate_limit(modulation, fmt.modcod, es_n0_db)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--configs", default=",".join(CONFIG_NAMES),
                        help="comma list of %s" % ", ".join(CONFIG_NAMES))
    parser.add_argument("--es-n0", default=None, help="comma list of Es/N0 points in dB instead of the grids")
    parser.add_argument("--runs", type=int, default=16, help="seeds a point")
    parser.add_argument("--first-seed", type=int, default=100, help="seed of a point's first run")
    parser.add_argument("--frames", type=int, default=24, help="frames sent a run")
    parser.add_argument("--normal", action="store_true", help="normal frames instead of short ones")
    parser.add_argument("--rolloff", type=float, default=0.35)
    parser.add_argument("--registers", default="",
                        help="NAME=VALUE,... for %s instead of their reset values" % ", ".join(SETTABLE))
    parser.add_argument("--processes", type=int, default=6)
    parser.add_argument("--expect-lowest", default=None,
                        help="NAME=DB,...: fail unless the lowest served point of each named configuration is DB")
    arguments = parser.parse_args()

    settings = tuple((SETTABLE[name], int(value, 0)) for name, value in
                     (item.split("=") for item in arguments.registers.split(",") if item))
    configs = [CONFIG_NAMES[name] for name in arguments.configs.split(",")]
    points = {}
    for config in configs:
        grid = GRIDS[config] if arguments.es_n0 is None else tuple(float(value) for value in arguments.es_n0.split(","))
        points[config] = sorted(grid)
    jobs = [(modulation, pilots, not arguments.normal, es_n0_db, arguments.rolloff, settings,
             arguments.frames, arguments.first_seed + run_number)
            for modulation, pilots in configs for es_n0_db in points[(modulation, pilots)]
            for run_number in range(arguments.runs)]
    with multiprocessing.Pool(arguments.processes) as pool:
        results = dict(zip(jobs, pool.map(run, jobs, chunksize=1)))

    changed = ", ".join("%s 0x%04X" % (name, value) for (name, _), (_, value) in
                        zip((item.split("=") for item in arguments.registers.split(",") if item), settings))
    print("%s frames, rolloff %.2f, %s; %d runs of %d frames a "
          "point; a frame is bad when its data SER passes %.0f times the AWGN rate %.0f dB lower or a "
          "block of %d data symbols turns by half the outer points' spacing, or it is never presented" % (
              "normal" if arguments.normal else "short", arguments.rolloff,
              changed + ", other registers at reset" if changed else "registers at reset", arguments.runs,
              arguments.frames, frame_errors.RATE_FACTOR, frame_errors.LOSS_DB, frame_errors.BLOCK_SYMBOLS))
    print("%-16s %7s %7s %6s %9s %8s %9s %9s %6s" % (
        "configuration", "Es/N0", "frames", "bad", "bad runs", "SER lim", "worst/lim", "worst deg", "served"))
    failures = []
    lowest = {}
    for config in configs:
        name = "%s %s" % (NAMES[config[0]], "pilots" if config[1] else "no pilots")
        served = []
        for es_n0_db in points[config]:
            entries = [results[job] for job in jobs if job[:2] == config and job[3] == es_n0_db]
            frames = sum(entry["frames"] for entry in entries)
            bad = sum(entry["bad"] for entry in entries)
            bad_runs = sum(1 for entry in entries if entry["bad"] or not entry["frames"])
            ratios = [entry["worst_ratio"] for entry in entries if entry["worst_ratio"] is not None]
            turns = [entry["worst_turn"] for entry in entries if entry["worst_turn"] is not None]
            ok = frames > 0 and bad_runs == 0
            served.append(ok)
            print("%-16s %7.2f %7d %6d %5d/%-3d %8.2e %9s %9s %6s" % (
                name, es_n0_db, frames, bad, bad_runs, len(entries), entries[0]["limit"],
                "%.2f" % max(ratios) if ratios else "-", "%.1f" % max(turns) if turns else "-",
                "yes" if ok else "no"))
        if not served[-1]:
            failures.append("%s: not served at the top of its grid, so its lowest point is unknown" % name)
            continue
        index = len(served) - 1
        while index > 0 and served[index - 1]:
            index -= 1
        lowest[config] = points[config][index]
        print("%-16s lowest served %.2f dB%s" % (name, lowest[config],
                                                 " (the grid's lowest point)" if index == 0 else ""))

    if arguments.expect_lowest is not None:
        for item in arguments.expect_lowest.split(","):
            label, value = item.split("=")
            config = CONFIG_NAMES[label]
            if lowest.get(config) != float(value):
                failures.append("%s: lowest served point %s, expected %s" % (label, lowest.get(config), value))
    if failures:
        for failure in failures:
            print("FAIL: " + failure)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
