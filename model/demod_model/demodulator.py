import hashlib

import numpy as np

from . import code, despreader, equalizer, formatter, frontend, pilot
from .arith import to_signed

BLOCK_CHIPS = 256
SKIP_SPACING = 31


class BlockResult:
    def __init__(self, block):
        self.block = block
        self.pilot = None
        self.timing_error = 0
        self.delta = 0
        self.carrier_steps = (0, 0)
        self.symbols = []
        self.entries = []
        self.overflow = False
        self.r16 = None
        self.position = 0
        self.frequency = 0


# coefficients[antenna][tap] is the (I, Q) pair loaded over the tap port before the datapath starts
class Demodulator:
    def __init__(self, settings, coefficients):
        self.settings = settings
        self.taps = settings.taps
        self.banks = equalizer.TapBanks(self.taps)
        for antenna in range(2):
            for tap in range(self.taps):
                bank, index = equalizer.bank_of(antenna, tap, self.taps)
                coef_i, coef_q = coefficients[antenna][tap]
                self.banks.port_write(bank, index, (to_signed(coef_i, 16), to_signed(coef_q, 16), 0, 0))
        self.code_i, self.code_q = code.frame_code(settings.scr_code)
        self.nco = frontend.Nco(to_signed(settings.nco_freq, 24))
        self.interpolator = frontend.Interpolator()
        self.outputs = 0
        self.even = None
        self.slip_pending = 0
        self.skip_spacing = 0
        self.skipped = []
        self.next_label = 0
        self.history = np.zeros((2, 4096, 2), dtype=np.int64)
        self.history_length = 0
        self.ring = np.zeros((pilot.RING_WORDS, 2, 4), dtype=np.int64)
        self.ring_label = np.full(pilot.RING_WORDS, -1, dtype=np.int64)
        self.despreading = {}
        self.pending_corrections = []
        self.pending_banks = []
        self.swap_label = None
        self.results = []
        self.packets = []

    # sample input

    def run(self, samples, slip_sample=None, slip_value=0):
        for i, sample in enumerate(samples):
            if i == slip_sample:
                self.write_slip(slip_value)
            self.push_sample([int(v) for v in sample])
        return self

    def write_slip(self, value):
        self.slip_pending = to_signed(value, 8)

    def push_sample(self, sample):
        phase = self.nco.phase
        a = frontend.derotate(sample[0], sample[1], phase)
        b = frontend.derotate(sample[2], sample[3], phase)
        self.nco.advance()
        self.interpolator.push(a + b)
        while self.interpolator.ready():
            self.take_output(*self.interpolator.emit())

    # chips and labels

    def take_output(self, a, b):
        odd = self.outputs & 1
        self.outputs += 1
        if not odd:
            action = "keep"
            if self.slip_pending > 0:
                action = "drop"
                self.slip_pending -= 1
            elif self.slip_pending < 0 and self.skip_spacing == 0:
                action = "skip"
                self.slip_pending += 1
                self.skip_spacing = SKIP_SPACING
            elif self.skip_spacing:
                self.skip_spacing -= 1
            self.even = (a, b, action)
            if action != "drop":
                self.enter_delay_line(a, b)
            return

        even_a, even_b, action = self.even
        if action == "drop":
            return
        self.enter_delay_line(a, b)
        if action == "skip":
            self.skipped.append(self.next_label)
            self.write_label(self.next_label, (0, 0), np.zeros((2, 4), dtype=np.int64))
            self.next_label += 1
        label = self.next_label
        self.next_label += 1

        self.start_chip(label)
        chip = equalizer.equalize(self.history[0], self.history[1], self.history_length - 1, self.banks)
        frame_chip = (self.settings.scr_phase + label) % code.FRAME_CHIPS
        d = despreader.descramble(chip[0], chip[1], int(self.code_i[frame_chip]), int(self.code_q[frame_chip]))
        words = np.array([[pilot.chip_sample(v) for v in (even_a[0], even_a[1], a[0], a[1])],
                          [pilot.chip_sample(v) for v in (even_b[0], even_b[1], b[0], b[1])]], dtype=np.int64)
        self.write_label(label, d, words)

        self.apply_corrections(label)

    def enter_delay_line(self, a, b):
        if self.history_length == self.history.shape[1]:
            self.history = np.concatenate([self.history, np.zeros_like(self.history)], axis=1)
        self.history[0, self.history_length] = a
        self.history[1, self.history_length] = b
        self.history_length += 1

    def write_label(self, label, d, words):
        block = label // BLOCK_CHIPS
        buffer = self.despreading.setdefault(block, np.zeros((2, BLOCK_CHIPS), dtype=np.int64))
        buffer[:, label % BLOCK_CHIPS] = d
        self.ring[label % pilot.RING_WORDS] = words
        self.ring_label[label % pilot.RING_WORDS] = label
        if label % BLOCK_CHIPS == BLOCK_CHIPS - 1:
            self.complete_block(block)

    def ring_samples(self, antenna):
        def read(label):
            if label < 0:
                return np.zeros(4, dtype=np.int64)
            address = label % pilot.RING_WORDS
            if self.ring_label[address] != label:
                raise RuntimeError(f"input chip buffer holds label {self.ring_label[address]}, not {label}")
            return self.ring[address, antenna]
        return read

    # block work

    def complete_block(self, block):
        settings = self.settings
        result = BlockResult(block)
        buffer = self.despreading.pop(block)
        readout, result.pilot = despreader.transform(buffer[0], buffer[1], settings.code_table)
        result.symbols, result.overflow = formatter.format_block(readout, settings.sym_shift)
        result.entries = [entry for entry, *_ in readout[:formatter.SYMBOLS_PER_BLOCK]]
        self.packets.append(formatter.packet(block, result.symbols, result.overflow))

        base = block * BLOCK_CHIPS
        frames = (settings.scr_phase + base + np.arange(BLOCK_CHIPS)) % code.FRAME_CHIPS
        code_i = self.code_i[frames]
        code_q = self.code_q[frames]
        r16 = [pilot.correlation_pass(self.ring_samples(antenna), code_i, code_q, base, self.taps)
               for antenna in range(2)]
        result.delta, result.timing_error = pilot.timing_adjustment(r16[0], r16[1], settings.cursor,
                                                                    settings.timing_shift)
        result.carrier_steps = pilot.carrier_steps(result.pilot, settings.kp_shift, settings.ki_shift)
        result.position = self.interpolator.position
        result.frequency = self.nco.frequency
        result.r16 = r16
        self.results.append(result)
        self.pending_corrections.append((BLOCK_CHIPS * (block + 2) - 1, result))
        self.pending_banks.append((block, r16, result.pilot))

    # the lanes start chips in label order; a swap and the shadow writes of a finished block wait for them
    def start_chip(self, label):
        if self.swap_label is not None and label >= self.swap_label:
            self.banks.swap()
            self.swap_label = None
        settings = self.settings
        while self.pending_banks and label >= BLOCK_CHIPS * (self.pending_banks[0][0] + 1):
            block, r16, pilot_symbol = self.pending_banks.pop(0)
            for antenna in range(2):
                shadow = np.zeros((self.taps, 4), dtype=np.int64)
                shadow[:, 0:2] = r16[antenna]
                self.banks.write(antenna, shadow)
            if settings.update_enable and block % (settings.interval + 1) == 0:
                error = pilot.pilot_error(pilot_symbol, settings.pilot_target)
                for antenna in range(2):
                    updated = pilot.tap_update(self.banks.read(antenna), self.banks.read(antenna, shadow=True),
                                               error, settings.mu_shift, settings.avg_shift)
                    self.banks.write(antenna, updated)
                self.swap_label = BLOCK_CHIPS * (block + 2)

    def apply_corrections(self, label):
        settings = self.settings
        while self.pending_corrections and label >= self.pending_corrections[0][0]:
            _, result = self.pending_corrections.pop(0)
            if settings.timing_enable:
                self.interpolator.adjust(result.delta)
            if settings.carrier_enable:
                self.nco.step(*result.carrier_steps)

    # everything that decides later outputs
    def state_digest(self):
        digest = hashlib.sha256()
        for value in (self.nco.phase, self.nco.frequency, self.interpolator.position, self.outputs,
                      self.slip_pending, self.skip_spacing, self.next_label, self.banks.active, self.swap_label,
                      self.even):
            digest.update(repr(value).encode())
        digest.update(self.history[:, :self.history_length].tobytes())
        digest.update(self.banks.words.tobytes())
        digest.update(self.ring.tobytes())
        digest.update(self.ring_label.tobytes())
        for block in sorted(self.despreading):
            digest.update(repr(block).encode() + self.despreading[block].tobytes())
        digest.update(repr(self.symbol_bytes()).encode())
        for label, result in self.pending_corrections:
            digest.update(repr((label, result.block, result.delta, result.carrier_steps)).encode())
        for block, r16, pilot_symbol in self.pending_banks:
            digest.update(repr((block, pilot_symbol)).encode() + r16[0].tobytes() + r16[1].tobytes())
        digest.update(repr(self.interpolator.samples[-4:]).encode())
        return digest.hexdigest()

    # results

    def code_symbols(self, entry, first_block=0):
        symbols = []
        for result in self.results[first_block:]:
            symbols += [value for n, value in zip(result.entries, result.symbols) if n == entry]
        return symbols

    def symbol_bytes(self):
        return [entry for packet in self.packets for entry in packet]
