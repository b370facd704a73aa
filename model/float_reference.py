"""Floating-point versions of the synchronizer's algorithms, free of the fixed-point model's choices."""

import numpy as np

import plframe

SOF_REFERENCE = plframe.sof_symbols()
PILOT_REFERENCE = plframe.PILOT_SYMBOL


def lagrange_taps(mu):
    """Cubic Lagrange interpolator on samples at offsets -1, 0, 1, 2 for a point mu after offset 0."""
    return np.array([
        -mu * (mu - 1.0) * (mu - 2.0) / 6.0,
        (mu + 1.0) * (mu - 1.0) * (mu - 2.0) / 2.0,
        -(mu + 1.0) * mu * (mu - 2.0) / 2.0,
        (mu + 1.0) * mu * (mu - 1.0) / 6.0,
    ])


def interpolate(samples, position):
    base = int(np.floor(position))
    return np.dot(lagrange_taps(position - base), samples[base - 1:base + 3])


class TimingLoop:
    """Interpolator, Gardner detector and PI loop at two samples a symbol.

    position is the sample index (with fraction) of the next on-time interpolant; the
    mid-point interpolant lies one sample earlier.
    """

    def __init__(self, proportional=0.04, integral=2e-4):
        self.proportional = proportional
        self.integral = integral

    def run(self, samples):
        samples = np.asarray(samples, dtype=np.complex128)
        position = 2.0
        rate = 0.0
        previous = 0.0
        symbols = []
        positions = []
        while position < len(samples) - 3:
            ontime = interpolate(samples, position)
            midpoint = interpolate(samples, position - 1.0)
            error = (np.conj(midpoint) * (previous - ontime)).real
            symbols.append(ontime)
            positions.append(position)
            previous = ontime

            # a late sample gives a negative error, so the next step is shortened
            rate += self.integral * error
            position += 2.0 + self.proportional * error + rate
        return np.array(symbols), np.array(positions)


def sample_time(positions, times):
    """Channel time (symbols) of fractional sample positions."""
    return np.interp(positions, np.arange(len(times)), times)


def sof_metric(symbols):
    """Differential SOF correlation magnitude for a window ending at each symbol, 1.0 for a clean SOF."""
    products = symbols[1:] * np.conj(symbols[:-1])
    pattern = np.conj(SOF_REFERENCE[1:] * np.conj(SOF_REFERENCE[:-1]))
    power = np.abs(products)
    correlation = np.convolve(products, pattern[::-1], mode="valid")
    energy = np.convolve(power, np.ones(len(pattern)), mode="valid")
    # metric[n] covers symbols n to n + 25, so n is the candidate SOF start
    return np.abs(correlation) / np.maximum(energy, 1e-12)


def find_frames(symbols, frame_length, threshold=0.7):
    """Start index of every frame from the first SOF that the next frame's SOF confirms."""
    metric = sof_metric(symbols)
    for first in np.flatnonzero(metric >= threshold):
        following = first + frame_length
        if following >= len(metric) or metric[following] >= threshold:
            return list(range(first, len(symbols) - plframe.SOF_SYMBOLS, frame_length))
    return []


class FrameLayout:
    """Known fields, descrambling and reference symbols of one frame format."""

    def __init__(self, modulation, short, pilots, scrambling, modcod):
        self.fields = plframe.frame_fields(modulation, short, pilots)
        self.length = len(self.fields)
        self.pilots = pilots
        header = plframe.header_symbols(modcod, short, pilots)
        body_rotation = plframe.scrambling_sequence(scrambling, self.length - plframe.HEADER_SYMBOLS)
        self.rotation = np.concatenate([np.ones(plframe.HEADER_SYMBOLS), (1j) ** body_rotation])
        self.known = np.zeros(self.length, dtype=bool)
        self.known[:plframe.SOF_SYMBOLS] = True
        self.known[self.fields == plframe.FIELD_PILOT] = True
        self.reference = np.zeros(self.length, dtype=np.complex128)
        self.reference[:plframe.HEADER_SYMBOLS] = header
        self.reference[self.fields == plframe.FIELD_PILOT] = PILOT_REFERENCE

        # known fields as (first, last + 1)
        edges = np.diff(np.concatenate([[0], self.known.astype(np.int8), [0]]))
        self.known_fields = list(zip(np.flatnonzero(edges == 1), np.flatnonzero(edges == -1)))

    def descramble(self, frame):
        return frame * np.conj(self.rotation)


class CarrierLoop:
    """Delay-and-multiply frequency loop on the known fields with a Luise and Reggiannini correction.

    Both run in cycles a symbol. The D&M detector gives the argument of the lag-1
    autocorrelation of each known field after the modulation is wiped off. The L&R
    estimator sums the autocorrelations of lags 1 to lags over fields pilot fields and
    corrects the loop's integrator by arg(sum) / (pi * (lags + 1)).
    """

    # The gains are those of the reset CARRIER_GAIN shifts (3 and 8) on a pilot field, about
    # 0.86 * 2^-shift of the measured error, so the float loop shows what those gains allow.
    def __init__(self, proportional=0.86 / 8, integral=0.86 / 256, lags=16, fields=16):
        self.proportional = proportional
        self.integral = integral
        self.lags = lags
        self.fields = fields

    def run(self, symbols, layout, frame_starts):
        """Derotated copy of the symbols from the first frame start on, and the frequency after each field."""
        output = np.array(symbols, dtype=np.complex128)
        integrator = 0.0
        frequency = 0.0
        phase = 0.0
        history = []
        sums = np.zeros(self.lags, dtype=np.complex128)
        summed = 0
        start = frame_starts[0]
        events = {}
        for frame_start in frame_starts:
            for first, end in layout.known_fields:
                if frame_start + end <= len(symbols):
                    events[frame_start + end - 1] = (frame_start + first, layout.reference[first:end],
                                                     layout.fields[first] == plframe.FIELD_PILOT)
        frame_index = 0
        for index in range(start, len(symbols)):
            while frame_index + 1 < len(frame_starts) and index >= frame_starts[frame_index + 1]:
                frame_index += 1
            offset = index - frame_starts[frame_index]
            value = symbols[index]
            if offset >= plframe.HEADER_SYMBOLS and offset < layout.length:
                value = value * np.conj(layout.rotation[offset])
            output[index] = value * np.exp(-2j * np.pi * phase)
            phase += frequency

            if index in events:
                first, reference, pilot = events[index]
                wiped = output[first:index + 1] * np.conj(reference)
                detector = np.angle(np.sum(wiped[1:] * np.conj(wiped[:-1]))) / (2.0 * np.pi)
                integrator += self.integral * detector
                if pilot:
                    for lag in range(1, self.lags + 1):
                        sums[lag - 1] += np.sum(wiped[lag:] * np.conj(wiped[:-lag]))
                    summed += 1
                    if summed == self.fields:
                        integrator += np.angle(np.sum(sums)) / (np.pi * (self.lags + 1))
                        sums[:] = 0
                        summed = 0
                frequency = integrator + self.proportional * detector
                history.append((index, frequency))
        return output, history


def pilot_phase(symbols, layout, frame_starts):
    """Known-field phase and amplitude, interpolated linearly between field centres.

    Returns the corrected frames, one array of layout.length symbols at unit radius for
    every frame whose closing field is in the stream. With pilots off a frame uses its own
    header alone.
    """
    estimates = []
    for frame_start in frame_starts:
        for first, end in layout.known_fields:
            if frame_start + end <= len(symbols):
                segment = symbols[frame_start + first:frame_start + end] * np.conj(layout.reference[first:end])
                total = np.sum(segment)
                estimates.append((frame_start + 0.5 * (first + end - 1), np.angle(total), np.abs(total) / (end - first)))
    centres = np.array([estimate[0] for estimate in estimates])
    phases = np.unwrap(np.array([estimate[1] for estimate in estimates]))
    amplitudes = np.array([estimate[2] for estimate in estimates])

    frames = []
    for frame_start in frame_starts:
        last = frame_start + layout.length + plframe.SOF_SYMBOLS
        if last > len(symbols):
            break
        index = np.arange(frame_start, frame_start + layout.length)
        if layout.pilots:
            phase = np.interp(index, centres, phases)
            amplitude = np.interp(index, centres, amplitudes)
        else:
            own = np.argmin(np.abs(centres - (frame_start + 0.5 * (plframe.SOF_SYMBOLS - 1))))
            phase = np.full(len(index), phases[own])
            amplitude = np.full(len(index), amplitudes[own])
        frames.append(symbols[index] * np.exp(-1j * phase) / amplitude)
    return frames


class Chain:
    """The whole floating-point chain on 8-bit samples at a radius of 64."""

    def __init__(self, modulation, short, pilots, scrambling, modcod, lags=16, fields=16):
        self.layout = FrameLayout(modulation, short, pilots, scrambling, modcod)
        self.timing = TimingLoop()
        self.carrier = CarrierLoop(lags=lags, fields=fields)

    def run(self, samples):
        complex_samples = (np.asarray(samples[:, 0], dtype=np.float64)
                           + 1j * np.asarray(samples[:, 1], dtype=np.float64)) / 64.0
        symbols, positions = self.timing.run(complex_samples)
        self.symbols = symbols
        self.positions = positions
        self.frame_starts = find_frames(symbols, self.layout.length)
        if not self.frame_starts:
            self.frames = []
            self.frequency = []
            return []
        derotated, self.frequency = self.carrier.run(symbols, self.layout, self.frame_starts)
        self.frames = pilot_phase(derotated, self.layout, self.frame_starts)
        return self.frames
