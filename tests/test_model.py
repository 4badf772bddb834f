# Reference model tests

import math
import os
import random
import sys
import unittest

MODEL = os.environ.get("PIMC_MODEL_DIR",
                       os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
sys.path.insert(0, MODEL)

import arith
import channel
import rls
from descriptor import pack_descriptor


class ArithmeticTests(unittest.TestCase):

    # Rounding and saturation

    def test_rne_ties_to_even(self):
        cases = [
            ((5, 1), 2), ((7, 1), 4), ((-5, 1), -2), ((-7, 1), -4),
            ((1, 1), 0), ((-1, 1), 0), ((3, 1), 2), ((-3, 1), -2),
            ((2, 2), 0), ((6, 2), 2), ((10, 2), 2), ((-10, 2), -2),
            ((3, 2), 1), ((-3, 2), -1), ((5, 2), 1), ((-5, 2), -1),
            ((0x4000, 15), 0), ((0xC000, 15), 2), ((-0x4000, 15), 0),
        ]
        for (x, s), expected in cases:
            assert arith.rne(x, s) == expected, (x, s, arith.rne(x, s), expected)

    def test_rne_left_shift(self):
        assert arith.rne(5, 0) == 5
        assert arith.rne(5, -3) == 40
        assert arith.rne(-5, -2) == -20

    def test_sat(self):
        assert arith.sat16(32767) == 32767
        assert arith.sat16(32768) == 32767
        assert arith.sat16(-32768) == -32768
        assert arith.sat16(-32769) == -32768
        assert arith.sat(1 << 19, 20) == (1 << 19) - 1
        assert arith.sat(-(1 << 19) - 1, 20) == -(1 << 19)
        assert arith.sat(-(1 << 19), 20) == -(1 << 19)

    def test_word_packing(self):
        assert arith.unpack_word(0x8000_7FFF) == (32767, -32768)
        assert arith.pack_word((-1, 1)) == 0x0001_FFFF
        bus = arith.pack_bus([(1, 2), (3, 4), (-1, -2), (5, -6)])
        assert arith.unpack_bus(bus) == [(1, 2), (3, 4), (-1, -2), (5, -6)]

    # Basis term

    def test_basis_term_real(self):
        half = (16384, 0)
        assert arith.basis_term(half, half, half) == (4096, 0)

    def test_basis_term_complex(self):
        # (0.5j)(0.5j) = -0.25, times conj(0.5j) = -0.5j gives 0.125j
        half_j = (0, 16384)
        assert arith.basis_term(half_j, half_j, half_j) == (0, 4096)

        # (0.5 + 0.25j)(0.5 - 0.25j) = 0.3125, times conj(0.25j) gives -0.078125j
        assert arith.basis_term((16384, 8192), (16384, -8192), (0, 8192)) == (0, -2560)

    def test_basis_term_saturation(self):
        # (-1)(-1) = 1 saturates to 32767 before the second product
        full = (-32768, 0)
        assert arith.basis_term(full, full, full) == (-32767, 0)
        corner = (-32768, -32768)
        assert arith.basis_term(corner, corner, (32767, 0)) == (0, 32766)

    def test_basis_term_ties(self):
        # first product 0.5 LSB rounds to 0, 1.5 LSB to 2
        assert arith.basis_term((1, 0), (16384, 0), (32767, 0)) == (0, 0)
        assert arith.basis_term((3, 0), (16384, 0), (16384, 0)) == (1, 0)

        # second product 0.5 LSB rounds to 0, 1.5 LSB to 2
        assert arith.basis_term((2, 0), (16384, 0), (16384, 0)) == (0, 0)
        assert arith.basis_term((6, 0), (16384, 0), (16384, 0)) == (2, 0)

    # Cancellation

    def test_cancel_chain(self):
        weights = [(1 << 18, 0)] + [(0, 0)] * 11
        terms = [(16384, 0)] + [(1000, 1000)] * 11
        mask = [1] + [0] * 11
        assert arith.cancel_chain((10000, -5), weights, terms, mask, 0) == (1808, -5)
        assert arith.cancel_chain((10000, -5), weights, terms, mask, 1) == (10000 - 16384, -5)
        assert arith.cancel_chain((-32768, 0), weights, terms, mask, 19) == (-32768, 0)
        assert arith.weight_shift(25) == 0
        assert arith.weight_shift(-32) == 51


# Update loop on a synthetic PIM channel

TERMS = channel.default_descriptors() + [
    pack_descriptor(delay=1, chain_a=1, chain_b=1, chain_c=1, offset_b=0, offset_c=0),
    pack_descriptor(delay=0, chain_a=3, chain_b=3, chain_c=3, offset_b=0, offset_c=0),
    pack_descriptor(delay=3, chain_a=0, chain_b=2, chain_c=1, offset_b=2, offset_c=1),
]


def pim_channel(count, seed, muted=None):
    """Return (transmit, received, term series) with three true terms out of the six in TERMS."""
    transmit = channel.transmit_samples(count, seed, rms=0.25)
    if muted is not None:
        chain, first, last = muted
        for n in range(first, min(last, count)):
            transmit[n][chain] = (0, 0)
    rng = random.Random(seed + 1)
    coefficients = [[complex(rng.uniform(-1, 1), rng.uniform(-1, 1)) for _ in range(3)] for _ in range(4)]
    received = channel.PimChannel(TERMS[:3], coefficients, noise_rms=1.0, seed=seed + 2).received(transmit)
    series = [channel.term_series(transmit, descriptor) for descriptor in TERMS]
    return transmit, received, series


def run_updates(count, seed, interval, m, delta_exp, muted=None, check=None, slots=None):
    """Cancel every sample and update at every interval-th one, as the block does with N = interval.

    The new bank becomes current at the next boundary. Return the residual power of each sample
    relative to the mean received power, and the engine.
    """
    _, received, series = pim_channel(count, seed, muted)
    slots = range(len(TERMS)) if slots is None else slots
    used = [int(t in slots) for t in range(12)]
    engine = rls.UpdateEngine()
    for count_loaded, slot in enumerate(slots):
        engine.reseed(slot, delta_exp, count_loaded > 0)
    input_power = channel.power(received)
    residuals = []
    running = False
    for q in range(count):
        if q % interval == 0 and running:
            engine.swap()
            running = False
        phi = [series[t][q] if used[t] else (0, 0) for t in range(len(TERMS))]
        phi += [(0, 0)] * (12 - len(TERMS))
        bank = engine.bank
        errors = []
        for c in range(4):
            weights = [engine.weights[bank][t][c] if used[t] else (0, 0) for t in range(12)]
            errors.append(arith.cancel_chain(received[q][c], weights, phi, used, engine.exponent_w[bank][c]))
        residuals.append(channel.power([errors]) / input_power)
        if q % interval == 0:
            engine.update(phi, errors, used, m, delta_exp)
            running = True
            if check is not None:
                check(engine, used, q // interval)
    return residuals, engine


def mean_db(values):
    return 10.0 * math.log10(sum(values) / len(values))


def hermitian(engine, used):
    for i in range(12):
        for j in range(12):
            if not (used[i] and used[j]):
                continue
            entry = engine.p[i][j]
            mirror = engine.p[j][i]
            if i == j:
                assert entry[1] == 0, (i, entry)
                assert entry[0] > 0, (i, entry)
            else:
                assert entry == (mirror[0], arith.sat(-mirror[1], 20)), (i, j, entry, mirror)


def muted_chain(slots):
    """Check E_P and the residual when transmit chain 3 is silent for 2,000 updates."""
    interval = 4
    first = 24 * 20
    last = first + 2000 * interval
    count = last + interval * 400
    exponents = []

    def check(engine, used, update):
        exponents.append(engine.exponent_p)

    residuals, _ = run_updates(count, seed=9, interval=interval, m=6, delta_exp=10,
                               muted=(3, first, last), check=check, slots=slots)
    before = mean_db(residuals[first - 240:first])
    during = mean_db(residuals[last - 400:last])
    after = mean_db(residuals[count - 400:])
    highest = max(exponents[first // interval:])
    print(f"  residual {before:.1f} dB before, {during:.1f} dB muted, {after:.1f} dB restored, "
          f"highest E_P {highest} (reseed exponent {10 + 2})", flush=True)
    assert highest <= 10 + 2, highest
    assert during < -30.0, during
    assert after < -30.0, after


class UpdateTests(unittest.TestCase):

    def test_r5_convergence(self):
        # Expect 20 dB within 30 updates at N = 24 from the reset delta, and 40 dB by 110
        residuals, _ = run_updates(24 * 120, seed=5, interval=24, m=6, delta_exp=10)
        after_30 = mean_db(residuals[24 * 30:24 * 40])
        after_110 = mean_db(residuals[24 * 110:24 * 120])
        print(f"  residual {after_30:.1f} dB after 30 updates, {after_110:.1f} dB after 110", flush=True)
        assert after_30 < -20.0, after_30
        assert after_110 < -40.0, after_110

    def test_r8_symmetry(self):
        # Run 5,000 updates at m = 6, one a sample, and check P after every one
        checked = []

        def check(engine, used, update):
            hermitian(engine, used)
            checked.append(update)

        residuals, engine = run_updates(5000, seed=8, interval=1, m=6, delta_exp=10, check=check)
        final = mean_db(residuals[-500:])
        print(f"  {len(checked)} updates checked, residual {final:.1f} dB, E_P {engine.exponent_p}", flush=True)
        assert len(checked) == 5000
        assert final < -40.0, final

    def test_r9_muted_chain(self):
        # Silence chain 3 for 2,000 updates at N = 4, then bring it back
        muted_chain(slots=None)

    def test_r9_muted_chain_one_term(self):
        # Repeat with slot 4 (x3 x3 conj(x3)) free, so that only one term loses its excitation
        muted_chain(slots=(0, 1, 2, 3, 5))


if __name__ == "__main__":
    unittest.main(verbosity=2)
