"""Transmit pulse shaping, channel impairments and the front end's quantized matched-filter output."""

import numpy as np

UNIT_LEVEL = 64
SAMPLE_MIN = -128
SAMPLE_MAX = 127

# pulse span on each side of a sample, in symbols
PULSE_HALF_SPAN = 16


def raised_cosine(t, rolloff):
    """Raised-cosine pulse at times t in symbols: the transmit and matched RRC filters in cascade."""
    t = np.asarray(t, dtype=np.float64)
    main = np.sinc(t)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    singular = np.abs(denominator) < 1e-10
    safe = np.where(singular, 1.0, denominator)
    pulse = main * np.cos(np.pi * rolloff * t) / safe
    limit = (np.pi / 4.0) * np.sinc(1.0 / (2.0 * rolloff))
    return np.where(singular, limit, pulse)


def root_raised_cosine(t, rolloff):
    """Root-raised-cosine pulse at times t in symbols, peak 1 + rolloff * (4 / pi - 1)."""
    t = np.asarray(t, dtype=np.float64)
    pulse = np.empty_like(t)
    at_zero = np.abs(t) < 1e-10
    at_edge = np.abs(np.abs(4.0 * rolloff * t) - 1.0) < 1e-10
    other = ~(at_zero | at_edge)
    x = t[other]
    numerator = np.sin(np.pi * x * (1.0 - rolloff)) + 4.0 * rolloff * x * np.cos(np.pi * x * (1.0 + rolloff))
    denominator = np.pi * x * (1.0 - (4.0 * rolloff * x) ** 2)
    pulse[other] = numerator / denominator
    pulse[at_zero] = 1.0 + rolloff * (4.0 / np.pi - 1.0)
    edge = rolloff / np.sqrt(2.0) * ((1.0 + 2.0 / np.pi) * np.sin(np.pi / (4.0 * rolloff))
                                      + (1.0 - 2.0 / np.pi) * np.cos(np.pi / (4.0 * rolloff)))
    pulse[at_edge] = edge
    return pulse


def sample_times(count, timing_offset=0.0, clock_offset_ppm=0.0):
    """Sample instants in symbols: two a symbol, shifted by timing_offset and stretched by the clock offset."""
    index = np.arange(count, dtype=np.float64)
    return timing_offset + 0.5 * index * (1.0 + 1e-6 * clock_offset_ppm)


def shaped_samples(symbols, times, rolloff):
    """Noise-free matched-filter output at the given instants (symbol k peaks at time k)."""
    symbols = np.asarray(symbols, dtype=np.complex128)
    output = np.zeros(len(times), dtype=np.complex128)
    nearest = np.floor(times).astype(np.int64)
    for offset in range(-PULSE_HALF_SPAN, PULSE_HALF_SPAN + 1):
        index = nearest + offset
        inside = (index >= 0) & (index < len(symbols))
        weights = raised_cosine(times[inside] - index[inside], rolloff)
        output[inside] += weights * symbols[index[inside]]
    return output


def filtered_noise(count, variance, rolloff, generator):
    """Complex Gaussian noise at two samples a symbol with the matched filter's spectrum.

    The RRC response is band-limited to (1 + rolloff) / 2 of the symbol rate, below the
    Nyquist rate of the two-sample grid, so filtering white noise on that grid is exact.
    """
    taps = root_raised_cosine(np.arange(-2 * PULSE_HALF_SPAN, 2 * PULSE_HALF_SPAN + 1) / 2.0, rolloff)
    taps /= np.sqrt(np.sum(taps ** 2))
    white = generator.standard_normal(count + len(taps) - 1) + 1j * generator.standard_normal(count + len(taps) - 1)
    white *= np.sqrt(variance / 2.0)
    return np.convolve(white, taps, mode="valid")


def wiener_phase(times, step_deviation, generator):
    """Wiener phase noise: increments with variance step_deviation**2 per symbol."""
    if step_deviation == 0.0:
        return np.zeros(len(times))
    spacing = np.diff(times, prepend=times[0])
    steps = generator.standard_normal(len(times)) * step_deviation * np.sqrt(spacing)
    return np.cumsum(steps)


class Channel:
    """Front-end stream for a symbol sequence of unit average energy.

    frequency_offset is in cycles per symbol, phase in radians, timing_offset in symbols.
    The carrier offset and the phase noise act at the matched filter's output, which is
    the usual approximation for offsets well below the roll-off band.
    """

    def __init__(self, rolloff=0.2, es_n0_db=20.0, frequency_offset=0.0, phase=0.0,
                 phase_noise=0.0, timing_offset=0.0, clock_offset_ppm=0.0, level=UNIT_LEVEL,
                 seed=1):
        self.rolloff = rolloff
        self.es_n0_db = es_n0_db
        self.frequency_offset = frequency_offset
        self.phase = phase
        self.phase_noise = phase_noise
        self.timing_offset = timing_offset
        self.clock_offset_ppm = clock_offset_ppm
        self.level = level
        self.seed = seed

    def sample_count(self, symbol_count):
        """Samples that cover symbol_count symbols."""
        return int(np.floor((symbol_count - self.timing_offset) * 2.0 / (1.0 + 1e-6 * self.clock_offset_ppm)))

    def run(self, symbols, sample_count=None):
        """Return (samples, truth): int8 I and Q arrays in an (n, 2) array, and the channel truth."""
        generator = np.random.default_rng(self.seed)
        if sample_count is None:
            sample_count = self.sample_count(len(symbols))
        times = sample_times(sample_count, self.timing_offset, self.clock_offset_ppm)
        clean = shaped_samples(symbols, times, self.rolloff)
        phase_noise = wiener_phase(times, self.phase_noise, generator)
        carrier = 2.0 * np.pi * self.frequency_offset * times + self.phase + phase_noise
        received = clean * np.exp(1j * carrier)
        variance = 10.0 ** (-self.es_n0_db / 10.0)
        if np.isfinite(self.es_n0_db):
            received += filtered_noise(sample_count, variance, self.rolloff, generator)
        scaled = received * self.level
        in_phase = np.clip(np.round(scaled.real), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
        quadrature = np.clip(np.round(scaled.imag), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
        truth = {
            "times": times,
            "carrier_phase": carrier,
            "clipped": int(np.sum((np.abs(scaled.real) > 127.5) | (np.abs(scaled.imag) > 127.5))),
        }
        return np.stack([in_phase, quadrature], axis=1), truth

    def symbol_phase(self, symbol_index, truth=None):
        """True carrier phase at the peak of symbol k (interpolated from the sample grid)."""
        if truth is None:
            return 2.0 * np.pi * self.frequency_offset * np.asarray(symbol_index) + self.phase
        return np.interp(symbol_index, truth["times"], truth["carrier_phase"])
