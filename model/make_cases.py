#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases from the frame generator, the channel and the block model."""

import argparse
import pathlib
import sys
import time

import numpy as np

import carrier
import frame_sync
import maloja_sync
import plframe
from channel import Channel
from generator import QPSK, PSK8, APSK16, FrameFormat, Stream
from maloja_sync import (CARRIER_GAIN, FRAME_CONFIG, FREQ_AVERAGE, SCRAMBLING, SOF_THRESHOLD,
                         SYNC_CONFIG, TIMING_GAIN)

END_OF_WRITES = "fff00000000"
END_OF_RUN_WRITES = "fffffffff00000000"

# The correlator threshold is written although it equals the reset value, so the expected
# output does not rest on the reset value.
THRESHOLD = 320

# CARRIER_GAIN and TIMING_GAIN written in the registers case
REGISTER_CHANGES = ((TIMING_GAIN, 0x00903), (CARRIER_GAIN, 0x00904))
# TIMING_GAIN written alone in the timing_gain case, so that its write must start the transfer
TIMING_GAIN_CHANGE = ((TIMING_GAIN, 0x00903),)
# output symbols accepted before the registers and timing_gain cases write them
REGISTER_CHANGE_AFTER = 300
# range of slots after that symbol in which the write may land
LANDING_EARLIEST = 2
LANDING_LATEST = 400

# The resets case searches again after each chip reset with the verify count at 1, and a set that
# makes lock impossible and skips the verify state is written during a CCLK stop. The set lands
# whole in one slot, so the slot in which the SOF is found runs on the old or on the new set.
SWEEP_BEFORE = ((SYNC_CONFIG, 0x00301),)
SWEEP_SET = ((SYNC_CONFIG, 0x00300), (SOF_THRESHOLD, 0x0FFFF))
# after a chip reset in mid-traffic the resets case writes its settings while the samples flow
LATE_LANDING_SLOT = 120


class Case:
    def __init__(self, name, modulation, short, pilots, frames, lead=120, tail=0, cut=None,
                 scrambling=0, verify_count=None, es_n0_db=20.0, frequency_offset=2e-4, phase=0.7,
                 phase_noise=0.001, timing_offset=0.3, clock_offset_ppm=40.0, skip_pilots=False,
                 register_changes=(), extra_writes=(), lost_sofs=(), faded_sofs=(), fade=1.0,
                 sweep=False, left_half_plane=False, search_anywhere=False, false_sofs=False,
                 seed=1):
        self.name = name
        self.format = FrameFormat(modulation, short, pilots)
        self.frames = frames
        self.lead = lead
        self.tail = tail
        self.cut = cut
        self.scrambling = scrambling
        self.verify_count = verify_count
        self.skip_pilots = skip_pilots
        self.register_changes = tuple(register_changes)
        self.extra_writes = list(extra_writes)
        self.lost_sofs = tuple(lost_sofs)
        self.faded_sofs = tuple(faded_sofs)
        self.fade = fade
        self.sweep = sweep
        self.left_half_plane = left_half_plane
        self.search_anywhere = search_anywhere
        self.false_sofs = false_sofs
        self.seed = seed
        self.channel = Channel(es_n0_db=es_n0_db, frequency_offset=frequency_offset, phase=phase,
                               phase_noise=phase_noise, timing_offset=timing_offset,
                               clock_offset_ppm=clock_offset_ppm, seed=seed + 1000)

    def writes(self):
        writes = [(FRAME_CONFIG, self.format.frame_config()), (SCRAMBLING, self.scrambling),
                  (SOF_THRESHOLD, THRESHOLD)]
        if self.verify_count is not None:
            sync_config = maloja_sync.RESET_VALUES[SYNC_CONFIG]
            writes.append((SYNC_CONFIG, (sync_config & ~0xF) | self.verify_count))
        if self.skip_pilots:
            writes.append((maloja_sync.OUTPUT_CONFIG, 1))
        return writes + self.extra_writes

    def stream(self):
        """Frames, and tail symbols of one more frame, so the last full frame leaves the pilot buffer."""
        stream = Stream(self.format, self.frames + (1 if self.tail else 0),
                        scrambling=self.scrambling, lead=self.lead, seed=self.seed)
        self.damage_sofs(stream)
        return stream

    def damage_sofs(self, stream):
        """Turns the SOF symbols of lost frames by random quarter turns and scales faded SOFs.

        A lost SOF no longer correlates, so the frame synchronizer counts a miss there. The
        reference keeps the header symbols as sent.
        """
        generator = np.random.default_rng(self.seed + 500)
        length = plframe.SOF_SYMBOLS
        for frame in self.lost_sofs:
            start = stream.frame_starts[frame]
            turns = np.asarray([1, 1j, -1, -1j])[generator.integers(0, 4, length)]
            stream.symbols[start:start + length] *= turns
            stream.reference[start:start + length] *= turns
        fades = self.fade if isinstance(self.fade, tuple) else (self.fade,) * len(self.faded_sofs)
        for frame, fade in zip(self.faded_sofs, fades):
            start = stream.frame_starts[frame]
            stream.symbols[start:start + length] *= fade

    def symbol_count(self):
        if self.cut is not None:
            return self.cut
        if self.tail:
            return self.lead + self.frames * self.format.length + self.tail
        return None


CASES = [
    Case("workload", APSK16, True, True, frames=5, verify_count=0, seed=11),
    Case("qpsk", QPSK, True, True, frames=2, tail=1800, verify_count=0, scrambling=5,
         es_n0_db=12.0, frequency_offset=-1.5e-4, seed=12),
    Case("psk8_normal", PSK8, False, True, frames=3, tail=1800, verify_count=0, scrambling=77,
         es_n0_db=16.0, frequency_offset=1.5e-4, seed=13),
    Case("apsk16", APSK16, True, True, frames=4, tail=1800, scrambling=1000,
         frequency_offset=-1e-4, timing_offset=0.6, seed=14),
    Case("pilots_off", QPSK, True, False, frames=2, tail=1800, verify_count=0, es_n0_db=12.0,
         frequency_offset=0.0, phase_noise=0.0, seed=15),
    Case("clock_stop", APSK16, True, True, frames=3, cut=8400, verify_count=0, skip_pilots=True,
         seed=16),
    Case("overflow", APSK16, True, True, frames=6, verify_count=0, scrambling=3,
         search_anywhere=True, seed=17),
    Case("registers", APSK16, True, True, frames=3, tail=1800, verify_count=0, scrambling=262141,
         register_changes=REGISTER_CHANGES, seed=18),
    Case("lock_loss", APSK16, True, True, frames=12, tail=1800, verify_count=0, scrambling=7,
         frequency_offset=-1.5e-4, lost_sofs=(2, 3, 7, 8, 9), faded_sofs=(1,), fade=0.93, seed=19),
    Case("resets", APSK16, True, True, frames=4, tail=3600, verify_count=0, scrambling=11,
         sweep=True, search_anywhere=True, seed=22),
    Case("left_half_plane", QPSK, True, True, frames=2, tail=1800, verify_count=0, scrambling=9,
         frequency_offset=0.1, extra_writes=((FREQ_AVERAGE, 1),), left_half_plane=True, seed=21),
]

# The overflow and resets cases again at seeds whose data reaches the threshold away from the SOFs,
# for searches that run into such a slot. Since the timing loop's gains were lowered, the data of
# overflow_4 reaches at most 295, so that case runs as a plain overflow.
CASES += [Case("overflow_%d" % seed, APSK16, True, True, frames=6, verify_count=0, scrambling=3,
               false_sofs=seed != 4, seed=seed) for seed in (4, 11, 14, 56)]
CASES += [Case("resets_%d" % seed, APSK16, True, True, frames=4, tail=3600, verify_count=0,
               scrambling=11, sweep=True, false_sofs=True, seed=seed) for seed in (17, 20, 21)]

# TIMING_GAIN written alone in mid-frame, which no other write in the same CCLK stop carries to
# the core: the output differs from the run without the write only if that write alone lands
CASES += [Case("timing_gain", APSK16, True, True, frames=3, tail=1800, verify_count=0,
               scrambling=4093, register_changes=TIMING_GAIN_CHANGE, seed=24)]

# SOFs faded around the lock state's bound of three quarters of the threshold: frames 1 and 2
# fall just below it and are bridged, and frame 3 lies between the bound and the threshold,
# which keeps the lock only through that band
CASES += [Case("faded_sofs", APSK16, True, True, frames=8, verify_count=0, scrambling=3,
               faded_sofs=(1, 2, 3), fade=(0.785, 0.76, 0.9), seed=17)]


def sync_states(samples, writes, changes):
    """Frame synchronizer state in every slot, with each change of state listed once."""
    _, model = maloja_sync.run(samples, writes, changes, trace=True)
    states = [entry[1]["sync_state"] for entry in model.trace]
    sequence = states[:1]
    for state in states[1:]:
        if state != sequence[-1]:
            sequence.append(state)
    return states, sequence


def metrics_off_sofs(samples, writes, stream):
    """Correlator metric of every slot that is not an SOF's peak, by slot."""
    with MetricRecorder() as recorder:
        maloja_sync.run(samples, writes)
    peaks = {start + frame_sync.SYMBOL_DELAY for start in stream.frame_starts}
    return {slot: metric for slot, metric in enumerate(recorder.metrics) if slot not in peaks}


def check_false_sofs(samples, writes, stream):
    """The correlator reaches the threshold only at the SOFs, so a search that starts anywhere in
    the stream finds the next SOF. Returns the highest metric away from the SOFs."""
    others = metrics_off_sofs(samples, writes, stream)
    highest = max(others.values())
    hits = [slot for slot, metric in others.items() if metric >= THRESHOLD]
    if hits:
        raise ValueError("the correlator reaches the threshold away from the SOFs in %d slot(s), "
                         "first in slot %d, at most %d" % (len(hits), hits[0], highest))
    return highest


def find_false_sofs(samples, writes, stream):
    """Slots away from the SOFs in which the correlator reaches the threshold, with their metric.
    A case that is meant to hold such a slot and has none fails."""
    others = metrics_off_sofs(samples, writes, stream)
    hits = [(slot, metric) for slot, metric in others.items() if metric >= THRESHOLD]
    if not hits:
        raise ValueError("the correlator stays below the threshold away from the SOFs, at most %d"
                         % max(others.values()))
    return hits


def check_sweep(samples, writes, symbols):
    """Facts about the resets case that its testbench run rests on.

    The settings may land up to LATE_LANDING_SLOT, together or one register at a time, without
    changing the output. With SWEEP_BEFORE added, the SOF is found in slot P; the set of
    SWEEP_SET landing in P or earlier keeps the search going throughout, landing in P + 1 gives
    verify and then search again, and landing later gives verify and then lock a frame later,
    not at the end of the SOF's header check. Returns P.
    """
    late = [(LATE_LANDING_SLOT, address, data) for address, data in writes
            if address in maloja_sync.CCLK_REGISTERS]
    trials = [late] + [[change] for change in late]
    for changes in trials:
        early = [(address, data) for address, data in writes
                 if address not in {address for _, address, _ in changes}]
        landed, _ = maloja_sync.run(samples, early, changes)
        if landed != symbols:
            raise ValueError("the output depends on when the settings land before slot %d"
                             % LATE_LANDING_SLOT)

    before = list(writes) + list(SWEEP_BEFORE)
    states, _ = sync_states(samples, before, ())
    found = next(slot for slot, state in enumerate(states) if state != 0)
    outcomes = {found - 40: [0], found: [0], found + 1: [0, 1, 0], found + 2: [0, 1, 2]}
    for landing, wanted in outcomes.items():
        changes = [(landing, address, data) for address, data in SWEEP_SET]
        states, sequence = sync_states(samples, before, changes)
        if sequence[:len(wanted)] != wanted or (wanted == [0] and len(sequence) > 1):
            raise ValueError("the set landing in slot %d gives states %s" % (landing, sequence))
        if 2 in wanted and states.index(2) - states.index(1) <= 2 * frame_sync.CHECK_LAST:
            raise ValueError("the set landing in slot %d locks at the header check" % landing)
    return found


class MetricRecorder:
    """Records the correlator metric that the frame synchronizer compares in each slot."""

    def __init__(self):
        self.metrics = []
        self.original = frame_sync.FrameSync.step

    def __enter__(self):
        original = self.original
        metrics = self.metrics

        def recorded(synchronizer, *arguments, **settings):
            metrics.append(synchronizer.metric)
            return original(synchronizer, *arguments, **settings)
        frame_sync.FrameSync.step = recorded
        return self

    def __exit__(self, *exception):
        frame_sync.FrameSync.step = self.original


class VectorRecorder:
    """Records the vector that the frequency estimator turns into each correction, and the
    correction."""

    def __init__(self):
        self.vectors = []
        self.original = carrier.vector_angle

    def __enter__(self):
        def recorded(re, im, steps, quarter):
            correction = self.original(re, im, steps, quarter)
            self.vectors.append((re, im, correction))
            return correction
        carrier.vector_angle = recorded
        return self

    def __exit__(self, *exception):
        carrier.vector_angle = self.original


def sample_words(samples):
    return ["%02x%02x" % (int(q) & 0xFF, int(i) & 0xFF) for i, q in samples]


def write_lines(path, lines):
    header = "// generated by model/make_cases.py, do not edit\n"
    path.write_text(header + "".join(line + "\n" for line in lines))


def make_case(case, folder):
    started = time.time()
    stream = case.stream()
    sample_count = None if case.symbol_count() is None else 2 * case.symbol_count()
    samples, truth = case.channel.run(stream.symbols, sample_count)
    writes = case.writes()
    run_writes = []
    note = ""
    if case.register_changes:
        symbols, first = maloja_sync.run_with_writes_after(
            samples, writes, REGISTER_CHANGE_AFTER, case.register_changes, LANDING_EARLIEST,
            LANDING_LATEST)
        run_writes = [(REGISTER_CHANGE_AFTER, address, data) for address, data in case.register_changes]
        note = ", change from output symbol %d" % first
    elif case.left_half_plane:
        with VectorRecorder() as recorder:
            symbols, _ = maloja_sync.run(samples, writes)
        if not recorder.vectors or any(re >= 0 for re, _, _ in recorder.vectors):
            raise ValueError("an estimate of the left_half_plane case lies in the right half plane")
        if any(correction != (32767 if im >= 0 else -32768) for _, im, correction in recorder.vectors):
            raise ValueError("an estimate from the left half plane is not at the limit")
        note = ", %d estimates in the left half plane" % len(recorder.vectors)
    else:
        symbols, _ = maloja_sync.run(samples, writes)
    if case.sweep:
        found = check_sweep(samples, writes, symbols)
        run_writes = [(0, address, data) for address, data in SWEEP_BEFORE]
        run_writes += [(1, address, data) for address, data in SWEEP_SET]
        note = ", SOF found in slot %d" % found
    if case.search_anywhere:
        note += ", correlator at most %d away from the SOFs" % check_false_sofs(samples, writes, stream)
    if case.false_sofs:
        hits = find_false_sofs(samples, writes, stream)
        note += ", threshold reached away from the SOFs in slot " + ", ".join(
            "%d (%d)" % hit for hit in hits)

    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "samples.hex", sample_words(samples))
    write_lines(folder / "expected.hex", ["%06x" % maloja_sync.output_word(symbol) for symbol in symbols])
    write_lines(folder / "reference.hex", ["%06x" % word for word in stream.reference_words()])
    write_lines(folder / "config.hex", ["%03x%08x" % (address, data) for address, data in writes] + [END_OF_WRITES])
    write_lines(folder / "writes.hex", ["%06x%03x%08x" % write for write in run_writes] + [END_OF_RUN_WRITES])
    write_lines(folder / "counts.hex", ["%x" % len(samples), "%x" % len(symbols)])

    sofs = sum(symbol[2] for symbol in symbols)
    print("%-12s %7d samples %7d symbols %2d frames out, clipped %d, %.1f s%s" % (
        case.name, len(samples), len(symbols), sofs, truth["clipped"], time.time() - started, note))
    return len(symbols)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("cases", nargs="*", help="case names (all by default)")
    arguments = parser.parse_args()

    selected = [case for case in CASES if not arguments.cases or case.name in arguments.cases]
    unknown = set(arguments.cases) - {case.name for case in CASES}
    if unknown:
        parser.error("unknown case: " + ", ".join(sorted(unknown)))

    failed = []
    for case in selected:
        count = make_case(case, pathlib.Path(arguments.output) / case.name)
        if count == 0:
            failed.append(case.name)
    if failed:
        print("no output symbols: " + ", ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
