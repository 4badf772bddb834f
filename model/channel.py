# Synthetic transmit signals and PIM channel

import math
import random

import arith
from descriptor import operand_ages, pack_descriptor


def transmit_samples(count, seed, rms=0.3, chains=4, muted=()):
    """Return count transmit buses as lists of four (I, Q) pairs, complex Gaussian with clipping."""
    rng = random.Random(seed)
    sigma = rms / math.sqrt(2.0) * 32768.0
    samples = []
    for n in range(count):
        bus = []
        for chain in range(chains):
            if chain in muted:
                bus.append((0, 0))
                continue
            i = int(round(rng.gauss(0.0, sigma)))
            q = int(round(rng.gauss(0.0, sigma)))
            bus.append((max(-31000, min(31000, i)), max(-31000, min(31000, q))))
        samples.append(bus)
    return samples


def term_series(transmit, descriptor):
    """Return the basis term of descriptor for every transmit number, zero before the history fills."""
    chain_a, chain_b, chain_c, age_a, age_b, age_c = operand_ages(descriptor)
    series = []
    for n in range(len(transmit)):
        def operand(chain, age):
            if age > n:
                return (0, 0)
            return transmit[n - age][chain]
        series.append(arith.basis_term(operand(chain_a, age_a), operand(chain_b, age_b), operand(chain_c, age_c)))
    return series


class PimChannel:
    """Received samples made of weighted third-order terms plus Gaussian noise."""

    def __init__(self, descriptors, coefficients, noise_rms=2.0, seed=1):
        self.descriptors = list(descriptors)
        self.coefficients = coefficients
        self.noise_rms = noise_rms
        self.seed = seed

    def received(self, transmit, offset=0):
        """Return received buses for numbers 0..len-1, received q pairs with transmit q - offset."""
        rng = random.Random(self.seed)
        series = [term_series(transmit, descriptor) for descriptor in self.descriptors]
        buses = []
        for q in range(len(transmit)):
            n = q - offset
            bus = []
            for chain in range(4):
                value_i = rng.gauss(0.0, self.noise_rms)
                value_q = rng.gauss(0.0, self.noise_rms)
                if n >= 0:
                    for slot, coefficient in enumerate(self.coefficients[chain]):
                        term = series[slot][n]
                        value_i += coefficient.real * term[0] - coefficient.imag * term[1]
                        value_q += coefficient.real * term[1] + coefficient.imag * term[0]
                bus.append((arith.sat16(int(round(value_i))), arith.sat16(int(round(value_q)))))
            buses.append(bus)
        return buses


def power(buses):
    """Return the mean power of all chains of a list of buses, in LSB squared."""
    total = 0
    for bus in buses:
        for value in bus:
            total += value[0] * value[0] + value[1] * value[1]
    return total / max(1, len(buses) * len(buses[0]))


def decibels(ratio):
    return 10.0 * math.log10(ratio) if ratio > 0 else -math.inf


def default_descriptors():
    """Return three typical third-order terms: x0 x0 conj(x0), x0 x1 conj(x1) at a delay, x2 x2 conj(x3)."""
    return [
        pack_descriptor(delay=0, chain_a=0, chain_b=0, chain_c=0, offset_b=0, offset_c=0),
        pack_descriptor(delay=2, chain_a=0, chain_b=1, chain_c=1, offset_b=1, offset_c=0),
        pack_descriptor(delay=5, chain_a=2, chain_b=2, chain_c=3, offset_b=0, offset_c=3),
    ]
