# Sample-level model of the canceller

import bisect
import heapq

import arith
import rls
import scoring
from descriptor import in_range, operand_ages

SLOTS = 12
CHAINS = 4
MIN_GAP = 36
LATE_GAP = 38
DICTIONARY_SIZE = 64

# Event order within one cycle
BUS = 0
RECEIVE = 1
CANDIDATE = 2
BUILD = 3
SCORE = 4

# Bus timing as seen from the vector files. The model applies an operation at cycle + BUS_POINT and
# reports a hazard when a decision that the operation can change falls in cycle + BUS_SPAN, because
# the cycle at which the core sees a bus operation depends on the bus handshake.
BUS_POINT = 8
BUS_SPAN = (2, 20)
READ_SPAN = (0, 48)
UPDATE_SPAN = 1000

# A sweep's result and ev_sweep_done come this many cycles after its last score_valid. A command point
# this close to that cycle could take either best.
SWEEP_DELAY = 44
SWEEP_MARGIN = 4

ID_VALUE = 0x50494D43

EVENT_BITS = {
    "tx_drop": 0, "rx_drop": 1, "pair_error": 2, "update_done": 3,
    "sweep_done": 4, "cmd_done": 5, "cmd_refused": 6, "saturated": 7,
}

# Register addresses
ID = 0x000
CONTROL = 0x004
PAIRING = 0x008
WINDOW = 0x00C
DELTA = 0x010
COMMAND = 0x014
STATUS = 0x018
IRQ_STATUS = 0x01C
IRQ_ENABLE = 0x020
TX_DROPS = 0x024
RX_DROPS = 0x028
PAIR_ERRORS = 0x02C
UPDATES = 0x030
BEST_DESC = 0x034
BEST_SCORE = 0x038
CORE_STATUS = 0x03C
BEST_ENERGY = 0x040
DICTIONARY_BASE = 0x1000
WEIGHTS_BASE = 0x2000
EXPONENTS_BASE = 0x2800
COVARIANCE_BASE = 0x3000
TERMS_BASE = 0x4000


class Timing:
    """Cycle figures that depend on the number of lanes."""

    def __init__(self, lanes):
        if lanes not in (2, 3):
            raise ValueError("LANES must be 2 or 3")
        self.lanes = lanes
        self.lane_cycles = 48 // lanes

        # Three lanes register the lane sum, which two lanes take straight from the accumulators
        self.latency = 10 + self.lane_cycles + (lanes == 3)
        self.score_offset = self.latency - 1
        self.interval = 24 if lanes == 2 else 9

        # ev_saturated can come with any store of an update, so a status read or clear keeps clear of the
        # last store and 69 cycles more (P + 631 with two lanes and P + 310 with three).
        self.store_span = 700 if lanes == 2 else 379


class Vector:
    def __init__(self, number, built, terms, live, cand_slot, cand_tag):
        self.number = number
        self.built = built
        self.complete = built + 51
        self.terms = terms
        self.live = live
        self.cand_slot = cand_slot
        self.cand_tag = cand_tag


class Candidate:
    def __init__(self, index, descriptor, first_of_sweep):
        self.index = index
        self.descriptor = descriptor
        self.first_of_sweep = first_of_sweep
        self.tag = None


class Result:
    def __init__(self):
        self.outputs = []
        self.reads = []
        self.events = []
        self.hazards = []
        self.samples = []
        self.updates = []
        self.counts = {}


def accept_strobes(strobes):
    """Split strobes (cycle, bus) into accepted ones and dropped cycles by the 36-cycle rule."""
    accepted = []
    dropped = []
    last = None
    for cycle, bus in strobes:
        if last is not None and cycle - last < MIN_GAP:
            dropped.append(cycle)
            continue
        accepted.append((cycle, bus))
        last = cycle
    return accepted, dropped


def late_edges(accepted):
    """Return the edges of accepted strobes that come LATE_GAP or more cycles after the previous one."""
    edges = [cycle for cycle, _ in accepted]
    return {edge for previous, edge in zip(edges, edges[1:]) if edge - previous >= LATE_GAP}


def number_receive(tx, rx):
    """Number the accepted receive strobes by the realignment rule.

    At an edge that both directions use, the receive strobe counts as the earlier one. Return
    (labels, realigns). labels[i] is (number, floor, aligned) for accepted receive strobe i, where
    floor is the number of the latest realigning transmit strobe, below which no vector is used.
    realigns lists the edges of the realigning transmit strobes.
    """
    tx_accepted, tx_dropped = accept_strobes(tx)
    rx_accepted, rx_dropped = accept_strobes(rx)
    tx_edges = {cycle for cycle, _ in tx_accepted}
    rx_edges = {cycle for cycle, _ in rx_accepted}
    tx_late = late_edges(tx_accepted)
    rx_late = late_edges(rx_accepted)
    tx_dropped = set(tx_dropped)
    rx_dropped = set(rx_dropped)
    labels = []
    realigns = []
    armed = True
    fresh = False
    floor = 0
    tx_number = 0
    rx_number = 0
    for edge in sorted(tx_edges | rx_edges | tx_dropped | rx_dropped):

        # The first receive strobe after a realignment takes the latest transmit number
        if edge in rx_edges:
            if fresh:
                rx_number = tx_number - 1
                fresh = False
            labels.append((rx_number, floor, not armed and edge not in rx_late))
            rx_number += 1
        if edge in rx_dropped or edge in rx_late or edge in tx_dropped:
            armed = True

        # Realign at an armed or late transmit strobe
        if edge in tx_edges:
            if armed or edge in tx_late:
                armed = False
                fresh = True
                floor = tx_number
                realigns.append(edge)
            tx_number += 1
    return labels, realigns


def signed_field(value, bits):
    return arith.signed(value, bits) & 0xFFFFFFFF


class Model:
    def __init__(self, lanes=2):
        self.timing = Timing(lanes)
        self.engine = rls.UpdateEngine()
        self.dictionary = [0] * DICTIONARY_SIZE
        self.dictionary_written = [False] * DICTIONARY_SIZE
        self.irq_status = 0
        self.irq_enable = 0
        self.core_reset()

    def core_reset(self):
        self.cancel_en = 1
        self.update_en = 0
        self.select_en = 0
        self.lambda_m = 8
        self.pair_offset = 0
        self.window = 256
        self.delta_exp = 10
        self.slot_used = [0] * SLOTS
        self.slot_desc = [0] * SLOTS
        self.tables = []
        self.pending = None
        self.update_running = False
        self.tx_count = 0
        self.rx_count = 0
        self.rx_number = 0
        self.tx_drops = 0
        self.rx_drops = 0
        self.pair_errors = 0
        self.update_count = 0
        self.history = []
        self.vectors = {}
        self.newest_vector = None
        self.dictionary_written = [False] * DICTIONARY_SIZE
        self.engine.core_reset()
        self.reset_selection()
        self.best_valid = False
        self.best_desc = 0
        self.best_score = (0, 0)
        self.best_energy = (0, 0)
        self.tag_counter = 0

    def reset_selection(self):
        self.current = None
        self.held = None
        self.accumulators = [0] * 8
        self.energy = 0
        self.counted = 0
        self.running_best = None
        self.generation = 0

    # Event queue

    def schedule(self, cycle, order, kind, payload=None):
        self.sequence += 1
        heapq.heappush(self.queue, (cycle, order, self.sequence, kind, payload))

    def event(self, cycle, name):
        self.result.events.append((cycle, name))
        self.event_cycles.append(cycle)
        self.irq_status |= 1 << EVENT_BITS[name]

    def hazard(self, text):
        self.result.hazards.append(text)

    def run(self, tx, rx, bus):
        """Play the strobes and bus operations of a case and return a Result."""
        self.result = Result()
        self.queue = []
        self.sequence = 0
        self.event_cycles = []
        self.build_cycles = []
        self.receive_cycles = []
        self.boundary_cycles = []
        self.score_cycles = []
        self.update_spans = []
        self.saturation_spans = []
        self.sweep_cycles = []
        self.restart_cycles = []
        self.complete_cycles = []
        self.command_cycles = []
        self.bus_effects = {}
        self.bus_pending_spans = []
        self.restart_delays = {}

        tx_accepted, tx_dropped = accept_strobes(tx)
        rx_accepted, rx_dropped = accept_strobes(rx)
        for cycle in tx_dropped:
            self.schedule(cycle + 1, BUS, "drop", "tx_drop")
        for cycle in rx_dropped:
            self.schedule(cycle + 1, BUS, "drop", "rx_drop")
        self.tx_edges = [cycle for cycle, _ in tx_accepted]
        for cycle, sample in tx_accepted:
            self.schedule(cycle + 1, BUILD, "build", (cycle, sample))
        labels, _ = number_receive(tx, rx)
        for (cycle, sample), label in zip(rx_accepted, labels):
            self.schedule(cycle + 1, RECEIVE, "receive", (cycle, sample, label))
        for index, operation in enumerate(bus):
            self.schedule(operation[0] + BUS_POINT, BUS, "bus", (index, operation))

        while self.queue:
            cycle, _, _, kind, payload = heapq.heappop(self.queue)
            getattr(self, "on_" + kind)(cycle, payload)

        self.check_bus_hazards(bus)
        result = self.result
        result.counts = {
            "tx_strobes": len(tx),
            "rx_strobes": len(rx),
            "bus_ops": len(bus),
            "co_outputs": len(result.outputs),
            "tx_dropped": len(tx_dropped),
            "rx_dropped": len(rx_dropped),
            "pair_errors": self.pair_errors,
            "updates": self.update_count,
            "commands_done": sum(1 for _, name in result.events if name == "cmd_done"),
            "commands_refused": sum(1 for _, name in result.events if name == "cmd_refused"),
            "sweeps": sum(1 for _, name in result.events if name == "sweep_done"),
        }
        return result

    def on_drop(self, cycle, name):
        if name == "tx_drop":
            self.tx_drops += 1
        else:
            self.rx_drops += 1
        self.event(cycle, name)

    # Transmit side

    def on_build(self, cycle, payload):
        edge, sample = payload
        number = self.tx_count
        self.tx_count += 1
        self.history.append(arith.unpack_bus(sample))
        filled = min(number + 1, 128)

        # Latch the slot table and the candidate
        live, descriptors = self.table_seen(cycle)
        cand_slot = None
        cand_tag = None
        if self.current is not None and 0 in live:
            cand_slot = live.index(0)
            descriptors[cand_slot] = self.current.descriptor
            cand_tag = self.current.tag

        # Form the terms
        terms = []
        for t in range(SLOTS):
            if not live[t] and t != cand_slot:
                terms.append((0, 0))
                continue
            chain_a, chain_b, chain_c, age_a, age_b, age_c = operand_ages(descriptors[t])

            def operand(chain, age):
                if age >= filled:
                    return (0, 0)
                return self.history[number - age][chain]

            terms.append(arith.basis_term(operand(chain_a, age_a), operand(chain_b, age_b),
                                          operand(chain_c, age_c)))

        vector = Vector(number, cycle, terms, live, cand_slot, cand_tag)
        self.vectors[number] = vector
        self.vectors.pop(number - 3, None)
        self.build_cycles.append(cycle)
        self.complete_cycles.append(vector.complete)

    def table_changed(self, cycle):
        """Record that the slot table takes its present value from cycle on."""
        self.tables.append((cycle, list(self.slot_used), list(self.slot_desc)))

    def table_seen(self, cycle):
        """Return the slot table (used, descriptors) of a cycle."""
        for start, used, descriptors in reversed(self.tables):
            if start <= cycle:
                return list(used), list(descriptors)
        return [0] * SLOTS, [0] * SLOTS

    def lookup(self, number, cycle):
        vector = self.vectors.get(number)
        if vector is None or vector.complete > cycle:
            return None
        return vector

    def newest_complete(self, cycle):
        best = None
        for vector in self.vectors.values():
            if vector.complete <= cycle and (best is None or vector.number > best.number):
                best = vector
        return best

    # Receive side

    def on_receive(self, cycle, payload):
        edge, sample, (number, floor, aligned) = payload
        timing = self.timing
        position = self.rx_count
        self.rx_count += 1
        self.rx_number = number + 1
        received = arith.unpack_bus(sample)
        boundary = position % timing.interval == 0
        self.receive_cycles.append(cycle)

        if boundary:
            self.boundary_cycles.append(cycle)

            # Make the finished update current
            if self.update_running:
                self.engine.swap()
                self.update_running = False
                self.update_count += 1
                self.event(cycle, "update_done")

            # Carry out the pending command
            if self.pending is not None:
                self.command_point(cycle)

        # Pair with a term vector
        vector = None
        if aligned and number - self.pair_offset >= floor:
            vector = self.lookup(number - self.pair_offset, cycle)
        if vector is None:
            self.pair_errors += 1
            self.event(cycle + 2, "pair_error")

        # Cancel every chain with the current bank
        bank = self.engine.bank
        mask = [0] * SLOTS
        if vector is not None:
            for t in range(SLOTS):
                mask[t] = int(self.slot_used[t] and vector.live[t] and vector.cand_slot != t)
        terms = vector.terms if vector is not None else [(0, 0)] * SLOTS
        errors = []
        for c in range(CHAINS):
            weights = []
            for t in range(SLOTS):
                weight = self.engine.weights[bank][t][c]
                if mask[t] and weight is None:
                    raise ValueError(f"sample {position}: weight of slot {t} used before it was written")
                weights.append(weight if mask[t] else (0, 0))
            errors.append(arith.cancel_chain(received[c], weights, terms, mask,
                                             self.engine.exponent_w[bank][c]))
        cancelled = self.cancel_en and vector is not None
        output = errors if cancelled else received
        self.result.outputs.append((edge + timing.latency, arith.pack_bus(output)))
        self.result.samples.append({
            "number": number, "position": position, "edge": edge,
            "vector": vector.number if vector is not None else None, "received": received, "errors": errors,
            "output": output, "bank": bank, "mask": mask,
        })

        # Start an update at a boundary
        if boundary and self.update_en and vector is not None:
            phi = [terms[t] if mask[t] else (0, 0) for t in range(SLOTS)]
            used = list(self.slot_used)
            saturated, detail = self.engine.update(phi, errors, used, self.lambda_m, self.delta_exp)
            self.update_running = True
            self.update_spans.append((cycle, cycle + UPDATE_SPAN))
            if saturated:
                self.event(cycle + 1, "saturated")
                self.saturation_spans.append((cycle, cycle + timing.store_span))
            self.result.updates.append({
                "sample": position, "cycle": cycle, "used": used, "saturated": saturated,
                "clips": detail["clips"],
                "exponent_p": self.engine.exponent_p, "exponent_u": self.engine.exponent_u,
                "exponent_k": self.engine.exponent_k,
                "exponent_w": list(self.engine.exponent_w[1 - self.engine.bank]),
                "alpha": detail["a"], "r": detail["r"], "k": detail["k"],
                "weights": [list(row) for row in self.engine.weights[1 - self.engine.bank]],
            })

        # Hand the residuals to the selection unit
        if vector is not None and vector.cand_slot is not None:
            score_cycle = edge + timing.score_offset
            self.schedule(score_cycle, SCORE, "score",
                          (vector.terms[vector.cand_slot], vector.cand_tag, errors))

    def command_point(self, cycle):
        op, slot = self.pending
        self.pending = None
        self.command_cycles.append(cycle)
        if any(abs(cycle - sweep) <= SWEEP_MARGIN for sweep in self.sweep_cycles[-2:]):
            self.hazard(f"command point at cycle {cycle} meets the end of a sweep")
        if op == 1:
            descriptor = self.best_desc
            used_descriptors = [self.slot_desc[t] for t in range(SLOTS) if self.slot_used[t]]
            refused = slot >= SLOTS or self.slot_used[slot] or descriptor in used_descriptors \
                or not in_range(descriptor)
            if refused or not self.best_valid:
                self.event(cycle + 1, "cmd_refused")
                return
            used_before = list(self.slot_used)
            self.slot_desc[slot] = descriptor
            self.slot_used[slot] = 1
            self.table_changed(cycle + 1)
            self.engine.reseed(slot, self.delta_exp, used_before)
            self.event(cycle + 1, "cmd_done")
            self.restart(cycle + 1)
        else:
            if slot >= SLOTS or not self.slot_used[slot]:
                self.event(cycle + 1, "cmd_refused")
                return
            self.slot_used[slot] = 0
            self.table_changed(cycle + 1)
            self.event(cycle + 1, "cmd_done")
            freed = self.slot_desc[slot]
            if self.select_en and any(self.dictionary_written[i] and self.dictionary[i] == freed
                                      for i in range(DICTIONARY_SIZE)):
                self.hazard(f"free at cycle {cycle} releases a descriptor that the scanner may skip")

    # Selection unit

    def eligible(self, index):
        descriptor = self.dictionary[index]
        return self.dictionary_written[index] and in_range(descriptor)

    def scan(self, start):
        """Return (candidate, rejected, wrapped) for the next entry at or above start."""
        used = {self.slot_desc[t] for t in range(SLOTS) if self.slot_used[t]}
        rejected = 0
        wrapped = False
        index = start
        for _ in range(2):
            while index < DICTIONARY_SIZE:
                if self.eligible(index):
                    if self.dictionary[index] in used:
                        rejected += 1
                    else:
                        return Candidate(index, self.dictionary[index], wrapped or start == 0), rejected, wrapped
                index += 1
            if wrapped:
                break
            wrapped = True
            index = 0
        return None, rejected, wrapped

    def restart(self, cycle):
        self.reset_selection_keep_tags()
        self.restart_cycles.append(cycle)
        if not self.select_en:
            return 5
        candidate, rejected, wrapped = self.scan(0)
        delay = 5 + 3 * rejected + int(wrapped)
        if candidate is None:
            return delay
        candidate.first_of_sweep = True
        self.schedule(cycle + delay, CANDIDATE, "present", (self.generation, candidate))
        return delay

    def reset_selection_keep_tags(self):
        generation = getattr(self, "generation", 0) + 1
        self.reset_selection()
        self.generation = generation

    def present(self, candidate):
        self.tag_counter = (self.tag_counter + 1) & 0xFF
        candidate.tag = self.tag_counter
        self.current = candidate
        self.accumulators = [0] * 8
        self.energy = 0
        self.counted = 0
        following, _, _ = self.scan(candidate.index + 1)
        self.held = following

    def on_present(self, cycle, payload):
        generation, candidate = payload
        if generation != self.generation or not self.select_en:
            return
        self.present(candidate)

    def on_score(self, cycle, payload):
        psi, tag, errors = payload
        self.score_cycles.append(cycle)
        current = self.current
        if not self.select_en or current is None or tag != current.tag:
            return
        self.accumulators = scoring.accumulate(self.accumulators, psi, errors)
        self.energy += scoring.energy(psi)
        self.counted += 1
        if self.counted < self.window:
            return

        # Close the window
        value = scoring.score(self.accumulators)
        energy = scoring.energy_pair(self.energy)
        if self.running_best is None or scoring.ranks_above(value, energy, *self.running_best[:2]):
            self.running_best = (value, energy, current.descriptor)
        following = self.held
        if following is None or following.first_of_sweep:
            publish = cycle + SWEEP_DELAY
            self.sweep_cycles.append(publish)
            self.schedule(publish, CANDIDATE, "publish", (self.generation, self.running_best))
            self.running_best = None
        self.current = None
        self.held = None
        if following is not None:
            self.present(following)

    def on_publish(self, cycle, payload):
        generation, best = payload
        if generation != self.generation:
            self.hazard(f"restart between the end of a sweep and its result at cycle {cycle}")
        self.best_valid = True
        self.best_score, self.best_energy, self.best_desc = best
        self.event(cycle, "sweep_done")

    # Bus side

    def on_bus(self, cycle, payload):
        index, (_, op, address, data, _) = payload
        address &= 0xFFFC
        if op == 1:
            self.bus_write(cycle, index, address, data)
        else:
            value, mask = self.bus_read(cycle, address)
            self.result.reads.append((index, value & 0xFFFFFFFF, mask))

    def bus_write(self, cycle, index, address, data):
        effects = self.bus_effects.setdefault(index, set())
        if address == CONTROL:
            old = (self.cancel_en, self.update_en, self.select_en, self.lambda_m)
            self.cancel_en = data & 1
            self.update_en = (data >> 1) & 1
            self.select_en = (data >> 2) & 1
            self.lambda_m = max(6, min(12, (data >> 8) & 0xF))
            if self.cancel_en != old[0]:
                effects.add("sample")
            if self.update_en != old[1] or self.lambda_m != old[3]:
                effects.add("boundary")
            if self.select_en and not old[2]:

                # The restart cycle is the last one with select_en low
                effects.add("restart")
                self.restart_delays[index] = self.restart(cycle - 1) - 1
            elif old[2] and not self.select_en:
                effects.add("restart")
                self.reset_selection_keep_tags()
        elif address == PAIRING:
            if data & 0xFF != self.pair_offset:
                effects.add("sample")
            self.pair_offset = data & 0xFF
        elif address == WINDOW:
            window = data & 0xFFFF or 1
            if window != self.window:
                self.window = window
                self.bus_restart(cycle, index, effects)
        elif address == DELTA:
            if arith.signed(data, 6) != self.delta_exp:
                effects.add("boundary")
            self.delta_exp = arith.signed(data, 6)
        elif address == COMMAND:
            op = data & 3
            slot = (data >> 4) & 0xF
            if op in (1, 2):
                if self.pending is not None:
                    raise ValueError(f"bus operation {index}: command while another is pending (SLVERR)")
                if slot >= SLOTS:
                    raise ValueError(f"bus operation {index}: command for slot {slot} (SLVERR)")
                self.pending = (op, slot)
                self.bus_pending_spans.append((cycle - BUS_POINT + BUS_SPAN[0], cycle - BUS_POINT + BUS_SPAN[1]))
                effects.add("boundary")
        elif address == IRQ_STATUS:
            self.irq_status &= ~data & 0xFF
            effects.add("irq")
        elif address == IRQ_ENABLE:
            self.irq_enable = data & 0xFF
        elif DICTIONARY_BASE <= address < DICTIONARY_BASE + 4 * DICTIONARY_SIZE:
            entry = (address - DICTIONARY_BASE) >> 2
            self.dictionary[entry] = data & 0x1FFFFF
            self.dictionary_written[entry] = True
            self.bus_restart(cycle, index, effects)
        elif WEIGHTS_BASE <= address < WEIGHTS_BASE + 0x300:
            effects.add("weights")
            self.write_weight(index, (address - WEIGHTS_BASE) >> 2, data)
        elif EXPONENTS_BASE <= address < EXPONENTS_BASE + 0x30:
            effects.add("weights")
            self.write_exponent((address - EXPONENTS_BASE) >> 2, data)
        elif address in (ID, STATUS, TX_DROPS, RX_DROPS, PAIR_ERRORS, UPDATES, BEST_DESC, BEST_SCORE,
                         CORE_STATUS, BEST_ENERGY) or COVARIANCE_BASE <= address < COVARIANCE_BASE + 0x480 \
                or TERMS_BASE <= address < TERMS_BASE + 0x60:
            pass
        else:
            raise ValueError(f"bus operation {index}: write to unmapped address {address:#06x} (SLVERR)")

    def bus_restart(self, cycle, index, effects):
        if self.select_en:
            effects.add("restart")
        self.restart_delays[index] = self.restart(cycle)

    def write_weight(self, index, offset, data):
        word = offset >> 3
        chain = (offset >> 1) & 3
        part = offset & 1
        bank, slot = divmod(word, SLOTS)
        mantissa = arith.signed(data, 20)
        engine = self.engine
        if not self.slot_used[slot]:
            engine.weights[bank][slot] = [(0, 0)] * CHAINS
        old = engine.weights[bank][slot][chain]
        if old is None:
            raise ValueError(f"bus operation {index}: partial write of a weight word that was never written")
        value = (mantissa, old[1]) if part == 0 else (old[0], mantissa)
        row = list(engine.weights[bank][slot])
        row[chain] = value
        engine.weights[bank][slot] = row
        engine.width_w[bank][chain] = max(engine.width_w[bank][chain], rls.bitlen(abs(mantissa)))

    def write_exponent(self, register, data):
        value = arith.signed(data, 6)
        engine = self.engine
        if register < 8:
            engine.exponent_w[register >> 2][register & 3] = max(-32, min(19, value))
        elif register == 8:
            engine.exponent_p = value
        elif register == 9:
            engine.exponent_k = value
        elif register == 10:
            engine.exponent_u = value

    def bus_read(self, cycle, address):
        """Return (value, mask) of a read, the mask leaving out fields that the model cannot fix."""
        full = 0xFFFFFFFF
        engine = self.engine
        if address == ID:
            return ID_VALUE, full
        if address == CONTROL:
            return self.cancel_en | self.update_en << 1 | self.select_en << 2 | self.lambda_m << 8, full
        if address == PAIRING:
            return self.pair_offset, full
        if address == WINDOW:
            return self.window, full
        if address == DELTA:
            return self.delta_exp & 0x3F, full
        if address == COMMAND:
            return 0, full
        if address == STATUS:
            used = sum(bit << t for t, bit in enumerate(self.slot_used))
            return used | int(self.best_valid) << 12 | int(self.pending is not None) << 13, full
        if address == IRQ_STATUS:
            return self.irq_status, full
        if address == IRQ_ENABLE:
            return self.irq_enable, full
        if address == TX_DROPS:
            return self.tx_drops & 0xFFFF, full
        if address == RX_DROPS:
            return self.rx_drops & 0xFFFF, full
        if address == PAIR_ERRORS:
            return self.pair_errors & 0xFFFF, full
        if address == UPDATES:
            return self.update_count & 0xFFFF, full
        if address == BEST_DESC:
            return self.best_desc, full
        if address == BEST_SCORE:
            return scoring.best_score_word(self.best_score), full
        if address == BEST_ENERGY:
            return scoring.best_energy_word(self.best_energy), full
        if address == CORE_STATUS:
            value = engine.bank | int(self.update_running) << 1 | int(self.pending is not None) << 2
            value |= (self.rx_number & 0xFFFF) << 16

            # Leave out the passes-running bit and the sample count within the interval
            return value, full & ~0x1F8
        if DICTIONARY_BASE <= address < DICTIONARY_BASE + 4 * DICTIONARY_SIZE:
            entry = (address - DICTIONARY_BASE) >> 2
            return (self.dictionary[entry] if self.dictionary_written[entry] else 0), full
        if WEIGHTS_BASE <= address < WEIGHTS_BASE + 0x300:
            offset = (address - WEIGHTS_BASE) >> 2
            bank, slot = divmod(offset >> 3, SLOTS)
            if not self.slot_used[slot]:
                return 0, full
            value = engine.weights[bank][slot][(offset >> 1) & 3]
            return signed_field(value[offset & 1], 20), full
        if EXPONENTS_BASE <= address < EXPONENTS_BASE + 0x30:
            register = (address - EXPONENTS_BASE) >> 2
            if register < 8:
                value = engine.exponent_w[register >> 2][register & 3]
            elif register == 8:
                value = engine.exponent_p
            elif register == 9:
                value = engine.exponent_k
            elif register == 10:
                value = engine.exponent_u
            else:
                return engine.bank, full
            return signed_field(value, 6), full
        if COVARIANCE_BASE <= address < COVARIANCE_BASE + 0x480:
            offset = (address - COVARIANCE_BASE) >> 2
            i, j = divmod(offset >> 1, SLOTS)
            if not (self.slot_used[i] and self.slot_used[j]):
                return 0, full
            return signed_field(engine.p[i][j][offset & 1], 20), full
        if TERMS_BASE <= address < TERMS_BASE + 0x60:
            offset = (address - TERMS_BASE) >> 2
            vector = self.newest_complete(cycle)
            if vector is None:
                return 0, full
            return signed_field(vector.terms[offset >> 1][offset & 1], 16), full
        raise ValueError(f"read of unmapped address {address:#06x} (SLVERR)")

    # Bus timing hazards

    def check_bus_hazards(self, bus):
        self.collect_decisions()
        for index, operation in enumerate(bus):
            text = self.operation_hazard(index, operation)
            if text:
                self.hazard(text)

    def collect_decisions(self):
        named = {}
        for cycle, name in self.result.events:
            named.setdefault(name, []).append(cycle)
        for cycles in named.values():
            cycles.sort()
        self.decisions = {
            "builds": sorted(self.build_cycles),
            "receives": sorted(self.receive_cycles),
            "boundaries": sorted(self.boundary_cycles),
            "scores": sorted(self.score_cycles),
            "events": sorted(self.event_cycles),
            "completes": sorted(self.complete_cycles),
            "restarts": sorted(self.restart_cycles),
            "commands": sorted(self.command_cycles),
        }
        for name in EVENT_BITS:
            self.decisions[name] = named.get(name, [])

    def operation_hazard(self, index, operation):
        """Return why the outcome of a bus operation depends on its exact timing, or None."""
        cycle, op, address, _, _ = operation
        address &= 0xFFFC
        decisions = self.decisions
        timing = self.timing

        def near(name, low, high):
            cycles = decisions[name]
            position = bisect.bisect_left(cycles, low)
            return position < len(cycles) and cycles[position] <= high

        def in_update(low, high):
            return any(start <= high and low <= end for start, end in self.update_spans)

        def in_saturation(low, high):
            return any(start <= high and low <= end for start, end in self.saturation_spans)

        where = f"bus operation {index} at cycle {cycle} ({address:#06x})"
        if op != 1:
            low = cycle + READ_SPAN[0]
            high = cycle + READ_SPAN[1]
            follows = {
                STATUS: ("commands", "restarts", "sweep_done"),
                IRQ_STATUS: ("events",),
                TX_DROPS: ("tx_drop",),
                RX_DROPS: ("rx_drop",),
                PAIR_ERRORS: ("pair_error",),
                UPDATES: ("boundaries",),
                BEST_DESC: ("sweep_done",),
                BEST_SCORE: ("sweep_done",),
                BEST_ENERGY: ("sweep_done",),
                CORE_STATUS: ("receives",),
            }
            if address in follows:
                clash = any(near(name, low, high) for name in follows[address])
                if address == IRQ_STATUS and in_saturation(low, high):
                    clash = True
                if address == STATUS and any(start <= high and cycle <= end
                                             for start, end in self.bus_pending_spans):
                    clash = True
            elif WEIGHTS_BASE <= address < COVARIANCE_BASE + 0x480:
                clash = in_update(low, high) or near("commands", low, high) or near("boundaries", low, high)
            elif TERMS_BASE <= address < TERMS_BASE + 0x60:
                clash = near("completes", low - 2, high)
            else:
                clash = False
            return f"{where}: read meets a change of state" if clash else None
        low = cycle + BUS_SPAN[0]
        high = cycle + BUS_SPAN[1]
        effects = self.bus_effects.get(index, set())
        if "sample" in effects and near("receives", low, high):
            return f"{where}: configuration write meets a received sample"
        if "boundary" in effects and near("boundaries", low, high):
            return f"{where}: write meets a boundary sample"
        if "restart" in effects and (near("builds", low, high + 1 + self.restart_delays.get(index, 5))
                                     or near("scores", low, high)):
            return f"{where}: restart meets a build or a score"
        if "weights" in effects and (near("receives", low - timing.lane_cycles, high) or in_update(low, high)):
            return f"{where}: weight write meets a sample or an update"
        if "irq" in effects and (near("events", low - 2, high + 2) or in_saturation(low - 2, high + 2)):
            return f"{where}: status clear meets an event"
        return None


def safe_bus_cycle(start, effects, tx_cycles, rx_cycles, lanes=2):
    """Return the first cycle at or after start at which a write with these effects meets no decision."""
    timing = Timing(lanes)
    builds = sorted(cycle + 1 for cycle in tx_cycles)
    receives = sorted(cycle + 1 for cycle in rx_cycles)
    boundaries = receives[::timing.interval]
    scores = sorted(cycle + timing.score_offset for cycle in rx_cycles)

    def near(cycles, low, high):
        position = bisect.bisect_left(cycles, low)
        return position < len(cycles) and cycles[position] <= high

    cycle = start
    while True:
        low = cycle + BUS_SPAN[0]
        high = cycle + BUS_SPAN[1]
        clash = ("sample" in effects and near(receives, low, high)) \
            or ("boundary" in effects and near(boundaries, low, high)) \
            or ("restart" in effects and (near(builds, low, high + 8) or near(scores, low, high))) \
            or ("weights" in effects and near(receives, low - timing.lane_cycles, high))
        if not clash:
            return cycle
        cycle += 1
