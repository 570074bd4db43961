import math
from dataclasses import dataclass, field

import numpy as np

from . import code, despreader

SAMPLE_RATE = 7.68e6


@dataclass
class CodeChannel:
    sf: int
    index: int
    amplitude: float


@dataclass
class Path:
    delay: float
    gain_a: complex
    gain_b: complex


# chip L is frame chip (scr_phase + L) mod 38400 and peaks at sample 2 L + 1 - cursor on the main path,
# where the receiver's cursor tap expects it. Delays and the timing offset are in samples, the clock
# offset is a fraction and the carrier offset is in Hz.
@dataclass
class Downlink:
    scr_code: int
    scr_phase: int
    codes: list
    pilot_amplitude: float
    paths: list = field(default_factory=lambda: [Path(0.0, 1.0, 1.0)])
    cursor: int = 24
    timing_offset: float = 0.0
    clock_offset: float = 0.0
    carrier_offset: float = 0.0
    carrier_phase: float = 0.0
    noise: float = 0.0
    scale: float = 1.0
    # rolloff None sends rectangular chips of two samples
    rolloff: float = 0.22
    span: int = 8
    seed: int = 1
    # muted stretch of labels, after which chips move by 2 * slip samples
    gap_labels: tuple = None
    gap_samples: tuple = None
    slip: int = 0
    # labels that the receiver skips, which are not sent, so that every later label comes one chip earlier
    skipped_labels: tuple = ()


# t in chips, unit energy
def root_raised_cosine(t, rolloff):
    t = np.asarray(t, dtype=float)
    b = rolloff
    out = np.empty_like(t)
    centre = np.abs(t) < 1e-9
    edge = np.abs(np.abs(t) - 1 / (4 * b)) < 1e-9
    rest = ~(centre | edge)
    u = t[rest]
    out[rest] = ((np.sin(math.pi * u * (1 - b)) + 4 * b * u * np.cos(math.pi * u * (1 + b)))
                 / (math.pi * u * (1 - (4 * b * u) ** 2)))
    out[centre] = 1 - b + 4 * b / math.pi
    out[edge] = (b / math.sqrt(2)) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * b))
                                       + (1 - 2 / math.pi) * math.cos(math.pi / (4 * b)))
    return out


class Transmitter:
    def __init__(self, downlink, first_label, last_label):
        self.downlink = downlink
        self.labels = np.arange(first_label, last_label + 1)
        rng = np.random.default_rng(downlink.seed)
        absolute = downlink.scr_phase + self.labels
        code_i, code_q = code.frame_code(downlink.scr_code)
        scrambling = code_i[absolute % code.FRAME_CHIPS] + 1j * code_q[absolute % code.FRAME_CHIPS]

        self.data = []
        chips = np.full(len(self.labels), downlink.pilot_amplitude * (1 + 1j), dtype=complex)
        for channel in downlink.codes:
            first_symbol = absolute[0] // channel.sf
            count = absolute[-1] // channel.sf - first_symbol + 1
            signs = rng.integers(0, 2, size=(count, 2))
            self.data.append((first_symbol, signs))
            symbols = (1 - 2 * signs[:, 0]) + 1j * (1 - 2 * signs[:, 1])
            spreading = despreader.ovsf(channel.sf, channel.index)[absolute % channel.sf]
            chips += channel.amplitude * symbols[absolute // channel.sf - first_symbol] * spreading
        if downlink.gap_labels is not None:
            muted = (self.labels >= downlink.gap_labels[0]) & (self.labels < downlink.gap_labels[1])
            chips[muted] = 0
        chips[np.isin(self.labels, downlink.skipped_labels)] = 0
        self.chips = chips * scrambling
        self.rng = rng

    def chip_times(self):
        downlink = self.downlink
        times = 2.0 * self.labels + 1 - downlink.cursor
        if downlink.gap_labels is not None:
            times = np.where(self.labels >= downlink.gap_labels[1], times + 2 * downlink.slip, times)
        skipped = np.searchsorted(np.sort(np.asarray(downlink.skipped_labels, dtype=np.int64)), self.labels)
        return times - 2 * skipped

    def path_signal(self, t, delay):
        downlink = self.downlink
        signal = np.zeros(len(t), dtype=complex)
        for centre, chip in zip(self.chip_times() + delay, self.chips):
            if downlink.rolloff is None:
                signal[(t >= centre - 1.5) & (t < centre + 0.5)] += chip
                continue
            low = max(int(math.floor(centre - 2 * downlink.span)) + 1, 0)
            high = min(int(math.ceil(centre + 2 * downlink.span)), len(t))
            if high <= low:
                continue
            offset = (t[low:high] - centre) / 2
            taper = 0.5 + 0.5 * np.cos(math.pi * offset / downlink.span)
            signal[low:high] += chip * root_raised_cosine(offset, downlink.rolloff) * taper
        return signal

    # receiver sample k is taken at transmitter time timing_offset + k (1 + clock_offset)
    def received(self, count):
        downlink = self.downlink
        k = np.arange(count)
        t = downlink.timing_offset + k * (1 + downlink.clock_offset)
        antennas = np.zeros((2, count), dtype=complex)
        for path in downlink.paths:
            signal = self.path_signal(t, path.delay)
            antennas[0] += path.gain_a * signal
            antennas[1] += path.gain_b * signal
        turn = 2 * math.pi * downlink.carrier_offset * k / SAMPLE_RATE + downlink.carrier_phase
        antennas *= np.exp(1j * turn) * downlink.scale
        noise = self.rng.normal(0.0, downlink.noise, size=(2, count, 2))
        antennas += noise[..., 0] + 1j * noise[..., 1]
        if downlink.gap_samples is not None:
            antennas[:, downlink.gap_samples[0]:downlink.gap_samples[1]] = 0
        return antennas

    def quantize(self, antennas):
        values = np.stack([antennas[0].real, antennas[0].imag, antennas[1].real, antennas[1].imag], axis=1)
        rounded = np.floor(values + 0.5)
        clipped = np.clip(rounded, -128, 127)
        return clipped.astype(np.int64), int(np.sum(rounded != clipped))

    # sign bits (I, Q), 1 for negative
    def data_signs(self, channel, first_label, count):
        first_symbol, signs = self.data[channel]
        start = (self.downlink.scr_phase + first_label) // self.downlink.codes[channel].sf - first_symbol
        return signs[start:start + count]


# pilot response at every tap, as the correlation pass sees it
def channel_response(downlink, antenna, taps, extent=8):
    cursor = downlink.cursor
    response = np.zeros(taps, dtype=complex)
    for path in downlink.paths:
        gain = path.gain_a if antenna == 0 else path.gain_b
        offset = (cursor - np.arange(taps) - path.delay) / 2
        near = np.abs(offset) <= extent / 2
        taper = 0.5 + 0.5 * np.cos(math.pi * offset / downlink.span)
        response += np.where(near, gain * root_raised_cosine(offset, downlink.rolloff) * taper, 0)
    return response


# matched to the channel on both antennas, for a despread pilot chip of about pilot_level
def matched_coefficients(downlink, taps, pilot_level):
    responses = [channel_response(downlink, antenna, taps) for antenna in range(2)]
    energy = sum(float(np.sum(np.abs(r) ** 2)) for r in responses)
    derotator_gain = 511 / 256
    k = pilot_level * 16 * 64 / (downlink.pilot_amplitude * downlink.scale * derotator_gain * energy)
    coefficients = []
    for response in responses:
        w = np.conj(response) * k
        parts = np.floor(np.stack([w.real, w.imag], axis=1) + 0.5).astype(np.int64)
        if np.max(np.abs(parts)) > 32767:
            raise ValueError("matched coefficients beyond 16 bits; lower the pilot level")
        coefficients.append([(int(i), int(q)) for i, q in parts])
    return coefficients


# no code of the (sf, index) list lies below another in the tree
def orthogonal(codes):
    for n, (sf_a, k_a) in enumerate(codes):
        for sf_b, k_b in codes[n + 1:]:
            if sf_a <= sf_b:
                ancestor = k_b >> (sf_b.bit_length() - sf_a.bit_length())
                if ancestor == k_a:
                    return False
            elif k_a >> (sf_a.bit_length() - sf_b.bit_length()) == k_b:
                return False
    return True
