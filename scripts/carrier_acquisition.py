#!/usr/bin/env python3
"""Carrier frequency offsets that the block model acquires, and how soon after lock its frames are right."""

import argparse
import multiprocessing
import sys

import frame_errors
import plframe
from frame_errors import APSK16, LOWEST_MODCOD, NAMES, PSK8, QPSK, maloja_sync
from channel import Channel
from generator import FrameFormat, Stream
from maloja_sync import CARRIER_GAIN, FREQ_AVERAGE, FRAME_CONFIG, SCRAMBLING

SCRAMBLING_CODE = 3

# offsets in cycle per symbol, with pilots and without
OFFSETS = {
    True: (3e-4, -3e-4, 5e-4, 1e-3, -1e-3, 2e-3, 3e-3, 4e-3, 6e-3),
    False: (2e-5, 5e-5, 1e-4, -1e-4, 2e-4, 3e-4, 5e-4, 1e-3),
}


def run(job):
    modulation, pilots, offset, es_n0_db, frames, carrier_gain, seed = job
    fmt = FrameFormat(modulation, True, pilots, modcod=LOWEST_MODCOD[modulation] if modulation != QPSK else 4)
    stream = Stream(fmt, frames, scrambling=SCRAMBLING_CODE, lead=120, seed=seed)
    link = Channel(rolloff=0.35, es_n0_db=es_n0_db, frequency_offset=offset, phase=0.7, phase_noise=0.001,
                   timing_offset=0.3, clock_offset_ppm=40.0, seed=seed + 1000)
    samples, _ = link.run(stream.symbols)
    model = maloja_sync.MalojaSync([(FRAME_CONFIG, fmt.frame_config()), (SCRAMBLING, SCRAMBLING_CODE),
                                    (CARRIER_GAIN, carrier_gain)])
    with frame_errors.Recorder() as recorder:
        symbols = model.run(samples)
    checked = frame_errors.output_frames(symbols, model.output_slots, stream, es_n0_db)
    result = {"frames": len(checked), "locks": recorder.locks, "right_from": None}
    # the first frame from which every later frame is right and none is missing
    for index in range(len(checked) - 1):
        tail = checked[index:]
        numbers = [frame["number"] for frame in tail]
        if all(frame["right"] for frame in tail) and numbers == list(range(numbers[0], numbers[0] + len(numbers))):
            first = tail[0]
            result["right_from"] = {
                "estimates": sum(1 for slot in recorder.strobes if recorder.lock_slot <= slot < first["slot"]),
                "symbols": first["slot"] - model.output_slots[0],
                "frames": index,
                "tail": len(tail),
            }
            break
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pilots", choices=("on", "off", "both"), default="both")
    parser.add_argument("--modulation", choices=("qpsk", "8psk", "16apsk"), default="qpsk",
                        help="QPSK 1/2, or the lowest code rate of 8PSK or 16APSK, in short frames")
    parser.add_argument("--offsets", default=None, help="comma list of offsets in cycle per symbol")
    parser.add_argument("--es-n0", type=float, default=20.0)
    parser.add_argument("--frames", type=int, default=None,
                        help="short frames sent a run (default 130 with pilots, 60 without)")
    parser.add_argument("--carrier-gain", type=lambda text: int(text, 0),
                        default=maloja_sync.RESET_VALUES[CARRIER_GAIN])
    parser.add_argument("--seeds", type=int, default=1)
    parser.add_argument("--processes", type=int, default=6)
    parser.add_argument("--expect-estimates", default=None,
                        help="OFFSET=N,...: fail unless the frames with pilots are right after exactly N estimates")
    arguments = parser.parse_args()

    modes = {"on": (True,), "off": (False,), "both": (True, False)}[arguments.pilots]
    modulation = {"qpsk": QPSK, "8psk": PSK8, "16apsk": APSK16}[arguments.modulation]
    jobs = []
    for pilots in modes:
        offsets = OFFSETS[pilots] if arguments.offsets is None else [float(text) for text in arguments.offsets.split(",")]
        frames = arguments.frames or (130 if pilots else 60)
        jobs += [(modulation, pilots, offset, arguments.es_n0, frames, arguments.carrier_gain, 60 + seed)
                 for offset in offsets for seed in range(arguments.seeds)]
    with multiprocessing.Pool(arguments.processes) as pool:
        results = dict(zip(jobs, pool.map(run, jobs, chunksize=1)))

    fields = maloja_sync.RESET_VALUES[FREQ_AVERAGE]
    rate = "1/2" if modulation == QPSK else plframe.MODCODS[LOWEST_MODCOD[modulation]][1]
    print("%s %s short frames at %.1f dB Es/N0, CARRIER_GAIN 0x%04X, other registers at reset "
          "(FREQ_AVERAGE %d); time to right frames after the first symbol presented, in fine estimates "
          "from lock and in symbols" % (NAMES[modulation], rate, arguments.es_n0, arguments.carrier_gain, fields))
    print("%-10s %10s %5s %7s %6s %10s %10s %8s" % (
        "pilots", "offset", "seed", "frames", "locks", "estimates", "symbols", "wrong"))
    failures = []
    measured = {}
    for job in jobs:
        _, pilots, offset, _, frames, _, seed = job
        result = results[job]
        right = result["right_from"]
        print("%-10s %10.1e %5d %7d %6d %10s %10s %8s" % (
            "on" if pilots else "off", offset, seed, result["frames"], result["locks"],
            "-" if right is None else right["estimates"] if pilots else "-",
            "never" if right is None else "{:,}".format(right["symbols"]),
            "-" if right is None else right["frames"]))
        if not result["frames"]:
            failures.append("%s pilots, offset %.1e: no frame reached the port" % ("with" if pilots else "without", offset))
        if pilots and right is not None:
            measured.setdefault(offset, []).append(right["estimates"])
    print("frames: complete frames presented; locks: times the frame synchronizer locked; wrong: frames "
          "presented before the first right one; never: some frame up to the end of the run is still wrong")

    if arguments.expect_estimates is not None:
        for item in arguments.expect_estimates.split(","):
            offset, count = item.split("=")
            if measured.get(float(offset)) != [int(count)] * arguments.seeds:
                failures.append("offset %s: estimates %s, expected %s" % (offset, measured.get(float(offset)), count))
    if failures:
        for failure in failures:
            print("FAIL: " + failure)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
