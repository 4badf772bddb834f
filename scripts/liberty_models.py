#!/usr/bin/env python3
"""Cell models from Liberty"""

import argparse
import glob
import gzip
import re
import sys


class ModelError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Cut one cell group out of a library text
def cell_blocks(text, wanted):
    blocks = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text, re.M):
        name = match.group(1)
        if name not in wanted or name in blocks:
            continue
        depth = 0
        position = match.end() - 1
        in_string = False
        while position < len(text):
            char = text[position]
            if in_string:
                if char == '"':
                    in_string = False
            elif char == '"':
                in_string = True
            elif char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        if depth != 0:
            raise ModelError(f"cell {name} has no closing brace")
        blocks[name] = text[match.end():position]
    return blocks


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


# Parse the body of a group into attributes and subgroups
def parse_group(stream):
    attributes = {}
    groups = []
    for token in stream:
        if token == "}":
            return attributes, groups
        if token == ";":
            continue
        name = token
        following = next(stream)
        if following == ":":
            value = next(stream)
            attributes.setdefault(name, value.strip('"'))
            continue
        if following != "(":
            raise ModelError(f"unexpected '{following}' after '{name}'")
        arguments = []
        for argument in stream:
            if argument == ")":
                break
            if argument != ",":
                arguments.append(argument.strip('"'))
        after = next(stream)
        if after == "{":
            body, children = parse_group(stream)
            groups.append((name, arguments, body, children))
        elif after != ";":
            raise ModelError(f"unexpected '{after}' after {name}(...)")
    return attributes, groups


# Liberty boolean expressions to Verilog
def expression(text, names):
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    if "".join(items) != re.sub(r"\s+", "", text):
        raise ModelError(f"unparsed expression '{text}'")
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def operand():
        token = take() if peek() is not None else None
        if token == "!":
            result = f"~{operand()}"
        elif token == "(":
            result = f"({disjunction()})"
            if take() != ")":
                raise ModelError(f"unbalanced '{text}'")
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            if token not in names:
                raise ModelError(f"unknown name {token} in '{text}'")
            result = token
        else:
            raise ModelError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            result = f"~({result})"
        return result

    def conjunction():
        result = operand()
        while peek() is not None and (peek() in ("*", "&", "!", "(") or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            result = f"{result} & {operand()}"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"({result}) ^ ({conjunction()})"
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"{result} | {exclusive()}"
        return result

    result = disjunction()
    if position != len(items):
        raise ModelError(f"trailing text in '{text}'")
    return result


CLEAR_PRESET = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}


def cell_model(name, block):
    attributes, groups = parse_group(tokens(block + "}"))
    pins = {}
    storage = []
    for kind, arguments, body, _ in groups:
        if kind == "pin":
            for pin in arguments:
                pins[pin] = body
        elif kind in ("ff", "latch"):
            storage.append((kind, arguments, body))
        elif kind in ("bus", "bundle"):
            raise ModelError(f"{name}: bus pins are not modelled")

    inputs = [pin for pin, body in pins.items() if body.get("direction") == "input"]
    outputs = [pin for pin, body in pins.items() if body.get("direction") == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"    input {pin};" for pin in inputs]
    lines += [f"    output {pin};" for pin in outputs]
    names = set(inputs)

    # Register or latch of the cell
    if len(storage) > 1:
        raise ModelError(f"{name}: more than one ff or latch group")
    for kind, arguments, body in storage:
        if len(arguments) != 2:
            raise ModelError(f"{name}: {kind} group with {arguments}")
        state, complement = arguments
        names.update(arguments)
        lines.append(f"    reg {state};")
        clear = expression(body["clear"], names) if "clear" in body else "1'b0"
        preset = expression(body["preset"], names) if "preset" in body else "1'b0"
        both_state = CLEAR_PRESET.get(body.get("clear_preset_var1", "X"), "1'bx")
        both_complement = CLEAR_PRESET.get(body.get("clear_preset_var2", "X"), "1'bx")
        lines.append(f"    wire state_clear = {clear};")
        lines.append(f"    wire state_preset = {preset};")
        lines.append(f"    wire {complement} = state_clear & state_preset ? {both_complement} : ~{state};")
        if kind == "ff":
            if "clocked_on" not in body or "next_state" not in body:
                raise ModelError(f"{name}: ff without clocked_on or next_state")
            lines.append(f"    wire state_clock = {expression(body['clocked_on'], names)};")
            lines.append(f"    wire state_next = {expression(body['next_state'], names)};")
            lines.append("    always @(posedge state_clock or posedge state_clear or posedge state_preset) begin")
            lines.append(f"        if (state_clear & state_preset) {state} <= {both_state};")
            lines.append(f"        else if (state_clear) {state} <= 1'b0;")
            lines.append(f"        else if (state_preset) {state} <= 1'b1;")
            lines.append(f"        else {state} <= state_next;")
            lines.append("    end")
        else:
            if "enable" not in body or "data_in" not in body:
                raise ModelError(f"{name}: latch without enable or data_in")
            lines.append(f"    wire state_enable = {expression(body['enable'], names)};")
            lines.append(f"    wire state_data = {expression(body['data_in'], names)};")
            lines.append("    always @* begin")
            lines.append(f"        if (state_clear & state_preset) {state} = {both_state};")
            lines.append(f"        else if (state_clear) {state} = 1'b0;")
            lines.append(f"        else if (state_preset) {state} = 1'b1;")
            lines.append(f"        else if (state_enable) {state} = state_data;")
            lines.append("    end")

    # Integrated clock gate, whose statetable is only partly given
    # Model the latch that the gating type names: closed while the clock is high, fed by enable or test.
    gating = attributes.get("clock_gating_integrated_cell")
    if gating is not None:
        if gating not in ("latch_posedge", "latch_posedge_precontrol"):
            raise ModelError(f"{name}: clock gate type {gating} is not modelled")
        clock = [pin for pin, body in pins.items() if body.get("clock_gate_clock_pin") == "true"]
        enable = [pin for pin, body in pins.items() if body.get("clock_gate_enable_pin") == "true"]
        test = [pin for pin, body in pins.items() if body.get("clock_gate_test_pin") == "true"]
        internal = [pin for pin, body in pins.items() if body.get("direction") == "internal"]
        if len(clock) != 1 or len(enable) != 1 or len(internal) != 1:
            raise ModelError(f"{name}: clock gate pins not found")
        state = internal[0]
        names.add(state)
        lines.append(f"    reg {state};")
        lines.append("    always @* begin")
        lines.append(f"        if (!{clock[0]}) {state} = {' | '.join(enable + test)};")
        lines.append("    end")

    # Outputs
    for pin in outputs:
        function = pins[pin].get("function", pins[pin].get("state_function"))
        if function is None:
            raise ModelError(f"{name}: output {pin} has no function")
        lines.append(f"    assign {pin} = {expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Cell types and connections of a netlist
def netlist_cells(path):
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells = {}
    for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", text, re.M):
        master = match.group(1)
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"):
            continue
        connected = text[match.end():match.end() + 2].strip() not in (")", ");")
        used = cells.setdefault(master, False)
        cells[master] = used or connected
    return cells


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the cells that a netlist uses")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file or glob, repeated")
    parser.add_argument("--skip", action="append", default=[], help="cell type modelled elsewhere")
    parser.add_argument("--physical", default=r"^(TAPCELL|FILLER|FILLERxp|DECAP)",
                        help="cells without Liberty that must have no connections")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        cells = netlist_cells(options.netlist)
        wanted = {cell for cell in cells if cell not in options.skip}
        print(f"liberty_models: {len(cells)} cell types in {options.netlist}, {len(wanted)} to model")

        libraries = []
        for pattern in options.lib:
            found = sorted(glob.glob(pattern))
            if not found:
                raise ModelError(f"no Liberty file matches {pattern}")
            libraries += found
        blocks = {}
        for library in libraries:
            missing = wanted - set(blocks)
            if not missing:
                break
            found = cell_blocks(read_text(library), missing)
            if found:
                print(f"liberty_models: {len(found)} cells from {library}")
            blocks.update(found)

        models = []
        physical = []
        for cell in sorted(wanted):
            if cell in blocks:
                models.append(cell_model(cell, blocks[cell]))
            elif re.match(options.physical, cell) and not cells[cell]:
                physical.append(cell)
                models.append(f"module {cell} ();\nendmodule\n")
            else:
                raise ModelError(f"no Liberty cell for {cell}")
        with open(options.out, "w") as handle:
            handle.write("// Cell models from Liberty functions\n\n")
            handle.write("/* verilator lint_off LATCH */\n/* verilator lint_off UNOPTFLAT */\n\n")
            handle.write("\n".join(models))
        print(f"liberty_models: {len(models) - len(physical)} cell models and {len(physical)} empty "
              f"physical cells written to {options.out}")
    except (ModelError, OSError, StopIteration) as error:
        print(f"liberty_models: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
