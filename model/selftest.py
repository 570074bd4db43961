import argparse
import sys
from fractions import Fraction

import numpy as np

from demod_model import code, demodulator, despreader, frontend, registers
from demod_model.demodulator import Demodulator
from demod_model.transmitter import CodeChannel, Downlink, Transmitter, matched_coefficients


def hadamard(size):
    matrix = np.ones((1, 1), dtype=np.int64)
    while matrix.shape[0] < size:
        matrix = np.block([[matrix, matrix], [matrix, -matrix]])
    return matrix


def test_fwht():
    rng = np.random.default_rng(3)
    d_i = rng.integers(-32768, 32768, 256)
    d_q = rng.integers(-32768, 32768, 256)
    buffer_i = [int(v) for v in d_i]
    buffer_q = [int(v) for v in d_q]
    for stage in range(1, 9):
        despreader.fwht_stage(buffer_i, buffer_q, stage)
    h = hadamard(256)
    assert np.array_equal(buffer_i, h @ d_i), "FWHT differs from the Hadamard product (I)"
    assert np.array_equal(buffer_q, h @ d_q), "FWHT differs from the Hadamard product (Q)"


def test_word_bound():
    for k in (0, 1, 85, 255):
        spreading = despreader.ovsf(256, k)
        readout, pilot = despreader.transform(-32768 * spreading, 32767 * spreading, [(1, 6, k)])
        assert readout[-1][3:] == (-(1 << 23), 256 * 32767), f"SF 256 code {k} at full scale"


def test_ovsf_readout():
    rng = np.random.default_rng(4)
    d_i = rng.integers(-32768, 32768, 256)
    d_q = rng.integers(-32768, 32768, 256)
    buffer_i = [int(v) for v in d_i]
    buffer_q = [int(v) for v in d_q]
    for stage in range(1, 9):
        despreader.fwht_stage(buffer_i, buffer_q, stage)
        if stage < 2:
            continue
        sf = 1 << stage
        for k in range(sf):
            spreading = despreader.ovsf(sf, k)
            direct_i = d_i.reshape(-1, sf) @ spreading
            direct_q = d_q.reshape(-1, sf) @ spreading
            addresses = despreader.readout_addresses(stage, k)
            assert np.array_equal([buffer_i[a] for a in addresses], direct_i), f"SF {sf} code {k} read-out (I)"
            assert np.array_equal([buffer_q[a] for a in addresses], direct_q), f"SF {sf} code {k} read-out (Q)"


def test_ovsf_tree():
    for sf in (8, 64, 256):
        for k in range(sf):
            child_even = despreader.ovsf(2 * sf, 2 * k)
            child_odd = despreader.ovsf(2 * sf, 2 * k + 1) if sf < 256 else None
            parent = despreader.ovsf(sf, k)
            if sf < 256:
                assert np.array_equal(child_even, np.concatenate([parent, parent])), "C(2N, 2k)"
                assert np.array_equal(child_odd, np.concatenate([parent, -parent])), "C(2N, 2k + 1)"
    codes = np.array([despreader.ovsf(256, k) for k in range(256)])
    assert np.array_equal(codes @ codes.T, 256 * np.eye(256, dtype=np.int64)), "SF 256 codes not orthogonal"


def test_scrambling_code():
    x, y = code.sequences()
    i = np.arange(code.FRAME_CHIPS)
    for n in (0, 1, 16, 48, 4095, 8191):
        z_q = np.zeros(code.FRAME_CHIPS, dtype=np.uint8)
        for t in code.X_Q_TAPS:
            z_q ^= x[i + n + t]
        for t in code.Y_Q_TAPS:
            z_q ^= y[i + t]
        assert np.array_equal(z_q, code.gold(n, i + code.Q_OFFSET)), f"Q branch taps, code {n}"
        assert np.array_equal(x[i + n] ^ y[i], code.gold(n, i)), f"I branch, code {n}"

    # m-sequence periods and the frame of the register generator across its restart
    period = code.SEQUENCE_LENGTH
    assert np.array_equal(x[:40], x[period:period + 40]) and np.array_equal(y[:40], y[period:period + 40])
    assert x[:period].sum() == 1 << 17 and y[:period].sum() == 1 << 17, "sequence weight"
    code_i, code_q = code.frame_code(48)
    generator = code.CodeGenerator(48, code.FRAME_CHIPS - 300)
    for chip in range(600):
        frame_chip = (code.FRAME_CHIPS - 300 + chip) % code.FRAME_CHIPS
        assert generator.output() == (code_i[frame_chip], code_q[frame_chip]), f"generator chip {frame_chip}"
        generator.step()


def test_interpolator_table():
    for q in range(frontend.INTERP_PHASES):
        u = Fraction(q, frontend.INTERP_PHASES)
        for column, t in enumerate(frontend.INTERP_OFFSETS):
            exact = 256 * frontend.lagrange(t, u)
            value = frontend.INTERP_TABLE[q][column]
            assert exact - Fraction(1, 2) <= value < exact + Fraction(1, 2), f"phase {q} offset {t}"
            approximate = 256 * frontend.lagrange(t, q / frontend.INTERP_PHASES)
            assert abs(value - approximate) <= 0.5 + 1e-9, f"phase {q} offset {t} against the formula"
    assert frontend.INTERP_TABLE[0] == (0, 256, 0, 0), "phase 0 must pass the sample through"


def test_rotator():
    for p in range(256):
        angle = 2 * np.pi * p / 256
        assert abs(frontend.COS_TABLE[p] - 511 * np.cos(angle)) <= 0.5
        assert abs(frontend.SIN_TABLE[p] - 511 * np.sin(angle)) <= 0.5
    assert frontend.derotate(127, 0, 0) == (254, 0)
    assert frontend.derotate(0, 100, 64 << 16) == (200, 0), "a quarter turn"


def test_clean_channel():
    taps = 48
    codes = [(4, 3), (256, 3), (8, 3), (128, 3), (16, 3), (64, 3), (32, 3),
             (4, 2), (32, 2), (8, 2), (64, 2), (16, 2), (128, 2), (256, 1)]
    channels = [CodeChannel(sf, k, 0.17) for sf, k in codes]
    downlink = Downlink(scr_code=16, scr_phase=256 * 3, codes=channels, pilot_amplitude=0.27, cursor=taps // 2,
                        scale=24 / np.sqrt(2 * (0.27 ** 2 + 14 * 0.17 ** 2)), noise=0.3, seed=11)
    blocks = 4
    transmitter = Transmitter(downlink, -40, 256 * blocks + 16)
    samples, clipped = transmitter.quantize(transmitter.received(512 * blocks + 24))
    assert clipped == 0
    settings = registers.Settings(taps=taps, scr_code=16, scr_phase=256 * 3, cursor=taps // 2, sym_shift=3,
                                  code_table=[(1, sf.bit_length() - 3, k) for sf, k in codes] + [(0, 0, 0)] * 2)
    model = Demodulator(settings, matched_coefficients(downlink, taps, 1024)).run(samples)
    assert len(model.results) == blocks, "block count"
    for entry, (sf, k) in enumerate(codes):
        symbols = model.code_symbols(entry, 1)
        assert len(symbols) == (blocks - 1) * 256 // sf
        sent = transmitter.data_signs(entry, 256, len(symbols))
        received = np.array([[int(i < 0), int(q < 0)] for i, q in symbols])
        errors = int(np.sum(received != sent))
        assert errors == 0, f"SF {sf} code {k}: {errors} sign errors"
        assert min(min(abs(i), abs(q)) for i, q in symbols) > 40, f"SF {sf} code {k}: weak symbols"
    pilot = model.results[-1].pilot
    assert pilot[0] > 0 and pilot[1] > 0, "pilot symbol sign"


def push_chips(model, count):
    target = model.outputs + 2 * count
    while model.outputs < target:
        model.push_sample([0, 0, 0, 0])


# a skip needs 31 labelled chips since the last one; dropped chips and CHIP_SLIP writes leave that count alone
def test_slip_spacing():
    taps = 32
    model = Demodulator(registers.Settings(taps=taps, cursor=taps // 2), [[(0, 0)] * taps] * 2)
    model.write_slip(-2)
    push_chips(model, 100)
    assert model.skipped == [0, 33], f"skipped labels {model.skipped} after a slip of -2 from the reset"
    model.write_slip(-1)
    first = model.next_label
    push_chips(model, 10)
    model.write_slip(2)
    push_chips(model, 2)
    model.write_slip(-1)
    push_chips(model, 60)
    assert model.skipped == [0, 33, first, first + 33], f"skipped labels {model.skipped}, first new one {first}"
    assert model.next_label == first + 70 + 2, "labels after the drops"
    assert model.slip_pending == 0 and model.skip_spacing == 0


TESTS = [test_fwht, test_word_bound, test_ovsf_readout, test_ovsf_tree, test_scrambling_code, test_interpolator_table,
         test_rotator, test_clean_channel, test_slip_spacing]


# each fault breaks one rule of the model, and the run must then fail
def break_q_taps():
    code.X_Q_TAPS = (4, 6, 14)


def break_interpolator():
    frontend.INTERP_TABLE[17] = tuple(v + (1 if t == 1 else 0) for t, v in enumerate(frontend.INTERP_TABLE[17]))


def break_readout():
    despreader.bit_reverse = lambda k, bits: k


def break_butterfly():
    original = despreader.fwht_stage

    def stage(buffer_i, buffer_q, number):
        original(buffer_i, buffer_q, number)
        if number == 5:
            buffer_i[3] += 1
    despreader.fwht_stage = stage


def break_skip_spacing():
    demodulator.SKIP_SPACING = 0


def break_descrambler():
    despreader.descramble = lambda c_i, c_q, s_i, s_q: ((c_i * s_i - c_q * s_q) >> 1, (c_q * s_i + c_i * s_q) >> 1)


FAULTS = {
    "q_taps": break_q_taps,
    "interpolator": break_interpolator,
    "readout": break_readout,
    "butterfly": break_butterfly,
    "descrambler": break_descrambler,
    "skip_spacing": break_skip_spacing,
}


def main():
    parser = argparse.ArgumentParser(description="self-test of the reference model")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="break one rule first; the self-test must fail")
    arguments = parser.parse_args()
    if arguments.fault:
        FAULTS[arguments.fault]()
    failed = 0
    for test in TESTS:
        try:
            test()
            print(f"pass {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {type(error).__name__} {error}")
    print(f"{len(TESTS) - failed} of {len(TESTS)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
