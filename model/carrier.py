"""Bit-exact slot models of the carrier loop and the fine frequency estimator."""

FLAG_VALID = 0
FLAG_SOF = 1
FLAG_KNOWN = 2
FLAG_PILOT = 3
FLAG_FIELD_LAST = 4
FLAG_HEADER = 5
FLAG_PILOTS_ON = 6
FLAG_LOCKED = 7
FLAG_REF_LSB = 8

PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1

# prescale 19896 / 1024 = 8 * 4 / K, with K the gain of 12 iterations
PRESCALE = 19896

# atan(2^-i) in 2^-18 cycles
ROTATOR_ATAN = [32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20]

# atan(2^-i) in 2^-32 cycles
VECTOR_ATAN = [536870912, 316933406, 167458907, 85004756, 42667331, 21354465,
               10679838, 5340245, 2670163, 1335087, 667544, 333772, 166886,
               83443, 41722, 20861]
VECTOR_QUARTER = 1 << 30

# The integrator counts 2^-32 cycle per symbol and a fine correction 2^-24, so a shift of 4 adds
# a sixteenth of each correction. The estimate's noise then reaches the frequency word at about
# sqrt(1/31) of its rms, well inside the pilot phase estimator's unwrap range.
CORRECTION_SHIFT = 4

# The proportional term takes a further sixteenth of the error. At low Es/N0 its detector noise,
# held for a whole span between known fields, would otherwise turn the phase by more than the
# pilot phase estimator can unwrap.
PROPORTIONAL_SHIFT = 4

# The pilot frequency term takes a quarter of each phase step that the pilot phase estimator
# measures between neighbouring fields (2^-26 cycle a slot, so a shift of 4 in 2^-32 units). The
# steps are right only inside the estimator's unwrap range (3.3e-4 cycle a symbol), so the term
# holds at most 2^20 (2.4e-4). The fine corrections then break an alias that it holds once they
# have moved the integrator by the bound or less, and a relock after it clears starts inside the
# unwrap range. It moves into the integrator whenever a fine estimate below TRANSFER_LIMIT
# (1.7e-4) shows that no alias is held, so that the integrator keeps the offset. It ignores the
# steps of a frame started on a missed SOF whose header is not known, and clears while the frame
# synchronizer is not locked or the frames have no pilots.
PILOT_STEP_SHIFT = 4
PILOT_FREQUENCY_LIMIT = 1 << 20
TRANSFER_LIMIT = 2800

# Phase steps between pilot fields unwrap right only while the residual frequency is below
# 1 / (2 x 1,476) cycle a symbol, which is 22,733 in the steps' units of 2^-26 cycle a slot. The
# segment from the last pilot field to the next known SOF is shorter in most formats and unwraps
# right further out. The term follows the steps only after such a header step has shown the
# residual inside the pilot spacing's range; a header step beyond it clears the term. When that
# header step and the last step between pilot fields differ by one alias period of the pilot
# spacing (45,466, within a quarter of it), the header step is the residual itself, and it moves
# into the integrator with the term, after which the term follows the steps again. Otherwise the
# header step may be an alias of its own, and the term stays stopped until a header step inside
# the range. Two spans fix the residual only up to their joint aliases, so once a fine estimate
# has come since lock the header step must also agree with the last one (four times it, in the
# steps' units) within the same quarter period.
ALIAS_LIMIT = 22733
ALIAS_PERIOD = 45466
ALIAS_TOLERANCE = 11366
STEP_CORRECTION_SHIFT = 6

ALIAS_VOTES = 3
# A header step arms the term when it lies within an eighth of a period of the last step between
# pilot fields. In 16APSK short frames the header span's alias period is only 10,400 longer than
# the pilot spacing's, so a quarter would let aliases of both agree.
ARMING_TOLERANCE = 5683
# a fine estimate arms the term only while the last step lies an eighth of a period inside the
# range's edge, since beyond it the next step may already alias
INSIDE_LIMIT = 17050

PILOT_FIELD = 36
NORMALIZE_CYCLES = 36
POST_SLOTS = 18


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def bit(flags, index):
    return (flags >> index) & 1


def round_symbol8(value):
    """Rounds an s14 sample at radius 1024 to s8 at radius 64, held to +-127."""
    return max(-127, min(127, (value + 8) >> 4))


def rotate_quadrant(i, q, turns):
    """Multiplies i + jq by j^turns."""
    turns &= 3
    if turns == 1:
        return -q, i
    if turns == 2:
        return -i, -q
    if turns == 3:
        return q, -i
    return i, q


def derotate(fs_i, fs_q, phase):
    """Rotates an s12 symbol by minus the phase word, gives s14 at four times the radius."""
    x = (fs_i * PRESCALE + 512) >> 10
    y = (fs_q * PRESCALE + 512) >> 10

    angle = (-(phase >> 8)) & 0xFFFF
    quadrant = ((angle + 0x2000) >> 14) & 3
    z = (((angle + 0x2000) & 0x3FFF) - 0x2000) * 4
    x, y = rotate_quadrant(x, y, quadrant)

    for i, step in enumerate(ROTATOR_ATAN):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step

    return saturate((x + 4) >> 3, 14), saturate((y + 4) >> 3, 14)


class CarrierLoop:
    def __init__(self, **params):
        self.phase = 0
        self.frequency = 0
        self.integral = 0
        self.proportional = 0
        self.update = 0
        self.detector = 0
        self.current = (0, 0)
        self.open = 0
        self.correction = 0
        self.correction_pending = 0
        self.pipeline = [(0, 0, 0), (0, 0, 0)]
        self.cl = (0, 0, 0)
        self.pilot_frequency = 0
        self.bridged = 0
        self.armed = 0
        self.last_step = 0
        self.step_correction = 0
        self.step_pending = 0
        self.estimated = 0
        self.lock_step = 0
        self.lock_step_valid = 0
        self.votes = 0
        self.vote_sign = 0
        self.vote_error = 0
        self.stepped = 0

    def step(self, fs_i, fs_q, fs_flags, cfg_kp_shift, cfg_ki_shift,
             fe_correction, fe_strobe, pp_step=0, pp_step_strobe=0, pp_step_header=0):
        cl_i, cl_q, cl_flags = self.cl

        # loop filter, one slot after the field
        if self.update:
            error = self.detector << 12
            self.proportional = error >> (cfg_kp_shift + PROPORTIONAL_SHIFT)
            # while the pilot frequency term follows the steps, it holds the frequency, and the
            # detector's noise no longer walks the integrator
            added = 0 if self.armed else (error >> cfg_ki_shift)
            if self.correction_pending:
                added += self.correction << CORRECTION_SHIFT
            self.integral = saturate(self.integral + added, 32)
            self.correction_pending = 0

        # pilot frequency term
        locked = bit(cl_flags, FLAG_LOCKED) and bit(cl_flags, FLAG_PILOTS_ON)
        armed = self.armed
        pilot_frequency = self.pilot_frequency
        if bit(cl_flags, FLAG_SOF):
            self.bridged = int(not bit(cl_flags, FLAG_KNOWN))
            if not locked:
                self.lock_step_valid = 0
        # the step into the header of the frame that locks comes before the frame counts as
        # locked; it is kept, and taken once the frame's check has passed
        step_strobe, step, step_header = pp_step_strobe, pp_step, pp_step_header
        if locked and not pp_step_strobe and self.lock_step_valid:
            step_strobe, step, step_header = 1, self.lock_step, 1
        if not locked:
            self.pilot_frequency = 0
            self.bridged = 0
            self.armed = 0
            self.estimated = 0
            self.votes = 0
            self.stepped = 0
            if pp_step_strobe and pp_step_header and abs(pp_step) < ALIAS_LIMIT:
                self.lock_step = pp_step
                self.lock_step_valid = 1
        elif step_strobe and step_header and abs(step) >= ALIAS_LIMIT and not self.bridged:
            difference = abs(step - self.last_step)
            consistent = ALIAS_PERIOD - ALIAS_TOLERANCE <= difference <= ALIAS_PERIOD + ALIAS_TOLERANCE
            if self.estimated:
                consistent = consistent and abs(4 * self.correction - step) <= ALIAS_TOLERANCE
            if consistent:
                self.step_correction = self.pilot_frequency + (step << STEP_CORRECTION_SHIFT)
                self.step_pending = 1
            self.pilot_frequency = 0
            self.armed = int(consistent)
        elif step_strobe and step_header and not self.bridged and self.stepped and \
                abs(abs(step - self.last_step) - ALIAS_PERIOD) <= ARMING_TOLERANCE:
            # a header step inside the range one alias period from the last step between pilot
            # fields since lock: that step aliased at the range's edge, and the header step is the
            # residual (before a step since lock, both can be aliases far out)
            self.step_correction = self.pilot_frequency + (step << STEP_CORRECTION_SHIFT)
            self.step_pending = 1
            self.pilot_frequency = 0
            self.armed = 1
        elif step_strobe and not self.bridged and (
                self.armed or (step_header and abs(step - self.last_step) <= ARMING_TOLERANCE)):
            self.armed = 1
            self.pilot_frequency = max(-PILOT_FREQUENCY_LIMIT, min(PILOT_FREQUENCY_LIMIT,
                                       self.pilot_frequency + (step << PILOT_STEP_SHIFT)))
        if locked:
            self.lock_step_valid = 0

        # A fine estimate fixes the alias of the last step between pilot fields, once a step has
        # come since lock. When they agree
        # and the step lies well inside the unwrap range, the term follows the steps from there.
        # When they differ by one alias period, in the same direction and within a quarter period
        # of each other at ALIAS_VOTES estimates in a row, the step plus that period is the
        # residual, and it moves into the integrator with the term, as a header step beyond the
        # range does.
        if fe_strobe and locked and self.stepped:
            error = 4 * fe_correction - self.last_step
            if abs(error) <= ALIAS_TOLERANCE and abs(self.last_step) < INSIDE_LIMIT:
                self.armed = 1
            if armed:
                vote = 0
            elif ALIAS_PERIOD - ALIAS_TOLERANCE <= error <= ALIAS_PERIOD + ALIAS_TOLERANCE:
                vote = 1
            elif -ALIAS_PERIOD - ALIAS_TOLERANCE <= error <= -ALIAS_PERIOD + ALIAS_TOLERANCE:
                vote = -1
            else:
                vote = 0
            if vote and vote == self.vote_sign and abs(error - self.vote_error) <= ALIAS_TOLERANCE:
                self.votes += 1
            else:
                self.votes = int(vote != 0)
            self.vote_sign = vote
            self.vote_error = error
            if self.votes == ALIAS_VOTES:
                residual = self.last_step + vote * ALIAS_PERIOD
                self.step_correction = pilot_frequency + (residual << STEP_CORRECTION_SHIFT)
                self.step_pending = 1
                self.pilot_frequency = 0
                self.armed = 1
                self.votes = 0

        if pp_step_strobe and not pp_step_header:
            self.last_step = pp_step
            if locked:
                self.stepped = 1

        # delay and multiply detector on the output
        known = bit(cl_flags, FLAG_KNOWN)
        last = bit(cl_flags, FLAG_FIELD_LAST)
        locked = bit(cl_flags, FLAG_LOCKED)
        reference = (cl_flags >> FLAG_REF_LSB) & 3
        previous = self.current
        self.current = rotate_quadrant(round_symbol8(cl_i), round_symbol8(cl_q), -reference)
        pair = known and self.open
        start = known and not self.open
        if start:
            self.detector = 0
        if pair:
            product = self.current[1] * previous[0] - self.current[0] * previous[1]
            self.detector = wrap(self.detector + product, 22)
        self.update = int(bool(pair and last and locked))
        self.open = int(bool(known and not last))

        if fe_strobe:
            self.correction = fe_correction
            self.correction_pending = 1
            self.estimated = 1

        # phase accumulator and frequency word
        rotated = derotate(fs_i, fs_q, self.phase)
        self.phase = (self.phase + self.frequency) & PHASE_MASK
        self.frequency = saturate((self.integral + self.proportional + self.pilot_frequency) >> 8, 24)

        # a small fine estimate moves the pilot term into the integrator, and so does a header
        # step that is the residual itself, after the word is formed
        transfer = fe_strobe and abs(fe_correction) < TRANSFER_LIMIT
        if transfer or self.step_pending:
            self.integral = saturate(self.integral + (self.pilot_frequency if transfer else 0)
                                     + (self.step_correction if self.step_pending else 0), 32)
            self.step_pending = 0
        if transfer:
            self.pilot_frequency = 0

        self.cl = self.pipeline[0]
        self.pipeline = [self.pipeline[1], (rotated[0], rotated[1], fs_flags)]

        return {'cl_i': self.cl[0], 'cl_q': self.cl[1], 'cl_flags': self.cl[2],
                'frequency_word': self.frequency}


def lag_weights(lags):
    """Sums of the pair counts (36 - m) and of m (36 - m) over the lags."""
    weight = sum(PILOT_FIELD - m for m in range(1, lags + 1))
    moment = sum(m * (PILOT_FIELD - m) for m in range(1, lags + 1))
    return weight, moment


def vector_constants(lags):
    """Vectoring steps in 2^-28 frequency-word units, so z ends as 16 times the correction."""
    weight, moment = lag_weights(lags)

    def scale(turns):
        return (turns * weight + 8 * moment) // (16 * moment)

    return [scale(t) for t in VECTOR_ATAN], scale(VECTOR_QUARTER)


def vector_angle(re, im, steps, quarter):
    """Normalizes, rotates and vectors (re, im), returns the s16 correction."""
    low = -(1 << 34)
    high = 1 << 34
    for _ in range(NORMALIZE_CYCLES):
        if low <= re < high and low <= im < high:
            re <<= 1
            im <<= 1

    x = re >> 18
    y = im >> 18
    z = 0
    if x < 0:
        if y >= 0:
            x, y, z = y, -x, quarter
        else:
            x, y, z = -y, x, -quarter

    for i, step in enumerate(steps):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step

    return saturate((z + 8) >> 4, 16)


class FrequencyEstimator:
    def __init__(self, lags=16, **params):
        self.lags = lags
        self.steps, self.quarter = vector_constants(lags)
        self.state = 'collect'
        self.remaining = 0
        self.fields = 0
        self.in_field = 0
        self.history = []
        self.sums = [[0, 0, 0] for _ in range(lags)]
        self.result = 0
        self.fe_correction = 0
        self.fe_strobe = 0

    def _accumulate(self, a, b, first):
        if first:
            self.history = []
        for m, (c, difference, negated) in enumerate(self.history[:self.lags]):
            sums = self.sums[m]
            sums[0] += c * (a + b)
            sums[1] += a * negated
            sums[2] += b * difference
        self.history.insert(0, (a, a - b, -(a + b)))
        del self.history[self.lags:]

    def _close_window(self):
        first = sum(s[0] for s in self.sums)
        second = sum(s[1] for s in self.sums)
        third = sum(s[2] for s in self.sums)
        self.result = vector_angle(first - third, first + second, self.steps, self.quarter)
        self.sums = [[0, 0, 0] for _ in range(self.lags)]

    def _clear_window(self):
        self.sums = [[0, 0, 0] for _ in range(self.lags)]
        self.fields = 0
        self.in_field = 0

    def step(self, cl_i, cl_q, cl_flags, cfg_fields):
        known = bit(cl_flags, FLAG_KNOWN)
        last = bit(cl_flags, FLAG_FIELD_LAST)
        locked = bit(cl_flags, FLAG_LOCKED)
        pilot = bit(cl_flags, FLAG_PILOT) and known and locked
        self.fe_strobe = 0

        if self.state == 'collect':
            if (self.fields or self.in_field) and (not locked or (self.in_field and not pilot)):
                self._clear_window()
                self.state = 'flush'
                self.remaining = self.lags
            elif pilot:
                self._accumulate(round_symbol8(cl_i), round_symbol8(cl_q), not self.in_field)
                self.in_field = int(not last)
                if last:
                    if self.fields + 1 >= max(cfg_fields, 1):
                        self._close_window()
                        self.fields = 0
                        self.state = 'busy'
                        self.remaining = self.lags + 1 + POST_SLOTS
                    else:
                        self.fields += 1

        elif self.state == 'busy':
            self.remaining -= 1
            if self.remaining == 0:
                self.fe_correction = self.result
                self.fe_strobe = 1
                self.state = 'wait'

        elif self.state == 'wait':
            if known and last and locked:
                self.state = 'collect'

        elif self.state == 'flush':
            self.remaining -= 1
            if self.remaining == 0:
                self.state = 'collect'

        return {'fe_correction': self.fe_correction, 'fe_strobe': self.fe_strobe}
