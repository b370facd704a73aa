"""DVB-S2 PL frame streams for the model and the testbench cases."""

import numpy as np

import plframe

QPSK = plframe.QPSK
PSK8 = plframe.EIGHT_PSK
APSK16 = plframe.SIXTEEN_APSK

HEADER_LENGTH = plframe.HEADER_SYMBOLS

# dummy PLFRAME (ETSI EN 302 307-1, clause 5.5.1): MODCOD 0, then 36 slots of unmodulated carrier
DUMMY_MODCOD = 0
DUMMY_SLOTS = 36
DUMMY_LENGTH = HEADER_LENGTH + DUMMY_SLOTS * plframe.SLOT_SYMBOLS

# 16APSK ring ratio by code rate (ETSI EN 302 307-1, table 9)
RING_RATIO = {"2/3": 3.15, "3/4": 2.85, "4/5": 2.75, "5/6": 2.70, "8/9": 2.60, "9/10": 2.57}


def constellation(modulation, rate):
    """Points of unit average energy, indexed as the data generator draws them."""
    if modulation == QPSK:
        return np.exp(1j * (np.pi / 4 + np.pi / 2 * np.arange(4)))
    if modulation == PSK8:
        return np.exp(1j * np.pi / 4 * np.arange(8))
    ratio = RING_RATIO[rate]
    inner = np.sqrt(4.0 / (1.0 + 3.0 * ratio ** 2))
    outer = ratio * inner
    inner_points = inner * np.exp(1j * (np.pi / 4 + np.pi / 2 * np.arange(4)))
    outer_points = outer * np.exp(1j * (np.pi / 12 + np.pi / 6 * np.arange(12)))
    return np.concatenate([inner_points, outer_points])


class FrameFormat:
    """Geometry of one PL frame for a modulation, frame size and pilot mode."""

    def __init__(self, modulation, short, pilots, modcod=None):
        self.modulation = modulation
        self.short = bool(short)
        self.pilots = bool(pilots)
        self.modcod = modcod or plframe.default_modcod(modulation)
        if plframe.modulation_of(self.modcod) != modulation:
            raise ValueError("MODCOD %d is not of modulation %d" % (self.modcod, modulation))
        self.rate = plframe.MODCODS[self.modcod][1]
        self.length = plframe.frame_symbols(modulation, self.short, self.pilots)
        self.points = constellation(modulation, self.rate)

    def pilot_mask(self):
        """True for pilot symbols among the symbols after the header."""
        fields = plframe.frame_fields(self.modulation, self.short, self.pilots)
        return fields[HEADER_LENGTH:] == plframe.FIELD_PILOT

    def frame_config(self):
        """FRAME_CONFIG register value."""
        return self.modulation | (int(self.short) << 2) | (int(self.pilots) << 3)


class Stream:
    """A run of PL frames.

    The stream begins with lead symbols (the tail of an earlier frame, scrambled data),
    then holds frames back to back. symbols are the transmitted symbols, reference the
    same symbols before scrambling, and frame_starts the index of every SOF of the format's
    frames. A dummy PLFRAME is sent before each frame whose number is in dummies (the number
    of frames puts one after the last), and dummy_starts holds their SOFs. Dummy frames draw
    no random numbers, so the other frames are the same with or without them.
    """

    def __init__(self, frame_format, frames, scrambling=0, lead=0, seed=1, dummies=()):
        self.format = frame_format
        self.scrambling = scrambling
        generator = np.random.default_rng(seed)
        fmt = frame_format

        header = np.asarray(plframe.header_symbols(fmt.modcod, int(fmt.short), int(fmt.pilots)),
                            dtype=np.complex128)
        body_length = fmt.length - HEADER_LENGTH
        rotation = np.asarray([1, 1j, -1, -1j])[np.asarray(plframe.scrambling_sequence(scrambling, body_length))]
        pilot_mask = fmt.pilot_mask()

        transmitted = []
        reference = []
        kinds = []
        frame_starts = []

        if lead:
            points = fmt.points[generator.integers(0, len(fmt.points), lead)]
            transmitted.append(points * rotation[body_length - lead:])
            reference.append(points)
            kinds.append(np.zeros(lead, dtype=np.int8))

        dummy_starts = []
        dummy_header = np.asarray(plframe.header_symbols(DUMMY_MODCOD, 0, 0), dtype=np.complex128)
        dummy_rotation = np.asarray([1, 1j, -1, -1j])[
            np.asarray(plframe.scrambling_sequence(scrambling, DUMMY_LENGTH - HEADER_LENGTH))]
        dummy_body = np.full(DUMMY_LENGTH - HEADER_LENGTH, plframe.PILOT_SYMBOL)

        def add_dummy(position):
            dummy_starts.append(position)
            transmitted.append(dummy_header)
            transmitted.append(dummy_body * dummy_rotation)
            reference.append(dummy_header)
            reference.append(dummy_body)
            kind = np.zeros(DUMMY_LENGTH, dtype=np.int8)
            kind[0] = 2
            kinds.append(kind)
            return position + DUMMY_LENGTH

        position = lead
        for number in range(frames):
            for _ in range(list(dummies).count(number)):
                position = add_dummy(position)
            body = fmt.points[generator.integers(0, len(fmt.points), body_length)]
            body[pilot_mask] = plframe.PILOT_SYMBOL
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
        for _ in range(list(dummies).count(frames)):
            position = add_dummy(position)

        self.symbols = np.concatenate(transmitted)
        self.reference = np.concatenate(reference)
        self.kinds = np.concatenate(kinds)
        self.frame_starts = frame_starts
        self.dummy_starts = dummy_starts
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
