"""Bit-exact slot model of the pilot phase estimator, its pilot buffer and its output path."""

from collections import deque

FLAG_VALID = 1 << 0
FLAG_SOF = 1 << 1
FLAG_KNOWN = 1 << 2
FLAG_PILOT = 1 << 3
FLAG_FIELD_LAST = 1 << 4
FLAG_PILOTS_ON = 1 << 6
FLAG_REF_SHIFT = 8
FLAG_HELD = 1 << 10

BUFFER_WORDS = 1536
HEADER_SYMBOLS = 90
# data symbols between pilot fields: the step of a segment this long that ends at a header spans
# the pilot spacing, so it aliases as the steps between pilot fields do
PILOT_SPACING_DATA = 1440

ESTIMATE_SLOTS = 36

SUM_BITS = 22
VECTOR_ITERATIONS = 16
ROTATE_ITERATIONS = 12
ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
GAIN_DIVIDEND_HEADER = 154222688
GAIN_DIVIDEND_PILOT = 213539106
GAIN_MAX = 16383
COUNT_MAX = 2047
# 2^26 / (4 (count + 31)), a quarter turn over each format's last segment before a header
HELD_STEP_TOLERANCES = ((360, 42908), (720, 22339), (900, 18020), (1080, 15101), (1170, 13969), (COUNT_MAX, 11405))
FRACTION_BITS = 10
PHASE_ACC_BITS = 26
GAIN_ACC_BITS = 24
SCALED_MAX = 8191
OUTPUT_MAX = 511

# Field middles. The middle of a pilot field lies 18.5 slots before the first data symbol after
# it and 18.5 slots after the last data symbol before it. The header's estimate comes from its
# SOF, whose middle lies 77.5 slots before the header's first data symbol and 13.5 slots after
# the last data symbol before the header. The phase step divides the difference of two
# estimates by the slots between their middles, count + LEAD of the earlier field + TRAIL of
# the later one, and the first data symbol after a field adds LEAD + 0.5 steps.
LEAD_PILOT = 18
LEAD_HEADER = 77
TRAIL_PILOT = 18
TRAIL_HEADER = 13

# tracker for frames without pilots
MODE_OFF = 0
MODE_QPSK = 1
MODE_8PSK = 2
MODE_16APSK = 3
DETECT_BITS = 14
QUARTER_BITS = 14
TRACK_BITS = 21
TRACK_FRACTION = 5
RING_THRESHOLD = 1264

# 16APSK wrong-lock check: window of detected symbols, least sine sum, slip of 30 degrees, and
# 7 cos and 7 sin of four times the angle at the middle of each 1/32 of a quarter turn
CHECK_SYMBOLS = 1024
CHECK_MARGIN = 250
SLIP = 174763
CHECK_COS = (7, 7, 6, 5, 4, 3, 2, 1, -1, -2, -3, -4, -5, -6, -7, -7, -7, -7, -6, -5, -4, -3, -2, -1, 1, 2, 3, 4, 5, 6, 7, 7)
CHECK_SIN = (1, 2, 3, 4, 5, 6, 7, 7, 7, 7, 6, 5, 4, 3, 2, 1, -1, -2, -3, -4, -5, -6, -7, -7, -7, -7, -6, -5, -4, -3, -2, -1)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, limit):
    return max(-limit, min(limit, value))


def known_term(cl_i, cl_q, ref):
    a = cl_i + cl_q
    b = cl_q - cl_i
    if ref == 0:
        return a, b
    if ref == 1:
        return b, -a
    if ref == 2:
        return -a, -b
    return -b, a


def vector(x, y):
    """Phase (16 bits a turn) and magnitude of (x, y) by the serial CORDIC."""
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(VECTOR_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        x, y = wrap(x, 24), wrap(y, 24)
    return z & 0xFFFF, x


def divide(dividend, divisor):
    """28-cycle restoring division; a zero divisor gives all ones."""
    if divisor == 0:
        return (1 << 28) - 1
    return dividend // divisor


def signed_step(difference, divisor):
    quotient = divide(abs(difference) << FRACTION_BITS, divisor)
    return -quotient if difference < 0 else quotient


def phase_span(count, previous_header, header):
    """Slots from the middle of the previous field to the middle of this one."""
    lead = LEAD_HEADER if previous_header else LEAD_PILOT
    trail = TRAIL_HEADER if header else TRAIL_PILOT
    return count + lead + trail


def first_step(step, header):
    """Phase increment of the first data symbol after a field, LEAD + 0.5 steps, in 26 bits."""
    step = wrap(step, PHASE_ACC_BITS)
    if header:
        lead = (step << 6) + (step << 4) - (step << 1) - (step >> 1)
    else:
        lead = (step << 4) + (step << 1) + (step >> 1)
    return lead & ((1 << PHASE_ACC_BITS) - 1)


def step_tolerance(count):
    """Phase step difference that turns the phase by a quarter turn over a header segment of count data symbols."""
    for bound, tolerance in HELD_STEP_TOLERANCES:
        if count <= bound:
            return tolerance
    return HELD_STEP_TOLERANCES[-1][1]


def estimate(total_i, total_q, header, count, pilots, tag, mode, late, held, previous_phase, previous_gain,
             previous_header, previous_step=0, previous_step_valid=False):
    phase, magnitude = vector(total_i, total_q)
    dividend = GAIN_DIVIDEND_HEADER if header else GAIN_DIVIDEND_PILOT
    gain = min(divide(dividend, magnitude), GAIN_MAX)
    # Random pi/2-BPSK bits in the place of the pattern sum to a real multiple of the carrier
    # phasor, so their phase is the carrier's or opposite it. A held SOF is taken when its sum
    # reaches half the last field's amplitude and its phase lies within a quarter turn of the
    # phase that the last step carries on to it, or within 45 degrees while the sum is below two
    # thirds of that amplitude, where noise has more say in its phase. Its phase then counts,
    # and the last field's gain stands for its own.
    rejected = held and gain > 2 * previous_gain
    weak_sum = gain > previous_gain + (previous_gain >> 1)
    if held:
        gain = previous_gain
    gain_step = signed_step(gain - previous_gain, count + 1)
    phase_step = signed_step(wrap(phase - previous_phase, 16), phase_span(count, previous_header, header))
    if not pilots:
        gain_step = 0
        phase_step = 0
    if held:
        difference = wrap(phase_step, PHASE_ACC_BITS) - previous_step
        limit = step_tolerance(count) >> 1 if weak_sum else step_tolerance(count)
        rejected = rejected or not previous_step_valid or late or count >= COUNT_MAX or abs(difference) > limit
    return {
        "phase": phase,
        "gain": gain,
        "phase_step": phase_step & ((1 << PHASE_ACC_BITS) - 1),
        "gain_step": gain_step & ((1 << GAIN_ACC_BITS) - 1),
        "tag": tag,
        "mode": mode,
        "late": late,
        "rejected": rejected,
    }


def rotate(x, y, phase):
    """Turn (x, y) by -phase with a quarter-turn step and 12 micro-rotations."""
    shifted = (phase + 8192) & 0xFFFF
    quarter = shifted >> 14
    z = (shifted & 0x3FFF) - 8192
    if quarter == 1:
        x, y = y, -x
    elif quarter == 2:
        x, y = -x, -y
    elif quarter == 3:
        x, y = -y, x
    for i in range(ROTATE_ITERATIONS):
        if z >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z - ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z + ATAN[i]
        x, y = wrap(x, 16), wrap(y, 16)
    return x, y


def scale(value, gain):
    return saturate((value * gain + 1024) >> 11, SCALED_MAX)


def round_output(value):
    return max(-OUTPUT_MAX - 1, min(OUTPUT_MAX, (value + 4) >> 3))


def field_mode(modulation, pilots_on):
    if pilots_on:
        return MODE_OFF
    if modulation == 0:
        return MODE_QPSK
    if modulation == 1:
        return MODE_8PSK
    return MODE_16APSK


def micro_rotation(x, y, z, shift):
    if y >= 0:
        x, y, z = x + (y >> shift), y - (x >> shift), z + ATAN[shift]
    else:
        x, y, z = x - (y >> shift), y + (x >> shift), z - ATAN[shift]
    return wrap(x, DETECT_BITS), wrap(y, DETECT_BITS), z & ((1 << QUARTER_BITS) - 1)


def detect_first(i, q, mode):
    """First detector slot: quarter turns into the first quadrant, then micro-rotations 0 to 4."""
    if i >= 0 and q >= 0:
        x, y = i, q
    elif q >= 0:
        x, y = q, -i
    elif i < 0:
        x, y = -i, -q
    else:
        x, y = -q, i
    x, y, z = 4 * (x + y), 4 * (y - x), 8192
    for shift in range(1, 5):
        x, y, z = micro_rotation(x, y, z, shift)
    return x, y, z, mode


def phase_error(x, y, z, mode):
    """Second detector slot: micro-rotations 5 and 6, then the distance to the nearest decision angle.

    The ring test takes X from before micro-rotation 5, which is all but final.
    """
    radius = x
    for shift in (5, 6):
        x, y, z = micro_rotation(x, y, z, shift)
    if mode == MODE_QPSK:
        return wrap(z - 8192, QUARTER_BITS)
    if mode == MODE_8PSK:
        return wrap(z, QUARTER_BITS - 1)
    if mode == MODE_16APSK:
        if radius < RING_THRESHOLD:
            return 0
        if z < 5461:
            return z - 2731
        if z < 10923:
            return z - 8192
        return z - 13653
    return 0


def inner_terms(x, y, z, mode):
    """Cosine and sine of four times the angle of a 16APSK inner-ring symbol, zero for every other symbol."""
    if mode != MODE_16APSK or x >= RING_THRESHOLD:
        return 0, 0
    for shift in (5, 6):
        x, y, z = micro_rotation(x, y, z, shift)
    return CHECK_COS[z >> 9], CHECK_SIN[z >> 9]


def slip(cosines, sines):
    """Tracker correction at the end of a check window: 30 degrees when four times the inner ring's
    mean angle lies more than 60 degrees from its place and the sine sum is clearly not noise."""
    if abs(sines) > CHECK_MARGIN and 4 * abs(sines) > -7 * cosines:
        return SLIP if sines < 0 else -SLIP
    return 0


def next_header_count(count, sof):
    if sof:
        return 1
    if count != 0 and count < HEADER_SYMBOLS - 1:
        return count + 1
    return 0


class PilotPhase:
    """Every attribute is a register as seen during a slot; step() returns the registers that the slot's closing edge loads."""

    def __init__(self):
        # writer
        self.pointer = 0
        self.primed = False
        self.buffer = [0] * BUFFER_WORDS
        self.sum_i = 0
        self.sum_q = 0
        self.write_header_count = 0
        self.data_count = 0
        self.segment_pilots = 0
        self.segment_late = False
        self.modulation = 0
        self.segment_mode = MODE_OFF
        self.bridge_mode = MODE_OFF
        self.rejoin_count = 0

        # estimator
        self.busy = False
        self.done_slot = 0
        self.pending = None
        self.result = None
        self.slot = 0
        self.previous_phase = 0
        self.previous_gain = 0
        self.previous_header = False
        self.previous_step = 0
        self.previous_step_valid = False
        self.step_strobe = 0
        self.step_value = 0
        self.step_header = 0

        # interpolator
        self.head = None
        self.step_phase = 0
        self.step_gain = 0
        self.word = 0
        self.read_header_count = 0
        self.missed_header = False
        self.closed = False
        self.phase_acc = 0
        self.gain_acc = 0
        self.after_field = False
        self.field_header = False
        self.frame_mode = MODE_OFF
        self.reader = (0, 0, 0, MODE_OFF)

        # output path
        self.scaled = (0, 0, 0, 0, MODE_OFF)
        self.stages = deque([(0, 0, 0, 0, MODE_OFF)] * 3)
        self.output = {"pp_i": 0, "pp_q": 0, "pp_valid": 0, "pp_sof": 0, "pp_pilot": 0}
        self.output_mode = MODE_OFF

        # tracker
        self.detect = (0, 0, 0, MODE_OFF)
        self.track = 0
        self.check_count = 0
        self.check_cosines = 0
        self.check_sines = 0

    def _write(self, cl_i, cl_q, cl_flags, busy, rejected):
        sof = bool(cl_flags & FLAG_SOF)
        pilot = bool(cl_flags & FLAG_PILOT)
        held = bool(cl_flags & FLAG_HELD)
        missed_sof = sof and not cl_flags & FLAG_KNOWN
        in_header = sof or self.write_header_count != 0
        data = not in_header and not pilot

        if cl_flags & FLAG_KNOWN or held:
            term_i, term_q = known_term(cl_i, cl_q, (cl_flags >> FLAG_REF_SHIFT) & 3)
        else:
            term_i, term_q = 0, 0
        total_i = wrap(self.sum_i + term_i, SUM_BITS)
        total_q = wrap(self.sum_q + term_q, SUM_BITS)
        count = min(self.data_count + int(data), COUNT_MAX)
        pilots = int(bool(cl_flags & FLAG_PILOTS_ON)) if data else self.segment_pilots
        next_pointer = 0 if self.pointer == BUFFER_WORDS - 1 else self.pointer + 1

        start = None
        if cl_flags & FLAG_FIELD_LAST:
            self.segment_mode = field_mode(self.modulation, False)
            if not busy:
                mode = field_mode(self.modulation, cl_flags & FLAG_PILOTS_ON)
                start = (total_i, total_q, in_header, count, pilots, next_pointer, mode, self.segment_late, held)
            self.sum_i, self.sum_q = 0, 0
            self.data_count = 0
            self.segment_late = False
            self.rejoin_count = count
        elif rejected:
            # A rejected held SOF counts as missed: its segment runs on from the field before it.
            # The estimate ends inside the header, where no data symbol is counted.
            self.sum_i, self.sum_q = total_i, total_q
            self.data_count = self.rejoin_count
            self.segment_late = True
        else:
            self.sum_i, self.sum_q = total_i, total_q
            self.data_count = count
            if missed_sof and not held:
                self.segment_late = True
        if missed_sof:
            self.bridge_mode = field_mode(self.modulation, False)
        self.segment_pilots = pilots
        self.write_header_count = next_header_count(self.write_header_count, sof)

        word = (cl_i & 0x3FFF) | ((cl_q & 0x3FFF) << 14)
        word |= int(bool(cl_flags & FLAG_VALID)) << 28
        word |= int(sof) << 29
        # PILOT never comes with SOF, so the pair marks a missed or held SOF
        word |= int(pilot or missed_sof) << 30
        word |= int(bool(cl_flags & FLAG_FIELD_LAST)) << 31
        read_word = self.buffer[self.pointer] if self.primed else 0
        self.buffer[self.pointer] = word
        if self.pointer == BUFFER_WORDS - 1:
            self.primed = True
        self.pointer = next_pointer
        return start, read_word

    def _read(self, pointer):
        """Interpolator for the word in the multiplexer register; returns whether the head pops."""
        word = self.word
        word_i = wrap(word & 0x3FFF, 14)
        word_q = wrap((word >> 14) & 0x3FFF, 14)
        valid = (word >> 28) & 1
        sof = (word >> 29) & 1
        pilot = (word >> 30) & 1 and not sof
        # a held SOF's word whose estimate stands at the head is known
        missed_sof = (word >> 30) & 1 and sof and self.head is None
        field_last = (word >> 31) & 1
        in_header = sof or self.read_header_count != 0
        missed = missed_sof if sof else self.missed_header
        field = pilot or (in_header and not missed)
        head = self.head

        mode = MODE_OFF if field else self.frame_mode
        if missed_sof:
            mode = self.bridge_mode
            self.frame_mode = self.bridge_mode
        if field:
            if head is not None and (sof or not self.closed):
                self.phase_acc = head["phase"] << FRACTION_BITS
                self.gain_acc = head["gain"] << FRACTION_BITS
                self.frame_mode = head["mode"]
        else:
            increment = first_step(self.step_phase, self.field_header) if self.after_field else self.step_phase
            self.phase_acc = (self.phase_acc + increment) & ((1 << PHASE_ACC_BITS) - 1)
            self.gain_acc = (self.gain_acc + self.step_gain) & ((1 << GAIN_ACC_BITS) - 1)
        if field:
            self.field_header = in_header
        self.after_field = field

        if field_last:
            self.closed = True
        elif not field or sof:
            self.closed = False
        self.read_header_count = next_header_count(self.read_header_count, sof)
        if sof:
            self.missed_header = missed_sof
        self.reader = (word_i, word_q, valid | (sof << 1) | (pilot << 2), mode)
        return bool(field_last) and head is not None and head["tag"] == pointer

    def step(self, cl_i, cl_q, cl_flags, cfg_modulation, cfg_apply):
        # tracker error from the detector's second slot, and its first slot on the output register
        error = phase_error(*self.detect)
        cosine, sine = inner_terms(*self.detect)
        detect_mode = self.detect[3]
        self.detect = detect_first(self.output["pp_i"], self.output["pp_q"], self.output_mode)

        # output register from the last CORDIC stage
        x, y, phase, flags, mode = self.stages[-1]
        x, y = rotate(x, y, phase)
        self.output_mode = mode
        self.output = {
            "pp_i": round_output(x),
            "pp_q": round_output(y),
            "pp_valid": flags & 1,
            "pp_sof": (flags >> 1) & 1,
            "pp_pilot": (flags >> 2) & 1,
        }

        # CORDIC stages and scaling; rotate() stands for all four stages at once
        self.stages.pop()
        self.stages.appendleft(self.scaled)
        word_i, word_q, flags, mode = self.reader
        gain = self.gain_acc >> FRACTION_BITS
        phase = self.phase_acc >> FRACTION_BITS
        if mode != MODE_OFF:
            phase = (phase + (self.track >> TRACK_FRACTION)) & 0xFFFF
        self.scaled = (scale(word_i, gain), scale(word_q, gain), phase, flags, mode)
        self.check_cosines += cosine
        self.check_sines += sine
        if mode == MODE_OFF:
            self.track = 0
            self.check_count = 0
            self.check_cosines = 0
            self.check_sines = 0
        else:
            correction = 0
            if detect_mode == MODE_16APSK:
                if self.check_count == CHECK_SYMBOLS - 1:
                    correction = slip(self.check_cosines, self.check_sines)
                    self.check_cosines = 0
                    self.check_sines = 0
                self.check_count = (self.check_count + 1) % CHECK_SYMBOLS
            self.track = (self.track + error + correction) & ((1 << TRACK_BITS) - 1)

        # interpolator, then the estimator's result moves into a free head
        busy = self.busy or self.result is not None
        pilot = (self.word >> 30) & 1 and not (self.word >> 29) & 1
        popped = self._read(self.pointer)
        if popped:
            # the header of a frame without pilots ends the slope of the segment before it
            if self.head["mode"] != MODE_OFF:
                self.step_phase = 0
            self.head = None
            self.step_gain = 0
        self.step_strobe = 0
        rejected = False
        if self.busy and self.slot == self.done_slot:
            result = estimate(*self.pending, self.previous_phase, self.previous_gain, self.previous_header,
                              self.previous_step, self.previous_step_valid)
            self.busy = False
            if result["rejected"]:
                # a rejected held SOF leaves no estimate, step or previous field behind
                rejected = True
            else:
                self.result = result
                # The phase step is the mean residual frequency since the last field. It goes to
                # the carrier loop when both fields belong to one stretch of pilot frames with no
                # missed SOF between them and no more than COUNT_MAX - 1 data symbols apart.
                _, _, header, count, pilots, _, _, late, _ = self.pending
                self.step_strobe = int(bool(pilots) and not late and count < COUNT_MAX)
                self.step_value = wrap(result["phase_step"], PHASE_ACC_BITS)
                # a segment that ends at a header is shorter than the pilot spacing in most
                # formats; where it is as long, its step is no header step
                self.step_header = int(bool(header) and count < PILOT_SPACING_DATA)
                self.previous_phase = result["phase"]
                self.previous_gain = result["gain"]
                self.previous_header = header
                self.previous_step = self.step_value
                self.previous_step_valid = bool(self.step_strobe)
        if self.result is not None and self.head is None:
            self.head = self.result
            self.result = None
            # a late descriptor keeps the last phase step and holds the gain
            if not self.head["late"]:
                self.step_phase = self.head["phase_step"]
            self.step_gain = 0 if self.head["late"] else self.head["gain_step"]
        elif popped and pilot:
            # No estimate lies within the buffer's reach after this pilot field, so a missed SOF
            # or a loss of lock follows. The phase is extrapolated with the last step and the
            # tracker follows the data on top of it, in the mode of the frame's modulation.
            self.frame_mode = self.segment_mode

        # field sums and buffer
        start, read_word = self._write(cl_i, cl_q, cl_flags, busy, rejected)
        if start is not None:
            self.pending = start
            self.busy = True
            self.done_slot = self.slot + ESTIMATE_SLOTS
        self.word = read_word
        if cfg_apply:
            self.modulation = cfg_modulation
        self.slot += 1
        output = dict(self.output)
        output["pp_step"] = self.step_value
        output["pp_step_strobe"] = self.step_strobe
        output["pp_step_header"] = self.step_header
        return output
