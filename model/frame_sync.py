"""Bit-exact slot model of the frame synchronizer."""

from collections import deque

try:
    from . import plframe
except ImportError:
    import plframe

SEARCH = 0
VERIFY = 1
LOCK = 2

FIELD_HEADER = 0
FIELD_DATA = 1
FIELD_PILOT = 2

FLAG_VALID = 1 << 0
FLAG_SOF = 1 << 1
FLAG_KNOWN = 1 << 2
FLAG_PILOT = 1 << 3
FLAG_FIELD_LAST = 1 << 4
FLAG_HEADER = 1 << 5
FLAG_PILOTS_ON = 1 << 6
FLAG_LOCKED = 1 << 7
FLAG_REF_SHIFT = 8
FLAG_HELD = 1 << 10

# slots from a symbol at tl to its load into the fs register
SYMBOL_DELAY = 30
RESTART_HOLDOFF = 29
WINDOW = plframe.SOF_SYMBOLS - 1

X_Q_TAPS = (4, 6, 15)
Y_Q_TAPS = (5, 6, 8, 9, 10, 11, 12, 13, 14, 15)

SOF_BITS = plframe.sof_bits()
SOF_QUADRANTS = plframe.sof_quadrants()

# In verify and in lock the SOF at the expected slot counts as found from the threshold less a quarter
LOCK_CUT_SHIFT = 2

# In lock an SOF below that bound is held in frames with pilots: the frame is bridged over a miss,
# and its SOF symbols are flagged HELD with their known symbols instead of KNOWN. The pilot phase
# estimator takes a held SOF's phase only when its amplitude and phase agree with the last field's.

# header check: slots in a check, and the sign of each PLS pair product without the pilot bit
CHECK_LAST = 63
PLS_PAIRS = 32


def correlator_signs():
    """Sign of each differential product m = 1..25 in the correlation sum."""
    signs = []
    for m in range(1, plframe.SOF_SYMBOLS):
        pattern = 1 - 2 * (SOF_BITS[m] ^ SOF_BITS[m - 1])
        signs.append(pattern if m % 2 else -pattern)
    return signs


SIGNS = correlator_signs()


def pair_negatives():
    """1 where the product of PLS symbols 2i and 2i+1 enters the pair sum negated.

    The two bits of a pair differ by the pilot bit and by the PLS scrambling, and the product of
    two header symbols at an odd product index keeps the sign that the correlator gives it. The
    signs here are those of a header without pilots. With pilots every sign turns, which leaves
    the magnitude of the sum as it is, so the check needs no setting.
    """
    scrambling = [(plframe.PLS_SCRAMBLING >> (63 - k)) & 1 for k in range(64)]
    return [scrambling[2 * pair] ^ scrambling[2 * pair + 1] for pair in range(PLS_PAIRS)]


PAIR_NEGATIVES = pair_negatives()


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def negate(value):
    return 2047 if value == -2048 else -value


def quantize(value):
    return saturate(value >> 4, 6)


def last_slot(modulation, short):
    if modulation == 3:
        modulation = plframe.SIXTEEN_APSK
    return plframe.slots_per_frame(modulation, short) - 1


def parity(bits, taps):
    value = 0
    for tap in taps:
        value ^= bits[tap]
    return value


class FrameSync:
    """Differential SOF correlator, search/verify/lock control, frame counters and descrambler.

    Every attribute is a register of the RTL as seen during a slot, and step()
    returns the registers that the slot's closing edge loads.
    """

    def __init__(self):
        self.newest = (0, 0)
        self.previous = (0, 0)
        self.window = deque([(0, 0)] * WINDOW, maxlen=WINDOW)
        self.sums = (0, 0)
        self.metric = 0
        self.delay = deque([(0, 0)] * SYMBOL_DELAY, maxlen=SYMBOL_DELAY)

        self.state = SEARCH
        self.checking = False
        self.lock_target = False
        self.check_count = 0
        self.pair = (0, 0)
        self.pair_pass = False
        self.check_threshold = 0
        self.tracking = False
        self.holdoff = 0
        self.verified = 0
        self.missed = 0
        self.held = False
        self.frame_valid = False
        self.frame_locked = False
        self.frame_count = 0

        self.field = FIELD_HEADER
        self.symbol = 0
        self.slot = 0
        self.gold_x = [0] * 18
        self.gold_y = [0] * 18

        self.cfg_apply = True
        self.config = (0, 0, 0, 0, 0, 0, 0)

    # correlator front: one differential product a slot

    def _product(self, tl_i, tl_q):
        a, b = self.newest
        c, d = self.previous
        self.previous = self.newest
        self.newest = (quantize(tl_i), quantize(tl_q))
        real = saturate((a * c + b * d) >> 4, 6)
        imag = saturate((b * c - a * d) >> 4, 6)
        return real, imag

    def _correlate(self):
        total_real = 0
        total_imag = 0
        for sign, (real, imag) in zip(SIGNS, self.window):
            total_real += sign * real
            total_imag += sign * imag
        return total_real, total_imag

    def _magnitude(self):
        a, b = abs(self.sums[0]), abs(self.sums[1])
        return max(a, b) + (min(a, b) >> 1)

    def _pair_magnitude(self):
        a, b = abs(self.pair[0]), abs(self.pair[1])
        return max(a, b) + (min(a, b) >> 1)

    # scrambling code of the frame

    def _load_gold(self, code):
        state = plframe.gold_registers()[0]
        self.gold_x = [int(state[(code + k) % plframe.GOLD_PERIOD]) for k in range(18)]
        self.gold_y = [1] * 18

    def _rotation(self):
        inphase = self.gold_x[0] ^ self.gold_y[0]
        quadrature = parity(self.gold_x, X_Q_TAPS) ^ parity(self.gold_y, Y_Q_TAPS)
        return 2 * quadrature + inphase

    def _advance_gold(self):
        x, y = self.gold_x, self.gold_y
        self.gold_x = x[1:] + [x[0] ^ x[7]]
        self.gold_y = y[1:] + [y[0] ^ y[5] ^ y[7] ^ y[10]]

    def step(self, tl_i, tl_q, restart_search, cfg_modulation, cfg_short, cfg_pilots,
             cfg_scrambling, cfg_sof_threshold, cfg_verify_count, cfg_miss_limit):
        incoming = (cfg_modulation, cfg_short, cfg_pilots, cfg_scrambling,
                    cfg_sof_threshold, cfg_verify_count, cfg_miss_limit)
        config = incoming if self.cfg_apply else self.config
        modulation, short, pilots, code, threshold, verify_count, miss_limit = config

        # output stage
        symbol_i, symbol_q = self.delay[0]
        flags = 0
        if self.tracking:
            header = self.field == FIELD_HEADER
            pilot = self.field == FIELD_PILOT
            if not header:
                rotation = self._rotation()
                if rotation == 1:
                    symbol_i, symbol_q = symbol_q, negate(symbol_i)
                elif rotation == 2:
                    symbol_i, symbol_q = negate(symbol_i), negate(symbol_q)
                elif rotation == 3:
                    symbol_i, symbol_q = negate(symbol_q), symbol_i
            # A frame started on a bridged miss has no known SOF: the symbols in its place may be
            # anything, and a header phase and gain taken from them would turn the segments on
            # both sides of the header.
            sof_field = header and self.symbol < plframe.SOF_SYMBOLS and self.missed == 0
            held_field = header and self.symbol < plframe.SOF_SYMBOLS and self.held
            if self.frame_valid:
                flags |= FLAG_VALID
            if header and self.symbol == 0:
                flags |= FLAG_SOF
            if sof_field or pilot:
                flags |= FLAG_KNOWN
            if pilot:
                flags |= FLAG_PILOT
            if ((sof_field or held_field) and self.symbol == plframe.SOF_SYMBOLS - 1) or (pilot and self.symbol == plframe.PILOT_BLOCK_SYMBOLS - 1):
                flags |= FLAG_FIELD_LAST
            if held_field:
                flags |= FLAG_HELD
            if header:
                flags |= FLAG_HEADER
            if pilots:
                flags |= FLAG_PILOTS_ON
            if self.frame_locked:
                flags |= FLAG_LOCKED
            if sof_field or held_field:
                flags |= SOF_QUADRANTS[self.symbol] << FLAG_REF_SHIFT

        # correlator pipeline and header check
        hit = self.metric >= threshold
        kept = self.metric >= threshold - (threshold >> LOCK_CUT_SHIFT)
        self.pair_pass = self._pair_magnitude() >= self.check_threshold
        lagged = self.window[-2]
        metric = self._magnitude()
        sums = self._correlate()
        product = self._product(tl_i, tl_q)

        # frame position
        frame_end = (self.tracking and self.field == FIELD_DATA
                     and self.symbol == plframe.SLOT_SYMBOLS - 1
                     and self.slot == last_slot(modulation, short))

        # synchronization state
        old_state = self.state
        old_checking = self.checking
        old_count = self.check_count
        start = False
        held = False
        if restart_search:
            self.state = SEARCH
            self.tracking = False
            self.checking = False
            self.holdoff = RESTART_HOLDOFF
        elif self.checking:
            if self.check_count == CHECK_LAST:
                self.checking = False
                if not self.pair_pass:
                    self.state = SEARCH
                    self.tracking = False
                elif self.lock_target:
                    # the frame counts as locked only from here: a candidate whose header check
                    # has not passed moves no loop
                    self.state = LOCK
                    self.frame_locked = True
        elif self.state == SEARCH:
            if self.holdoff == 0 and hit:
                start = True
                self.state = VERIFY
                self.checking = True
                self.lock_target = verify_count == 0
            if self.holdoff:
                self.holdoff -= 1
        elif frame_end:
            if self.state == VERIFY:
                # the SOF one frame on is confirmed from the lock state's bound
                if kept:
                    start = True
                    self.checking = True
                    self.lock_target = self.verified + 1 >= verify_count
                    if not self.lock_target:
                        self.verified += 1
                else:
                    self.state = SEARCH
                    self.tracking = False
            else:
                if kept:
                    start = True
                    self.missed = 0
                elif self.missed + 1 >= max(miss_limit, 1):
                    self.state = SEARCH
                    self.tracking = False
                else:
                    start = True
                    self.missed += 1
                    held = bool(pilots)

        if self.state != VERIFY:
            self.verified = 0
        if self.state != LOCK:
            self.missed = 0

        # frame counters and scrambling registers
        # a frame that locks once its check passes is marked locked from the check's end
        if start:
            self.held = held
            self.tracking = True
            self.field = FIELD_HEADER
            self.symbol = 0
            self.slot = 0
            self.frame_locked = self.state == LOCK
            self.frame_valid = old_state == LOCK and self.state == LOCK
            if self.frame_valid:
                self.frame_count = (self.frame_count + 1) & 0xFFFF
        elif self.tracking:
            if self.field == FIELD_HEADER:
                if self.symbol == plframe.HEADER_SYMBOLS - 2:
                    self._load_gold(code)
                if self.symbol == plframe.HEADER_SYMBOLS - 1:
                    self.field = FIELD_DATA
                    self.symbol = 0
                else:
                    self.symbol += 1
            else:
                self._advance_gold()
                if self.field == FIELD_PILOT:
                    if self.symbol == plframe.PILOT_BLOCK_SYMBOLS - 1:
                        self.field = FIELD_DATA
                        self.symbol = 0
                        self.slot += 1
                    else:
                        self.symbol += 1
                elif self.symbol == plframe.SLOT_SYMBOLS - 1:
                    self.symbol = 0
                    if pilots and self.slot % 16 == 15:
                        self.field = FIELD_PILOT
                    else:
                        self.slot += 1
                else:
                    self.symbol += 1
        if not self.tracking:
            self.frame_valid = False
            self.frame_locked = False
        if old_state != LOCK and self.state == LOCK:
            self.frame_count = 0

        # check progress and pair sums
        if start:
            self.check_count = 0
            self.check_threshold = threshold + (threshold >> 3)
            self.pair = (0, 0)
        elif old_checking:
            if old_count % 2 == 0:
                sign = -1 if PAIR_NEGATIVES[old_count // 2] else 1
                self.pair = (self.pair[0] + sign * lagged[0], self.pair[1] + sign * lagged[1])
            self.check_count = (old_count + 1) % 64

        # registers loaded by the closing edge
        self.metric = metric
        self.sums = sums
        self.window.append(product)
        self.delay.append((tl_i, tl_q))
        self.config = config
        self.cfg_apply = self.state == SEARCH or start

        return {
            "fs_i": symbol_i,
            "fs_q": symbol_q,
            "fs_flags": flags,
            "cfg_apply": int(self.cfg_apply),
            "sync_state": self.state,
            "frame_count": self.frame_count,
        }
