"""DVB-S2 physical-layer framing, after ETSI EN 302 307-1, clause 5.5 (PL framing)."""

import numpy as np

# modulation codes as in the FRAME_CONFIG register
QPSK = 0
EIGHT_PSK = 1
SIXTEEN_APSK = 2

BITS_PER_SYMBOL = {QPSK: 2, EIGHT_PSK: 3, SIXTEEN_APSK: 4}

NORMAL_FRAME_BITS = 64800
SHORT_FRAME_BITS = 16200
SLOT_SYMBOLS = 90
HEADER_SYMBOLS = 90
SOF_SYMBOLS = 26
PILOT_BLOCK_SYMBOLS = 36
SLOTS_PER_PILOT_GROUP = 16

SOF_WORD = 0x18D2E82
PILOT_SYMBOL = (1 + 1j) / np.sqrt(2)

# MODCOD numbers of clause 5.5.2.2, with their modulation and code rate
MODCODS = {
    1: (QPSK, "1/4"), 2: (QPSK, "1/3"), 3: (QPSK, "2/5"), 4: (QPSK, "1/2"),
    5: (QPSK, "3/5"), 6: (QPSK, "2/3"), 7: (QPSK, "3/4"), 8: (QPSK, "4/5"),
    9: (QPSK, "5/6"), 10: (QPSK, "8/9"), 11: (QPSK, "9/10"),
    12: (EIGHT_PSK, "3/5"), 13: (EIGHT_PSK, "2/3"), 14: (EIGHT_PSK, "3/4"),
    15: (EIGHT_PSK, "5/6"), 16: (EIGHT_PSK, "8/9"), 17: (EIGHT_PSK, "9/10"),
    18: (SIXTEEN_APSK, "2/3"), 19: (SIXTEEN_APSK, "3/4"), 20: (SIXTEEN_APSK, "4/5"),
    21: (SIXTEEN_APSK, "5/6"), 22: (SIXTEEN_APSK, "8/9"), 23: (SIXTEEN_APSK, "9/10"),
}

# (32,6) generator rows of clause 5.5.2.4, first column in the top bit
PLS_GENERATOR = (0x55555555, 0x33333333, 0x0F0F0F0F, 0x00FF00FF, 0x0000FFFF, 0xFFFFFFFF)
PLS_SCRAMBLING = 0x719D83C953422DFA

GOLD_PERIOD = 2**18 - 1
GOLD_Q_OFFSET = 131072


def modulation_of(modcod):
    return MODCODS[modcod][0]


def default_modcod(modulation):
    return {QPSK: 4, EIGHT_PSK: 14, SIXTEEN_APSK: 19}[modulation]


# header

def sof_bits():
    return [(SOF_WORD >> (SOF_SYMBOLS - 1 - k)) & 1 for k in range(SOF_SYMBOLS)]


def pi2_bpsk(bits, first_index=0):
    """Header mapping of clause 5.5.2: even positions on the 45 degree diagonal, odd ones turned by 90 degrees."""
    symbols = np.empty(len(bits), dtype=complex)
    for k, bit in enumerate(bits):
        sign = 1 - 2 * bit
        if (first_index + k) % 2 == 0:
            symbols[k] = sign * (1 + 1j) / np.sqrt(2)
        else:
            symbols[k] = sign * (-1 + 1j) / np.sqrt(2)
    return symbols


def pi2_bpsk_quadrant(bit, index):
    """Quadrant q of a header symbol, which equals exp(j*(pi/4 + q*pi/2))."""
    return ((index & 1) + 2 * bit) & 3


def sof_symbols():
    return pi2_bpsk(sof_bits())


def sof_quadrants():
    return [pi2_bpsk_quadrant(bit, k) for k, bit in enumerate(sof_bits())]


def pls_field(modcod, short, pilots):
    """Seven PLS bits b1..b7: MODCOD (top bit first), then TYPE (frame size, pilots)."""
    value = (modcod << 2) | (int(bool(short)) << 1) | int(bool(pilots))
    return [(value >> (6 - k)) & 1 for k in range(7)]


def pls_code(modcod, short, pilots):
    """The 64 scrambled PLS bits of clause 5.5.2.4."""
    field = pls_field(modcod, short, pilots)
    word = 0
    for row, bit in zip(PLS_GENERATOR, field[:6]):
        if bit:
            word ^= row
    code = []
    for column in range(32):
        bit = (word >> (31 - column)) & 1
        code.append(bit)
        code.append(bit ^ field[6])
    return [bit ^ ((PLS_SCRAMBLING >> (63 - k)) & 1) for k, bit in enumerate(code)]


def header_bits(modcod, short, pilots):
    return sof_bits() + pls_code(modcod, short, pilots)


def header_symbols(modcod, short, pilots):
    return pi2_bpsk(header_bits(modcod, short, pilots))


def header_quadrants(modcod, short, pilots):
    return [pi2_bpsk_quadrant(bit, k) for k, bit in enumerate(header_bits(modcod, short, pilots))]


# geometry

def slots_per_frame(modulation, short):
    bits = SHORT_FRAME_BITS if short else NORMAL_FRAME_BITS
    return bits // (SLOT_SYMBOLS * BITS_PER_SYMBOL[modulation])


def pilot_blocks(modulation, short, pilots):
    """One block after every 16 slots, none after the last group."""
    if not pilots:
        return 0
    return (slots_per_frame(modulation, short) - 1) // SLOTS_PER_PILOT_GROUP


def payload_symbols(modulation, short):
    return slots_per_frame(modulation, short) * SLOT_SYMBOLS


def frame_symbols(modulation, short, pilots):
    return (HEADER_SYMBOLS + payload_symbols(modulation, short)
            + pilot_blocks(modulation, short, pilots) * PILOT_BLOCK_SYMBOLS)


FIELD_HEADER = 0
FIELD_DATA = 1
FIELD_PILOT = 2


def frame_fields(modulation, short, pilots):
    """Field kind of every symbol of a frame (FIELD_HEADER, FIELD_DATA or FIELD_PILOT)."""
    slots = slots_per_frame(modulation, short)
    fields = [FIELD_HEADER] * HEADER_SYMBOLS
    for slot in range(slots):
        fields += [FIELD_DATA] * SLOT_SYMBOLS
        if pilots and slot % SLOTS_PER_PILOT_GROUP == SLOTS_PER_PILOT_GROUP - 1 and slot != slots - 1:
            fields += [FIELD_PILOT] * PILOT_BLOCK_SYMBOLS
    return np.array(fields, dtype=np.int8)


# PL scrambling, clause 5.5.4

_gold_cache = {}


def gold_registers():
    if "x" not in _gold_cache:
        length = GOLD_PERIOD + 18
        x = np.zeros(length, dtype=np.uint8)
        y = np.zeros(length, dtype=np.uint8)
        x[0] = 1
        y[:18] = 1
        for i in range(length - 18):
            x[i + 18] = x[i + 7] ^ x[i]
            y[i + 18] = y[i + 10] ^ y[i + 7] ^ y[i + 5] ^ y[i]
        _gold_cache["x"] = x[:GOLD_PERIOD]
        _gold_cache["y"] = y[:GOLD_PERIOD]
    return _gold_cache["x"], _gold_cache["y"]


def gold_sequence(n):
    """z_n(i) for i in 0..2^18-2."""
    x, y = gold_registers()
    return np.roll(x, -n) ^ y


def scrambling_sequence(n, length):
    """R_n(i) in 0..3 for the first `length` symbols after the header."""
    z = gold_sequence(n)
    index = np.arange(length)
    return (2 * z[(index + GOLD_Q_OFFSET) % GOLD_PERIOD] + z[index % GOLD_PERIOD]).astype(np.int64)


def scramble(symbols, n):
    """Turn every symbol after the header by R_n(i) * 90 degrees."""
    r = scrambling_sequence(n, len(symbols))
    return np.asarray(symbols) * (1j ** r)


def descramble(symbols, n):
    r = scrambling_sequence(n, len(symbols))
    return np.asarray(symbols) * ((-1j) ** r)


# whole frame

def insert_pilots(payload, modulation, short, pilots):
    """Payload symbols of one frame with pilot blocks placed between the slot groups."""
    payload = np.asarray(payload, dtype=complex)
    slots = slots_per_frame(modulation, short)
    assert len(payload) == slots * SLOT_SYMBOLS
    pieces = []
    for slot in range(slots):
        pieces.append(payload[slot * SLOT_SYMBOLS:(slot + 1) * SLOT_SYMBOLS])
        if pilots and slot % SLOTS_PER_PILOT_GROUP == SLOTS_PER_PILOT_GROUP - 1 and slot != slots - 1:
            pieces.append(np.full(PILOT_BLOCK_SYMBOLS, PILOT_SYMBOL))
    return np.concatenate(pieces)


def build_frame(payload, modcod, short, pilots, n):
    """Header, then the scrambled payload with its pilot blocks."""
    modulation = modulation_of(modcod)
    body = insert_pilots(payload, modulation, short, pilots)
    return np.concatenate([header_symbols(modcod, short, pilots), scramble(body, n)])
