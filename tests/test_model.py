# Reference model tests

import bisect
import math
import os
import random
import re
from fractions import Fraction
import sys
import unittest

import numpy

MODEL = os.environ.get("PIMC_MODEL_DIR",
                       os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
sys.path.insert(0, MODEL)

import arith
import channel
import pimc_model
import rls
import scoring
import stimulus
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
    loaded = [0] * 12
    for slot in slots:
        engine.reseed(slot, delta_exp, list(loaded))
        loaded[slot] = 1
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

    def test_saturation_by_store(self):
        # Clip each store in turn and check that the update names it
        full = (1 << 19) - 1
        used = [1, 1] + [0] * 10
        results = {}

        # Weights at the top of their range with E_w at 19, and a large residual
        engine = rls.UpdateEngine()
        engine.reseed(0, 10, [0] * 12)
        engine.reseed(1, 10, [1] + [0] * 11)
        for c in range(4):
            engine.weights[0][0][c] = (full, full)
            engine.exponent_w[0][c] = 19
            engine.width_w[0][c] = 19
        phi = [(1000, 0), (0, 0)] + [(0, 0)] * 10
        results["weights"] = engine.update(phi, [(30000, 30000)] * 4, used, 6, 10)

        # P at full scale and E_P = 31, so the covariance pass has no guard bit left
        engine = rls.UpdateEngine()
        engine.reseed(0, 31, [0] * 12)
        engine.reseed(1, 31, [1] + [0] * 11)
        phi = [(1, 0), (0, 0)] + [(0, 0)] * 10
        results["covariance"] = engine.update(phi, [(0, 0)] * 4, used, 6, 31)

        # P indefinite at E_P = 31, so that E_u is held at 31 and phi^H u is negative: E_k is held at 31
        engine = rls.UpdateEngine()
        engine.reseed(0, 31, [0] * 12)
        engine.reseed(1, 31, [1] + [0] * 11)
        engine.p[0][0] = engine.p[1][1] = (0, 0)
        engine.p[0][1] = engine.p[1][0] = (full, 0)
        phi = [(32767, 0), (-32767, 0)] + [(0, 0)] * 10
        results["gain"] = engine.update(phi, [(0, 0)] * 4, used, 6, 31)

        for name, (saturated, detail) in results.items():
            print(f"  {name}: clipped values {detail['clips']}", flush=True)
            assert saturated == any(detail["clips"].values()), (name, detail["clips"])
        weights = results["weights"][1]["clips"]
        assert weights["w"] == 8 and weights["u"] == weights["k"] == weights["p"] == 0, weights
        covariance = results["covariance"][1]["clips"]
        assert covariance["p"] >= 1 and covariance["u"] == covariance["k"] == covariance["w"] == 0, covariance
        gain = results["gain"][1]
        assert gain["clips"]["k"] >= 1 and gain["clips"]["u"] == 0, gain["clips"]
        assert gain["a"] < 1 << 24 and gain["exponent_r"] == 1, (gain["a"], gain["exponent_r"])


# Selection between terms of different power

STRONG_TERM = pack_descriptor(delay=0, chain_a=0, chain_b=0, chain_c=0, offset_b=0, offset_c=0)
WEAK_TERM = pack_descriptor(delay=0, chain_a=1, chain_b=1, chain_c=1, offset_b=0, offset_c=0)


def term_power(series):
    return sum(p[0] * p[0] + p[1] * p[1] for p in series) / len(series)


def explained_fraction(series, received):
    """Return the share of the residual energy that a least-squares fit of one term removes."""
    energy = sum(p[0] * p[0] + p[1] * p[1] for p in series)
    removed = 0.0
    total = 0.0
    for c in range(4):
        dot = sum(complex(p[0], -p[1]) * complex(*bus[c]) for p, bus in zip(series, received))
        removed += abs(dot) ** 2 / energy
        total += sum(bus[c][0] ** 2 + bus[c][1] ** 2 for bus in received)
    return removed / total


def two_power_run(window, seed):
    """Score a chain 0 term against a chain 1 term 6 dB down and return the model and the two shares.

    The chain 1 term holds half of the residual energy on every receive chain and the chain 0 term
    2 %, with uncorrelated noise for the rest.
    """
    count = 2 * window + 80
    transmit = channel.transmit_samples(count, seed, rms=0.25)
    quiet = channel.transmit_samples(count, seed + 1, rms=0.125)
    for n in range(count):
        transmit[n][1] = quiet[n][1]
    strong = channel.term_series(transmit, STRONG_TERM)
    weak = channel.term_series(transmit, WEAK_TERM)
    residual = 2000.0 ** 2
    weak_gain = math.sqrt(0.5 * residual / term_power(weak))
    strong_gain = math.sqrt(0.02 * residual / term_power(strong))
    sigma = math.sqrt(0.48 * residual / 2)
    rng = random.Random(seed + 2)
    phases = [(rng.uniform(0, 2 * math.pi), rng.uniform(0, 2 * math.pi)) for _ in range(4)]
    received = []
    for n in range(count):
        bus = []
        for c in range(4):
            value = weak_gain * complex(*weak[n]) * complex(math.cos(phases[c][0]), math.sin(phases[c][0])) \
                + strong_gain * complex(*strong[n]) * complex(math.cos(phases[c][1]), math.sin(phases[c][1])) \
                + complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
            bus.append((arith.sat16(round(value.real)), arith.sat16(round(value.imag))))
        received.append(bus)

    # Receive sample n 72 cycles after transmit strobe n, at the edge of transmit strobe n + 2, where it
    # counts as the earlier one. It takes number n + 1, so the distance is 1.
    tx_cycles = stimulus.regular_cycles(40, count)
    tx = [(cycle, arith.pack_bus(bus)) for cycle, bus in zip(tx_cycles, transmit)]
    rx = [(cycle + 72, arith.pack_bus(bus)) for cycle, bus in zip(tx_cycles, received)]
    distance = 1

    # Set the pairing, write the two candidates and W, then start the unit
    bus_ops = [
        (0, stimulus.WRITE, pimc_model.PAIRING, distance, 0),
        (40, stimulus.WRITE, pimc_model.DICTIONARY_BASE, STRONG_TERM, 0),
        (80, stimulus.WRITE, pimc_model.DICTIONARY_BASE + 4, WEAK_TERM, 0),
        (120, stimulus.WRITE, pimc_model.WINDOW, window, 0),
        (160, stimulus.WRITE, pimc_model.CONTROL, 1 | 1 << 2 | 8 << 8, 0),
    ]
    model = pimc_model.Model()
    result = model.run(tx, rx, bus_ops)
    sweeps = [cycle for cycle, name in result.events if name == "sweep_done"]
    return model, sweeps, explained_fraction(strong, received), explained_fraction(weak, received)


class SelectionTests(unittest.TestCase):

    def test_s5_power_normalized(self):
        # The chain 1 term removes far more residual energy, so it must be the best of the sweep
        model, sweeps, strong_share, weak_share = two_power_run(window=2048, seed=21)
        names = {STRONG_TERM: "chain 0 term", WEAK_TERM: "chain 1 term"}
        print(f"  explained energy: chain 0 term {100 * strong_share:.1f} %, chain 1 term "
              f"{100 * weak_share:.1f} %; {len(sweeps)} sweep, best {names.get(model.best_desc, hex(model.best_desc))}",
              flush=True)
        assert len(sweeps) == 1, sweeps
        assert weak_share > 10 * strong_share, (weak_share, strong_share)
        assert model.best_desc == WEAK_TERM, hex(model.best_desc)

    def test_s5_ranking_rule(self):
        # Check the cross-multiplied ranking against exact ratios, zero energy and ties included
        rng = random.Random(55)

        def window():
            kind = rng.randrange(4)
            if kind == 0:
                return (0, 0), (0, 0)
            if kind == 1:
                return (0, rng.randrange(1 << 10)), scoring.energy_pair(rng.randrange(1, 1 << 12))
            total = rng.randrange(1 << rng.randrange(1, 48))
            return (rng.randrange(33), rng.randrange(1 << 28, (1 << 33) + 1)), scoring.energy_pair(total)

        def ratio(score, energy):
            return Fraction(score[1] << (2 * score[0]), max(energy[1], 1) << energy[0])

        checked = 0
        for _ in range(20000):
            new = window()
            best = window() if rng.randrange(4) else new
            assert scoring.ranks_above(*new, *best) == (ratio(*new) > ratio(*best)), (new, best)
            checked += 1
        zero = ((0, 0), (0, 0))
        assert scoring.ranks_above((0, 1), (0, 1), *zero)
        assert not scoring.ranks_above(*zero, (0, 1), (0, 1))
        assert not scoring.ranks_above((0, 0), (3, 20000), *zero)
        assert not scoring.ranks_above((1, 1 << 28), (2, 1 << 14), (0, 1 << 30), (0, 1 << 14))
        assert scoring.energy_pair((1 << 47) - 1) == (32, (1 << 15) - 1)
        assert scoring.energy_pair(1 << 15) == (1, 1 << 14)
        assert scoring.best_energy_word((32, 0x7FFF)) == 0x80007FFF
        print(f"  {checked} random pairs ranked as their exact ratios", flush=True)


# Pairing across a break in one stream

BREAK_SHIFT = 2
BREAK_OFFSET = 2
BREAK_FRAME = 2000
BREAK_LENGTH = 1000


def break_run(kind, frames=3400, rx_start=47, shift=BREAK_SHIFT, offset=BREAK_OFFSET, seed=31):
    """Train two slots, break one stream at frame BREAK_FRAME and return what the model paired.

    A frame is one sample period of both streams, which run at 30.72 MSPS with their own phases.
    Received frame f holds the terms of transmit frame f - shift plus noise, a transmit frame without
    a strobe sends zero, and PAIRING is written with offset. Return (case, expected, paired, first,
    distances): expected[i] is the transmit frame that received sample i must be paired with, paired[i]
    the one it was paired with, first is the index of the first received sample sampled at or after
    the end of the break, and distances holds F(R) less the number of the carried transmit sample for
    the received samples before the break.
    """
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases"))
    import generate
    tx_cycles = stimulus.fractional_cycles(40, frames, phase=0.37)
    rx_cycles = stimulus.fractional_cycles(rx_start, frames, phase=0.81)
    tx_frames = list(range(frames))
    rx_frames = list(range(frames))
    gap = range(BREAK_FRAME, BREAK_FRAME + BREAK_LENGTH)
    transmit = channel.transmit_samples(frames, seed, rms=0.25)
    end = tx_cycles[BREAK_FRAME]
    if kind == "transmit pause":
        tx_frames = [f for f in tx_frames if f not in gap]
        for f in gap:
            transmit[f] = [(0, 0)] * 4
        end = tx_cycles[gap.stop]
    elif kind == "receive pause":
        rx_frames = [f for f in rx_frames if f not in gap]
        end = rx_cycles[gap.stop]
    elif kind == "early strobe":
        # The strobe comes 2 cycles early, so it is dropped and its sample is lost
        tx_cycles[BREAK_FRAME] -= 2
        end = tx_cycles[BREAK_FRAME]
    received = channel.PimChannel(generate.DESCRIPTORS[:2], generate.random_coefficients(21, 2), noise_rms=1.0,
                                  seed=seed + 1).received(transmit, shift)
    case = generate.Case("break", kind)
    case.add_tx([tx_cycles[f] for f in tx_frames], [transmit[f] for f in tx_frames])
    case.add_rx([rx_cycles[f] for f in rx_frames], [received[f] for f in rx_frames])

    # Load and train two slots as the pairing case does
    cycle = case.write(10, pimc_model.PAIRING, offset, "sample")
    cycle = case.write(cycle, pimc_model.WINDOW, 2)
    cycle = case.write(cycle, pimc_model.DELTA, 13, "boundary")
    cycle = generate.set_control(case, cycle, update=1, lambda_m=6)
    for slot, descriptor in enumerate(generate.DESCRIPTORS[:2]):
        cycle = generate.load_through_sweep(case, slot, descriptor, cycle + generate.BUS_SPACING)
        cycle += generate.BUS_SPACING
    result = case.run()
    assert not result.hazards, result.hazards[:3]

    # Name the transmit frame of every vector number
    frame_of_edge = {tx_cycles[f]: f for f in tx_frames}
    tx_edges = [edge for edge, _ in pimc_model.accept_strobes(case.tx)[0]]
    vector_frames = [frame_of_edge[edge] for edge in tx_edges]
    number_of_frame = {frame: number for number, frame in enumerate(vector_frames)}
    expected = [f - shift if f - shift in number_of_frame else None for f in rx_frames]
    paired = [None if sample["vector"] is None else vector_frames[sample["vector"]] for sample in result.samples]
    first = next(i for i, sample in enumerate(result.samples) if sample["edge"] >= end)

    # Measure the distance by the numbering rule, a receive strobe counting first at a shared edge.
    # Stop short of the break, where F(R) would take in the strobes missing from it.
    distances = set()
    for f in rx_frames:
        if f + 3 < BREAK_FRAME and f - shift in number_of_frame:
            latest = bisect.bisect_left(tx_edges, rx_cycles[f]) - 1
            distances.add(latest - number_of_frame[f - shift])
    return case, expected, paired, first, distances


def check_break(testcase, kind, offset=BREAK_OFFSET, **options):
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases"))
    import generate
    case, expected, paired, first, distances = break_run(kind, offset=offset, **options)
    result = case.result
    model = case.model
    realigns = pimc_model.number_receive(case.tx, case.rx)[1]
    testcase.assertEqual(distances, {offset}, "the streams' distance differs from the offset written")

    # Allow offset + 2 samples without a vector after the break
    bound = first + offset + 2
    settle = bound + 8
    wrong_before = sum(1 for i in range(200, first) if paired[i] != expected[i] and paired[i] is not None)
    unpaired_after = sum(1 for i in range(first, len(paired)) if paired[i] is None)
    wrong_after = [i for i in range(first, len(paired))
                   if paired[i] != expected[i] and (i >= bound or paired[i] is not None)]
    before = generate.residual_db(result, BREAK_FRAME - 240, BREAK_FRAME)
    after = generate.residual_db(result, settle, settle + 240)
    updates_after = sum(1 for update in result.updates if update["sample"] >= bound)
    print(f"  {kind}: {unpaired_after} unpaired and {len(wrong_after)} misplaced of the "
          f"{len(paired) - first} samples from the end of the break, residual {before} dB before and "
          f"{after} dB after, {updates_after} updates after, offset {offset}, {len(realigns)} realignments",
          flush=True)
    testcase.assertEqual(len(realigns), 1 if kind == "none" else 2)
    testcase.assertEqual(wrong_before, 0)
    testcase.assertEqual(wrong_after, [], f"samples paired wrongly, or unpaired from {bound} on")
    testcase.assertEqual(model.slot_used[:3], [1, 1, 0])
    testcase.assertLess(after, -30.0)
    testcase.assertGreater(updates_after, 0)


# Receive streams that start late

LATE_TX_START = 200
LATE_BLOCK = 14


def late_start_run(k, offsets, drop=None, seed=41):
    """Play a receive stream that starts 36 k + 10 cycles after the first transmit strobe.

    Both streams strobe every 36 cycles, and CONTROL is 0x801. PAIRING takes each value of offsets
    for LATE_BLOCK received samples, written 30 cycles before the first of them. With drop set, an
    extra receive strobe 20 cycles after received sample drop is dropped and arms a realignment.
    Return the model's result and the edge of that extra strobe.
    """
    count = len(offsets) * LATE_BLOCK
    tx_cycles = stimulus.regular_cycles(LATE_TX_START, count + k + 4)
    rx_cycles = stimulus.regular_cycles(LATE_TX_START + 36 * k + 10, count)
    transmit = channel.transmit_samples(len(tx_cycles), seed)
    received = channel.transmit_samples(count + 1, seed + 1)
    tx = [(cycle, arith.pack_bus(bus)) for cycle, bus in zip(tx_cycles, transmit)]
    rx = [(cycle, arith.pack_bus(bus)) for cycle, bus in zip(rx_cycles, received)]
    extra = None
    if drop is not None:
        extra = rx_cycles[drop] + 20
        rx = sorted(rx + [(extra, arith.pack_bus(received[count]))])
    bus = [(20, stimulus.WRITE, pimc_model.CONTROL, 0x801, 0)]
    for block, offset in enumerate(offsets):
        bus.append((rx_cycles[block * LATE_BLOCK] - 30, stimulus.WRITE, pimc_model.PAIRING, offset, 0))
    result = pimc_model.Model().run(tx, rx, bus)
    assert not result.hazards, result.hazards[:3]
    return result, extra


def late_vector(sample):
    """Return the transmit strobe 82 cycles before a received sample, the one that offset 2 pairs."""
    return (sample["edge"] - 82 - LATE_TX_START) // 36


class PairingTests(unittest.TestCase):

    def test_s3_transmit_pause(self):
        # Transmit stops for 1,000 sample periods while receive runs on
        check_break(self, "transmit pause")

    def test_s3_receive_pause(self):
        # Receive stops for 1,000 sample periods while transmit runs on
        check_break(self, "receive pause")

    def test_s3_early_transmit_strobe(self):
        # One transmit strobe comes 2 cycles early, is dropped and its sample is lost
        check_break(self, "early strobe")

    def test_s3_late_receive_stream(self):
        # Receive frame f comes 60 or 61 cycles after transmit frame f, after transmit frame f + 1, and
        # carries transmit frame f, so the distance is 1 before and after the realignment
        for kind in ("receive pause", "transmit pause"):
            check_break(self, kind, shift=0, offset=1, rx_start=100)

    def test_s3_regular_streams(self):
        # Gaps of 36 and 37 cycles never move the pairing, with receive strobes 7 to 8 or 35 to 36
        # cycles after the transmit strobes, the latter at times at the edge of the next one
        for rx_start in (47, 75):
            check_break(self, "none", frames=2600, rx_start=rx_start)

    def test_s3_late_start_offsets(self):
        # Each received sample comes 82 cycles after the transmit strobe two before its own number,
        # so offset 2 alone pairs, however late the receive stream starts
        offsets = list(range(8))
        for k in range(5):
            result, _ = late_start_run(k, offsets)
            counts = []
            for block in range(len(offsets)):
                samples = result.samples[block * LATE_BLOCK:(block + 1) * LATE_BLOCK]
                counts.append(sum(1 for sample in samples if sample["vector"] is not None))
                for sample in samples:
                    if sample["vector"] is not None:
                        self.assertEqual(sample["vector"], late_vector(sample), f"k = {k}, offset {offsets[block]}")
            print(f"  k = {k}: samples paired at offsets 0 to 7: {counts}", flush=True)
            self.assertEqual(counts, [LATE_BLOCK if offset == 2 else 0 for offset in offsets], f"k = {k}")

    def test_s3_late_start_realign(self):
        # A dropped receive strobe realigns a late stream at the offset it started with. At most
        # offset + 2 samples from the dropped strobe on have no vector, and the rest are paired.
        offset = 2
        drop = 40
        for k in range(5):
            result, extra = late_start_run(k, [offset] * 6, drop=drop)
            samples = result.samples
            early = sum(1 for sample in samples[max(0, offset - k):drop + 1] if sample["vector"] is None)
            after = [sample for sample in samples if sample["edge"] >= extra]
            unpaired = [i for i, sample in enumerate(after) if sample["vector"] is None]
            misplaced = [sample["edge"] for sample in samples
                         if sample["vector"] is not None and sample["vector"] != late_vector(sample)]
            resumed = max(unpaired) + 1 if unpaired else 0
            print(f"  k = {k}: {early} unpaired before the drop, {len(unpaired)} after it, "
                  f"{len(misplaced)} misplaced", flush=True)
            self.assertEqual(early, 0, f"k = {k}")
            self.assertLessEqual(resumed, offset + 2, f"k = {k}")
            self.assertEqual(len(unpaired), resumed, f"k = {k}")
            self.assertEqual(misplaced, [], f"k = {k}")


# Second review cases

def dequantized(engine, used):
    """Return P over the used slots as a complex matrix in real units."""
    slots = [t for t in range(12) if used[t]]
    scale = 2.0 ** (engine.exponent_p - 19)
    return numpy.array([[complex(*engine.p[i][j]) * scale for j in slots] for i in slots])


def smallest_eigenvalue(engine, used):
    """Return the smallest eigenvalue of P in LSBs of E_P."""
    matrix = dequantized(engine, used)
    return numpy.linalg.eigvalsh(matrix)[0] / 2.0 ** (engine.exponent_p - 19)


def gain_product(phi, u):
    return sum(phi[t][0] * u[t][0] + phi[t][1] * u[t][1] for t in range(12))


def stepped_channel(count, seed, interval, levels):
    """Return (received, term series) with the transmit amplitude halved levels[k] times in interval k."""
    transmit = channel.transmit_samples(count, seed, rms=0.5)
    for n in range(count):
        shift = levels[(n // interval) % len(levels)]
        transmit[n] = [(value[0] >> shift, value[1] >> shift) for value in transmit[n]]
    rng = random.Random(seed + 1)
    coefficients = [[complex(rng.uniform(-1, 1), rng.uniform(-1, 1)) for _ in range(3)] for _ in range(4)]
    received = channel.PimChannel(TERMS[:3], coefficients, noise_rms=1.0, seed=seed + 2).received(transmit)
    series = [channel.term_series(transmit, descriptor) for descriptor in TERMS]
    return received, series


class TimingTests(unittest.TestCase):

    # Update grid of the RTL

    def test_interval_matches_rtl(self):
        path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "pimc_rx_path.v")
        with open(path) as handle:
            found = re.search(r"INTERVAL = LANES == 2 \? 5'd(\d+) : 5'd(\d+);", handle.read())
        assert found, f"no update interval in {path}"
        rtl = {2: int(found.group(1)), 3: int(found.group(2))}
        for lanes in (2, 3):
            model = pimc_model.Timing(lanes).interval
            assert model == rtl[lanes], \
                f"{lanes} lanes: the model updates every {model} samples, the RTL every {rtl[lanes]}"


class SecondReviewTests(unittest.TestCase):

    def test_s1_muted_pair_held(self):
        # Slots 4 and 5 at delta with P(4, 5) = -delta / 2, silent for 100 updates at m = 6, then
        # brought back with equal terms. The held rows keep P(4, 5) where it is, so P stays
        # positive semidefinite and alpha stays at or above 1.
        m = 6
        delta_exp = 10
        used = [1] * 6 + [0] * 6
        engine = rls.UpdateEngine()
        for slot in range(6):
            engine.reseed(slot, delta_exp, [int(t < slot) for t in range(12)])
        seed_value = engine.p[4][4][0]
        assert seed_value * 2 ** (engine.exponent_p - 19) == 2 ** delta_exp
        engine.p[4][5] = (-seed_value // 2, 0)
        engine.p[5][4] = (-seed_value // 2, 0)
        cross = engine.p[4][5][0] * 2.0 ** (engine.exponent_p - 19)
        rng = random.Random(11)

        # Allow one LSB of rounding in each of the six entries of a row
        bound = -6.0

        def term():
            return (rng.randint(-8000, 8000), rng.randint(-8000, 8000))

        # Excite slots 0 to 3 only
        lowest = None
        for update in range(100):
            phi = [term() for _ in range(4)] + [(0, 0)] * 8
            saturated, _ = engine.update(phi, [term() for _ in range(4)], used, m, delta_exp)
            engine.swap()
            assert not saturated, update
            now = engine.p[4][5][0] * 2.0 ** (engine.exponent_p - 19)
            assert abs(now) <= abs(cross), (update, now, cross)
            eigenvalue = smallest_eigenvalue(engine, used)
            lowest = eigenvalue if lowest is None else min(lowest, eigenvalue)
            assert eigenvalue >= bound, (update, eigenvalue)
        print(f"  muted: P(4, 5) {now / 2 ** delta_exp:.3f} delta after 100 updates, "
              f"smallest eigenvalue {lowest:.1f} LSB", flush=True)

        # Bring both back with the same term
        alphas = []
        for update in range(400):
            x = term()
            phi = [term() for _ in range(4)] + [x, x] + [(0, 0)] * 6
            saturated, detail = engine.update(phi, [term() for _ in range(4)], used, m, delta_exp)
            engine.swap()
            assert not saturated, update
            assert gain_product(phi, detail["u"]) >= 0, update
            alphas.append(detail["a"] / 2.0 ** 24)
            eigenvalue = smallest_eigenvalue(engine, used)
            lowest = min(lowest, eigenvalue)
            assert eigenvalue >= bound, (update, eigenvalue)
        print(f"  restored: alpha {alphas[0]:.2f} at the first update, at least {min(alphas):.4f} in 400, "
              f"smallest eigenvalue {lowest:.1f} LSB, P(4, 5) {engine.p[4][5][0] * 2.0 ** (engine.exponent_p - 19 - delta_exp):.3f} delta",
              flush=True)
        assert min(alphas) >= 1.0, min(alphas)

    def test_s1_diagonal_test_implies_held(self):
        # A diagonal that the pass leaves undivided must belong to a held row, for every D, E_P and
        # E_P'. The product k_t conj(u_t) only lowers X.I, so it is left at zero here.
        used = [1] + [0] * 11
        cases = 0
        for delta_exp in range(-32, 32):
            for exponent_p in range(-32, 32):
                bit = rls.clamp(delta_exp - exponent_p + 19, 0, 19)
                values = {1, (1 << 19) - 1, 1 << bit, (1 << bit) - 1, (1 << bit) + 1}
                for width in range(20):
                    exponent_new = rls.clamp_exponent(exponent_p + width - 18)
                    threshold = 1 << rls.delta_threshold_bits(delta_exp, exponent_new)
                    flags = rls.Flags()
                    for value in values:
                        if not 0 < value < 1 << 19:
                            continue
                        x = rls.align((value, 0), exponent_p - exponent_new + 20, flags)
                        held = rls.held_rows([[(value, 0)]], exponent_p, used, delta_exp)[0]
                        cases += 1
                        if x[0] >= threshold:
                            assert held, (delta_exp, exponent_p, exponent_new, value)
        print(f"  {cases} diagonal values checked", flush=True)

    def test_s2_amplitude_steps(self):
        # Transmit amplitude halved or doubled at every snapshot (terms 8 times smaller or larger),
        # through the first update after a reset and the first after a load: no store saturates.
        interval = 4
        for name, levels in (("stairs", [0, 1, 2, 3, 2, 1]), ("alternate", [0, 1]), ("large first", [0, 3, 0, 2])):
            count = interval * 300
            received, series = stepped_channel(count, seed=21, interval=interval, levels=levels)
            engine = rls.UpdateEngine()
            used = [0] * 12
            updates = 0
            running = False
            saturations = []
            for q in range(count):
                number = q // interval
                boundary = q % interval == 0
                if boundary and running:
                    engine.swap()
                    running = False

                # Core reset at update 150, loads at 0, 150 and 100 (slot 5)
                if boundary and number == 150:
                    engine.core_reset()
                    used = [0] * 12
                if boundary and number in (0, 150):
                    for slot in range(5):
                        engine.reseed(slot, 10, used)
                        used[slot] = 1
                if boundary and number == 100:
                    engine.reseed(5, 10, used)
                    used[5] = 1
                phi = [series[t][q] if used[t] else (0, 0) for t in range(len(TERMS))] + [(0, 0)] * 6
                bank = engine.bank
                errors = []
                for c in range(4):
                    weights = [engine.weights[bank][t][c] if used[t] else (0, 0) for t in range(12)]
                    errors.append(arith.cancel_chain(received[q][c], weights, phi, used, engine.exponent_w[bank][c]))
                if boundary:
                    saturated, _ = engine.update(phi, errors, used, 6, 10)
                    running = True
                    updates += 1
                    if saturated:
                        saturations.append(number)
            print(f"  {name}: {updates} updates, saturated at {saturations[:8]}", flush=True)
            assert not saturations, (name, saturations)

    def test_s2_u_guard_bit(self):
        # A sum A_0 just below a power of two rounds up to 2^19 at the u store unless the exponent
        # of u leaves a guard bit: (2^33 - 8) at E_P = 12 is P(0, 0) = 262152 times 32767.
        engine = rls.UpdateEngine()
        engine.reseed(0, 10, [0] * 12)
        engine.p[0][0] = (262152, 0)
        engine.mp = 262152
        used = [1] + [0] * 11
        phi = [(32767, 0)] + [(0, 0)] * 11
        saturated, detail = engine.update(phi, [(100, 0)] * 4, used, 6, 10)
        print(f"  u_0 = {detail['u'][0]}, E_u = {engine.exponent_u}", flush=True)
        assert not saturated

    def test_s2_reseed_after_convergence(self):
        # Converge P far below delta, then load slot 5: its diagonal must be delta exactly and
        # every other entry keep its value to within half an LSB of the new exponent.
        interval = 4
        delta_exp = 14
        count = interval * 200
        _, received, series = pim_channel(count + interval * 40, seed=31)
        slots = range(5)
        used = [int(t in slots) for t in range(12)]
        engine = rls.UpdateEngine()
        for slot in slots:
            engine.reseed(slot, delta_exp, [int(t < slot) for t in range(12)])

        def run(first, last, used):
            running = False
            saturations = []
            for q in range(first, last):
                if q % interval == 0 and running:
                    engine.swap()
                    running = False
                phi = [series[t][q] if used[t] else (0, 0) for t in range(len(TERMS))] + [(0, 0)] * 6
                bank = engine.bank
                errors = []
                for c in range(4):
                    weights = [engine.weights[bank][t][c] if used[t] else (0, 0) for t in range(12)]
                    errors.append(arith.cancel_chain(received[q][c], weights, phi, used, engine.exponent_w[bank][c]))
                if q % interval == 0:
                    saturated, _ = engine.update(phi, errors, used, 6, delta_exp)
                    running = True
                    if saturated:
                        saturations.append(q // interval)
            if running:
                engine.swap()
            return saturations

        assert not run(0, count, used)
        before = [row[:] for row in engine.p]
        exponent_before = engine.exponent_p
        largest = max(rls.cabs(engine.p[i][j]) for i in slots for j in slots)
        print(f"  converged: E_P {exponent_before}, largest entry {largest * 2.0 ** (exponent_before - 19 - delta_exp):.5f} delta",
              flush=True)
        assert exponent_before <= delta_exp - 6, exponent_before

        engine.reseed(5, delta_exp, used)
        exponent_after = engine.exponent_p
        diagonal = engine.p[5][5]
        print(f"  reseed: E_P {exponent_before} -> {exponent_after}, P(5, 5) = {diagonal} "
              f"({diagonal[0] * 2.0 ** (exponent_after - 19 - delta_exp):.5f} delta)", flush=True)
        assert diagonal[1] == 0 and diagonal[0] * 2 ** (exponent_after - 19) == 2 ** delta_exp, diagonal
        lsb = 2.0 ** (exponent_after - 19)
        for i in slots:
            for j in slots:
                entry = engine.p[i][j]
                assert max(abs(entry[0]), abs(entry[1])) < (1 << 19) - 1, (i, j, entry)
                for part in range(2):
                    old = before[i][j][part] * 2.0 ** (exponent_before - 19)
                    assert abs(entry[part] * lsb - old) <= lsb / 2, (i, j, entry, before[i][j])
        used[5] = 1
        saturations = run(count, count + interval * 40, used)
        print(f"  40 updates after the load, saturated at {saturations}", flush=True)
        assert not saturations, saturations


if __name__ == "__main__":
    unittest.main(verbosity=2)
