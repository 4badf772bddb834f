#!/usr/bin/env python3
# Test case generator

import argparse
import bisect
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
import rls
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
        self.carried = {}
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

    def add_rx(self, cycles, samples, carries=None):
        """Add received samples. carries[i], where given, is the edge of the transmit strobe whose
        sample received sample i goes with."""
        for index, (cycle, sample) in enumerate(zip(cycles, samples)):
            self.rx.append((cycle, arith.pack_bus(sample)))
            if carries is not None and carries[index] is not None:
                self.carried[cycle] = carries[index]
        self.rx.sort()

    def tx_edges(self):
        return [cycle for cycle, _ in pm.accept_strobes(self.tx)[0]]

    def rx_edges(self):
        return [cycle for cycle, _ in pm.accept_strobes(self.rx)[0]]

    def distance(self):
        """Return the pairing offset that pairs every received sample with the one it carries.

        The first accepted receive strobe after transmit strobe 0 takes the number of the latest
        accepted transmit strobe sampled before its edge, a receive strobe counting as the earlier one
        at a shared edge, and the following ones count on from it.
        """
        tx_edges = self.tx_edges()
        numbers = {edge: number for number, edge in enumerate(tx_edges)}
        following = [edge for edge in self.rx_edges() if edge > tx_edges[0]]
        opening = bisect.bisect_left(tx_edges, following[0]) - 1
        for index, edge in enumerate(following):
            source = self.carried.get(edge)
            if source in numbers:
                return opening + index - numbers[source]
        raise SystemExit(f"{self.name}: no received sample carries an accepted transmit sample")

    # Bus operations

    def write_pairing(self, start, offset=None):
        """Write PAIRING with the distance of the streams, which must equal offset where given."""
        distance = self.distance()
        if offset is not None and distance != offset:
            raise SystemExit(f"{self.name}: the streams pair at offset {distance}, not {offset}")
        return self.write(start, pm.PAIRING, distance, "sample")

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
    # At the default lag each receive strobe shares the edge of the transmit strobe two later, where it
    # counts as the earlier one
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
                        pm.RX_DROPS, pm.PAIR_ERRORS, pm.UPDATES, pm.BEST_DESC, pm.BEST_SCORE, pm.BEST_ENERGY,
                        pm.CORE_STATUS, pm.IRQ_STATUS):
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


def store_figures(case, result):
    """Count the updates that saturate each store (u, k, P and w) and the values that each clips."""
    case.figures["saturated_updates"] = sum(1 for record in result.updates if record["saturated"])
    for store in rls.STORES:
        case.figures[f"updates_saturating_{store}"] = sum(1 for record in result.updates if record["clips"][store])
    for store in rls.STORES:
        case.figures[f"values_clipped_{store}"] = sum(record["clips"][store] for record in result.updates)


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
    case.add_rx(rx_cycles, received, tx_cycles)

    cycle = case.write_pairing(10)
    cycle = case.write(cycle, pm.DELTA, 14)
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
    case.add_rx(rx_cycles, received, tx_cycles)

    dictionary = [EXTRA[0], DESCRIPTORS[1], EXTRA[1], EXTRA[2], DESCRIPTORS[0], EXTRA[3], DESCRIPTORS[2], EXTRA[4]]
    cycle = case.write_pairing(10)
    cycle = case.write(cycle, pm.DELTA, 12)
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
                "35 cycles after an accepted one and are dropped. Each drop realigns the numbering, so two "
                "received samples after it have no vector. Two terms are loaded and the update "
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
    case.add_rx(rx_cycles, received, [tx_cycles[q - offset] if 0 <= q - offset < count else None
                                      for q in range(count + extra)])
    rng = random.Random(23)

    def junk():
        return [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(4)]

    case.add_tx([tx_cycles[100] + 12, tx_cycles[300] + 35, tx_cycles[301] + 20], [junk(), junk(), junk()])
    case.add_rx([rx_cycles[150] + 20, rx_cycles[500] + 35, rx_cycles[700] + 1], [junk(), junk(), junk()])

    cycle = case.write_pairing(10, offset)
    cycle = case.write(cycle, pm.WINDOW, 2)
    cycle = case.write(cycle, pm.DELTA, 13)
    cycle = set_control(case, cycle, update=1, lambda_m=6)
    for slot, descriptor in enumerate(DESCRIPTORS[:2]):
        cycle = load_through_sweep(case, slot, descriptor, cycle + BUS_SPACING) + BUS_SPACING
    final_reads(case, quiet_after(case), slots=range(2))
    result = case.run()
    case.figures["residual_last_240_paired_db"] = residual_db(result, count - 240, count)
    return case


def shift_from(cycles, index, gap):
    """Move strobe index and all later ones so that index comes gap cycles after the one before it."""
    step = cycles[index - 1] + gap - cycles[index]
    return cycles[:index] + [cycle + step for cycle in cycles[index:]]


def case_realign():
    case = Case("realign",
                "Realignment of the receive numbering after breaks in either stream. Both directions run "
                "at 30.72 MSPS with independent phases, received sample q carries the terms of transmit "
                "sample q - 2, and PAIRING.offset is 2. Two terms are loaded and the update runs. The "
                "streams then break in turn: a transmit drop, a transmit drop at the edge of a receive "
                "strobe, a receive drop at the edge of a transmit strobe, a receive drop, a late transmit "
                "strobe and a late receive strobe 38 cycles after their previous ones, a transmit pause "
                "and a receive pause of 40 samples each. In the last part every receive strobe shares its "
                "edge with a transmit strobe, entered by a late receive strobe, with a transmit drop and "
                "a receive drop inside it. CORE_STATUS and PAIR_ERRORS are read after each break.")
    count = 1100
    offset = 2
    transmit = channel.transmit_samples(count, 71, rms=0.25)
    tx_cycles = stimulus.fractional_cycles(TX_START, count, phase=0.37)
    rx_cycles = stimulus.fractional_cycles(TX_START + 7, count, phase=0.81)
    tx_cycles = shift_from(tx_cycles, 560, 38)
    rx_cycles = shift_from(rx_cycles, 620, 38)
    shared = 900
    rx_cycles = rx_cycles[:shared] + [tx_cycles[frame + 1] for frame in range(shared, count - 1)]
    tx_pause = range(680, 720)
    rx_pause = range(780, 820)
    for frame in tx_pause:
        transmit[frame] = [(0, 0)] * 4
    received = channel.PimChannel(DESCRIPTORS[:2], random_coefficients(72, 2), noise_rms=1.0,
                                  seed=73).received(transmit, offset)
    tx_frames = [frame for frame in range(count) if frame not in tx_pause]
    rx_frames = [frame for frame in range(len(rx_cycles)) if frame not in rx_pause]
    case.add_tx([tx_cycles[frame] for frame in tx_frames], [transmit[frame] for frame in tx_frames])
    case.add_rx([rx_cycles[frame] for frame in rx_frames], [received[frame] for frame in rx_frames],
                [tx_cycles[frame - offset] if frame - offset in tx_frames else None for frame in rx_frames])
    rng = random.Random(74)

    def junk():
        return [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(4)]

    # Add the dropped strobes
    drops = [
        ("transmit drop", tx_cycles[420] + 15, "tx"),
        ("transmit drop at a receive edge", rx_cycles[450], "tx"),
        ("receive drop at a transmit edge", tx_cycles[481], "rx"),
        ("receive drop", rx_cycles[510] + 20, "rx"),
        ("shared edges, transmit drop", tx_cycles[1000] + 12, "tx"),
        ("shared edges, receive drop", rx_cycles[1040] + 20, "rx"),
    ]
    for name, cycle, direction in drops:
        if direction == "tx":
            case.add_tx([cycle], [junk()])
        else:
            case.add_rx([cycle], [junk()])
    # List each break as (name, first cycle it affects, edge of the arming strobe)
    breaks = [(name, cycle, cycle) for name, cycle, _ in drops] + [
        ("late transmit strobe", tx_cycles[560], tx_cycles[560]),
        ("late receive strobe", rx_cycles[620], rx_cycles[620]),
        ("transmit pause", tx_cycles[tx_pause.start], tx_cycles[tx_pause.stop]),
        ("receive pause", rx_cycles[rx_pause.start], rx_cycles[rx_pause.stop]),
        ("shared edges entered late", rx_cycles[shared], rx_cycles[shared]),
    ]
    breaks.sort(key=lambda item: item[1])

    cycle = case.write_pairing(10, offset)
    cycle = case.write(cycle, pm.WINDOW, 2)
    cycle = case.write(cycle, pm.DELTA, 13)
    cycle = set_control(case, cycle, update=1, lambda_m=6)
    for slot, descriptor in enumerate(DESCRIPTORS[:2]):
        cycle = load_through_sweep(case, slot, descriptor, cycle + BUS_SPACING) + BUS_SPACING
    for name, _, edge in breaks:
        cycle = case.read(edge + 400, pm.CORE_STATUS)
        case.read(cycle + BUS_SPACING, pm.PAIR_ERRORS)
    final_reads(case, quiet_after(case), slots=range(2))
    result = case.run()

    # Count the samples without a vector and the misplaced pairings after each break
    frame_of_edge = {tx_cycles[frame]: frame for frame in tx_frames}
    vector_frames = [frame_of_edge[edge] for edge in case.tx_edges()]
    frame_of_rx = {rx_cycles[frame]: frame for frame in rx_frames}
    samples = result.samples
    misplaced = 0
    for sample in samples:
        if sample["vector"] is not None and vector_frames[sample["vector"]] != frame_of_rx[sample["edge"]] - offset:
            misplaced += 1
    starts = [start for _, start, _ in breaks[1:]] + [math.inf]
    unpaired = []
    for (name, _, arming), following in zip(breaks, starts):
        unpaired.append(sum(1 for sample in samples if arming <= sample["edge"] < following
                            and sample["vector"] is None))
    case.notes.append("Samples without a vector from the arming strobe of each break to the next break: "
                      + ", ".join(f"{name} {count}" for (name, _, _), count in zip(breaks, unpaired)) + ".")
    case.figures["realignments"] = len(pm.number_receive(case.tx, case.rx)[1])
    case.figures["most_unpaired_after_a_break"] = max(unpaired)
    case.figures["misplaced_pairings"] = misplaced
    case.figures["residual_last_120_db"] = residual_db(result, len(samples) - 120, len(samples))
    return case


def case_reseed():
    case = Case("reseed",
                "The reseed of a load after P has converged. Two terms are loaded at DELTA = 14 and the "
                "update runs at m = 6 until E_P is at or below the reseed exponent. The update is then "
                "stopped, a third term is loaded, so that P is first rescaled to E_P = DELTA + 2 and then "
                "reseeded, and the covariance entries of the three slots and the P exponent are read. "
                "The update then runs again with all three.")
    count = 1000
    transmit, received = pim_streams(count, DESCRIPTORS, random_coefficients(61, 3), seed=62)
    tx_cycles, rx_cycles = regular_streams(count)
    case.add_tx(tx_cycles, transmit)
    case.add_rx(rx_cycles, received, tx_cycles)
    edges = case.rx_edges()

    cycle = case.write_pairing(10)
    cycle = case.write(cycle, pm.DELTA, 14)
    cycle = case.write(cycle, pm.WINDOW, 2)
    case.control["lambda_m"] = 6
    for slot, descriptor in enumerate(DESCRIPTORS[:2]):
        cycle = load_through_sweep(case, slot, descriptor, cycle + BUS_SPACING) + BUS_SPACING
    set_control(case, cycle, update=1)
    stop = set_control(case, edges[480], update=0)
    before = [record["exponent_p"] for record in case.run().updates]
    boundary = load_through_sweep(case, 2, DESCRIPTORS[2], stop + BUS_SPACING)
    cycle = case.read(boundary + 200, pm.EXPONENTS_BASE + 4 * 8)
    for i in range(3):
        for j in range(4):
            for part in range(2):
                address = pm.COVARIANCE_BASE + 4 * (2 * (12 * i + j) + part)
                cycle = case.read(cycle + BUS_SPACING, address)
    set_control(case, cycle + BUS_SPACING, update=1)
    final_reads(case, quiet_after(case), slots=range(3), covariance=True)
    result = case.run()
    case.figures["exponent_p_before_load"] = before[-1]
    case.figures["delta_exponent"] = 14
    case.figures["residual_last_120_db"] = residual_db(result, count - 120, count)
    return case


def case_snapshot_load_lanes3():
    case = Case("snapshot_load_lanes3",
                "A load at the snapshot of an update, with three lanes and both directions strobing every "
                "36 cycles. Two terms are loaded at DELTA = 14 and the update runs at m = 6 until E_P is at "
                "or below the reseed exponent. A third term is then loaded with the update still running, "
                "so that its command point is the snapshot of an update and P is rescaled to "
                "E_P = DELTA + 2 and reseeded before that update reads it. The update is switched off "
                "during that update, which therefore is the last one, and the exponents, the covariance "
                "entries and the weights of the three slots are read after the strobes stop.", lanes=3)
    count = 760
    transmit, received = pim_streams(count, DESCRIPTORS, random_coefficients(61, 3), seed=62)
    tx_cycles, rx_cycles = regular_streams(count)
    case.add_tx(tx_cycles, transmit)
    case.add_rx(rx_cycles, received, tx_cycles)
    edges = case.rx_edges()

    cycle = case.write_pairing(10)
    cycle = case.write(cycle, pm.DELTA, 14)
    cycle = case.write(cycle, pm.WINDOW, 2)
    case.control["lambda_m"] = 6
    for slot, descriptor in enumerate(DESCRIPTORS[:2]):
        cycle = load_through_sweep(case, slot, descriptor, cycle + BUS_SPACING) + BUS_SPACING
    set_control(case, cycle, update=1)
    boundary = load_through_sweep(case, 2, DESCRIPTORS[2], edges[480])
    set_control(case, boundary + 100, update=0)
    final_reads(case, quiet_after(case), slots=range(3), covariance=True)
    result = case.run()

    # The load must meet a snapshot that rescales P, and that update must be the last
    loaded = edges.index(boundary)
    last = result.updates[-1]
    before = result.updates[-2]["exponent_p"]
    if last["sample"] != loaded or not last["used"][2]:
        raise SystemExit(f"{case.name}: the last update starts at sample {last['sample']}, not at the load's "
                         f"boundary sample {loaded}")
    if before > 14:
        raise SystemExit(f"{case.name}: E_P is {before} before the load, so the load does not rescale P")
    case.figures["load_boundary_sample"] = loaded
    case.figures["exponent_p_before_load"] = before
    case.figures["exponent_p_after_update"] = last["exponent_p"]
    case.figures["delta_exponent"] = 14
    case.figures["residual_after_update_db"] = residual_db(result, loaded + case.timing.interval, count)
    return case


def case_forgetting_lanes3():
    case = Case("forgetting_lanes3",
                "Slow forgetting with three lanes: updates at m = 12, where lambda is closest to 1, and "
                "then at m = 8. Three terms are loaded through dictionary entry 50, the only live entry in "
                "each sweep, so every sweep must pass over entries 0 to 49. Slot 0 holds a term of chain 1 "
                "at delay 1, whose operand a is read in the cycle in which the history writes the word that "
                "holds it. The term table, the exponents and the weights of the three slots are read after "
                "the strobes stop, with the last transmit sample at an even number.", lanes=3)
    count = 1001
    chosen = [EXTRA[0], DESCRIPTORS[0], DESCRIPTORS[1]]
    transmit = channel.transmit_samples(count, 72, rms=0.25)
    # Give the operand that the last vector takes from the history bypass a large value with Q bit 1 set,
    # so that the term table read at the end depends on that bit
    transmit[count - 2][1] = (-23000, 21502)
    received = channel.PimChannel(chosen, random_coefficients(71, 3), noise_rms=1.0, seed=1072).received(transmit)
    tx_cycles, rx_cycles = regular_streams(count)
    case.add_tx(tx_cycles, transmit)
    case.add_rx(rx_cycles, received, tx_cycles)
    edges = case.rx_edges()

    cycle = case.write_pairing(10)
    cycle = case.write(cycle, pm.DELTA, 14)
    cycle = case.write(cycle, pm.WINDOW, 2)
    case.control["lambda_m"] = 12
    for slot, descriptor in enumerate(chosen):
        cycle = load_through_sweep(case, slot, descriptor, cycle + BUS_SPACING, entry=50) + BUS_SPACING
    set_control(case, cycle, update=1)
    change = set_control(case, edges[600], lambda_m=8)
    final_reads(case, quiet_after(case), slots=range(3), terms=True)
    result = case.run()

    starts = [edges[record["sample"]] for record in result.updates]
    case.figures["updates_started_at_m_12"] = sum(1 for edge in starts if edge < change)
    case.figures["updates_started_at_m_8"] = sum(1 for edge in starts if edge > change)
    case.figures["residual_last_160_db"] = residual_db(result, count - 160, count)
    return case


RANK_STRONG = pack_descriptor(delay=0, chain_a=0, chain_b=0, chain_c=0, offset_b=0, offset_c=0)
RANK_WEAK = pack_descriptor(delay=0, chain_a=1, chain_b=1, chain_c=1, offset_b=0, offset_c=0)
RANK_OTHER = pack_descriptor(delay=3, chain_a=2, chain_b=0, chain_c=2, offset_b=1, offset_c=0)
RANK_SILENT = [pack_descriptor(delay=0, chain_a=3, chain_b=3, chain_c=3, offset_b=0, offset_c=0),
               pack_descriptor(delay=4, chain_a=3, chain_b=0, chain_c=3, offset_b=0, offset_c=2)]


def case_ranking():
    case = Case("ranking",
                "Selection ranked by score over energy. Transmit chain 1 runs 6 dB below chains 0 and 2, "
                "and chain 3 is silent. A chain 1 term holds half of the received energy on every chain "
                "and a chain 0 term 2 %, with noise for the rest. The dictionary holds a silent term "
                "first, whose window has zero energy, then the chain 0 term, the chain 1 term, an "
                "uncorrelated term and a second silent one. The chain 0 term has the higher score, but "
                "the chain 1 term removes more energy and must be the best. BEST_DESC, BEST_SCORE and "
                "BEST_ENERGY are read, the best is loaded and the update runs.")
    count = 700
    transmit = channel.transmit_samples(count, 81, rms=0.25)
    quiet = channel.transmit_samples(count, 82, rms=0.125)
    for n in range(count):
        transmit[n][1] = quiet[n][1]
        transmit[n][3] = (0, 0)
    strong = channel.term_series(transmit, RANK_STRONG)
    weak = channel.term_series(transmit, RANK_WEAK)
    residual = 2000.0 ** 2

    def mean_power(series):
        return sum(value[0] ** 2 + value[1] ** 2 for value in series) / len(series)

    weak_gain = math.sqrt(0.5 * residual / mean_power(weak))
    strong_gain = math.sqrt(0.02 * residual / mean_power(strong))
    sigma = math.sqrt(0.48 * residual / 2)
    rng = random.Random(83)
    phases = [(rng.uniform(0, 2 * math.pi), rng.uniform(0, 2 * math.pi)) for _ in range(4)]
    received = []
    for n in range(count):
        bus = []
        for chain in range(4):
            value = weak_gain * complex(*weak[n]) * complex(math.cos(phases[chain][0]), math.sin(phases[chain][0])) \
                + strong_gain * complex(*strong[n]) * complex(math.cos(phases[chain][1]), math.sin(phases[chain][1])) \
                + complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
            bus.append((arith.sat16(round(value.real)), arith.sat16(round(value.imag))))
        received.append(bus)
    tx_cycles, rx_cycles = regular_streams(count)
    case.add_tx(tx_cycles, transmit)
    case.add_rx(rx_cycles, received, tx_cycles)

    dictionary = [RANK_SILENT[0], RANK_STRONG, RANK_WEAK, RANK_OTHER, RANK_SILENT[1]]
    cycle = case.write_pairing(10)
    cycle = case.write(cycle, pm.WINDOW, 40)
    for entry, descriptor in enumerate(dictionary):
        cycle = case.write(cycle, pm.DICTIONARY_BASE + 4 * entry, descriptor)
    cycle = set_control(case, cycle, select=1, lambda_m=6)
    done = case.next_sweep(cycle)
    cycle = case.read(done + 60, pm.BEST_DESC)
    cycle = case.read(cycle + BUS_SPACING, pm.BEST_SCORE)
    cycle = case.read(cycle + BUS_SPACING, pm.BEST_ENERGY)
    boundary = load_after_sweep(case, 0, cycle)
    set_control(case, boundary + BUS_SPACING, update=1)
    final_reads(case, quiet_after(case), slots=(0,))
    result = case.run()

    # Rank by score alone for comparison, with the reads of the first sweep
    ranks_above = pm.scoring.ranks_above
    try:
        pm.scoring.ranks_above = lambda new, energy_new, best, energy_best: \
            new[1] << (2 * new[0]) > best[1] << (2 * best[0])
        alone = Case("ranking", "")
        alone.tx, alone.rx = case.tx, case.rx
        alone.operations = [operation for operation in case.operations if operation[0] <= done + 60]
        alone.run()
        by_score = alone.model.best_desc
    finally:
        pm.scoring.ranks_above = ranks_above
    case.figures["best_desc"] = f"{case.model.slot_desc[0]:#07x}"
    case.figures["best_desc_by_score_alone"] = f"{by_score:#07x}"
    case.figures["residual_last_120_db"] = residual_db(result, count - 120, count)
    return case


def case_score_range():
    case = Case("score_range",
                "Windows at the ends of the score and energy ranges. Transmit chain 0 holds a constant "
                "sample near full scale, chain 1 alternates its sign from sample to sample, and every "
                "received chain alternates with it. The first dictionary entry, a chain 0 term, has a "
                "large energy and a correlation of exactly zero over each window of 512 samples. The "
                "second, a chain 1 term, matches the received samples, so the two sides of the ranking "
                "compare differ by 48 or more binary places.")
    count = 1300
    transmit = []
    received = []
    for n in range(count):
        sign = 1 if n % 2 == 0 else -1
        transmit.append([(30000, 30000), (30000 * sign, 30000 * sign), (0, 0), (0, 0)])
        received.append([(30000 * sign, -20000 * sign), (-25000 * sign, 30000 * sign), (20000 * sign, 0),
                         (0, -30000 * sign)])
    tx_cycles, rx_cycles = regular_streams(count)
    case.add_tx(tx_cycles, transmit)
    case.add_rx(rx_cycles, received, tx_cycles)

    cycle = case.write_pairing(10)
    cycle = case.write(cycle, pm.WINDOW, 512)
    cycle = case.write(cycle, pm.DICTIONARY_BASE, RANK_STRONG)
    cycle = case.write(cycle, pm.DICTIONARY_BASE + 4, RANK_WEAK)
    set_control(case, cycle, select=1)
    final_reads(case, quiet_after(case))

    # Record the exponent distance of every ranking compare
    distances = []
    ranks_above = pm.scoring.ranks_above

    def recording(new, energy_new, best, energy_best):
        distances.append((2 * new[0] + energy_best[0]) - (2 * best[0] + energy_new[0]))
        return ranks_above(new, energy_new, best, energy_best)

    try:
        pm.scoring.ranks_above = recording
        case.result = None
        case.run()
    finally:
        pm.scoring.ranks_above = ranks_above
    if not distances or max(abs(distance) for distance in distances) < 48:
        raise SystemExit(f"score_range: compare distances {distances} stay below 48")
    case.figures["compare_distances"] = " ".join(str(distance) for distance in distances)
    case.figures["best_desc"] = f"{case.model.best_desc:#07x}"
    return case


def case_reciprocal():
    case = Case("reciprocal",
                "Reciprocals at the top of their range. Transmit chain 0 alternates between -1 and "
                "1 - 2^-15, so the term x0[n] x0[n] conj(x0[n - 1]) is +-32766 at every sample, and it is "
                "loaded alone at DELTA = 13 and m = 12. The first update then forms an alpha that rounds "
                "up to the next power of two, so its reciprocal clips at 2^19 - 1.")
    count = 320
    transmit = channel.transmit_samples(count, 91, rms=0.1)
    for n in range(count):
        transmit[n][0] = (-32768, 0) if n % 2 == 0 else (32767, 0)
    received = channel.transmit_samples(count, 92, rms=0.1)
    tx_cycles, rx_cycles = regular_streams(count)
    case.add_tx(tx_cycles, transmit)
    case.add_rx(rx_cycles, received, tx_cycles)

    descriptor = pack_descriptor(delay=0, chain_a=0, chain_b=0, chain_c=0, offset_b=0, offset_c=1)
    cycle = case.write_pairing(10)
    cycle = case.write(cycle, pm.DELTA, 13)
    cycle = case.write(cycle, pm.WINDOW, 1)
    case.control["lambda_m"] = 12
    boundary = load_through_sweep(case, 0, descriptor, cycle + BUS_SPACING)
    set_control(case, boundary + BUS_SPACING, update=1)
    final_reads(case, quiet_after(case), slots=(0,))
    result = case.run()

    def rounds_up(alpha):
        width = alpha.bit_length()
        return width > 24 and arith.rne(alpha, width - 24) == 1 << 24

    case.figures["updates_rounding_alpha_up"] = sum(1 for record in result.updates if rounds_up(record["alpha"]))
    case.figures["updates_with_clipped_reciprocal"] = sum(1 for record in result.updates
                                                          if record["r"] == (1 << 19) - 1)
    if not case.figures["updates_rounding_alpha_up"]:
        raise SystemExit("reciprocal: no alpha rounds up to a power of two")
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
                "loaded into all twelve slots through the selection unit, while the update runs. Near the "
                "end, 16 transmit samples of chain 0 are at full scale, so that both products of the basis "
                "terms saturate at both ends. The term table is read at the end.")
    count = 760
    coefficients = random_coefficients(31, 4, scale=0.8)
    transmit = channel.transmit_samples(count, 32, rms=0.25)
    rng = random.Random(33)
    for n in range(700, 748, 3):
        transmit[n][0] = (rng.choice((32767, -32768, 30000, -30000)), rng.choice((32767, -32768, 30000, -30000)))
    received = channel.PimChannel([ONE_CHAIN[0], ONE_CHAIN[3], ONE_CHAIN[8], ONE_CHAIN[10]], coefficients,
                                  noise_rms=1.0, seed=1032).received(transmit)
    tx_cycles, rx_cycles = regular_streams(count)
    case.add_tx(tx_cycles, transmit)
    case.add_rx(rx_cycles, received, tx_cycles)

    cycle = case.write_pairing(10)
    cycle = case.write(cycle, pm.WINDOW, 1)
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
    case.add_rx(rx_cycles, received, tx_cycles)

    cycle = case.write(0, pm.COMMAND, 1 | 3 << 4, "boundary")
    cycle = case.write_pairing(cycle)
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
    case.add_rx(rx_cycles, received, tx_cycles)
    interval = case.timing.interval

    cycle = case.write_pairing(10)
    cycle = case.write(cycle, pm.WINDOW, 1)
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
    case.add_rx(rx_cycles, received, tx_cycles)

    # Enable the interrupts after the start, which keeps every sweep clear of the boundary samples
    cycle = case.write_pairing(10)
    cycle = case.write(cycle, pm.WINDOW, 2)
    cycle = case.write(cycle, pm.DICTIONARY_BASE + 4 * 17, DESCRIPTORS[1])
    cycle = set_control(case, cycle, select=1)
    cycle = case.write(cycle, pm.IRQ_ENABLE, 0xFF)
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
        case.add_rx(rx_cycles, received, tx_cycles)
        case.result = None

    set_received()
    cycle = case.write_pairing(10)
    cycle = case.write(cycle, pm.WINDOW, 1)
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
    case.add_rx(rx_cycles, received, tx_cycles)

    cycle = case.write_pairing(10)
    cycle = case.write(cycle, pm.WINDOW, 1)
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
    case.add_rx(rx_cycles, received, tx_cycles)

    cycle = case.write_pairing(10)
    cycle = case.write(cycle, pm.WINDOW, 1)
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
    case.add_rx(rx_cycles, received, tx_cycles)

    cycle = case.write_pairing(10)
    cycle = case.write(cycle, pm.WINDOW, 1)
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
    case.add_rx(rx_cycles, received, tx_cycles)
    edges = case.rx_edges()

    cycle = case.write(0, pm.COMMAND, 1 | 2 << 4, "boundary")
    cycle = case.write_pairing(cycle)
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
    cycle = case.read(cycle + BUS_SPACING, pm.BEST_ENERGY)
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
                "saturated event sets IRQ_STATUS bit 7, and the outputs follow the saturated stores bit for "
                "bit. At this DELTA P does not stay positive definite, and the update does not converge.")
    count = 600
    transmit, received = pim_streams(count, DESCRIPTORS, random_coefficients(5, 3), seed=7)
    tx_cycles, rx_cycles = regular_streams(count)
    case.add_tx(tx_cycles, transmit)
    case.add_rx(rx_cycles, received, tx_cycles)

    cycle = case.write_pairing(10)
    cycle = case.write(cycle, pm.WINDOW, 1)
    cycle = case.write(cycle, pm.DELTA, 31)
    cycle = case.write(cycle, pm.IRQ_ENABLE, 0x80)
    case.control["lambda_m"] = 6
    for slot, descriptor in enumerate(DESCRIPTORS):
        cycle = load_through_sweep(case, slot, descriptor, cycle + BUS_SPACING) + BUS_SPACING
    set_control(case, cycle, update=1)
    final_reads(case, quiet_after(case), slots=range(3), covariance=True)
    result = case.run()
    store_figures(case, result)
    case.figures["residual_last_120_db"] = residual_db(result, count - 120, count)
    return case


def case_saturated_stores():
    case = Case("saturated_stores",
                "Saturation of every update store. Three terms of transmit samples at -3 dBFS rms are loaded "
                "at DELTA = 31, so P starts at full scale with E_P at its top of 31. P does not stay "
                "positive definite, and the update runs away. The covariance pass saturates from the "
                "fourth update on, the weight exponents reach their top of 19 and the weight pass "
                "saturates, and where E_u is held at 31 while phi^H u is not positive, E_k is held at 31 "
                "and the gain saturates too. Only the saturated interrupt is enabled. IRQ_STATUS is read "
                "and bit 7 cleared in every update interval after the update's last store, so each read "
                "shows whether that update saturated a store.")
    count = 600
    transmit, received = pim_streams(count, DESCRIPTORS, random_coefficients(5, 3), seed=8, rms=0.7)
    tx_cycles, rx_cycles = regular_streams(count)
    case.add_tx(tx_cycles, transmit)
    case.add_rx(rx_cycles, received, tx_cycles)

    cycle = case.write_pairing(10)
    cycle = case.write(cycle, pm.WINDOW, 1)
    cycle = case.write(cycle, pm.DELTA, 31)
    cycle = case.write(cycle, pm.IRQ_ENABLE, 0x80)
    case.control["lambda_m"] = 6
    for slot, descriptor in enumerate(DESCRIPTORS):
        cycle = load_through_sweep(case, slot, descriptor, cycle + BUS_SPACING) + BUS_SPACING
    start = set_control(case, cycle, update=1)

    # Read and clear the saturated bit after the last store of every update
    # The first update starts at the first boundary sample after the CONTROL write.
    edges = case.rx_edges()
    interval = case.timing.interval
    first = case.sample_after_cycle(start + pm.BUS_SPAN[1])
    first = -(-first // interval) * interval
    for boundary in range(first, len(edges) - interval, interval):
        cycle = case.read(edges[boundary] + 1 + case.timing.store_span + 4, pm.IRQ_STATUS)
        case.write(cycle + BUS_SPACING, pm.IRQ_STATUS, 0x80, "irq")
    final_reads(case, quiet_after(case), slots=range(3), covariance=True)
    result = case.run()

    store_figures(case, result)
    case.figures["status_reads_with_bit_7"] = sum(1 for index, value, _ in result.reads
                                                  if case.operations[index][2] == pm.IRQ_STATUS and value & 0x80)
    missing = [store for store in ("k", "p", "w") if not case.figures[f"updates_saturating_{store}"]]
    if missing:
        raise SystemExit(f"saturated_stores: no update saturates the store of {', '.join(missing)}")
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
    "saturated_stores": case_saturated_stores,
    "realign": case_realign,
    "reseed": case_reseed,
    "ranking": case_ranking,
    "score_range": case_score_range,
    "reciprocal": case_reciprocal,
    "converge_lanes3": lambda: case_converge(3),
    "long_run_lanes3": lambda: case_long_run(3),
    "snapshot_load_lanes3": case_snapshot_load_lanes3,
    "forgetting_lanes3": case_forgetting_lanes3,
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
