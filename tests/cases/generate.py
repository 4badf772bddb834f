#!/usr/bin/env python3
# Test case generator

import argparse
import math
import os
import random
import sys
import textwrap

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import arith
import channel
import pimc_model as pm
import stimulus
from descriptor import pack_descriptor

COMMAND_LINE = "python3 tests/cases/generate.py"
TX_START = 40
RX_LAG = 72
BUS_SPACING = 40
END_MARK_SAMPLE = "F" * 40
END_MARK_BUS = "F" * 32


class Case:
    """Strobes, bus operations and the expectations of one test case."""

    def __init__(self, name, summary, lanes=2):
        self.name = name
        self.summary = summary
        self.lanes = lanes
        self.timing = pm.Timing(lanes)
        self.tx = []
        self.rx = []
        self.operations = []
        self.notes = []
        self.figures = {}
        self.result = None
        self.model = None
        self.control = {"cancel": 1, "update": 0, "select": 0, "lambda_m": 8}

    # Strobes

    def add_tx(self, cycles, samples):
        for cycle, sample in zip(cycles, samples):
            self.tx.append((cycle, arith.pack_bus(sample)))
        self.tx.sort()

    def add_rx(self, cycles, samples):
        for cycle, sample in zip(cycles, samples):
            self.rx.append((cycle, arith.pack_bus(sample)))
        self.rx.sort()

    def tx_edges(self):
        return [cycle for cycle, _ in pm.accept_strobes(self.tx)[0]]

    def rx_edges(self):
        return [cycle for cycle, _ in pm.accept_strobes(self.rx)[0]]

    # Bus operations

    def free(self, cycle):
        return all(abs(cycle - other[0]) >= BUS_SPACING for other in self.operations)

    def write(self, start, address, data, *effects):
        """Add a write at the first cycle from start that meets no decision and no other operation."""
        cycle = start
        while True:
            cycle = pm.safe_bus_cycle(cycle, set(effects), self.tx_edges(), self.rx_edges(), self.lanes)
            if self.free(cycle):
                break
            cycle += 1
        self.operations.append((cycle, stimulus.WRITE, address, data & 0xFFFFFFFF, 0))
        self.operations.sort()
        self.result = None
        return cycle

    def read(self, start, address, quiet=True):
        """Add a compared read at the first cycle from start at which its data are fixed."""
        self.run()
        cycle = start
        while True:
            operation = (cycle, stimulus.READ_COMPARE, address, 0, 0xFFFFFFFF)
            if self.free(cycle) and (not quiet or self.model.operation_hazard(-1, operation) is None):
                break
            cycle += 4
        self.operations.append(operation)
        self.operations.sort()
        return cycle

    def boundary_after(self, cycle):
        """Return the edge of the first boundary sample whose acceptance comes after cycle."""
        edges = self.rx_edges()
        for position in range(0, len(edges), self.timing.interval):
            if edges[position] + 1 > cycle:
                return edges[position]
        raise SystemExit(f"{self.name}: no boundary sample after cycle {cycle}")

    def sample_after_cycle(self, cycle):
        """Return the number of the first accepted received sample sampled after cycle."""
        for index, edge in enumerate(self.rx_edges()):
            if edge > cycle:
                return index
        raise SystemExit(f"{self.name}: no received sample after cycle {cycle}")

    def run(self):
        if self.result is None:
            self.model = pm.Model(self.lanes)
            self.result = self.model.run(self.tx, self.rx, self.operations)
        return self.result

    def events(self, name, after=0):
        return [cycle for cycle, event in self.run().events if event == name and cycle > after]

    def next_sweep(self, after):
        cycles = self.events("sweep_done", after)
        if not cycles:
            raise SystemExit(f"{self.name}: no sweep completes after cycle {after}")
        return cycles[0]


# Shared stimulus

def regular_streams(count, lag=RX_LAG, start=TX_START):
    tx_cycles = stimulus.regular_cycles(start, count)
    rx_cycles = [cycle + lag for cycle in tx_cycles]
    return tx_cycles, rx_cycles


def pim_streams(count, descriptors, coefficients, seed, offset=0, noise=1.0, rms=0.25, muted=None):
    transmit = channel.transmit_samples(count, seed, rms=rms)
    if muted is not None:
        chain, first, last = muted
        for n in range(first, min(last, count)):
            transmit[n][chain] = (0, 0)
    received = channel.PimChannel(descriptors, coefficients, noise_rms=noise, seed=seed + 1000).received(
        transmit, offset)
    return transmit, received


def random_coefficients(seed, terms, scale=1.0):
    rng = random.Random(seed)
    return [[complex(rng.uniform(-scale, scale), rng.uniform(-scale, scale)) for _ in range(terms)]
            for _ in range(4)]


def control(cancel=1, update=0, select=0, lambda_m=8):
    return cancel | update << 1 | select << 2 | lambda_m << 8


def set_control(case, cycle, **fields):
    """Write CONTROL with the given fields changed from the last value that the case wrote."""
    case.control.update(fields)
    return case.write(cycle, pm.CONTROL, control(**case.control), "restart", "boundary", "sample")


def load_after_sweep(case, slot, after, stop=True):
    """Issue a load of slot once a sweep has completed after cycle after.

    With stop set, the selection unit is stopped first, so that no later sweep can meet the command
    point. Otherwise the command moves to later boundaries until it meets no sweep. Return the edge
    of the boundary sample at which the load acts.
    """
    done = case.next_sweep(after)
    cycle = done + 8
    if stop:
        cycle = set_control(case, cycle, select=0) + BUS_SPACING
    while True:
        command = case.write(cycle, pm.COMMAND, 1 | slot << 4, "boundary")
        boundary = case.boundary_after(command + pm.BUS_SPAN[1])
        if not any("command point" in text for text in case.run().hazards):
            return boundary
        case.operations.remove((command, stimulus.WRITE, pm.COMMAND, 1 | slot << 4, 0))
        case.result = None
        cycle = boundary + 100


def load_through_sweep(case, slot, descriptor, after, entry=0):
    """Write descriptor as the only live dictionary entry, run one sweep and load it into slot."""
    cycle = case.write(after, pm.DICTIONARY_BASE + 4 * entry, descriptor)
    cycle = set_control(case, cycle + BUS_SPACING, select=1)
    return load_after_sweep(case, slot, cycle)


def final_reads(case, cycle, slots=(), covariance=False, terms=False, registers=True):
    """Read counters, status and state after the strobes have stopped."""
    if registers:
        for address in (pm.ID, pm.CONTROL, pm.PAIRING, pm.WINDOW, pm.DELTA, pm.STATUS, pm.TX_DROPS,
                        pm.RX_DROPS, pm.PAIR_ERRORS, pm.UPDATES, pm.BEST_DESC, pm.BEST_SCORE, pm.CORE_STATUS,
                        pm.IRQ_STATUS):
            cycle = case.read(cycle, address) + BUS_SPACING
        for register in range(12):
            cycle = case.read(cycle, pm.EXPONENTS_BASE + 4 * register) + BUS_SPACING
    for bank in range(2):
        for slot in slots:
            for chain in range(4):
                for part in range(2):
                    word = 12 * bank + slot
                    address = pm.WEIGHTS_BASE + 4 * (8 * word + 2 * chain + part)
                    cycle = case.read(cycle, address, quiet=False) + BUS_SPACING
    if covariance:
        for i in range(12):
            for j in range(12):
                for part in range(2):
                    address = pm.COVARIANCE_BASE + 4 * (2 * (12 * i + j) + part)
                    cycle = case.read(cycle, address, quiet=False) + BUS_SPACING
    if terms:
        for slot in range(12):
            for part in range(2):
                cycle = case.read(cycle, pm.TERMS_BASE + 4 * (2 * slot + part), quiet=False) + BUS_SPACING
    return cycle


def quiet_after(case):
    """Return a cycle after every strobe, output and update pass of the case."""
    return max(case.tx_edges() + case.rx_edges()) + pm.UPDATE_SPAN + 100


def residual_db(result, first, last):
    """Return the residual power of received samples first to last - 1 relative to their input power."""
    samples = result.samples[first:last]
    received = channel.power([sample["received"] for sample in samples])
    return round(channel.decibels(channel.power([sample["errors"] for sample in samples]) / received), 1)


def updates_to_margin(case, result, margin_db):
    """Return the first update count k after which every interval is at least margin_db down.

    The bank of the k-th update cancels the samples from the boundary that completes it up to the
    next boundary.
    """
    interval = case.timing.interval
    records = [record["sample"] + interval for record in result.updates]
    levels = [residual_db(result, first, first + interval) for first in records
              if first + interval <= len(result.samples)]
    for k in range(len(levels)):
        if all(level <= -margin_db for level in levels[k:]):
            return k + 1
    return None


# Cases

DESCRIPTORS = channel.default_descriptors()
EXTRA = [
    pack_descriptor(delay=1, chain_a=1, chain_b=1, chain_c=1, offset_b=0, offset_c=0),
    pack_descriptor(delay=0, chain_a=3, chain_b=3, chain_c=3, offset_b=0, offset_c=0),
    pack_descriptor(delay=3, chain_a=0, chain_b=2, chain_c=1, offset_b=2, offset_c=1),
    pack_descriptor(delay=7, chain_a=1, chain_b=3, chain_c=0, offset_b=4, offset_c=9),
    pack_descriptor(delay=12, chain_a=2, chain_b=0, chain_c=2, offset_b=15, offset_c=2),
]


def case_converge(lanes=2):
    suffix = "" if lanes == 2 else "_lanes3"
    case = Case("converge" + suffix,
                "Convergence on a synthetic PIM channel. The received samples are three third-order terms "
                "of the transmit samples with complex coefficients, plus noise of 1 LSB rms. The three "
                "terms are loaded through the selection unit one at a time, the selection unit is then "
                "stopped and the update runs at m = 6 from the reseed value delta = 2^14.", lanes)
    count = 1600
    transmit, received = pim_streams(count, DESCRIPTORS, random_coefficients(3, 3), seed=5)
    tx_cycles, rx_cycles = regular_streams(count)
    case.add_tx(tx_cycles, transmit)
    case.add_rx(rx_cycles, received)

    cycle = case.write(10, pm.DELTA, 14)
    cycle = case.write(cycle, pm.WINDOW, 2)
    case.control["lambda_m"] = 6
    for slot, descriptor in enumerate(DESCRIPTORS):
        cycle = load_through_sweep(case, slot, descriptor, cycle + BUS_SPACING) + BUS_SPACING
    start = set_control(case, cycle, update=1)
    final_reads(case, quiet_after(case), slots=range(3))
    result = case.run()

    first = case.sample_after_cycle(start + pm.BUS_SPAN[1])
    case.figures["received_power_db"] = round(channel.decibels(channel.power(received)), 1)
    case.figures["residual_first_24_db"] = residual_db(result, first, first + 24)
    case.figures["residual_last_240_db"] = residual_db(result, count - 240, count)
    case.figures["updates_to_20_db"] = updates_to_margin(case, result, 20)
    case.figures["updates_to_40_db"] = updates_to_margin(case, result, 40)
    return case


def case_workload():
    case = Case("workload",
                "Sustained workload for throughput, latency, update interval and power activity. Both "
                "directions strobe every 36 cycles for 2,400 samples. The received samples carry three "
                "PIM terms. The dictionary holds those three and five others, the selection unit scores "
                "them over windows of 16 samples, the update runs at every boundary at m = 7, and each "
                "of three load commands takes the best descriptor of the latest sweep into the next slot.")
    count = 2400
    transmit, received = pim_streams(count, DESCRIPTORS, random_coefficients(11, 3), seed=12)
    tx_cycles, rx_cycles = regular_streams(count)
    case.add_tx(tx_cycles, transmit)
    case.add_rx(rx_cycles, received)

    dictionary = [EXTRA[0], DESCRIPTORS[1], EXTRA[1], EXTRA[2], DESCRIPTORS[0], EXTRA[3], DESCRIPTORS[2], EXTRA[4]]
    cycle = case.write(10, pm.DELTA, 12)
    cycle = case.write(cycle, pm.WINDOW, 16)
    cycle = case.write(cycle, pm.IRQ_ENABLE, 0xFF)
    for entry, descriptor in enumerate(dictionary):
        cycle = case.write(cycle, pm.DICTIONARY_BASE + 4 * entry, descriptor)
    cycle = set_control(case, cycle, update=1, select=1, lambda_m=7)
    for slot in range(3):
        cycle = load_after_sweep(case, slot, cycle, stop=False) + BUS_SPACING
    final_reads(case, quiet_after(case), slots=range(3))
    result = case.run()
    loaded = [case.model.slot_desc[slot] for slot in range(3)]
    case.notes.append("The loads take descriptors " + ", ".join(f"{d:#07x}" for d in loaded)
                      + f" (the channel's terms are {', '.join(f'{d:#07x}' for d in DESCRIPTORS)}).")
    case.figures["residual_last_240_db"] = residual_db(result, count - 240, count)
    return case


def case_pairing():
    case = Case("pairing",
                "Pairing by number with 36/37-cycle strobes. Both directions run at 30.72 MSPS on the "
                "1.125 GHz clock, so their gaps are 36 or 37 cycles, with independent phases. Received "
                "sample q is paired with transmit sample q - 2. A few strobes in each direction come 12 to "
                "35 cycles after an accepted one and are dropped. Two terms are loaded and the update "
                "runs. The transmit strobes stop after 1,000 samples while 30 more are received, so the "
                "last ones have no term vector and leave uncancelled.")
    count = 1000
    extra = 30
    offset = 2
    transmit, received = pim_streams(count + extra, DESCRIPTORS[:2], random_coefficients(21, 2), seed=22,
                                     offset=offset)
    tx_cycles = stimulus.fractional_cycles(TX_START, count, phase=0.37)
    rx_cycles = stimulus.fractional_cycles(TX_START + 7, count + extra, phase=0.81)
    case.add_tx(tx_cycles, transmit[:count])
    case.add_rx(rx_cycles, received)
    rng = random.Random(23)

    def junk():
        return [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(4)]

    case.add_tx([tx_cycles[100] + 12, tx_cycles[300] + 35, tx_cycles[301] + 20], [junk(), junk(), junk()])
    case.add_rx([rx_cycles[150] + 20, rx_cycles[500] + 35, rx_cycles[700] + 1], [junk(), junk(), junk()])

    cycle = case.write(10, pm.PAIRING, offset)
    cycle = case.write(cycle, pm.WINDOW, 2)
    cycle = case.write(cycle, pm.DELTA, 13)
    cycle = set_control(case, cycle, update=1, lambda_m=6)
    for slot, descriptor in enumerate(DESCRIPTORS[:2]):
        cycle = load_through_sweep(case, slot, descriptor, cycle + BUS_SPACING) + BUS_SPACING
    final_reads(case, quiet_after(case), slots=range(2))
    result = case.run()
    case.figures["residual_last_240_paired_db"] = residual_db(result, count - 240, count)
    return case


ONE_CHAIN = [
    pack_descriptor(delay=0, chain_a=0, chain_b=0, chain_c=0, offset_b=0, offset_c=0),
    pack_descriptor(delay=1, chain_a=0, chain_b=0, chain_c=0, offset_b=0, offset_c=1),
    pack_descriptor(delay=0, chain_a=0, chain_b=0, chain_c=0, offset_b=1, offset_c=2),
    pack_descriptor(delay=2, chain_a=0, chain_b=0, chain_c=0, offset_b=2, offset_c=0),
    pack_descriptor(delay=5, chain_a=0, chain_b=0, chain_c=0, offset_b=3, offset_c=3),
    pack_descriptor(delay=17, chain_a=0, chain_b=0, chain_c=0, offset_b=15, offset_c=0),
    pack_descriptor(delay=40, chain_a=0, chain_b=0, chain_c=0, offset_b=0, offset_c=15),
    pack_descriptor(delay=63, chain_a=0, chain_b=0, chain_c=0, offset_b=1, offset_c=14),
    pack_descriptor(delay=100, chain_a=0, chain_b=0, chain_c=0, offset_b=7, offset_c=9),
    pack_descriptor(delay=112, chain_a=0, chain_b=0, chain_c=0, offset_b=15, offset_c=15),
    pack_descriptor(delay=126, chain_a=0, chain_b=0, chain_c=0, offset_b=1, offset_c=0),
    pack_descriptor(delay=3, chain_a=0, chain_b=0, chain_c=0, offset_b=0, offset_c=0),
]


def case_one_chain():
    case = Case("one_chain",
                "Terms that read all three operands from one chain, with strobes exactly 36 cycles apart. "
                "Twelve descriptors on chain 0, with ages from 0 to 127 and offsets from 0 to 15, are "
                "loaded into all twelve slots through the selection unit, while the update runs. The term "
                "table is read at the end.")
    count = 760
    coefficients = random_coefficients(31, 4, scale=0.8)
    transmit, received = pim_streams(count, [ONE_CHAIN[0], ONE_CHAIN[3], ONE_CHAIN[8], ONE_CHAIN[10]],
                                     coefficients, seed=32)
    tx_cycles, rx_cycles = regular_streams(count)
    case.add_tx(tx_cycles, transmit)
    case.add_rx(rx_cycles, received)

    cycle = case.write(10, pm.WINDOW, 1)
    cycle = set_control(case, cycle, update=1, lambda_m=6)
    for slot, descriptor in enumerate(ONE_CHAIN):
        cycle = load_through_sweep(case, slot, descriptor, cycle + BUS_SPACING) + BUS_SPACING
    final_reads(case, quiet_after(case), slots=(0, 9, 11), terms=True)
    result = case.run()
    case.figures["residual_last_120_db"] = residual_db(result, count - 120, count)
    return case


def case_load_after_reset():
    case = Case("load_after_reset",
                "A load command written in the first bus cycle after reset is refused at received sample 0, "
                "because no sweep has completed. After one sweep a load of slot 3 zeroes its weights in "
                "both banks, so the outputs that first use the slot equal the received samples, bit for "
                "bit, before the update starts to move them.")
    count = 420
    transmit, received = pim_streams(count, DESCRIPTORS[2:3], random_coefficients(41, 1), seed=42)
    tx_cycles, rx_cycles = regular_streams(count)
    case.add_tx(tx_cycles, transmit)
    case.add_rx(rx_cycles, received)

    cycle = case.write(0, pm.COMMAND, 1 | 3 << 4, "boundary")
    cycle = case.write(cycle, pm.WINDOW, 1)
    cycle = case.write(cycle, pm.DICTIONARY_BASE, DESCRIPTORS[2])
    cycle = set_control(case, cycle + 400, select=1)
    boundary = load_after_sweep(case, 3, cycle)
    set_control(case, boundary + 24 * 36 * 2, update=1, lambda_m=6)
    final_reads(case, quiet_after(case), slots=(3,))
    result = case.run()
    first_update = result.updates[0]["sample"] if result.updates else len(result.samples)
    live = [sample for sample in result.samples[:first_update + case.timing.interval] if sample["mask"][3]]
    case.figures["outputs_with_slot_3_before_new_weights"] = len(live)
    case.figures["of_which_equal_to_received"] = sum(1 for sample in live if sample["output"] == sample["received"])
    return case


def case_commands():
    case = Case("commands",
                "Load and free commands written at different phases of the update interval (from 1 to 23 "
                "samples after the boundary that starts an update). Every command waits for the next "
                "boundary, so loads reseed P and zero the weights between updates. A freed slot is "
                "loaded again, once with another descriptor and once with its old one.")
    count = 1320
    terms = [DESCRIPTORS[0], DESCRIPTORS[1], EXTRA[2]]
    transmit, received = pim_streams(count, terms, random_coefficients(51, 3), seed=52)
    tx_cycles, rx_cycles = regular_streams(count)
    case.add_tx(tx_cycles, transmit)
    case.add_rx(rx_cycles, received)
    interval = case.timing.interval

    cycle = case.write(10, pm.WINDOW, 1)
    set_control(case, cycle, update=1, lambda_m=6)
    edges = case.rx_edges()
    plan = [
        (1, 3, "load", 0, terms[0]),
        (2, 10, "load", 1, terms[1]),
        (3, 17, "free", 0, None),
        (4, 22, "load", 0, terms[2]),
        (5, 1, "free", 1, None),
        (6, 12, "load", 1, terms[1]),
        (7, 20, "load", 2, terms[0]),
        (8, 6, "free", 2, None),
        (9, 14, "load", 2, terms[0]),
    ]
    phases = []
    for boundary, phase, kind, slot, descriptor in plan:
        base = edges[boundary * interval]
        if kind == "load":

            # Run one sweep before the command, and stop the unit so that its best is kept
            sweep_start = edges[(boundary - 1 if phase < 10 else boundary) * interval]
            cycle = case.write(sweep_start + 40, pm.DICTIONARY_BASE, descriptor)
            cycle = set_control(case, cycle + BUS_SPACING, select=1)
            set_control(case, case.next_sweep(cycle) + 8, select=0)
        at = case.write(edges[boundary * interval + phase] + 4, pm.COMMAND,
                        (1 if kind == "load" else 2) | slot << 4, "boundary")
        phases.append(f"{kind} slot {slot} written {at - base} cycles after boundary {boundary}")
    case.notes.append("Commands: " + "; ".join(phases) + ".")
    final_reads(case, quiet_after(case), slots=range(3), covariance=True)
    result = case.run()
    case.figures["residual_last_240_db"] = residual_db(result, count - 240, count)
    return case


def case_one_command():
    case = Case("one_command",
                "One command write gives one load. After a sweep completes, a single load command is "
                "written. The status registers then show slot 5 used and no command pending, and the "
                "interrupt status shows one cmd_done and no cmd_refused, which a command carried out "
                "twice would have raised. The status bits are cleared by a write of ones and read again.")
    count = 200
    transmit, received = pim_streams(count, DESCRIPTORS[1:2], random_coefficients(61, 1), seed=62)
    tx_cycles, rx_cycles = regular_streams(count)
    case.add_tx(tx_cycles, transmit)
    case.add_rx(rx_cycles, received)

    cycle = case.write(10, pm.IRQ_ENABLE, 0xFF)
    cycle = case.write(cycle, pm.WINDOW, 2)
    cycle = case.write(cycle, pm.DICTIONARY_BASE + 4 * 17, DESCRIPTORS[1])
    cycle = set_control(case, cycle, select=1)
    boundary = load_after_sweep(case, 5, cycle, stop=False)
    cycle = case.read(boundary + 200, pm.STATUS)
    cycle = case.read(cycle + BUS_SPACING, pm.IRQ_STATUS)
    cycle = case.read(cycle + BUS_SPACING, pm.CORE_STATUS)
    cycle = case.write(cycle + BUS_SPACING, pm.IRQ_STATUS, 0xFF, "irq")
    case.read(cycle + BUS_SPACING, pm.IRQ_STATUS)
    final_reads(case, quiet_after(case), slots=(5,))
    case.run()
    return case


def case_exponent_step():
    case = Case("exponent_step",
                "An exponent step on every update. One slot holds the term x0 x0 conj(x0). The received "
                "sample of every boundary is chosen from the model so that the update moves each "
                "chain's weight alternately to 3% above and 3% below a power of two (1, 1/4, 2 and 1/2 "
                "for chains 0 to 3). The largest mantissa then crosses the guard bit on every update, and "
                "the weight exponent of every chain steps up and down by one at every bank swap, except "
                "at the swap of the second update, which keeps the exponents that the first one chose. The "
                "other received samples are the weighted term plus noise. Transmit chain 0 has "
                "amplitude 1/4 at every boundary sample, so that the steering errors stay in range.")
    count = 1100
    transmit = channel.transmit_samples(count, 72, rms=0.25)
    rng = random.Random(74)

    # Give the snapshots a term of one size, so that the gain and the steering errors stay in range
    for q in range(0, count, case.timing.interval):
        angle = rng.uniform(0.0, 2.0 * math.pi)
        transmit[q][0] = (round(8192 * math.cos(angle)), round(8192 * math.sin(angle)))
    series = channel.term_series(transmit, DESCRIPTORS[0])
    scales = [1.0, 0.25, 2.0, 0.5]
    rng = random.Random(73)
    received = []
    for q in range(count):
        phi = complex(*series[q])
        bus = []
        for chain in range(4):
            value = scales[chain] * phi + complex(rng.gauss(0, 1), rng.gauss(0, 1))
            bus.append((arith.sat16(round(value.real)), arith.sat16(round(value.imag))))
        received.append(bus)
    tx_cycles, rx_cycles = regular_streams(count)
    case.add_tx(tx_cycles, transmit)

    def set_received():
        case.rx = []
        case.add_rx(rx_cycles, received)
        case.result = None

    set_received()
    cycle = case.write(10, pm.WINDOW, 1)
    cycle = case.write(cycle, pm.DELTA, 8)
    case.control["lambda_m"] = 12
    cycle = load_through_sweep(case, 0, DESCRIPTORS[0], cycle + BUS_SPACING) + BUS_SPACING
    set_control(case, cycle, update=1)

    # Steer each update's snapshot error
    update = 0
    while True:
        updates = case.run().updates
        if update >= len(updates):
            break
        record = updates[update]
        q = record["sample"]
        sample = case.result.samples[q]
        k = complex(*record["k"][0]) * 2.0 ** (record["exponent_k"] - 19)
        new = []
        for chain in range(4):
            if update == 0:
                weight = 0j
            else:
                previous = updates[update - 1]
                weight = complex(*previous["weights"][0][chain]) * 2.0 ** (previous["exponent_w"][chain] - 19)
            target = scales[chain] * (1.03 if update % 2 == 0 else 0.97)
            error = (target - weight) / k.conjugate() * 32768.0
            predicted = complex(*sample["received"][chain]) - complex(*sample["errors"][chain])
            value = predicted + error
            new.append((arith.sat16(round(value.real)), arith.sat16(round(value.imag))))
        received[q] = new
        set_received()
        update += 1

    final_reads(case, quiet_after(case), slots=(0,))
    result = case.run()
    steps = 0
    for previous, record in zip(result.updates, result.updates[1:]):
        if all(a != b for a, b in zip(previous["exponent_w"], record["exponent_w"])):
            steps += 1
    case.figures["updates_run"] = len(result.updates)
    case.figures["updates_stepping_every_chain"] = steps
    case.notes.append("Weight exponents of the first updates: "
                      + ", ".join(str(record["exponent_w"]) for record in result.updates[:8]) + ".")
    return case


LONG_TERMS = DESCRIPTORS + EXTRA + [
    pack_descriptor(delay=9, chain_a=2, chain_b=1, chain_c=3, offset_b=1, offset_c=5),
    pack_descriptor(delay=0, chain_a=1, chain_b=2, chain_c=2, offset_b=0, offset_c=1),
    pack_descriptor(delay=20, chain_a=3, chain_b=0, chain_c=1, offset_b=3, offset_c=0),
    pack_descriptor(delay=2, chain_a=2, chain_b=2, chain_c=0, offset_b=1, offset_c=1),
]


def case_long_run(lanes=2):
    suffix = "" if lanes == 2 else "_lanes3"
    case = Case("long_run" + suffix,
                "A long run at m = 6 with all twelve slots loaded. The received samples carry five of the "
                "twelve terms. At the end every covariance entry is read, so the bench sees P bit for bit "
                "and can check its Hermitian symmetry directly (entry (j, i) is the conjugate of (i, j), "
                "and every diagonal entry has a zero imaginary part).", lanes)
    count = 3000
    chosen = [LONG_TERMS[t] for t in (0, 2, 5, 8, 10)]
    transmit, received = pim_streams(count, chosen, random_coefficients(81, 5, scale=0.7), seed=82)
    tx_cycles, rx_cycles = regular_streams(count)
    case.add_tx(tx_cycles, transmit)
    case.add_rx(rx_cycles, received)

    cycle = case.write(10, pm.WINDOW, 1)
    cycle = set_control(case, cycle, update=1, lambda_m=6)
    for slot, descriptor in enumerate(LONG_TERMS):
        cycle = load_through_sweep(case, slot, descriptor, cycle + BUS_SPACING) + BUS_SPACING
    final_reads(case, quiet_after(case), slots=range(12), covariance=True)
    result = case.run()
    case.figures["updates_with_12_slots"] = sum(1 for record in result.updates if all(record["used"]))
    case.figures["residual_last_240_db"] = residual_db(result, count - 240, count)
    return case


def case_muted():
    case = Case("muted",
                "A muted chain. Four terms are loaded, two of which use chain 3. Transmit chain 3 is silent "
                "from sample 500 to sample 2,000, so those two terms stay unexcited for about 60 updates, "
                "and then it comes back. At the end the selection unit is stopped after a completed sweep, "
                "the best descriptor is loaded into slot 6, and a second load of it into slot 7 is "
                "refused.")
    count = 2700
    terms = [DESCRIPTORS[0], DESCRIPTORS[1], DESCRIPTORS[2], EXTRA[1]]
    transmit, received = pim_streams(count, terms, random_coefficients(91, 4), seed=92, muted=(3, 500, 2000))
    tx_cycles, rx_cycles = regular_streams(count)
    case.add_tx(tx_cycles, transmit)
    case.add_rx(rx_cycles, received)

    cycle = case.write(10, pm.WINDOW, 1)
    cycle = set_control(case, cycle, update=1, lambda_m=6)
    for slot, descriptor in enumerate(terms):
        cycle = load_through_sweep(case, slot, descriptor, cycle + BUS_SPACING) + BUS_SPACING

    # Load one descriptor twice with the selection unit stopped
    edges = case.rx_edges()
    cycle = case.write(edges[2300], pm.DICTIONARY_BASE, EXTRA[2])
    cycle = set_control(case, cycle + BUS_SPACING, select=1)
    boundary = load_after_sweep(case, 6, cycle)
    case.write(boundary + 40, pm.COMMAND, 1 | 7 << 4, "boundary")
    final_reads(case, quiet_after(case), slots=range(4))
    result = case.run()
    case.figures["residual_before_mute_db"] = residual_db(result, 380, 500)
    case.figures["residual_muted_db"] = residual_db(result, 1880, 2000)
    case.figures["residual_restored_db"] = residual_db(result, 2180, 2300)
    case.figures["highest_exponent_p"] = max(record["exponent_p"] for record in result.updates)
    return case


AGE_126 = pack_descriptor(delay=126, chain_a=1, chain_b=1, chain_c=2, offset_b=0, offset_c=0)
AGE_127 = pack_descriptor(delay=120, chain_a=2, chain_b=3, chain_c=0, offset_b=7, offset_c=3)
AGE_128 = pack_descriptor(delay=113, chain_a=0, chain_b=1, chain_c=3, offset_b=0, offset_c=15)


def case_ages():
    case = Case("ages",
                "Descriptors whose oldest operands have ages 126, 127 and 128. The age-128 descriptor is "
                "written first and is the only dictionary entry, so no sweep completes and a load is "
                "refused. The other two are then loaded and used while the history wraps several times. "
                "The age-128 entry is read back from the dictionary, where it is stored as written.")
    count = 640
    transmit, received = pim_streams(count, [AGE_126, AGE_127], random_coefficients(101, 2), seed=102)
    tx_cycles, rx_cycles = regular_streams(count)
    case.add_tx(tx_cycles, transmit)
    case.add_rx(rx_cycles, received)

    cycle = case.write(10, pm.WINDOW, 1)
    cycle = case.write(cycle, pm.DICTIONARY_BASE + 4 * 9, AGE_128)
    cycle = set_control(case, cycle, update=1, select=1, lambda_m=6)
    cycle = case.write(cycle + 400, pm.COMMAND, 1, "boundary")
    cycle = case.boundary_after(cycle + pm.BUS_SPAN[1]) + BUS_SPACING
    cycle = load_through_sweep(case, 0, AGE_126, cycle) + BUS_SPACING
    cycle = load_through_sweep(case, 1, AGE_127, cycle) + BUS_SPACING
    cycle = final_reads(case, quiet_after(case), slots=range(2), terms=True)
    case.read(cycle, pm.DICTIONARY_BASE + 4 * 9)
    result = case.run()
    case.figures["residual_last_120_db"] = residual_db(result, count - 120, count)
    return case


def case_restarts():
    case = Case("restarts",
                "Restarts of the selection unit. A load written straight after reset is refused. A sweep "
                "over four entries with W = 8 is restarted in its second window by a write of W = 6, and "
                "the next sweep by a dictionary write in its third window. The best descriptor and score "
                "of the first complete sweep are read. A load then takes the best of the latest sweep, "
                "and a later sweep gives a second load.")
    count = 1100
    transmit, received = pim_streams(count, [DESCRIPTORS[1], DESCRIPTORS[2]], random_coefficients(111, 2),
                                     seed=112)
    tx_cycles, rx_cycles = regular_streams(count)
    case.add_tx(tx_cycles, transmit)
    case.add_rx(rx_cycles, received)
    edges = case.rx_edges()

    cycle = case.write(0, pm.COMMAND, 1 | 2 << 4, "boundary")
    cycle = case.write(cycle, pm.WINDOW, 8)
    dictionary = [EXTRA[0], DESCRIPTORS[1], EXTRA[3], DESCRIPTORS[2]]
    for entry, descriptor in enumerate(dictionary):
        cycle = case.write(cycle, pm.DICTIONARY_BASE + 4 * entry, descriptor)
    start = set_control(case, edges[30], update=1, select=1, lambda_m=6)
    first = case.sample_after_cycle(start)
    restart_window = case.write(edges[first + 16], pm.WINDOW, 6, "restart")
    first = case.sample_after_cycle(restart_window)
    case.write(edges[first + 20], pm.DICTIONARY_BASE + 4 * 2, EXTRA[4], "restart")
    done = case.next_sweep(restart_window + 1000)
    cycle = case.read(done + 60, pm.BEST_DESC)
    cycle = case.read(cycle + BUS_SPACING, pm.BEST_SCORE)
    cycle = case.read(cycle + BUS_SPACING, pm.STATUS)
    boundary = load_after_sweep(case, 0, cycle, stop=False)
    cycle = case.read(boundary + 100, pm.STATUS)
    done = case.next_sweep(boundary)
    cycle = case.read(done + 60, pm.BEST_DESC)
    load_after_sweep(case, 1, cycle, stop=False)
    final_reads(case, quiet_after(case), slots=range(2))
    result = case.run()
    case.figures["residual_last_240_db"] = residual_db(result, count - 240, count)
    return case


def case_saturation():
    case = Case("saturation",
                "A saturated store. DELTA is 31, the largest reseed value, so the reseed exponent of P "
                "clamps at 31 with the delta mantissa at full scale. The covariance pass of the first "
                "update then has no guard bit, and a diagonal entry divided by lambda saturates. The "
                "saturated event sets IRQ_STATUS bit 7, and the outputs follow the saturated store bit for "
                "bit while the update converges.")
    count = 600
    transmit, received = pim_streams(count, DESCRIPTORS, random_coefficients(5, 3), seed=7)
    tx_cycles, rx_cycles = regular_streams(count)
    case.add_tx(tx_cycles, transmit)
    case.add_rx(rx_cycles, received)

    cycle = case.write(10, pm.WINDOW, 1)
    cycle = case.write(cycle, pm.DELTA, 31)
    cycle = case.write(cycle, pm.IRQ_ENABLE, 0x80)
    case.control["lambda_m"] = 6
    for slot, descriptor in enumerate(DESCRIPTORS):
        cycle = load_through_sweep(case, slot, descriptor, cycle + BUS_SPACING) + BUS_SPACING
    set_control(case, cycle, update=1)
    final_reads(case, quiet_after(case), slots=range(3), covariance=True)
    result = case.run()
    case.figures["saturated_updates"] = sum(1 for record in result.updates if record["saturated"])
    case.figures["residual_last_120_db"] = residual_db(result, count - 120, count)
    return case


CASES = {
    "workload": case_workload,
    "pairing": case_pairing,
    "one_chain": case_one_chain,
    "load_after_reset": case_load_after_reset,
    "commands": case_commands,
    "converge": case_converge,
    "one_command": case_one_command,
    "exponent_step": case_exponent_step,
    "long_run": case_long_run,
    "muted": case_muted,
    "ages": case_ages,
    "restarts": case_restarts,
    "saturation": case_saturation,
    "converge_lanes3": lambda: case_converge(3),
    "long_run_lanes3": lambda: case_long_run(3),
}


# Files

def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def write_case(case, directory):
    case.result = None
    result = case.run()
    if result.hazards:
        for text in result.hazards:
            print(f"  hazard: {text}")
        raise SystemExit(f"{case.name}: the case has bus timing hazards")

    # Fill in the expected read data
    operations = list(case.operations)
    if len(result.reads) != sum(1 for operation in operations if operation[1] != stimulus.WRITE):
        raise SystemExit(f"{case.name}: the model answered {len(result.reads)} of the case's reads")
    for index, value, mask in result.reads:
        cycle, op, address, _, wanted = operations[index]
        if op == stimulus.READ_COMPARE:
            operations[index] = (cycle, op, address, value, wanted & mask)

    base = os.path.join(directory, case.name)
    write_lines(base + ".tx.hex", [f"{cycle:08X}{sample:032X}" for cycle, sample in sorted(case.tx)]
                + [END_MARK_SAMPLE])
    write_lines(base + ".rx.hex", [f"{cycle:08X}{sample:032X}" for cycle, sample in sorted(case.rx)]
                + [END_MARK_SAMPLE])
    write_lines(base + ".bus.hex", [f"{cycle:08X}{op:02X}{address:04X}{data:08X}{mask:08X}00"
                                    for cycle, op, address, data, mask in operations] + [END_MARK_BUS])
    write_lines(base + ".co.hex", [f"{value:032X}" for _, value in result.outputs] + [END_MARK_BUS])

    counts = dict(result.counts)
    last_output = result.outputs[-1][0] if result.outputs else 0
    counts["end_cycle"] = max([last_output] + [operation[0] for operation in operations]) + 2000
    counts["lanes"] = case.lanes
    lines = [f"Case {case.name}, generated by {COMMAND_LINE}.", ""]
    lines += textwrap.wrap(case.summary, 100)
    for note in case.notes:
        lines += [""] + textwrap.wrap(note, 100)
    lines.append("")
    for key in ("tx_strobes", "rx_strobes", "bus_ops", "co_outputs", "tx_dropped", "rx_dropped", "pair_errors",
                "updates", "commands_done", "commands_refused", "sweeps", "end_cycle", "lanes"):
        lines.append(f"{key} = {counts[key]}")
    for key, value in case.figures.items():
        lines.append(f"{key} = {value}")
    write_lines(base + ".txt", lines)


def main():
    parser = argparse.ArgumentParser(description="Generate the top-level test cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to generate (all when none is given)")
    parser.add_argument("--out", default=HERE, help="output folder")
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)
    for name in names:
        if name not in CASES:
            raise SystemExit(f"unknown case {name}")
        print(f"generating {name}", flush=True)
        case = CASES[name]()
        write_case(case, arguments.out)
        counts = case.result.counts
        print(f"  {counts['co_outputs']} outputs, {counts['updates']} updates, "
              f"{counts['commands_done']} commands done, {counts['commands_refused']} refused, "
              f"{counts['sweeps']} sweeps", flush=True)
        for key, value in case.figures.items():
            print(f"  {key} = {value}", flush=True)


if __name__ == "__main__":
    main()
