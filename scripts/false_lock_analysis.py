#!/usr/bin/env python3
"""SOF correlator statistics on the reference model, for the false-lock analysis.

Random data and header-rich streams go through the channel model and the bit-exact timing loop
model. The correlator's products, window sums and cheap magnitude are then computed as the frame
synchronizer model computes them, for every slot at once.
"""

import argparse
import json
import multiprocessing
import pathlib
import sys
import time

import numpy as np

MODEL = pathlib.Path(__file__).resolve().parent.parent / "model"
sys.path.insert(0, str(MODEL))

import frame_sync  # noqa: E402
import plframe  # noqa: E402
from channel import Channel, UNIT_LEVEL  # noqa: E402
from generator import APSK16, PSK8, QPSK, FrameFormat  # noqa: E402
from timing_loop import TimingLoop  # noqa: E402

NAMES = {QPSK: "QPSK", PSK8: "8PSK", APSK16: "16APSK"}

# each modulation at 20 dB and at its lowest DVB-S2 threshold in the specification
POINTS = [(QPSK, 20.0), (QPSK, -2.35), (PSK8, 20.0), (PSK8, 5.5), (APSK16, 20.0), (APSK16, 9.0)]

THRESHOLD = 320
PAIR_THRESHOLDS = (160, 240, 320)

# slots by which a frame start may miss the predicted slot of its SOF
ALIGNMENT = 2

# data spacing between headers in the header-rich streams
HEADER_GAP = 270

# the reset value of TIMING_GAIN
KP_SHIFT = 4
KI_SHIFT = 10


def saturate(values, width):
    return np.clip(values, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def pair_signs(pilots):
    """Sign of the product of PLS symbols 2i and 2i+1, which only the pilot bit and the scrambling set."""
    bits = [(plframe.PLS_SCRAMBLING >> (63 - k)) & 1 for k in range(64)]
    return np.asarray([1 - 2 * (int(pilots) ^ bits[2 * i] ^ bits[2 * i + 1]) for i in range(32)])


def timing_output(samples):
    """tl_i, tl_q of every slot, and the head sample index of each slot."""
    loop = TimingLoop()
    in_phase = samples[:, 0].tolist()
    quadrature = samples[:, 1].tolist()
    count = len(in_phase)
    head = 0
    out_i = []
    out_q = []
    heads = []
    while count - head >= 3:
        result = loop.step(in_phase[head], quadrature[head], in_phase[head + 1], quadrature[head + 1],
                           in_phase[head + 2], quadrature[head + 2], KP_SHIFT, KI_SHIFT)
        heads.append(head)
        out_i.append(result["tl_i"])
        out_q.append(result["tl_q"])
        head += result["consume"]
    return np.asarray(out_i, dtype=np.int64), np.asarray(out_q, dtype=np.int64), np.asarray(heads)


def products(tl_i, tl_q):
    """Differential product of each symbol with the one before, as the correlator cuts it."""
    x_i = saturate(tl_i >> 4, 6)
    x_q = saturate(tl_q >> 4, 6)
    a, b = x_i[1:], x_q[1:]
    c, d = x_i[:-1], x_q[:-1]
    real = saturate((a * c + b * d) >> 4, 6)
    imag = saturate((b * c - a * d) >> 4, 6)
    # product k belongs to symbol k and symbol k-1
    return np.concatenate([[0], real]), np.concatenate([[0], imag])


def magnitude(real, imag):
    a = np.abs(real)
    b = np.abs(imag)
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def sof_metric(real, imag):
    """Metric of the window whose last product is k (SOF symbols k-25 .. k), -1 where incomplete."""
    signs = np.asarray(frame_sync.SIGNS)
    total_real = np.correlate(real, signs, mode="valid")
    total_imag = np.correlate(imag, signs, mode="valid")
    metric = np.full(len(real), -1, dtype=np.int64)
    metric[len(signs) - 1:] = magnitude(total_real, total_imag)
    return metric


def pair_metric(real, imag, pilots):
    """Metric of the 32 PLS pair products after an SOF whose last product is k, -1 where incomplete,
    and the metric of the SOF sum and the pair sum added."""
    signs = pair_signs(pilots)
    taps = np.zeros(63, dtype=np.int64)
    taps[0::2] = signs
    total_real = np.correlate(real, taps, mode="valid")
    total_imag = np.correlate(imag, taps, mode="valid")
    sof_signs = np.asarray(frame_sync.SIGNS)
    sof_real = np.correlate(real, sof_signs, mode="valid")
    sof_imag = np.correlate(imag, sof_signs, mode="valid")
    metric = np.full(len(real), -1, dtype=np.int64)
    combined = np.full(len(real), -1, dtype=np.int64)
    # the first pair product is k + 2 (header symbols 26 and 27)
    count = len(total_real) - 2
    metric[:count] = magnitude(total_real[2:], total_imag[2:])
    first = len(sof_signs) - 1
    span = min(count, len(real)) - first
    combined[first:first + span] = magnitude(sof_real[:span] + total_real[2 + first:2 + first + span],
                                             sof_imag[:span] + total_imag[2 + first:2 + first + span])
    return metric, combined


def channel_for(es_n0_db, level, seed):
    return Channel(es_n0_db=es_n0_db, frequency_offset=2e-4, phase=0.7, phase_noise=0.001,
                   timing_offset=0.3, clock_offset_ppm=40.0, level=level, seed=seed)


def data_stream(modulation, count, seed):
    fmt = FrameFormat(modulation, True, True)
    generator = np.random.default_rng(seed)
    points = fmt.points[generator.integers(0, len(fmt.points), count)]
    turns = np.asarray([1, 1j, -1, -1j])[generator.integers(0, 4, count)]
    return points * turns


def header_stream(modulation, headers, seed):
    """Headers of the modulation's default MODCOD, pilots on, each followed by scrambled data."""
    fmt = FrameFormat(modulation, True, True)
    generator = np.random.default_rng(seed)
    header = np.asarray(plframe.header_symbols(fmt.modcod, 1, 1), dtype=np.complex128)
    blocks = []
    starts = []
    position = HEADER_GAP
    blocks.append(data_stream(modulation, HEADER_GAP, seed + 1))
    for index in range(headers):
        starts.append(position)
        blocks.append(header)
        blocks.append(data_stream(modulation, HEADER_GAP, seed + 2 + index))
        position += len(header) + HEADER_GAP
    del generator
    return np.concatenate(blocks), np.asarray(starts)


def symbol_of_slot(heads, offset):
    """Transmitted symbol index that each slot's tl belongs to, from the slot's head sample."""
    return np.round(0.3 + 0.5 * heads * (1.0 + 40e-6) + offset).astype(np.int64)


def rates(values, thresholds):
    return {str(t): int(np.sum(values >= t)) for t in thresholds}


def analyse_data(modulation, es_n0_db, count, level, seed):
    symbols = data_stream(modulation, count + 200, seed)
    samples, _ = channel_for(es_n0_db, level, seed + 7).run(symbols)
    tl_i, tl_q, _ = timing_output(samples)
    real, imag = products(tl_i[100:], tl_q[100:])
    metric = sof_metric(real, imag)
    pairs, combined = pair_metric(real, imag, True)
    valid = (metric >= 0) & (pairs >= 0) & (combined >= 0)
    metric = metric[valid]
    pairs = pairs[valid]
    combined = combined[valid]
    hits = metric >= THRESHOLD
    result = {
        "windows": int(len(metric)),
        "metric_mean": float(np.mean(metric)),
        "metric_max": int(np.max(metric)),
        "metric_p99999": float(np.quantile(metric, 0.99999)),
        "hits": int(np.sum(hits)),
        "pair_max": int(np.max(pairs)),
        "pair_over": rates(pairs, PAIR_THRESHOLDS),
        "joint_over": rates(np.where(hits, pairs, -1), PAIR_THRESHOLDS),
        "hit_pairs": pairs[hits].tolist(),
        "hit_combined": combined[hits].tolist(),
        "hit_metric": metric[hits].tolist(),
        "combined_histogram": np.bincount(np.minimum(combined, 2047), minlength=2048).tolist(),
        "metric_histogram": np.bincount(np.minimum(metric, 1023), minlength=1024).tolist(),
        "pair_histogram": np.bincount(np.minimum(pairs, 1023), minlength=1024).tolist(),
    }
    return result


def analyse_headers(modulation, es_n0_db, headers, level, seed):
    symbols, starts = header_stream(modulation, headers, seed)
    samples, _ = channel_for(es_n0_db, level, seed + 7).run(symbols)
    tl_i, tl_q, heads = timing_output(samples)
    real, imag = products(tl_i, tl_q)
    metric = sof_metric(real, imag)
    pairs, combined = pair_metric(real, imag, True)

    # align slots with symbols on the strongest offset, then take the product of SOF symbols 24 and 25
    best = None
    for offset in np.arange(-8.0, 8.5, 0.5):
        slot_symbols = symbol_of_slot(heads, offset)
        slots = np.searchsorted(slot_symbols, starts + 25)
        slots = slots[(slots > 0) & (slots < len(metric))]
        score = np.sum(np.maximum(metric[slots], 0))
        if best is None or score > best[0]:
            best = (score, offset)
    slot_symbols = symbol_of_slot(heads, best[1])
    slots = np.searchsorted(slot_symbols, starts + 25)
    keep = (slots > 200) & (slots < len(metric) - 100)
    slots = slots[keep]
    sof = metric[slots]
    pair = pairs[slots]
    found = sof >= THRESHOLD
    result = {
        "sofs": int(len(slots)),
        "offset": float(best[1]),
        "sof_mean": float(np.mean(sof)),
        "sof_min": int(np.min(sof)),
        "detected": int(np.sum(found)),
        "pair_mean": float(np.mean(pair)),
        "pair_min": int(np.min(pair)),
        "detected_and_pair": rates(np.where(found, pair, -1), PAIR_THRESHOLDS),
        "sof_values": sof.tolist(),
        "pair_values": pair.tolist(),
        "combined_values": combined[slots].tolist(),
    }
    return result


def load_frame_sync(model_dir):
    """The frame synchronizer model of a model folder, as a module of its own."""
    import importlib.util
    name = "frame_sync_" + str(abs(hash(str(model_dir))))
    spec = importlib.util.spec_from_file_location(name, pathlib.Path(model_dir) / "frame_sync.py")
    module = importlib.util.module_from_spec(spec)
    sys.path.insert(0, str(model_dir))
    spec.loader.exec_module(module)
    sys.path.pop(0)
    return module


def search_runs(model_dir, modulation, verify_count, tl_i, tl_q, true_starts, restart_every,
                miss_limit=3):
    """Runs the frame synchronizer model on a tl stream, restarting the search every
    restart_every slots, and sorts each lock as true (its frame started at an SOF) or false.

    true_starts holds the slots in which a search that hits a true SOF starts its frame (empty
    for data alone). Returns the counts and the slots from each restart to a true lock.
    """
    module = load_frame_sync(model_dir)
    synchronizer = module.FrameSync()
    # the slots are aligned to the symbols through the timing loop's head positions, which is
    # exact to one slot, so a start within ALIGNMENT slots of an SOF's is counted as that SOF's
    true_starts = set(int(slot) + offset for slot in true_starts
                      for offset in range(-ALIGNMENT, ALIGNMENT + 1))
    settings = {"cfg_modulation": modulation, "cfg_short": 1, "cfg_pilots": 1, "cfg_scrambling": 0,
                "cfg_sof_threshold": THRESHOLD, "cfg_verify_count": verify_count,
                "cfg_miss_limit": miss_limit}
    counts = {"slots": len(tl_i), "search_slots": 0, "searches": 1, "starts": 0, "false_starts": 0, "true_locks": 0,
              "false_locks": 0, "valid_frames_after_false_lock": 0}
    to_lock = []
    restart_slot = 0
    searching = True
    start_slot = None
    false_lock = False
    previous_state = 0
    for slot in range(len(tl_i)):
        restart = slot > 0 and slot % restart_every == 0
        if restart:
            counts["searches"] += 1
            restart_slot = slot
            searching = True
        output = synchronizer.step(int(tl_i[slot]), int(tl_q[slot]), int(restart), **settings)
        state = output["sync_state"]
        counts["search_slots"] += int(state == 0)
        # a frame start leaves the header counter at symbol 0
        if synchronizer.tracking and synchronizer.field == 0 and synchronizer.symbol == 0:
            if previous_state != 2:
                start_slot = slot
                counts["starts"] += 1
                counts["false_starts"] += int(slot not in true_starts)
            elif false_lock and synchronizer.frame_valid:
                counts["valid_frames_after_false_lock"] += 1
        if state == 2 and previous_state != 2:
            if start_slot in true_starts:
                counts["true_locks"] += 1
                if searching:
                    to_lock.append(slot - restart_slot)
            else:
                counts["false_locks"] += 1
                false_lock = True
                if true_starts:
                    nearest = min(true_starts, key=lambda start: abs(start - start_slot))
                    counts.setdefault("false_lock_offsets", []).append(int(start_slot - nearest))
            searching = False
        if state != 2:
            false_lock = False
        previous_state = state
    counts["slots_to_true_lock"] = to_lock
    return counts


def machine_job(arguments):
    """Search behaviour of both releases' models at one point and verify count."""
    model_dirs, modulation, es_n0_db, verify_count, count, level, seed, frames = arguments
    started = time.time()
    if frames:
        fmt = FrameFormat(modulation, True, True)
        from generator import Stream
        stream = Stream(fmt, frames, scrambling=0, lead=200, seed=seed)
        symbols = stream.symbols
        starts = np.asarray(stream.frame_starts)
        restart_every = 3 * fmt.length + 1111
    else:
        symbols = data_stream(modulation, count + 200, seed)
        starts = np.asarray([], dtype=np.int64)
        restart_every = 40000
    samples, _ = channel_for(es_n0_db, level, seed + 7).run(symbols)
    tl_i, tl_q, heads = timing_output(samples)
    true_starts = []
    if frames:
        real, imag = products(tl_i, tl_q)
        metric = sof_metric(real, imag)
        best = None
        for offset in np.arange(-8.0, 8.5, 0.5):
            slots = np.searchsorted(symbol_of_slot(heads, offset), starts + 25)
            slots = slots[(slots > 0) & (slots < len(metric))]
            score = np.sum(np.maximum(metric[slots], 0))
            if best is None or score > best[0]:
                best = (score, offset)
        slots = np.searchsorted(symbol_of_slot(heads, best[1]), starts + 25)
        # the hit of product k is decided in slot k + 4 of the model's steps
        true_starts = (slots + 4).tolist()
    result = {"kind": "frames" if frames else "data", "modulation": NAMES[modulation],
              "es_n0_db": es_n0_db, "verify_count": verify_count, "level": level}
    for release, model_dir in model_dirs.items():
        result[release] = search_runs(model_dir, modulation, verify_count, tl_i, tl_q, true_starts,
                                      restart_every)
    result["seconds"] = round(time.time() - started, 1)
    return result


def job(arguments):
    kind, modulation, es_n0_db, size, level, seed = arguments
    started = time.time()
    if kind == "data":
        result = analyse_data(modulation, es_n0_db, size, level, seed)
    else:
        result = analyse_headers(modulation, es_n0_db, size, level, seed)
    result.update({"kind": kind, "modulation": NAMES[modulation], "es_n0_db": es_n0_db,
                   "level": level, "seconds": round(time.time() - started, 1)})
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--windows", type=int, default=1_000_000)
    parser.add_argument("--headers", type=int, default=3000)
    parser.add_argument("--levels", default="64", help="comma list of radii, 64 is nominal")
    parser.add_argument("--processes", type=int, default=6)
    parser.add_argument("--output", required=True)
    parser.add_argument("--machine", action="store_true",
                        help="search runs of the state machines instead of the metric statistics")
    parser.add_argument("--release", action="append", default=[],
                        help="NAME=MODEL_FOLDER of a release's model, for --machine")
    parser.add_argument("--points", default="",
                        help="comma list of point indices into POINTS (all by default)")
    parser.add_argument("--frames", type=int, default=0,
                        help="for --machine: streams of this many short frames in place of data")
    args = parser.parse_args()

    if args.machine:
        model_dirs = dict(entry.split("=", 1) for entry in args.release)
        jobs = []
        for level in [int(value) for value in args.levels.split(",")]:
            for index, (modulation, es_n0_db) in enumerate(POINTS):
                if args.points and str(index) not in args.points.split(","):
                    continue
                for verify_count in (0, 1, 2):
                    seed = 1000 * (index + 1) + level + 300
                    jobs.append((model_dirs, modulation, es_n0_db, verify_count, args.windows, level,
                                 seed, args.frames))
        with multiprocessing.Pool(args.processes) as pool:
            results = pool.map(machine_job, jobs, chunksize=1)
        pathlib.Path(args.output).write_text(json.dumps(results, indent=1) + "\n")
        for result in results:
            line = {key: value for key, value in result.items()}
            for release in model_dirs:
                counts = dict(line[release])
                waits = counts.pop("slots_to_true_lock")
                counts["false_lock_offsets"] = counts.get("false_lock_offsets", [])[:12]
                counts["mean_slots_to_true_lock"] = round(float(np.mean(waits)), 1) if waits else None
                line[release] = counts
            print(json.dumps(line))
        return

    jobs = []
    for level in [int(value) for value in args.levels.split(",")]:
        for index, (modulation, es_n0_db) in enumerate(POINTS):
            seed = 1000 * (index + 1) + level
            jobs.append(("data", modulation, es_n0_db, args.windows, level, seed))
            jobs.append(("headers", modulation, es_n0_db, args.headers, level, seed + 500))
    with multiprocessing.Pool(args.processes) as pool:
        results = pool.map(job, jobs, chunksize=1)
    pathlib.Path(args.output).write_text(json.dumps(results, indent=1) + "\n")
    for result in results:
        summary = {key: value for key, value in result.items()
                   if not key.endswith(("histogram", "values")) and not key.startswith("hit_")}
        print(json.dumps(summary))


if __name__ == "__main__":
    main()
