import argparse
import copy
import math
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from demod_model import registers
from demod_model.arith import to_signed
from demod_model.demodulator import SKIP_SPACING, Demodulator
from demod_model.transmitter import CodeChannel, Downlink, Path as ChannelPath, Transmitter
from demod_model.transmitter import matched_coefficients, orthogonal

ADC_LEVEL = 24.0
PILOT_SHARE = 0.15
SAMPLE_MARGIN = 24
SLIP_WINDOW = (-80, 16)
LOOP_GAINS = dict(timing_shift=6, kp_shift=0, ki_shift=13, mu_shift=0, avg_shift=1)


@dataclass
class Case:
    name: str
    downlink: Downlink
    settings: registers.Settings
    blocks: int
    pilot_level: float = 1024
    check_first_block: int = 0
    calibrate_target: bool = False
    coefficients: list = None
    slip: tuple = None
    # the testbench holds adc_clk still for the CHIP_SLIP write, so that it lands exactly before the slip sample
    slip_held: bool = False


def sf_code(sf):
    return sf.bit_length() - 3


def table(entries):
    rows = [(1, sf_code(sf), k) for sf, k in entries]
    return rows + [(0, 0, 0)] * (16 - len(rows))


def powers(codes, weights, pilot_share=PILOT_SHARE):
    total = sum(weights)
    amplitudes = [math.sqrt((1 - pilot_share) * w / total / 2) for w in weights]
    return [CodeChannel(sf, k, a) for (sf, k), a in zip(codes, amplitudes)], math.sqrt(pilot_share / 2)


# rms of one ADC component of antenna A
def level_scale(downlink):
    power = 2 * (downlink.pilot_amplitude ** 2 + sum(c.amplitude ** 2 for c in downlink.codes))
    gain = sum(abs(p.gain_a) ** 2 for p in downlink.paths)
    return ADC_LEVEL / math.sqrt(power * gain)


def noise_for(snr_db):
    return ADC_LEVEL * 10 ** (-snr_db / 20)


# samples from a slip's first skip until the skip spacing count is 0 again
def slip_spread(value):
    return 2 * (SKIP_SPACING + 1) * abs(value)


# end of a muted stretch of labels from first, long enough for the landing window, every skip of the slip
# and a cleared delay line
def gap_end(first, value, taps, span):
    return first + 2 * span + 64 + taps // 2 + slip_spread(value) // 2 + abs(value)


# muted samples of the gap and the sample before which the slip is written
def muted_slip(downlink, value):
    gap = downlink.gap_labels
    first_muted = 2 * gap[0] + 1 - downlink.cursor + 2 * downlink.span + 4
    last_muted = 2 * gap[1] + 1 - downlink.cursor + 2 * value - 2 * downlink.span - 4
    downlink.gap_samples = (first_muted, last_muted)
    # the window of SLIP_WINDOW around this sample and every skip after it lie where the delay line holds
    # only zeros
    return last_muted - slip_spread(value) - 24


# cases

def receiver(downlink, taps, entries, sym_shift, loops=False):
    return registers.Settings(taps=taps, scr_code=downlink.scr_code, scr_phase=downlink.scr_phase,
                              cursor=taps // 2, sym_shift=sym_shift, update_enable=loops, carrier_enable=loops,
                              timing_enable=loops, code_table=table(entries), **LOOP_GAINS)


def workload(taps):
    codes = [(16, 3), (4, 3), (8, 4), (8, 5), (16, 2), (16, 7), (32, 3), (32, 8), (32, 11),
             (64, 5), (64, 24), (64, 19), (128, 37), (128, 2), (256, 84), (256, 103)]
    channels, pilot = powers(codes, [1.6] + [1.0] * 15)
    paths = [ChannelPath(0.0, 1.0, 0.9 * np.exp(0.7j)),
             ChannelPath(3.0, 0.3 * np.exp(2.0j), 0.25 * np.exp(-1.2j)),
             ChannelPath(-2.0, 0.15 * np.exp(-0.5j), 0.2 * np.exp(2.6j))]
    downlink = Downlink(scr_code=48, scr_phase=256 * 21, codes=channels, pilot_amplitude=pilot, paths=paths,
                        cursor=taps // 2, timing_offset=0.15, clock_offset=10e-6, carrier_offset=40.0,
                        noise=noise_for(18), seed=1)
    settings = receiver(downlink, taps, codes, sym_shift=3, loops=True)
    return Case("workload", downlink, settings, blocks=12, check_first_block=2, calibrate_target=True)


def sf_all(taps):
    codes = [(4, 3), (256, 3), (8, 3), (128, 3), (16, 3), (64, 3), (32, 3),
             (4, 2), (32, 2), (8, 2), (64, 2), (16, 2), (128, 2), (256, 1)]
    channels, pilot = powers(codes, [1.0] * len(codes))
    paths = [ChannelPath(0.0, 1.0, 0.7 * np.exp(-0.9j))]
    downlink = Downlink(scr_code=16, scr_phase=256 * 3, codes=channels, pilot_amplitude=pilot, paths=paths,
                        cursor=taps // 2, noise=noise_for(35), seed=2)
    return Case("sf_all", downlink, receiver(downlink, taps, codes, sym_shift=3), blocks=8, check_first_block=1)


def overflow(taps):
    sent = [(4, 1), (4, 2), (4, 3), (8, 1)]
    channels, pilot = powers(sent, [1.0, 1.0, 1.0, 0.5])
    downlink = Downlink(scr_code=32, scr_phase=256 * 7, codes=channels, pilot_amplitude=pilot, cursor=taps // 2,
                        noise=noise_for(30), seed=3)
    listed = [(4, 1), (4, 2), (4, 3), (4, 0), (8, 1), (256, 0)]
    return Case("overflow", downlink, receiver(downlink, taps, listed, sym_shift=4), blocks=6, check_first_block=1)


def antiphase(taps):
    codes = [(16, 5), (8, 3), (32, 9), (64, 17), (16, 12), (128, 5), (32, 30), (256, 250)]
    channels, pilot = powers(codes, [1.5] + [1.0] * 7)
    paths = [ChannelPath(delay, gain, -gain) for delay, gain in ((0.0, 1.0), (2.0, 0.25 * np.exp(1.1j)))]
    downlink = Downlink(scr_code=64, scr_phase=256 * 40, codes=channels, pilot_amplitude=pilot, paths=paths,
                        cursor=taps // 2, timing_offset=-0.35, clock_offset=50e-6, carrier_offset=20.0,
                        noise=noise_for(18), seed=4)
    settings = receiver(downlink, taps, codes, sym_shift=4, loops=True)
    return Case("antiphase", downlink, settings, blocks=12, check_first_block=2, calibrate_target=True)


def pilot_full_scale(taps):
    cursor = taps // 2
    # rectangular chips turned by 45 degrees put every sample on a corner, (+-127, +-127)
    downlink = Downlink(scr_code=0, scr_phase=0, codes=[], pilot_amplitude=127 / 2, cursor=cursor,
                        carrier_phase=math.pi / 4, rolloff=None, scale=math.sqrt(2), seed=5)
    # every combined chip saturates, so each despread pilot chip is 16384 and the pilot symbol 2^22
    turned = (0x5A80, -0x5A80)
    coefficients = [[(0, 0)] * taps for _ in range(2)]
    for antenna in range(2):
        coefficients[antenna][cursor] = turned
        coefficients[antenna][cursor + 1] = turned
    return Case("pilot_full_scale", downlink, receiver(downlink, taps, [(256, 0)], sym_shift=8), blocks=4,
                check_first_block=1, coefficients=coefficients)


def slip(taps):
    cursor = taps // 2
    codes = [(16, 6), (4, 2), (32, 3), (64, 60)]
    channels, pilot = powers(codes, [1.5, 1.0, 1.0, 1.0])
    value = -2
    downlink = Downlink(scr_code=80, scr_phase=256 * 100, codes=channels, pilot_amplitude=pilot, cursor=cursor,
                        noise=noise_for(25), seed=6, slip=value)
    first = 4 * 256 + 60
    downlink.gap_labels = (first, gap_end(first, value, taps, downlink.span))
    slip_sample = muted_slip(downlink, value)
    return Case("slip", downlink, receiver(downlink, taps, codes, sym_shift=4), blocks=8, check_first_block=5,
                slip=(slip_sample, value & 0xFF))


def low_cursor(taps):
    cursor = 2
    codes = [(16, 3), (8, 5), (32, 8), (64, 9), (128, 77), (256, 200)]
    channels, pilot = powers(codes, [1.5] + [1.0] * 5)
    paths = [ChannelPath(0.0, 1.0, 0.6 * np.exp(1.9j)),
             ChannelPath(-4.0, 0.3 * np.exp(-1.0j), 0.35 * np.exp(0.4j))]
    downlink = Downlink(scr_code=112, scr_phase=256 * 9, codes=channels, pilot_amplitude=pilot, paths=paths,
                        cursor=cursor, timing_offset=0.3, clock_offset=-30e-6, carrier_offset=-25.0,
                        noise=noise_for(25), seed=7)
    settings = receiver(downlink, taps, codes, sym_shift=5, loops=True)
    settings.cursor = cursor
    settings.mu_shift = 2
    settings.avg_shift = 3
    settings.interval = 1
    return Case("low_cursor", downlink, settings, blocks=10, check_first_block=2, calibrate_target=True)


def long_slip(taps):
    cursor = taps // 2
    codes = [(8, 3), (4, 2), (8, 1), (8, 2), (8, 6), (8, 7)]
    channels, pilot = powers(codes, [1.5] + [1.0] * 5)
    value = -109
    downlink = Downlink(scr_code=96, scr_phase=256 * 60, codes=channels, pilot_amplitude=pilot, cursor=cursor,
                        noise=noise_for(25), seed=8, slip=value)
    first = 3 * 256 - 20
    downlink.gap_labels = (first, gap_end(first, value, taps, downlink.span))
    slip_sample = muted_slip(downlink, value)
    listed = codes + [(8, 0)]
    check_first_block = downlink.gap_labels[1] // 256 + 1
    return Case("long_slip", downlink, receiver(downlink, taps, listed, sym_shift=4), blocks=check_first_block + 2,
                check_first_block=check_first_block, slip=(slip_sample, value & 0xFF))


# The largest slip, written about five chips before block 2 ends, with the loops and an update every block
# running. The transmitter leaves out the labels that the receiver skips, so the symbols stay right through
# the slip and the correlation pass and the update see a real pilot in every short block.
def max_slip(taps):
    cursor = taps // 2
    codes = [(16, 9), (8, 6), (32, 3), (64, 40), (128, 90), (256, 17)]
    channels, pilot = powers(codes, [1.5] + [1.0] * 5)
    paths = [ChannelPath(0.0, 1.0, 0.7 * np.exp(-2.2j)),
             ChannelPath(2.0, 0.25 * np.exp(0.8j), 0.3 * np.exp(1.5j))]
    value = -128
    downlink = Downlink(scr_code=128, scr_phase=256 * 30, codes=channels, pilot_amplitude=pilot, paths=paths,
                        cursor=cursor, timing_offset=0.2, clock_offset=20e-6, carrier_offset=30.0,
                        noise=noise_for(25), seed=9)
    slip_sample = 2 * (3 * 256 - 5)
    last_skip = 3 * 256 + (SKIP_SPACING + 2) * (abs(value) - 1)
    blocks = last_skip // 256 + 4
    settings = receiver(downlink, taps, codes, sym_shift=4, loops=True)
    return Case("max_slip", downlink, settings, blocks=blocks, check_first_block=2, calibrate_target=True,
                slip=(slip_sample, value & 0xFF), slip_held=True)


CASES = [workload, sf_all, overflow, antiphase, pilot_full_scale, slip, low_cursor, long_slip, max_slip]


# generation

def demodulate(case, samples, coefficients, slip_sample=None):
    slip_value = case.slip[1] if case.slip else 0
    return Demodulator(case.settings, coefficients).run(samples, slip_sample, slip_value)


def sign_bits(symbols):
    return np.array([[int(i < 0), int(q < 0)] for i, q in symbols], dtype=np.int64).reshape(-1, 2)


def build(case):
    downlink = case.downlink
    sent = [(256, 0)] + [(c.sf, c.index) for c in downlink.codes]
    if not orthogonal(sent):
        raise SystemExit(f"{case.name}: the transmitted codes are not orthogonal")
    if case.coefficients is None:
        downlink.scale = level_scale(downlink)
    coefficients = case.coefficients
    if coefficients is None:
        coefficients = matched_coefficients(downlink, case.settings.taps, case.pilot_level)
    slip_sample = case.slip[0] if case.slip else None
    first_label = -(downlink.cursor // 2 + downlink.span + 8)
    count = 512 * case.blocks + SAMPLE_MARGIN + (2 * to_signed(case.slip[1], 8) if case.slip else 0)

    # a transmitter that follows the skips needs them from the model, and they move only through loop
    # corrections before the slip, so a few rounds settle them
    for _ in range(4):
        transmitter = Transmitter(downlink, first_label, 256 * case.blocks + 16)
        samples, clipped = transmitter.quantize(transmitter.received(count))
        if clipped > samples.size // 2000:
            raise SystemExit(f"{case.name}: {clipped} ADC values clipped")

        if case.calibrate_target:
            probe = copy.deepcopy(case.settings)
            probe.update_enable = False
            probe.carrier_enable = False
            probe.timing_enable = False
            model = Demodulator(probe, coefficients).run(samples, slip_sample, case.slip[1] if case.slip else 0)
            levels = [(r.pilot[0] >> 8) + (r.pilot[1] >> 8) for r in model.results[1:]]
            case.settings.pilot_target = int(round(np.mean(levels) / 2))

        model = demodulate(case, samples, coefficients, slip_sample)
        if not case.slip_held or tuple(model.skipped) == tuple(downlink.skipped_labels):
            break
        downlink.skipped_labels = tuple(model.skipped)
    else:
        raise SystemExit(f"{case.name}: the skipped labels do not settle")

    if len(model.results) != case.blocks:
        raise SystemExit(f"{case.name}: {len(model.results)} blocks transformed, {case.blocks} planned")
    if case.slip and not case.slip_held:
        check_slip_window(case, samples, coefficients, model)

    first_entry = next(n for n, entry in enumerate(case.settings.code_table) if entry[0])
    _, sf_bits, code_index = case.settings.code_table[first_entry]
    received = model.code_symbols(first_entry, case.check_first_block)
    if (1 << (sf_bits + 2), code_index) == (256, 0):
        check = np.zeros((len(received), 2), dtype=np.int64)
    else:
        channel = [(c.sf, c.index) for c in downlink.codes].index((1 << (sf_bits + 2), code_index))
        check = transmitter.data_signs(channel, 256 * case.check_first_block, len(received))
    errors = int(np.sum(sign_bits(received) != check))
    if errors:
        raise SystemExit(f"{case.name}: {errors} sign errors in {check.size} checked bits")
    return samples, clipped, coefficients, model, check


def land_slip(model, samples, first, last, landing, value):
    for i in range(first, last):
        if i == landing:
            model.write_slip(value)
        model.push_sample([int(v) for v in samples[i]])
    return model


# the state after the window decides everything that follows, so equal states mean equal outputs
def check_slip_window(case, samples, coefficients, reference):
    start = case.slip[0] + SLIP_WINDOW[0]
    stop = case.slip[0] + SLIP_WINDOW[1]
    settle = stop + slip_spread(to_signed(case.slip[1], 8)) + 8
    before = Demodulator(case.settings, coefficients).run(samples[:start])
    states = set()
    for landing in range(start, stop + 1):
        model = land_slip(copy.deepcopy(before), samples, start, settle, landing, case.slip[1])
        if model.slip_pending:
            raise SystemExit(f"{case.name}: slip landing before sample {landing} still pending")
        states.add(model.state_digest())
    if len(states) != 1:
        raise SystemExit(f"{case.name}: {len(states)} different states for slips landing in the window")
    model = land_slip(copy.deepcopy(before), samples, start, settle, start, case.slip[1]).run(samples[settle:])
    if model.symbol_bytes() != reference.symbol_bytes():
        raise SystemExit(f"{case.name}: a slip at the start of the window does not reproduce the case")


def write_lines(path, values, digits):
    path.write_text("".join(f"{v:0{digits}x}\n" for v in values))


def write_case(case, directory):
    samples, clipped, coefficients, model, check = build(case)
    settings = case.settings
    directory.mkdir(parents=True, exist_ok=True)

    writes = settings.register_writes() + registers.tap_writes(coefficients, settings.taps)
    write_lines(directory / "regs.hex", [(a << 16) | (d & 0xFFFF) for a, d in writes] + [0xFFFFFF], 6)

    adc = [((int(a_i) & 0xFF) << 24) | ((int(a_q) & 0xFF) << 16) | ((int(b_i) & 0xFF) << 8) | (int(b_q) & 0xFF)
           for a_i, a_q, b_i, b_q in samples]
    write_lines(directory / "adc.hex", adc, 8)

    port = model.symbol_bytes()
    write_lines(directory / "expected.hex", [(start << 8) | byte for start, byte in port], 3)
    write_lines(directory / "check.hex", [(i << 1) | q for i, q in check], 1)

    slip_sample, slip_value = case.slip if case.slip else (0, 0)
    meta = [len(samples), len(port), settings.ctrl(), case.blocks, settings.taps, len(check),
            case.check_first_block, slip_sample, slip_value, int(case.slip_held)]
    write_lines(directory / "meta.hex", meta, 1)

    return {
        "pairs": len(samples), "bytes": len(port), "blocks": case.blocks, "checked symbols": len(check),
        "clipped": clipped, "register writes": len(writes), "pilot target": settings.pilot_target,
        "last pilot": model.results[-1].pilot,
    }


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases from the reference model")
    parser.add_argument("--taps", type=int, default=32)
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("cases", nargs="*", help="case names, all when none")
    arguments = parser.parse_args()
    if arguments.taps % 2 or not 32 <= arguments.taps <= 54:
        parser.error("TAPS must be even, 32 to 54")
    names = [make.__name__ for make in CASES]
    unknown = set(arguments.cases) - set(names)
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}; cases are {', '.join(names)}")
    for make in CASES:
        if arguments.cases and make.__name__ not in arguments.cases:
            continue
        case = make(arguments.taps)
        summary = write_case(case, arguments.out / case.name)
        print(case.name, ", ".join(f"{key} {value}" for key, value in summary.items()))
        sys.stdout.flush()


if __name__ == "__main__":
    main()
