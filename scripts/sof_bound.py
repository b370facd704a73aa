#!/usr/bin/env python3
"""Share of QPSK headers that pass the SOF test and the header check, and the false-lock rate on data, by threshold."""

import argparse
import multiprocessing
import sys

import numpy as np

import false_lock_analysis as analysis
from generator import QPSK

THRESHOLDS = (320, 280, 240, 200)

# data windows beside which the single-sum detector is judged
COMBINED_RATE = 1e-4

# a header check holds the search for its slots, and a frame in verify for a QPSK short frame
CHECK_SLOTS = analysis.frame_sync.CHECK_LAST + 1
FRAME_SLOTS = 8370


def data_job(job):
    es_n0_db, seed, count, gains = job
    analysis.KP_SHIFT, analysis.KI_SHIFT = gains
    symbols = analysis.data_stream(QPSK, count + 200, seed)
    samples, _ = analysis.channel_for(es_n0_db, 64, seed + 7).run(symbols)
    tl_i, tl_q, _ = analysis.timing_output(samples)
    real, imag = analysis.products(tl_i[100:], tl_q[100:])
    metric = analysis.sof_metric(real, imag)
    pairs, combined = analysis.pair_metric(real, imag, True)
    valid = (metric >= 0) & (pairs >= 0) & (combined >= 0)
    return metric[valid], pairs[valid], combined[valid]


def header_job(job):
    es_n0_db, seed, count, gains = job
    analysis.KP_SHIFT, analysis.KI_SHIFT = gains
    result = analysis.analyse_headers(QPSK, es_n0_db, count, 64, seed)
    return (np.asarray(result["sof_values"]), np.asarray(result["pair_values"]),
            np.asarray(result["combined_values"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--es-n0", default="-2.35,-1,0,1,2,3", help="comma list of Es/N0 points in dB")
    parser.add_argument("--windows", type=int, default=300_000, help="data windows a stream, three streams a point")
    parser.add_argument("--headers", type=int, default=2000, help="headers a stream, two streams a point")
    parser.add_argument("--timing-gain", type=lambda text: int(text, 0), default=0x00A04,
                        help="TIMING_GAIN of the timing loop model")
    parser.add_argument("--processes", type=int, default=8)
    arguments = parser.parse_args()

    gains = (arguments.timing_gain & 0xF, (arguments.timing_gain >> 8) & 0xF)
    points = [float(value) for value in arguments.es_n0.split(",")]
    data_jobs = [(point, 700 + 10 * index + round(point * 10), arguments.windows, gains)
                 for point in points for index in range(3)]
    header_jobs = [(point, 800 + 10 * index + round(point * 10), arguments.headers, gains)
                   for point in points for index in range(2)]
    with multiprocessing.Pool(arguments.processes) as pool:
        data = pool.map(data_job, data_jobs, chunksize=1)
        headers = pool.map(header_job, header_jobs, chunksize=1)

    print("QPSK, TIMING_GAIN 0x%05X; check at 1.125 and lock bound at 0.75 of the threshold; a lock takes "
          "three passes a frame apart, so frames per lock is 1 / P^3 without the slots spent on data hits, "
          "and false locks per search slot the cube of the data's pass rate" % arguments.timing_gain)
    print("%7s %9s %8s %8s %10s %10s %10s %10s %8s" % (
        "Es/N0", "threshold", "headers", "kept", "frames", "data hits", "data pass", "false lock", "busy"))
    failures = []
    for point in points:
        metric, pairs, combined = (np.concatenate(parts) for parts in
                                   zip(*[result for job, result in zip(data_jobs, data) if job[0] == point]))
        sof, pair, header_combined = (np.concatenate(parts) for parts in
                                      zip(*[result for job, result in zip(header_jobs, headers) if job[0] == point]))
        if not len(metric) or not len(sof):
            failures.append("%.2f dB: no data window or no header" % point)
            continue
        for threshold in THRESHOLDS:
            check = threshold + (threshold >> 3)
            bound = threshold - (threshold >> 2)
            passed = float(np.mean((sof >= threshold) & (pair >= check)))
            hits = float(np.mean(metric >= threshold))
            data_passed = float(np.mean((metric >= threshold) & (pairs >= check)))
            busy = min(1.0, hits * CHECK_SLOTS + data_passed * FRAME_SLOTS)
            print("%7.2f %9d %8.3f %8.3f %10.1f %10.2e %10.2e %10.1e %8.2f" % (
                point, threshold, passed, float(np.mean(sof >= bound)),
                1.0 / passed ** 3 if passed else float("inf"), hits, data_passed, data_passed ** 3, busy))
        level = float(np.quantile(combined, 1.0 - COMBINED_RATE))
        print("%7.2f single sum of SOF and pair products at %.0e of data windows (%.0f): %.3f of headers, "
              "SOF test alone at that rate %.3f" % (
                  point, COMBINED_RATE, level, float(np.mean(header_combined >= level)),
                  float(np.mean(sof >= np.quantile(metric, 1.0 - COMBINED_RATE)))))
    if failures:
        for failure in failures:
            print("FAIL: " + failure)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
