"""Bit-exact slot model of the symbol-timing loop."""

try:
    from .timing_coefficients import coefficient_table
except ImportError:
    from timing_coefficients import coefficient_table

COEFFICIENTS = coefficient_table()

NCO_FRACTION_BITS = 16
INTEGRATOR_FRACTION_BITS = 8
INTEGRATOR_WIDTH = 24
LOOP_WORD_WIDTH = 17
# At the reset shifts (4 and 10) the proportional path takes a quarter of the detector output and
# the integral path half of it in units of 2^-8 of the loop word. The former gains, four and eight
# times higher, let the timing slip by whole symbols at low Es/N0.
PROPORTIONAL_SCALE = 2
INTEGRAL_SCALE = 9


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def interpolate(taps, samples):
    total = sum(tap * sample for tap, sample in zip(taps, samples))
    return (total + 32) >> 6


class TimingLoop:
    """Polyphase interpolator, Gardner detector, PI loop filter and timing NCO.

    Every attribute is a register of the RTL at the start of a slot, and step()
    runs the three cycles of one slot in order. Samples arrive as (i, q) pairs.
    """

    def __init__(self):
        self.phase_word = 0
        self.taps = [0, 0, 0, 0]
        self.consume = 2
        self.history = [(0, 0), (0, 0)]
        self.midpoint = (0, 0)
        self.ontime = (0, 0)
        self.previous = (0, 0)
        self.difference = (0, 0)
        self.error = 0
        self.integrator = 0
        self.loop_word = 0

    def step(self, head_i0, head_q0, head_i1, head_q1, head_i2, head_q2, cfg_kp_shift, cfg_ki_shift):
        heads = [(head_i0, head_q0), (head_i1, head_q1), (head_i2, head_q2)]
        window = [self.history[1], self.history[0]] + heads

        # phase 0: coefficient fetch, NCO, detector difference
        self.taps = COEFFICIENTS[self.phase_word >> (NCO_FRACTION_BITS - 5)]
        accumulator = (2 << NCO_FRACTION_BITS) + self.phase_word - self.loop_word
        self.consume = accumulator >> NCO_FRACTION_BITS
        self.phase_word = accumulator & ((1 << NCO_FRACTION_BITS) - 1)
        scaled = (self.ontime[0] >> 3, self.ontime[1] >> 3)
        self.difference = (scaled[0] - self.previous[0], scaled[1] - self.previous[1])
        self.previous = scaled

        # phase 1: mid-point interpolant, detector product
        last_midpoint = self.midpoint
        self.midpoint = tuple(interpolate(self.taps, [sample[rail] for sample in window[0:4]]) for rail in (0, 1))
        self.error = (last_midpoint[0] >> 2) * self.difference[0] + (last_midpoint[1] >> 2) * self.difference[1]

        # phase 2: on-time interpolant, loop filter, sample history
        self.ontime = tuple(interpolate(self.taps, [sample[rail] for sample in window[1:5]]) for rail in (0, 1))
        proportional = (self.error << PROPORTIONAL_SCALE) >> cfg_kp_shift
        integral = (self.error << INTEGRAL_SCALE) >> cfg_ki_shift
        self.loop_word = saturate(proportional + (self.integrator >> INTEGRATOR_FRACTION_BITS), LOOP_WORD_WIDTH)
        self.integrator = saturate(self.integrator + integral, INTEGRATOR_WIDTH)
        self.history = [window[1 + self.consume], window[self.consume]]

        return {"consume": self.consume, "tl_i": self.ontime[0], "tl_q": self.ontime[1]}
