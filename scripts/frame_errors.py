"""Per-frame symbol errors of the block model's output, for the acquisition and operating range scripts."""

import functools
import math
import pathlib
import sys

import numpy as np

MODEL = pathlib.Path(__file__).resolve().parent.parent / "model"
sys.path.insert(0, str(MODEL))

import frame_sync  # noqa: E402
import maloja_sync  # noqa: E402
import plframe  # noqa: E402
from generator import APSK16, PSK8, QPSK  # noqa: E402

NAMES = {QPSK: "QPSK", PSK8: "8PSK", APSK16: "16APSK"}

# the lowest code rate of each modulation, whose 16APSK ring ratio is the widest
LOWEST_MODCOD = {QPSK: 1, PSK8: 12, APSK16: 18}

# A frame keeps the error rate that the noise gives when its data symbol error rate is at most
# twice the AWGN rate of a channel 1 dB worse, and no block of its data symbols has turned by
# half the angle between neighbouring outer points or more (a slip that the rate alone can
# hide at low Es/N0).
LOSS_DB = 1.0
RATE_FACTOR = 2.0
BLOCK_SYMBOLS = 256
SLIP_ANGLE = {QPSK: 45.0, PSK8: 22.5, APSK16: 15.0}

AWGN_SYMBOLS = 2_000_000


def decide(values, points):
    """Index of the nearest constellation point of every value."""
    distances = np.abs(values[:, None] - points[None, :])
    return np.argmin(distances, axis=1)


@functools.lru_cache(maxsize=None)
def awgn_rate(modulation, modcod, es_n0_db):
    """Symbol error rate of ideal coherent detection in AWGN, closed form for QPSK."""
    if modulation == QPSK:
        tail = 0.5 * math.erfc(math.sqrt(10.0 ** (es_n0_db / 10.0) / 2.0))
        return 2.0 * tail - tail * tail
    from generator import constellation
    points = constellation(modulation, plframe.MODCODS[modcod][1])
    generator = np.random.default_rng(12345)
    sent = generator.integers(0, len(points), AWGN_SYMBOLS)
    deviation = math.sqrt(10.0 ** (-es_n0_db / 10.0) / 2.0)
    noise = deviation * (generator.standard_normal(AWGN_SYMBOLS) + 1j * generator.standard_normal(AWGN_SYMBOLS))
    errors = 0
    for first in range(0, AWGN_SYMBOLS, 200_000):
        chunk = slice(first, first + 200_000)
        errors += int(np.sum(decide(points[sent[chunk]] + noise[chunk], points) != sent[chunk]))
    return errors / AWGN_SYMBOLS


def rate_limit(modulation, modcod, es_n0_db):
    return RATE_FACTOR * awgn_rate(modulation, modcod, es_n0_db - LOSS_DB)


class Recorder:
    """Slots of the fine estimates and of the first lock, taken from the unit models during a run."""

    def __init__(self):
        self.strobes = []
        self.lock_slot = None
        self.locks = 0

    def __enter__(self):
        recorder = self
        estimator_class = maloja_sync.FrequencyEstimator
        sync_class = maloja_sync.FrameSync

        class Estimator(estimator_class):
            def step(self, **inputs):
                result = super().step(**inputs)
                if result["fe_strobe"]:
                    recorder.strobes.append(recorder.slot)
                return result

        class Sync(sync_class):
            def step(self, **inputs):
                recorder.slot = recorder.next_slot
                recorder.next_slot += 1
                result = super().step(**inputs)
                locked = result["sync_state"] == frame_sync.LOCK
                if locked and not recorder.locked:
                    recorder.locks += 1
                    if recorder.lock_slot is None:
                        recorder.lock_slot = recorder.slot
                recorder.locked = locked
                return result

        self.saved = (estimator_class, sync_class)
        self.slot = self.next_slot = 0
        self.locked = False
        maloja_sync.FrequencyEstimator = Estimator
        maloja_sync.FrameSync = Sync
        return self

    def __exit__(self, *exception):
        maloja_sync.FrequencyEstimator, maloja_sync.FrameSync = self.saved
        return False


def output_frames(symbols, output_slots, stream, es_n0_db):
    """Every complete output frame as a dict: stream frame, first output slot, SER, limit, worst
    block turn in degrees, match to the frame sent and whether it keeps the noise's error rate.

    The first frame is matched to the stream by its data, the others by their distance in slots
    from it, since the core forms one symbol a slot and the output carries no gaps inside lock.
    """
    fmt = stream.format
    length = fmt.length
    fields = plframe.frame_fields(fmt.modulation, fmt.short, fmt.pilots)
    data = fields == plframe.FIELD_DATA
    values = np.array([complex(i, q) for i, q, _, _ in symbols]) / 256.0
    starts = [index for index, symbol in enumerate(symbols) if symbol[2] and index + length <= len(symbols)]
    limit = rate_limit(fmt.modulation, fmt.modcod, es_n0_db)
    frames = []
    offset = None
    for start in starts:
        frame = values[start:start + length]
        slot = output_slots[start]
        if offset is None:
            offset = match_offset(frame, slot, stream)
        number = int(np.argmin(np.abs(np.array(stream.frame_starts) - (slot - offset))))
        reference = stream.reference[stream.frame_starts[number]:stream.frame_starts[number] + length]
        received = frame[data]
        sent = reference[data]
        wrong = float(np.mean(decide(received, fmt.points) != decide(sent, fmt.points)))
        turns = [abs(np.degrees(np.angle(np.sum(received[first:first + BLOCK_SYMBOLS]
                                                 * np.conj(sent[first:first + BLOCK_SYMBOLS])))))
                 for first in range(0, len(received) - BLOCK_SYMBOLS + 1, BLOCK_SYMBOLS)]
        turn = max(turns)
        # the mean of the data against the frame sent, near 0 for a frame of other symbols
        match = float(abs(np.mean(received * np.conj(sent))) / np.mean(np.abs(sent) ** 2))
        frames.append({"number": number, "slot": slot, "ser": wrong, "limit": limit, "turn": turn,
                       "match": match, "right": wrong <= limit and turn < SLIP_ANGLE[fmt.modulation]})
    return frames


def match_offset(frame, slot, stream):
    """Slot less stream position of the first output frame, matched by 64-symbol pieces of its data
    so that a frame still turning fast is matched too."""
    length = stream.format.length
    best = None
    for start in stream.frame_starts:
        reference = stream.reference[start:start + length]
        end = 90 + (length - 90) // 64 * 64
        pieces = (frame[90:end] * np.conj(reference[90:end])).reshape(-1, 64)
        score = float(np.sum(np.abs(np.sum(pieces, axis=1))))
        if best is None or score > best[0]:
            best = (score, slot - start)
    return best[1]
