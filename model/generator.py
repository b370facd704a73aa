"""DVB-S2 PL frame streams for the model and the testbench cases."""

import numpy as np

import plframe

QPSK = 0
PSK8 = 1
APSK16 = 2

BITS_PER_SYMBOL = {QPSK: 2, PSK8: 3, APSK16: 4}
SLOT_LENGTH = 90
HEADER_LENGTH = 90
SOF_LENGTH = 26
PILOT_LENGTH = 36
PILOT_PERIOD = 16

# MODCOD numbers of the header, by modulation and code rate
MODCODS = {
    (QPSK, "1/4"): 1, (QPSK, "1/3"): 2, (QPSK, "2/5"): 3, (QPSK, "1/2"): 4, (QPSK, "3/5"): 5,
    (QPSK, "2/3"): 6, (QPSK, "3/4"): 7, (QPSK, "4/5"): 8, (QPSK, "5/6"): 9, (QPSK, "8/9"): 10,
    (QPSK, "9/10"): 11,
    (PSK8, "3/5"): 12, (PSK8, "2/3"): 13, (PSK8, "3/4"): 14, (PSK8, "5/6"): 15, (PSK8, "8/9"): 16,
    (PSK8, "9/10"): 17,
    (APSK16, "2/3"): 18, (APSK16, "3/4"): 19, (APSK16, "4/5"): 20, (APSK16, "5/6"): 21,
    (APSK16, "8/9"): 22, (APSK16, "9/10"): 23,
}

# 16APSK ring ratio by code rate (ETSI EN 302 307-1, table 9)
RING_RATIO = {"2/3": 3.15, "3/4": 2.85, "4/5": 2.75, "5/6": 2.70, "8/9": 2.60, "9/10": 2.57}

DEFAULT_RATE = {QPSK: "1/2", PSK8: "2/3", APSK16: "3/4"}


def constellation(modulation, rate=None):
    """Points of unit average energy, indexed as the data generator draws them."""
    if modulation == QPSK:
        return np.exp(1j * (np.pi / 4 + np.pi / 2 * np.arange(4)))
    if modulation == PSK8:
        return np.exp(1j * np.pi / 4 * np.arange(8))
    ratio = RING_RATIO[rate or DEFAULT_RATE[APSK16]]
    inner = np.sqrt(4.0 / (1.0 + 3.0 * ratio ** 2))
    outer = ratio * inner
    inner_points = inner * np.exp(1j * (np.pi / 4 + np.pi / 2 * np.arange(4)))
    outer_points = outer * np.exp(1j * (np.pi / 12 + np.pi / 6 * np.arange(12)))
    return np.concatenate([inner_points, outer_points])


class FrameFormat:
    """Geometry of one PL frame for a modulation, frame size and pilot mode."""

    def __init__(self, modulation, short, pilots, rate=None):
        self.modulation = modulation
        self.short = bool(short)
        self.pilots = bool(pilots)
        self.rate = rate or DEFAULT_RATE[modulation]
        self.modcod = MODCODS[(modulation, self.rate)]
        self.slots = (16200 if short else 64800) // BITS_PER_SYMBOL[modulation] // SLOT_LENGTH
        self.pilot_blocks = (self.slots - 1) // PILOT_PERIOD if pilots else 0
        self.length = HEADER_LENGTH + SLOT_LENGTH * self.slots + PILOT_LENGTH * self.pilot_blocks
        self.points = constellation(modulation, self.rate)

    def pilot_mask(self):
        """True for pilot symbols among the symbols after the header."""
        mask = np.zeros(self.length - HEADER_LENGTH, dtype=bool)
        position = 0
        for slot in range(self.slots):
            position += SLOT_LENGTH
            if self.pilots and (slot + 1) % PILOT_PERIOD == 0 and slot + 1 < self.slots:
                mask[position:position + PILOT_LENGTH] = True
                position += PILOT_LENGTH
        return mask

    def frame_config(self):
        """FRAME_CONFIG register value."""
        return self.modulation | (int(self.short) << 2) | (int(self.pilots) << 3)


class Stream:
    """A run of PL frames.

    The stream begins with lead symbols (the tail of an earlier frame, scrambled data),
    then holds frames back to back. symbols are the transmitted symbols, reference the
    same symbols before scrambling, and frame_starts the index of every SOF.
    """

    def __init__(self, frame_format, frames, scrambling=0, lead=0, seed=1):
        self.format = frame_format
        self.scrambling = scrambling
        generator = np.random.default_rng(seed)
        fmt = frame_format

        header = np.asarray(plframe.header_symbols(fmt.modcod, int(fmt.short), int(fmt.pilots)),
                            dtype=np.complex128)
        body_length = fmt.length - HEADER_LENGTH
        rotation = np.asarray([1, 1j, -1, -1j])[np.asarray(plframe.scrambling_sequence(scrambling, body_length))]
        pilot_mask = fmt.pilot_mask()
        pilot_symbol = (1 + 1j) / np.sqrt(2)

        transmitted = []
        reference = []
        kinds = []
        frame_starts = []

        if lead:
            points = fmt.points[generator.integers(0, len(fmt.points), lead)]
            transmitted.append(points * rotation[body_length - lead:])
            reference.append(points)
            kinds.append(np.zeros(lead, dtype=np.int8))

        position = lead
        for _ in range(frames):
            body = fmt.points[generator.integers(0, len(fmt.points), body_length)]
            body[pilot_mask] = pilot_symbol
            frame_starts.append(position)
            transmitted.append(header)
            transmitted.append(body * rotation)
            reference.append(header)
            reference.append(body)
            kind = np.zeros(fmt.length, dtype=np.int8)
            kind[0] = 2
            kind[HEADER_LENGTH:][pilot_mask] = 1
            kinds.append(kind)
            position += fmt.length

        self.symbols = np.concatenate(transmitted)
        self.reference = np.concatenate(reference)
        self.kinds = np.concatenate(kinds)
        self.frame_starts = frame_starts
        self.lead = lead

    def reference_words(self, radius=256):
        """22-bit words {pilot, sof, q, i} of every full frame, radius 256 for unit energy."""
        words = []
        for start in self.frame_starts:
            for index in range(start, start + self.format.length):
                value = self.reference[index] * radius
                i = int(np.round(value.real)) & 0x3FF
                q = int(np.round(value.imag)) & 0x3FF
                kind = self.kinds[index]
                words.append(((kind == 1) << 21) | ((kind == 2) << 20) | (q << 10) | i)
        return words
