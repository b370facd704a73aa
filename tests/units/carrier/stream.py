"""Symbol stream for the carrier unit test: frames with SOF, pilots, offset and noise."""

import numpy as np

SOF_BITS = 0x18D2E82
SLOT = 90
PILOT_LENGTH = 36
PILOT_PERIOD = 16
FLAG_HELD = 10


def frame_layout(data_slots, pilots=True):
    """Returns (kind, index) per symbol: kind 0 SOF, 1 rest of header, 2 data, 3 pilot."""
    layout = [(0, k) for k in range(26)] + [(1, k) for k in range(64)]
    for slot in range(data_slots):
        layout += [(2, k) for k in range(SLOT)]
        if pilots and (slot + 1) % PILOT_PERIOD == 0 and slot + 1 < data_slots:
            layout += [(3, k) for k in range(PILOT_LENGTH)]
    return layout


def make_stream(frames, data_slots, offset, snr_db, seed, locked_frames, radius=256, missed_frames=(),
                pilotless_frames=(), held_frames=()):
    """Returns fs_i, fs_q, fs_flags arrays, nominally at unit radius 256.

    The SOF of a missed frame is noise, and its header carries no KNOWN, FIELD_LAST or REF,
    as the frame synchronizer flags a bridged miss. A held frame is a missed one whose SOF is
    still there, faint: its SOF symbols carry HELD and the reference, and the last one
    FIELD_LAST, but not KNOWN. A pilotless frame has no pilot fields and PILOTS_ON clear on
    every symbol.
    """
    rng = np.random.default_rng(seed)
    layouts = [frame_layout(data_slots, f not in pilotless_frames) for f in range(frames)]
    kinds = np.array([k for layout in layouts for k, _ in layout])
    index = np.array([i for layout in layouts for _, i in layout])
    frame = np.repeat(np.arange(frames), [len(layout) for layout in layouts])
    count = len(kinds)

    reference = rng.integers(0, 4, count)
    sof = kinds == 0
    bits = (SOF_BITS >> (25 - index[sof])) & 1
    reference[sof] = (2 * bits + (index[sof] & 1)) & 3
    reference[kinds == 3] = 0
    reference[kinds == 1] = rng.integers(0, 4, int(np.sum(kinds == 1)))
    sof_reference = reference.copy()
    missed = np.isin(frame, missed_frames) & sof
    reference[missed] = rng.integers(0, 4, int(np.sum(missed)))
    held = np.isin(frame, held_frames) & sof
    reference[held] = sof_reference[held]

    symbols = np.exp(1j * (np.pi / 4 + reference * np.pi / 2))
    symbols *= np.exp(2j * np.pi * (offset * np.arange(count) + 0.3))
    noise = (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    symbols += noise * np.sqrt(0.5 * 10 ** (-snr_db / 10))
    fs_i = np.clip(np.round(symbols.real * radius), -2048, 2047).astype(int)
    fs_q = np.clip(np.round(symbols.imag * radius), -2048, 2047).astype(int)

    known = ((kinds == 0) & ~missed) | (kinds == 3)
    last = ((kinds == 0) & (index == 25) & (~missed | held))
    last |= (kinds == 3) & (index == PILOT_LENGTH - 1)
    locked = np.isin(frame, locked_frames)
    flags = (locked.astype(int) << 0)
    flags |= ((kinds == 0) & (index == 0)).astype(int) << 1
    flags |= known.astype(int) << 2
    flags |= (kinds == 3).astype(int) << 3
    flags |= last.astype(int) << 4
    flags |= (kinds <= 1).astype(int) << 5
    flags |= (~np.isin(frame, pilotless_frames)).astype(int) << 6
    flags |= locked.astype(int) << 7
    flags |= np.where(known | held, reference, 0) << 8
    flags |= held.astype(int) << FLAG_HELD
    return fs_i, fs_q, flags


def header_segments(flags):
    """Marks every slot whose last field to end before it was a header's SOF.

    The pilot phase estimator marks the step of a segment that ends at a header, and a step
    taken at such a slot belongs to that segment.
    """
    ends = np.flatnonzero(flags >> 4 & 1)
    marks = np.zeros(len(flags), dtype=int)
    for end, following in zip(ends, list(ends[1:]) + [len(flags)]):
        marks[end + 1:following + 1] = flags[end] >> 5 & 1
    return marks
