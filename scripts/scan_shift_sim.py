#!/usr/bin/env python3
"""Scan chain trace for the shift simulation"""

import argparse
import re
import sys
from collections import defaultdict


class TraceError(Exception):
    pass


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]|\S")


# Read the top module of a flat netlist into instances, ports and aliases
def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise TraceError(f"module {top} not found in {path}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise TraceError(f"module {top} has no endmodule")
    words = [word.strip() for word in TOKEN.findall(text[start.end():end])]

    widths = {}
    ports = {}
    instances = []
    aliases = []
    statement = []
    for word in words:
        statement.append(word)
        if word != ";":
            continue
        head = statement[0]
        if head in ("input", "output", "inout", "wire"):
            names, bits = declared(statement[1:-1])
            for name in names:
                widths[name] = bits
                if head != "wire":
                    ports[name] = head
        elif head == "assign":
            equal = statement.index("=")
            aliases.append((bit_list(statement[1:equal], widths), bit_list(statement[equal + 1:-1], widths)))
        elif head == "(":
            pass
        elif len(statement) > 2:
            instances.append(instance(statement, widths))
        statement = []
    return widths, ports, instances, aliases


def declared(words):
    bits = None
    if words and words[0] == "[":
        close = words.index("]")
        msb, lsb = int(words[1]), int(words[3])
        step = -1 if msb >= lsb else 1
        bits = list(range(msb, lsb + step, step))
        words = words[close + 1:]
    return [word for word in words if word != ","], bits


# Expand a connection into single-bit net names, most significant first
def bit_list(words, widths):
    bits = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
            continue
        if re.match(r"\d+'", word):
            size = int(word.split("'")[0])
            bits += [f"const:{word}"] * size
            index += 1
            continue
        if index + 1 < len(words) and words[index + 1] == "[":
            close = words.index("]", index)
            if close == index + 3:
                bits.append(f"{word}[{words[index + 2]}]")
            else:
                msb, lsb = int(words[index + 2]), int(words[index + 4])
                step = -1 if msb >= lsb else 1
                bits += [f"{word}[{bit}]" for bit in range(msb, lsb + step, step)]
            index = close + 1
            continue
        if widths.get(word) is not None:
            bits += [f"{word}[{bit}]" for bit in widths[word]]
        else:
            bits.append(word)
        index += 1
    return bits


def instance(words, widths):
    master, name = words[0], words[1]
    if words[2] != "(":
        raise TraceError(f"unparsed statement at {master} {name}")
    pins = {}
    index = 3
    while index < len(words):
        if words[index] == ".":
            pin = words[index + 1]
            if words[index + 2] != "(":
                raise TraceError(f"unparsed pin {pin} of {name}")
            depth = 0
            close = index + 2
            while True:
                if words[close] == "(":
                    depth += 1
                elif words[close] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                close += 1
            pins[pin] = bit_list(words[index + 3:close], widths)
            index = close + 1
        else:
            index += 1
    return master, name, pins


class Nets:
    def __init__(self, aliases):
        self.parent = {}
        for left, right in aliases:
            if len(left) != len(right):
                raise TraceError("assign of unequal widths")
            for first, second in zip(left, right):
                self.parent[self.find(first)] = self.find(second)

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net


def is_scan_flop(master):
    return master.startswith("SDF")


def is_latch(master):
    return master.startswith(("DLL", "DHL"))


# Timing repair can also put clock buffers and inverters on a shift path
def is_buffer(master):
    return master.startswith(("BUF", "HB", "INV", "CKINV", "CKBUF"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


# Follow one chain from its scan input to the scan output it reaches
def trace(chain, ports_out, loads, outputs, nets):
    net = nets.find(f"scan_in[{chain}]")
    flops = []
    latches = []
    inverted = 0
    seen = set()
    while True:
        found = []
        queue = [(net, inverted)]
        while queue:
            current, parity = queue.pop()
            if current in ports_out:
                found.append(("port", ports_out[current], parity))
            for master, name, pin in loads.get(current, []):
                if is_scan_flop(master) and pin == "SI":
                    found.append(("flop", name, parity ^ 1))
                elif is_latch(master) and pin == "D":
                    found.append(("latch", name, parity))
                elif is_buffer(master) and pin == "A":
                    queue.append((outputs[name], parity ^ is_inverter(master)))
        if len(found) != 1:
            where = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
            raise TraceError(f"chain {chain} reaches {where} from net {net}")
        kind, name, inverted = found[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise TraceError(f"chain {chain} ends at {name}")
            return flops, latches, inverted
        if name in seen:
            raise TraceError(f"chain {chain} loops at {name}")
        seen.add(name)
        (flops if kind == "flop" else latches).append(name)
        net = outputs[name]


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist for the shift testbench")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="pimc")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", required=True, help="include file for the testbench")
    options = parser.parse_args()

    try:
        print(f"scan_trace: reading {options.netlist}")
        widths, ports, instances, aliases = read_netlist(options.netlist, options.top)
        nets = Nets(aliases)
        print(f"scan_trace: {len(instances)} instances, {len(aliases)} assigns")

        # Map nets to their loads and the cells of the chain to their outputs
        loads = defaultdict(list)
        outputs = {}
        scan_flops = 0
        open_buffers = 0
        for master, name, pins in instances:
            relevant = is_scan_flop(master) or is_latch(master) or is_buffer(master)
            scan_flops += is_scan_flop(master)
            if not relevant:
                continue
            output = "QN" if is_scan_flop(master) else ("Q" if is_latch(master) else "Y")

            # A buffer or inverter whose output is open, such as a spare, carries no chain
            if is_buffer(master) and not pins.get(output):
                open_buffers += 1
                continue
            if output not in pins or len(pins[output]) != 1:
                raise TraceError(f"{name} ({master}) has no single-bit {output}")
            outputs[name] = nets.find(pins[output][0])
            for pin in ("SI", "D", "A"):
                if pin in pins and len(pins[pin]) == 1:
                    loads[nets.find(pins[pin][0])].append((master, name, pin))
        print(f"scan_trace: {open_buffers} buffers and inverters with an open output, which carry no chain")
        ports_out = {}
        for port, direction in ports.items():
            if direction == "output" and port == "scan_out":
                for bit in (widths[port] if widths[port] is not None else [None]):
                    name = port if bit is None else f"{port}[{bit}]"
                    ports_out[nets.find(name)] = name
        for chain in range(options.chains):
            if chain not in (widths.get("scan_in") or []):
                raise TraceError(f"no port scan_in[{chain}]")

        lengths = []
        inversions = []
        stitched = 0
        for chain in range(options.chains):
            flops, latches, inverted = trace(chain, ports_out, loads, outputs, nets)
            lengths.append(len(flops))
            inversions.append(inverted)
            stitched += len(flops)
            print(f"scan_trace: chain {chain}: {len(flops)} flops, {len(latches)} lockup latches, "
                  f"output {'inverted' if inverted else 'not inverted'}")
        print(f"scan_trace: {stitched} of {scan_flops} scan flops on the chains")
        if min(lengths) == 0:
            raise TraceError("a chain holds no flop")

        with open(options.out, "w") as handle:
            handle.write(f"localparam int CHAINS = {options.chains};\n")
            handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
            handle.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")
        print(f"scan_trace: wrote {options.out}")
    except (TraceError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan_trace: FAIL {type(error).__name__} {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
