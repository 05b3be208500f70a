#!/usr/bin/env python3
"""Nets of a flat gate-level netlist that carry a given function of the registers."""
import argparse
import ast
import bisect
import json
import os
import re
import sys
import time

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "4")

import numpy as np

ALL_ONES = np.uint64(0xFFFFFFFFFFFFFFFF)
STDCELL_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY_DIR = "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
FLOP_NAME = re.compile(r"(?P<register>.+)\$_(?P<kind>[A-Z]+)_(?P<code>[A-Z0-9]+)_")
EXPRESSION_FUNCTIONS = ("bit", "value", "select")


class Failure(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read Liberty file {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise Failure(f"{path}: unbalanced '}}'")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else None
        if following == ":":
            if position + 2 >= count:
                raise Failure(f"{path}: attribute '{token}' has no value")
            stack[-1].attributes[token] = unquote(tokens[position + 2])
            position += 3
        elif following == "(":
            arguments = []
            pieces = []
            position += 2
            while position < count and tokens[position] != ")":
                if tokens[position] == ",":
                    arguments.append("".join(pieces))
                    pieces = []
                else:
                    pieces.append(unquote(tokens[position]))
                position += 1
            if position >= count:
                raise Failure(f"{path}: unclosed '(' after '{token}'")
            if pieces or arguments:
                arguments.append("".join(pieces))
            position += 1
            if position < count and tokens[position] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
        else:
            raise Failure(f"{path}: cannot read Liberty text at '{token}'")
    if len(stack) != 1:
        raise Failure(f"{path}: unclosed group '{stack[-1].kind}'")
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state_variables = []
        self.sequential = False
        self.macro = False
        self.clear = False
        self.preset = False
        self.data_pin = None


def read_cells(path, macro=False):
    cells = {}
    for library in parse_liberty(path).children("library"):
        for group in library.children("cell"):
            cell = Cell(group.arguments[0])
            cell.macro = macro
            if "clock_gating_integrated_cell" in group.attributes or group.children("statetable"):
                cell.sequential = True
            for storage in group.children("ff") + group.children("latch"):
                cell.sequential = True
                cell.state_variables = [name.strip() for name in storage.arguments]
                cell.clear = "clear" in storage.attributes
                cell.preset = "preset" in storage.attributes
                cell.data_pin = storage.attributes.get("next_state", storage.attributes.get("data_in"))
            for test in group.children("test_cell"):
                for storage in test.children("ff"):
                    cell.data_pin = storage.attributes.get("next_state", cell.data_pin)
            for pin in group.children("pin") + group.children("bus"):
                direction = pin.attributes.get("direction")
                for name in pin.arguments:
                    name = name.strip()
                    if direction == "input":
                        cell.inputs.append(name)
                    elif direction in ("output", "inout"):
                        if "three_state" in pin.attributes:
                            cell.outputs[name] = ("three_state", None)
                        elif "function" in pin.attributes:
                            cell.outputs[name] = ("function", pin.attributes["function"])
                        elif "state_function" in pin.attributes:
                            cell.outputs[name] = ("state", pin.attributes["state_function"])
                        else:
                            cell.outputs[name] = ("none", None)
            cells[cell.name] = cell
    if not cells:
        raise Failure(f"{path} defines no cell")
    return cells


# Liberty functions, compiled to Python over uint64 words

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|([!'*&+|^()]))")


def compile_function(text, names, where):
    """Python source for a Liberty function; names maps pin names to source."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise Failure(f"{where}: cannot read function '{text}'")
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
    state = {"position": 0}

    def peek():
        return tokens[state["position"]] if state["position"] < len(tokens) else None

    def take():
        token = peek()
        state["position"] += 1
        return token

    def parse_or():
        left = parse_and()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_and()})"
        return left

    def parse_and():
        left = parse_xor()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return left
            left = f"({left} & {parse_xor()})"

    def parse_xor():
        left = parse_unary()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            return f"(~{parse_unary()})"
        operand = parse_primary()
        while peek() == "'":
            take()
            operand = f"(~{operand})"
        return operand

    def parse_primary():
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise Failure(f"{where}: unbalanced parentheses in '{text}'")
            return inner
        if token == "0":
            return "ZERO"
        if token == "1":
            return "ONES"
        if token is not None and token in names:
            return names[token]
        raise Failure(f"{where}: function '{text}' names '{token}', which is not an input pin")

    source = parse_or()
    if peek() is not None:
        raise Failure(f"{where}: cannot read function '{text}' past '{peek()}'")
    return source


def make_function(source, arity):
    arguments = ", ".join(f"a{index}" for index in range(arity))
    return eval(f"lambda {arguments}: {source}", {"ZERO": np.uint64(0), "ONES": ALL_ONES})


# Verilog netlist

VERILOG_TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_](?:[A-Za-z0-9_$.]|\\\S)*)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;:.=\#])
  | (?P<bad>\S)
""", re.X)

DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


def vector_bits(ranges, name):
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def blank_out(match):
    return re.sub(r"[^\n]", " ", match.group(0))


class Netlist:
    def __init__(self):
        self.module = None
        self.ranges = {}
        self.directions = {}
        self.ports = []
        self.assigns = []
        self.instances = []


def constant_bits(text, where):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-F_]+)", text)
    if not match:
        if re.fullmatch(r"\d+", text):
            raise Failure(f"{where}: unsized constant '{text}' in a connection")
        raise Failure(f"{where}: cannot use constant '{text}'")
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    number = int(match.group(3).replace("_", ""), base)
    return ["1'b1" if (number >> index) & 1 else "1'b0" for index in reversed(range(width))]


def parse_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", blank_out, text, flags=re.S)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise Failure(f"{path}:{line}: cannot read '{match.group(0)}'")
        tokens.append((kind, match.group(0), match.start()))
    netlist = Netlist()
    state = {"position": 0}

    newlines = [match.start() for match in re.finditer("\n", text)]

    def where():
        position = tokens[min(state["position"], len(tokens) - 1)][2] if tokens else 0
        return f"{path}:{bisect.bisect_left(newlines, position) + 1}"

    def peek(offset=0):
        position = state["position"] + offset
        return tokens[position][1] if position < len(tokens) else None

    def take(expected=None):
        if state["position"] >= len(tokens):
            raise Failure(f"{path}: netlist ends early")
        kind, token, _ = tokens[state["position"]]
        if expected is not None and token != expected:
            raise Failure(f"{where()}: expected '{expected}', found '{token}'")
        state["position"] += 1
        return kind, token

    def identifier():
        kind, token = take()
        if kind == "escaped":
            return token[1:]
        if kind == "name":
            return re.sub(r"\\(.)", r"\1", token)
        raise Failure(f"{where()}: expected a name, found '{token}'")

    def integer():
        kind, token = take()
        if kind != "number" or not token.isdigit():
            raise Failure(f"{where()}: expected a bit index, found '{token}'")
        return int(token)

    def expression():
        """Bits of a connection, most significant first."""
        token = peek()
        if token == "{":
            take("{")
            if tokens[state["position"]][0] == "number" and peek(1) == "{":
                _, count = take()
                take("{")
                inner = expression_list("}")
                take("}")
                return inner * int(count)
            bits = expression_list("}")
            take("}")
            return bits
        kind = tokens[state["position"]][0] if token is not None else None
        if kind == "number":
            _, literal = take()
            return constant_bits(literal.replace(" ", ""), where())
        name = identifier()
        if peek() == "[":
            take("[")
            high = integer()
            if peek() == ":":
                take(":")
                low = integer()
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return vector_bits(netlist.ranges, name)

    def expression_list(closing):
        bits = []
        while True:
            bits.extend(expression())
            if peek() == ",":
                take(",")
                continue
            if peek() == closing:
                return bits
            raise Failure(f"{where()}: expected ',' or '{closing}', found '{peek()}'")

    def declaration():
        _, keyword = take()
        while peek() in ("wire", "reg", "signed", "logic"):
            take()
        bounds = None
        if peek() == "[":
            take("[")
            high = integer()
            take(":")
            low = integer()
            take("]")
            bounds = (high, low)
        while True:
            name = identifier()
            if bounds is not None:
                netlist.ranges[name] = bounds
            if keyword in ("input", "output", "inout"):
                netlist.directions[name] = keyword
            if keyword in ("supply0", "supply1"):
                value = "1'b1" if keyword == "supply1" else "1'b0"
                bits = vector_bits(netlist.ranges, name)
                netlist.assigns.append((bits, [value] * len(bits), where()))
            if peek() == "=":
                take("=")
                netlist.assigns.append((vector_bits(netlist.ranges, name), expression(), where()))
            if peek() == ",":
                take(",")
                continue
            take(";")
            return

    def assignment():
        take("assign")
        while True:
            location = where()
            left = expression()
            take("=")
            right = expression()
            if peek() not in (",", ";"):
                raise Failure(f"{where()}: only plain nets and constants may be assigned, found '{peek()}'")
            netlist.assigns.append((left, right, location))
            if take()[1] == ";":
                return

    def instance():
        cell = identifier()
        if peek() == "#":
            raise Failure(f"{where()}: parameters on instance of {cell} are not supported")
        while True:
            location = where()
            name = identifier()
            take("(")
            connections = {}
            while peek() != ")":
                if peek() != ".":
                    raise Failure(f"{where()}: instance {name} connects by position; named ports expected")
                take(".")
                pin = identifier()
                take("(")
                connections[pin] = [] if peek() == ")" else expression()
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            netlist.instances.append((cell, name, connections, location))
            if peek() == ",":
                take(",")
                continue
            take(";")
            return

    take("module")
    netlist.module = identifier()
    if peek() == "(":
        take("(")
        while peek() != ")":
            if peek() in ("input", "output", "inout"):
                raise Failure(f"{where()}: port declarations in the module header are not supported")
            netlist.ports.append(identifier())
            if peek() == ",":
                take(",")
        take(")")
    take(";")
    while True:
        token = peek()
        if token is None:
            raise Failure(f"{path}: no endmodule")
        if token == "endmodule":
            take()
            break
        if token in DECLARATIONS:
            declaration()
        elif token == "assign":
            assignment()
        elif tokens[state["position"]][0] in ("name", "escaped"):
            instance()
        else:
            raise Failure(f"{where()}: cannot read statement at '{token}'")
    if state["position"] < len(tokens):
        raise Failure(f"{where()}: more than one module; a flat netlist is expected")
    return netlist


# Design graph

class Design:
    def __init__(self):
        self.names = []
        self.index = {}
        self.is_net = []
        self.driver = []
        self.loads = []
        self.gates = []
        self.variables = []
        self.group_of = {}
        self.inputs = {}
        self.registers = {}
        self.flops = {}
        self.skipped = 0
        self.cells = 0

    def node(self, name, net=True):
        found = self.index.get(name)
        if found is None:
            found = len(self.names)
            self.index[name] = found
            self.names.append(name)
            self.is_net.append(net)
            self.driver.append(None)
            self.loads.append(0)
        return found

    def drive(self, node, driver):
        if self.driver[node] is not None:
            first = describe(self.driver[node])
            raise Failure(f"net {self.names[node]} has two drivers: {first} and {describe(driver)}")
        self.driver[node] = driver

    def free(self, node, driver, group):
        self.drive(node, driver)
        self.variables.append(node)
        self.group_of[node] = group


def describe(driver):
    kind, instance, cell, pin = driver
    if kind in ("gate", "state"):
        return f"{instance}/{pin} ({cell})"
    return f"{kind} {instance}" if instance else kind


def flop_inversion(instance, cell, kind, code):
    """True when the register holds the complement of the cell's state.

    Yosys puts a register that resets to 1 on a flop with only a clear by
    inverting D and Q, so such a flop holds the complement of the register.
    """
    reset_value = None
    if kind in ("DFF", "DLATCH") and len(code) == 3:
        reset_value = code[2]
    elif kind == "DFFE" and len(code) == 4:
        reset_value = code[2]
    if reset_value is None:
        return False
    matching = cell.preset if reset_value == "1" else cell.clear
    opposite = cell.clear if reset_value == "1" else cell.preset
    if matching:
        return False
    if opposite:
        return True
    raise Failure(f"{instance}: cannot tell how {cell.name} holds a register that resets to {reset_value}")


def build_design(netlist, cells, macro_cells):
    design = Design()
    constants = {"1'b0": design.node("1'b0", net=False), "1'b1": design.node("1'b1", net=False)}
    design.drive(constants["1'b0"], ("constant", "", "", ""))
    design.drive(constants["1'b1"], ("constant", "", "", ""))
    functions = {}

    # Ports
    for port in netlist.ports:
        direction = netlist.directions.get(port)
        if direction is None:
            raise Failure(f"port {port} has no direction")
        for bit in vector_bits(netlist.ranges, port):
            node = design.node(bit)
            if direction == "input":
                design.free(node, ("input port", bit, "", ""), re.sub(r"\[\d+\]$", "", bit))
                design.inputs[bit] = node
            elif direction == "output":
                design.loads[node] += 1
            else:
                raise Failure(f"port {port} is inout; not supported")

    # Assigns as buffers
    for left, right, location in netlist.assigns:
        if len(left) != len(right):
            raise Failure(f"{location}: assign of {len(right)} bits to {len(left)} bits")
        for target, source in zip(left, right):
            if target.startswith("1'b"):
                raise Failure(f"{location}: cannot assign to '{target}'")
            source_node = design.node(source)
            design.loads[source_node] += 1
            target_node = design.node(target)
            design.drive(target_node, ("assign", source, "", ""))
            design.gates.append(("assign", functions.setdefault("assign", make_function("a0", 1)),
                                 [source_node], target_node))

    # Instances
    for cell_name, name, connections, location in netlist.instances:
        cell = cells.get(cell_name) or macro_cells.get(cell_name)
        if cell is None:
            raise Failure(f"{location}: instance {name} is of cell {cell_name}, which no Liberty file defines")
        if not cell.outputs and not cell.macro:
            design.skipped += 1
            continue
        design.cells += 1
        for pin, bits in connections.items():
            if pin not in cell.inputs and pin not in cell.outputs:
                raise Failure(f"{location}: {cell_name} has no pin {pin} (instance {name})")
            if pin in cell.inputs:
                for bit in bits:
                    design.loads[design.node(bit)] += 1
        if cell.macro:
            for pin in cell.outputs:
                for bit in connections.get(pin, []):
                    design.free(design.node(bit), ("gate", name, cell_name, pin), f"{name}/{pin}")
            continue
        if cell.sequential:
            state = None
            if cell.state_variables:
                state = design.node(f"{name}/{cell.state_variables[0]}", net=False)
                match = FLOP_NAME.fullmatch(name)
                group = re.sub(r"\[\d+\]$", "", match.group("register")) if match else name
                design.free(state, ("state", name, cell_name, cell.state_variables[0]), group)
                if match:
                    register = match.group("register")
                    if register in design.registers:
                        other = design.registers[register][2]
                        raise Failure(f"register {register} names two flops: {other} and {name}")
                    inverted = flop_inversion(name, cell, match.group("kind"), match.group("code"))
                    design.registers[register] = (state, inverted, name)
                    design.flops[name] = (cell, connections)
            for pin, (kind, text) in cell.outputs.items():
                bits = connections.get(pin, [])
                if not bits:
                    continue
                if len(bits) != 1:
                    raise Failure(f"{location}: pin {pin} of {name} takes {len(bits)} bits")
                output = design.node(bits[0])
                if kind == "function" and state is not None:
                    names = {cell.state_variables[0]: "a0"}
                    if len(cell.state_variables) > 1:
                        names[cell.state_variables[1]] = "(~a0)"
                    key = (cell_name, pin)
                    if key not in functions:
                        functions[key] = make_function(compile_function(text, names, f"{cell_name}/{pin}"), 1)
                    design.drive(output, ("gate", name, cell_name, pin))
                    design.gates.append((key, functions[key], [state], output))
                else:
                    design.free(output, ("gate", name, cell_name, pin), f"{name}/{pin}")
            continue
        inputs = sorted(cell.inputs)
        for pin, (kind, text) in cell.outputs.items():
            bits = connections.get(pin, [])
            if not bits:
                continue
            if kind == "three_state":
                raise Failure(f"{location}: {name} ({cell_name}) drives {pin} in three states; not supported")
            if kind != "function":
                raise Failure(f"{location}: {cell_name}/{pin} has no function in the Liberty file")
            key = (cell_name, pin)
            if key not in functions:
                names = {input_pin: f"a{position}" for position, input_pin in enumerate(inputs)}
                functions[key] = make_function(compile_function(text, names, f"{cell_name}/{pin}"), len(inputs))
            sources = []
            for input_pin in inputs:
                connected = connections.get(input_pin)
                if not connected:
                    raise Failure(f"{location}: input {input_pin} of {name} ({cell_name}) is not connected")
                sources.append(design.node(connected[0]))
            output = design.node(bits[0])
            design.drive(output, ("gate", name, cell_name, pin))
            design.gates.append((key, functions[key], sources, output))

    # Every read net needs a driver
    read = set()
    for _, _, sources, _ in design.gates:
        read.update(sources)
    undriven = sorted(design.names[node] for node in read if design.driver[node] is None)
    if undriven:
        shown = ", ".join(undriven[:8])
        raise Failure(f"{plural(len(undriven), 'net')} feed logic but have no driver: {shown}")
    return design, constants


def levelize(design):
    """Gates in topological order, the level of each gate and the gate driving each net."""
    driving = {}
    for position, (_, _, _, output) in enumerate(design.gates):
        driving[output] = position
    level = [0] * len(design.gates)
    state = [0] * len(design.gates)
    order = []
    for start in range(len(design.gates)):
        if state[start]:
            continue
        stack = [(start, 0)]
        state[start] = 1
        while stack:
            gate, next_input = stack[-1]
            sources = design.gates[gate][2]
            if next_input < len(sources):
                stack[-1] = (gate, next_input + 1)
                before = driving.get(sources[next_input])
                if before is None:
                    continue
                if state[before] == 1:
                    loop = [design.names[design.gates[entry][3]] for entry, _ in stack[-6:]]
                    raise Failure(f"combinational loop through {', '.join(loop)}")
                if state[before] == 0:
                    state[before] = 1
                    stack.append((before, 0))
                continue
            stack.pop()
            state[gate] = 2
            level[gate] = 1 + max((level[driving[source]] for source in sources if source in driving), default=0)
            order.append(gate)
    return order, level, driving


def build_plan(design, gates, level, local):
    """Groups of gates with one function on one level, as index arrays."""
    groups = {}
    for gate in gates:
        key, function, sources, output = design.gates[gate]
        entry = groups.setdefault((level[gate], key), (function, len(sources), [], []))
        entry[2].append([local[source] for source in sources])
        entry[3].append(local[output])
    plan = []
    for (_, _), (function, arity, sources, outputs) in sorted(groups.items(), key=lambda item: item[0][0]):
        columns = np.array(sources, dtype=np.int64).reshape(len(outputs), arity).T
        plan.append((function, [np.ascontiguousarray(column) for column in columns], np.array(outputs)))
    return plan


def run_plan(plan, signatures):
    for function, columns, outputs in plan:
        signatures[outputs] = function(*(signatures[column] for column in columns))


# Patterns

BIASES = np.array([0.5, 0.125, 0.875, 1 / 32, 31 / 32])
SAMPLE_WORDS = 4096
SAMPLE_ROUNDS = 8


def random_patterns(groups, words, generator):
    """Rows of uint64 words for free bits: half uniform, half biased per group and word.

    We draw one bias for all bits of a register in each biased word, so that wide
    compares such as a 16-bit counter at zero come up often enough to be seen.
    """
    count = len(groups)
    rows = np.empty((count, words), dtype=np.uint64)
    uniform = words // 2
    rows[:, :uniform] = generator.integers(0, 2 ** 64, size=(count, uniform), dtype=np.uint64)
    biased = words - uniform
    keys = {}
    group_of = np.array([keys.setdefault(group, len(keys)) for group in groups], dtype=np.int64)
    choice = generator.integers(0, len(BIASES), size=(len(keys), biased))
    chunk = max(1, (1 << 21) // biased)
    for start in range(0, count, chunk):
        stop = min(count, start + chunk)
        bias = BIASES[choice[group_of[start:stop]]].astype(np.float32)
        draws = generator.random((stop - start, biased, 64), dtype=np.float32) < bias[:, :, None]
        packed = np.packbits(draws, axis=2, bitorder="little")
        rows[start:stop, uniform:] = packed.reshape(stop - start, biased * 8).view(np.uint64)
    return rows


def directed_rows(design, terms, names, target, support, held, words, generator):
    """Rows for the bits a target reads, aimed at the cases that tell nets apart.

    A quarter of the patterns give the target its rarer value and a quarter are
    one bit away from those. The other half is shared by the operands of every
    and/or in the expression: patterns where that operand alone decides the
    result. Plain random patterns hit a 1 in 2^16 term a handful of times and
    almost never a term that is 1 while its neighbour is 0, so a net carrying
    a wider function of the same registers would pass.
    """
    support = sorted(support)
    count = words * 64
    quarter = count // 4
    groups = [design.group_of[node] for node in support]
    pools = None
    for _ in range(SAMPLE_ROUNDS):
        rows = random_patterns(groups, SAMPLE_WORDS, generator)
        sample = Patterns(SAMPLE_WORDS * 64, rows=dict(zip(support, rows)), held=held)
        evaluator = Evaluator(terms, names, sample)
        value = condition(evaluator.term(target))
        if pools is None:
            rare = np.count_nonzero(value) * 2 < len(value)
        masks = [value == rare] + evaluator.deciding()
        if pools is None:
            pools = [[] for _ in masks]
            share = (count - 2 * quarter) // max(1, len(masks) - 1)
            quotas = [quarter] + [share] * (len(masks) - 1)
        bits = np.array([sample.bits(node) for node in support])
        filled = True
        for index, mask in enumerate(masks):
            need = quotas[index] - sum(pool.shape[1] for pool in pools[index])
            if need > 0:
                pools[index].append(bits[:, np.flatnonzero(mask)[:need]])
                filled &= pools[index][-1].shape[1] >= need
        if filled:
            break
    rare_pool = np.concatenate(pools[0], axis=1)
    if rare_pool.shape[1] == 0:
        return None
    chosen = rare_pool[:, generator.integers(0, rare_pool.shape[1], quarter)]
    flipped = chosen.copy()
    flipped[generator.integers(0, len(support), quarter), np.arange(quarter)] ^= True
    parts = [chosen, flipped] + [np.concatenate(pool, axis=1) for pool in pools[1:] if pool]
    used = sum(part.shape[1] for part in parts)
    parts.append(bits[:, generator.integers(0, bits.shape[1], count - used)])
    assignment = np.concatenate(parts, axis=1)
    return {node: pack(row) for node, row in zip(support, assignment)}


def unpack(row, count):
    return np.unpackbits(row.view(np.uint8), bitorder="little")[:count].astype(bool)


def pack(bits):
    padded = np.zeros(-(-len(bits) // 64) * 64, dtype=bool)
    padded[:len(bits)] = bits
    return np.packbits(padded, bitorder="little").view(np.uint64)


# Names of registers and ports

RANGE = re.compile(r"(?P<base>.*)\[(?P<high>\d+):(?P<low>\d+)\]")


class Names:
    def __init__(self, design):
        self.design = design
        self.vectors = {}
        for name in list(design.registers) + list(design.inputs):
            match = re.fullmatch(r"(.*)\[(\d+)\]", name)
            if match:
                self.vectors.setdefault(match.group(1), set()).add(int(match.group(2)))

    def single(self, name):
        """(node, inverted) for one register or input bit."""
        if name in self.design.registers:
            node, inverted, _ = self.design.registers[name]
            return node, inverted
        if name in self.design.inputs:
            return self.design.inputs[name], False
        raise Failure(f"'{name}' names no flop and no input port")

    def resolve(self, name):
        """(node, inverted) pairs, least significant bit first."""
        match = RANGE.fullmatch(name)
        if match:
            high, low = int(match.group("high")), int(match.group("low"))
            if high < low:
                raise Failure(f"'{name}': write ranges as [high:low]")
            return [self.single(f"{match.group('base')}[{index}]") for index in range(low, high + 1)]
        if name in self.design.registers or name in self.design.inputs:
            return [self.single(name)]
        indices = self.vectors.get(name)
        if not indices:
            raise Failure(f"'{name}' names no flop and no input port")
        missing = sorted(set(range(max(indices) + 1)) - indices)
        if missing:
            raise Failure(f"'{name}' has no flop for bits {missing}; give a range")
        return [self.single(f"{name}[{index}]") for index in range(max(indices) + 1)]


# Target expressions

class Patterns:
    """Values of free variables over one pattern set."""

    def __init__(self, count, rows=None, position=None, held=None):
        self.count = count
        self.rows = rows
        self.position = position
        self.held = held or {}
        self.cache = {}

    def bits(self, node):
        if node not in self.cache:
            if node in self.held:
                self.cache[node] = np.full(self.count, bool(self.held[node]))
            elif self.position is not None:
                index = self.position[node]
                self.cache[node] = ((np.arange(self.count, dtype=np.int64) >> index) & 1).astype(bool)
            else:
                self.cache[node] = unpack(self.rows[node], self.count)
        return self.cache[node]


def condition(value):
    if isinstance(value, np.ndarray):
        return value if value.dtype == bool else value != 0
    return bool(value)


class Evaluator:
    def __init__(self, terms, names, patterns):
        self.terms = terms
        self.names = names
        self.patterns = patterns
        self.support = set()
        self.values = {}
        self.active = []
        self.operands = []

    def term(self, name):
        if name in self.active:
            raise Failure(f"terms refer to each other in a loop: {' -> '.join(self.active + [name])}")
        if name not in self.values:
            self.active.append(name)
            try:
                tree = ast.parse(self.terms[name]["expression"], mode="eval")
            except SyntaxError as error:
                raise Failure(f"term {name}: {error.msg} in '{self.terms[name]['expression']}'")
            self.values[name] = self.visit(tree.body)
            self.active.pop()
        return self.values[name]

    def deciding(self):
        """For each operand of each and/or, the patterns where it alone decides the result."""
        masks = []
        for conjunction, values in self.operands:
            shape = (self.patterns.count,)
            values = [np.broadcast_to(value, shape) for value in values]
            for index, value in enumerate(values):
                mask = value != conjunction
                for other, rest in enumerate(values):
                    if other != index:
                        mask = mask & (rest == conjunction)
                masks.append(mask)
        return masks

    def register_bits(self, name):
        bits = []
        for node, inverted in self.names.resolve(name):
            self.support.add(node)
            value = self.patterns.bits(node)
            bits.append(~value if inverted else value)
        return bits

    def call(self, node):
        if not isinstance(node.func, ast.Name) or node.func.id not in EXPRESSION_FUNCTIONS:
            raise Failure(f"unknown function in '{ast.unparse(node)}'; use {', '.join(EXPRESSION_FUNCTIONS)}")
        function_name = node.func.id
        if function_name == "select":
            if len(node.args) < 2 or node.keywords:
                raise Failure(f"select(index, choice0, choice1, ...) expected in '{ast.unparse(node)}'")
            index = self.visit(node.args[0])
            choices = [self.visit(argument) for argument in node.args[1:]]
            if np.any(np.asarray(index) < 0) or np.any(np.asarray(index) >= len(choices)):
                raise Failure(f"select index outside its {len(choices)} choices in '{ast.unparse(node)}'")
            return np.choose(np.asarray(index, dtype=np.int64), choices)
        if not node.args or not isinstance(node.args[0], ast.Constant) or not isinstance(node.args[0].value, str):
            raise Failure(f"{function_name}() takes a register or port name in quotes: '{ast.unparse(node)}'")
        name = node.args[0].value
        bits = self.register_bits(name)
        if function_name == "bit":
            if len(node.args) != 1 or node.keywords or len(bits) != 1:
                raise Failure(f"bit() takes one name of one bit: '{ast.unparse(node)}' has {len(bits)} bits")
            return bits[0]
        options = {"width": None, "signed": False}
        settings = list(zip(("width", "signed"), node.args[1:])) + [(keyword.arg, keyword.value)
                                                                   for keyword in node.keywords]
        if len(node.args) > 3:
            raise Failure(f"value(name, width, signed) takes three arguments: '{ast.unparse(node)}'")
        for option, argument in settings:
            if option not in options or not isinstance(argument, ast.Constant):
                raise Failure(f"value() takes width and signed as constants: '{ast.unparse(node)}'")
            options[option] = argument.value
        if options["width"] is not None and options["width"] != len(bits):
            raise Failure(f"'{name}' has {len(bits)} bits, not {options['width']}")
        total = np.zeros(self.patterns.count, dtype=np.int64)
        for position, value in enumerate(bits):
            total |= value.astype(np.int64) << position
        if options["signed"]:
            total -= bits[-1].astype(np.int64) << len(bits)
        return total

    def visit(self, node):
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, bool)):
            return node.value
        if isinstance(node, ast.Name):
            if node.id in self.terms:
                return self.term(node.id)
            raise Failure(f"unknown name '{node.id}'; registers go in bit(\"...\") or value(\"...\")")
        if isinstance(node, ast.Call):
            return self.call(node)
        if isinstance(node, ast.BoolOp):
            values = [condition(self.visit(operand)) for operand in node.values]
            conjunction = isinstance(node.op, ast.And)
            self.operands.append((conjunction, values))
            combine = np.logical_and if conjunction else np.logical_or
            result = values[0]
            for value in values[1:]:
                result = combine(result, value)
            return result
        if isinstance(node, ast.UnaryOp):
            operand = self.visit(node.operand)
            if isinstance(node.op, ast.Not):
                return np.logical_not(condition(operand))
            if isinstance(node.op, ast.Invert):
                return np.logical_not(operand) if getattr(operand, "dtype", None) == bool else ~operand
            if isinstance(node.op, ast.USub):
                return -operand
            if isinstance(node.op, ast.UAdd):
                return operand
        if isinstance(node, ast.BinOp):
            left, right = self.visit(node.left), self.visit(node.right)
            operators = {ast.Add: np.add, ast.Sub: np.subtract, ast.Mult: np.multiply,
                         ast.FloorDiv: np.floor_divide, ast.Mod: np.mod, ast.BitAnd: np.bitwise_and,
                         ast.BitOr: np.bitwise_or, ast.BitXor: np.bitwise_xor,
                         ast.LShift: np.left_shift, ast.RShift: np.right_shift}
            if type(node.op) in operators:
                return operators[type(node.op)](left, right)
        if isinstance(node, ast.Compare):
            operators = {ast.Eq: np.equal, ast.NotEq: np.not_equal, ast.Lt: np.less,
                         ast.LtE: np.less_equal, ast.Gt: np.greater, ast.GtE: np.greater_equal}
            result = True
            left = self.visit(node.left)
            for operator, comparator in zip(node.ops, node.comparators):
                if type(operator) not in operators:
                    raise Failure(f"unsupported comparison in '{ast.unparse(node)}'")
                right = self.visit(comparator)
                result = np.logical_and(result, operators[type(operator)](left, right))
                left = right
            return result
        if isinstance(node, ast.IfExp):
            return np.where(condition(self.visit(node.test)), self.visit(node.body), self.visit(node.orelse))
        raise Failure(f"unsupported expression '{ast.unparse(node)}'")


def read_terms(path):
    def no_duplicates(pairs):
        seen = {}
        for key, value in pairs:
            if key in seen:
                raise Failure(f"{path}: '{key}' is given twice")
            seen[key] = value
        return seen

    try:
        with open(path) as handle:
            raw = json.load(handle, object_pairs_hook=no_duplicates)
    except OSError as error:
        raise Failure(f"cannot read targets {path}: {error}")
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}")
    if not isinstance(raw, dict) or not raw:
        raise Failure(f"{path}: expected an object of name -> expression")
    terms = {}
    for name, entry in raw.items():
        if not name.isidentifier() or name in EXPRESSION_FUNCTIONS:
            raise Failure(f"{path}: '{name}' cannot be a term name")
        if isinstance(entry, str):
            entry = {"expression": entry}
        if not isinstance(entry, dict) or not isinstance(entry.get("expression"), str) \
                or set(entry) - {"expression", "search"}:
            raise Failure(f"{path}: '{name}' must be an expression or {{\"expression\": ..., \"search\": false}}")
        terms[name] = {"expression": entry["expression"], "search": bool(entry.get("search", True))}
    return terms


# Cones for the exhaustive check

def cone(design, driving, roots, held):
    """Gates and free variables in the fan-in of roots."""
    gates = set()
    support = set()
    stack = list(roots)
    seen = set(stack)
    while stack:
        node = stack.pop()
        gate = driving.get(node)
        if gate is None:
            if node not in held and design.driver[node][0] != "constant":
                support.add(node)
            continue
        gates.add(gate)
        for source in design.gates[gate][2]:
            if source not in seen:
                seen.add(source)
                stack.append(source)
    return gates, support


def exhaustive_check(design, driving, level, terms, names, target, nodes, support, held):
    """Target and nodes over every value of their free variables; nodes that agree."""
    gates, structural = cone(design, driving, nodes, held)
    variables = sorted(support | structural)
    count = max(64, 1 << len(variables))
    position = {node: index for index, node in enumerate(variables)}
    patterns = Patterns(count, position=position, held=held)
    evaluator = Evaluator(terms, names, patterns)
    expected = pack(condition(evaluator.term(target)))
    ordered = sorted(gates)
    local = {}
    for gate in ordered:
        for source in design.gates[gate][2]:
            local.setdefault(source, len(local))
        local.setdefault(design.gates[gate][3], len(local))
    for node in nodes:
        local.setdefault(node, len(local))
    signatures = np.zeros((len(local), count // 64), dtype=np.uint64)
    for node, row in local.items():
        if node in driving:
            continue
        kind = design.driver[node][0]
        if kind == "constant":
            signatures[row] = ALL_ONES if design.names[node] == "1'b1" else 0
        else:
            signatures[row] = pack(patterns.bits(node))
    run_plan(build_plan(design, ordered, level, local), signatures)
    agree = {}
    for node in nodes:
        if np.array_equal(signatures[local[node]], expected):
            agree[node] = "+"
        elif np.array_equal(signatures[local[node]], ~expected):
            agree[node] = "-"
    return agree, len(variables)


# Report

def driver_record(design, node):
    kind, instance, cell, pin = design.driver[node]
    if kind == "state":
        kind = "gate"
    return {"kind": kind, "instance": instance, "cell": cell, "pin": pin}


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def driver_text(record):
    if record["kind"] == "gate":
        return f"{record['instance']}/{record['pin']} ({record['cell']})"
    return record["kind"] if not record["instance"] else f"{record['kind']} {record['instance']}"


def main():
    parser = argparse.ArgumentParser(description="Find nets whose function over registers equals a target.")
    parser.add_argument("netlist")
    parser.add_argument("targets", help="JSON object of name -> expression")
    parser.add_argument("--liberty", help="standard-cell Liberty file (default: typical corner in PDK_ROOT)")
    parser.add_argument("--macro-liberty", action="append", default=[],
                        help="Liberty file of a macro; SRAM macros are found in PDK_ROOT otherwise")
    parser.add_argument("--patterns", type=int, default=16384, help="random patterns, a multiple of 128")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold", action="extend", nargs="+", default=[], metavar="NAME=VALUE",
                        help="input ports or registers held at a value")
    parser.add_argument("--d-pin", action="append", default=[], metavar="REGISTER",
                        help="print the net on the data pin of each flop of REGISTER, e.g. 'u_x.data[31:13]'")
    parser.add_argument("--exhaustive-limit", type=int, default=22,
                        help="check every value when a target and its nets read at most this many bits")
    parser.add_argument("--json", help="write the results here")
    arguments = parser.parse_args()
    if arguments.patterns <= 0 or arguments.patterns % 128:
        parser.error("--patterns must be a positive multiple of 128")
    try:
        code = run(arguments)
    except Failure as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 2
    return code


def run(arguments):
    clock = time.perf_counter()
    seconds = {}
    pdk = os.environ.get("PDK_ROOT")
    liberty = arguments.liberty
    if liberty is None:
        if not pdk:
            raise Failure("PDK_ROOT is not set and no --liberty was given")
        liberty = os.path.join(pdk, STDCELL_LIBERTY)
    terms = read_terms(arguments.targets)
    cells = read_cells(liberty)
    netlist = parse_netlist(arguments.netlist)
    macro_cells = {}
    for path in arguments.macro_liberty:
        macro_cells.update(read_cells(path, macro=True))
    for name in sorted({cell for cell, _, _, _ in netlist.instances}):
        if name.startswith("RM_IHPSG13_") and name not in macro_cells:
            if not pdk:
                raise Failure(f"PDK_ROOT is not set, so there is no Liberty file for macro {name}")
            macro_liberty = os.path.join(pdk, SRAM_LIBERTY_DIR, f"{name}_typ_1p20V_25C.lib")
            macro_cells.update(read_cells(macro_liberty, macro=True))
    seconds["read"] = time.perf_counter() - clock

    # Graph and levels
    clock = time.perf_counter()
    design, constants = build_design(netlist, cells, macro_cells)
    order, level, driving = levelize(design)
    names = Names(design)
    held = {}
    for setting in arguments.hold:
        name, separator, text = setting.partition("=")
        if not separator:
            raise Failure(f"--hold '{setting}': expected NAME=VALUE")
        try:
            number = int(text, 0)
        except ValueError:
            raise Failure(f"--hold '{setting}': '{text}' is not a number")
        bits = names.resolve(name)
        if number < 0 or number >> len(bits):
            raise Failure(f"--hold '{setting}': {number} does not fit in {len(bits)} bits")
        for position, (node, inverted) in enumerate(bits):
            held[node] = ((number >> position) & 1) ^ int(inverted)
    seconds["graph"] = time.perf_counter() - clock

    # Random simulation
    clock = time.perf_counter()
    words = arguments.patterns // 64
    generator = np.random.default_rng(arguments.seed)
    plan = build_plan(design, order, level, np.arange(len(design.names)))

    def simulate(rows, signatures):
        signatures[design.variables] = rows
        signatures[constants["1'b0"]] = 0
        signatures[constants["1'b1"]] = ALL_ONES
        for node, value in held.items():
            signatures[node] = ALL_ONES if value else 0
        run_plan(plan, signatures)

    signatures = np.zeros((len(design.names), words), dtype=np.uint64)
    simulate(random_patterns([design.group_of[node] for node in design.variables], words, generator), signatures)
    seconds["simulate"] = time.perf_counter() - clock

    # Targets
    clock = time.perf_counter()
    nets = np.flatnonzero(np.array(design.is_net))
    position = {node: index for index, node in enumerate(design.variables)}
    patterns = Patterns(arguments.patterns, rows=signatures, held=held)
    directed = np.zeros_like(signatures)
    results = []
    failed = False
    unmatched = False
    for name, term in terms.items():
        if not term["search"]:
            continue
        result = {"name": name, "expression": term["expression"], "patterns": arguments.patterns}
        results.append(result)
        try:
            evaluator = Evaluator(terms, names, patterns)
            value = evaluator.term(name)
            if not isinstance(value, np.ndarray) or value.dtype != bool:
                raise Failure(f"'{term['expression']}' is not a condition; compare values or use bit()")
            support = evaluator.support - set(held)
            result["ones"] = int(np.count_nonzero(value))
            result["support"] = len(support)
            if not support:
                raise Failure("target reads no free bit")
            aimed = directed_rows(design, terms, names, name, support, held, words, generator)
            if aimed is None:
                raise Failure(f"target is {int(result['ones'] > 0)} on every pattern; check the expression")
            rows = generator.integers(0, 2 ** 64, size=(len(design.variables), words), dtype=np.uint64)
            for node, row in aimed.items():
                rows[position[node]] = row
            simulate(rows, directed)
            aimed_value = condition(Evaluator(terms, names, Patterns(arguments.patterns, rows=directed,
                                                                     held=held)).term(name))
            result["directed_ones"] = int(np.count_nonzero(aimed_value))
            signature = pack(value)
            aimed_signature = pack(aimed_value)
            same = np.all(signatures[nets] == signature, axis=1) & np.all(directed[nets] == aimed_signature, axis=1)
            opposite = np.all(signatures[nets] == ~signature, axis=1) \
                & np.all(directed[nets] == ~aimed_signature, axis=1)
            candidates = {int(node): "+" for node in nets[same]}
            candidates.update({int(node): "-" for node in nets[opposite]})
            check = {node: "random" for node in candidates}
            refuted = []
            if candidates:
                nodes = list(candidates)
                _, structural = cone(design, driving, nodes, held)
                groups = [nodes] if len(support | structural) <= arguments.exhaustive_limit \
                    else [[node] for node in nodes]
                for group in groups:
                    _, structural = cone(design, driving, group, held)
                    if len(support | structural) > arguments.exhaustive_limit:
                        continue
                    agree, width = exhaustive_check(design, driving, level, terms, names, name, group,
                                                    support, held)
                    for node in group:
                        if agree.get(node) == candidates[node]:
                            check[node] = f"exhaustive over {plural(width, 'bit')}"
                        else:
                            refuted.append(design.names[node])
                            del candidates[node]
            matches = []
            for node, polarity in candidates.items():
                gate = driving.get(node)
                _, structural = cone(design, driving, [node], held)
                matches.append({"net": design.names[node], "polarity": polarity,
                                "driver": driver_record(design, node), "loads": design.loads[node],
                                "check": check[node], "level": level[gate] if gate is not None else 0,
                                "reads_beyond_target": len(structural - support)})
            matches.sort(key=lambda match: (match["polarity"], match["level"], match["net"]))
            result["matches"] = matches
            result["refuted"] = sorted(refuted)
            result["status"] = "matched" if matches else "no match"
            unmatched |= not matches
        except (Failure, TypeError, ValueError) as error:
            result["status"] = "error"
            result["error"] = str(error)
            failed = True

    # Data pins
    data_pins = []
    for request in arguments.d_pin:
        match = RANGE.fullmatch(request)
        if match:
            high, low = int(match.group("high")), int(match.group("low"))
            registers = [f"{match.group('base')}[{index}]" for index in range(high, low - 1, -1)]
        else:
            registers = [request]
        for register in registers:
            record = {"register": register}
            data_pins.append(record)
            if register not in design.registers:
                record["error"] = f"'{register}' names no flop"
                failed = True
                continue
            _, inverted, instance = design.registers[register]
            cell, connections = design.flops[instance]
            pin = cell.data_pin
            if not connections.get(pin):
                record["error"] = f"{instance}: no net on data pin '{pin}'"
                failed = True
                continue
            node = design.index[connections[pin][0]]
            if design.driver[node] is None:
                record["error"] = f"{instance}: net {design.names[node]} on data pin '{pin}' has no driver"
                failed = True
                continue
            row = signatures[node]
            record.update({"instance": instance, "cell": cell.name, "pin": pin, "net": design.names[node],
                           "inverted": inverted, "driver": driver_record(design, node),
                           "loads": design.loads[node]})
            equivalent = []
            for polarity, found in (("+", nets[np.all(signatures[nets] == row, axis=1)]),
                                    ("-", nets[np.all(signatures[nets] == ~row, axis=1)])):
                for other in found:
                    if other != node:
                        equivalent.append({"net": design.names[other], "polarity": polarity,
                                           "driver": driver_record(design, other)})
            record["equivalent"] = equivalent
    seconds["targets"] = time.perf_counter() - clock

    # Summary
    print(f"netlist {arguments.netlist} (module {netlist.module}): {design.cells} cells "
          f"({design.skipped} physical skipped), "
          f"{sum(design.is_net)} nets, {len(design.variables)} free bits, "
          f"{max(level, default=0)} levels, {len(design.registers)} named flops")
    print(f"patterns {arguments.patterns}, seed {arguments.seed}"
          + (f", held {' '.join(arguments.hold)}" if arguments.hold else ""))
    for result in results:
        print()
        print(f"{result['name']} = {result['expression']}")
        if result["status"] == "error":
            print(f"  ERROR: {result['error']}")
            continue
        print(f"  target 1 on {result['ones']} random and {result['directed_ones']} directed patterns "
              f"of {result['patterns']} each, reads {plural(result['support'], 'bit')}: {result['status']}")
        for match in result["matches"]:
            beyond = match["reads_beyond_target"]
            print(f"  {match['polarity']} {match['net']}  driver {driver_text(match['driver'])}, "
                  f"{plural(match['loads'], 'load')}, {match['check']}"
                  + (f", cone reads {plural(beyond, 'bit')} the target does not" if beyond else ""))
        for net in result["refuted"]:
            print(f"  refuted by the exhaustive check: {net}")
    if data_pins:
        print()
    for record in data_pins:
        if "error" in record:
            print(f"{record['register']}: ERROR: {record['error']}")
            continue
        note = " (register holds the complement)" if record["inverted"] else ""
        print(f"{record['register']}: {record['instance']}/{record['pin']} <- {record['net']}{note}, "
              f"driver {driver_text(record['driver'])}, {plural(record['loads'], 'load')}")
        for other in record["equivalent"]:
            print(f"    same {other['polarity']} {other['net']}  driver {driver_text(other['driver'])}")
    seconds = {step: round(value, 2) for step, value in seconds.items()}
    print()
    print("seconds: " + ", ".join(f"{step} {value}" for step, value in seconds.items()))
    if arguments.json:
        report = {"netlist": arguments.netlist, "liberty": liberty, "targets_file": arguments.targets,
                  "patterns": arguments.patterns, "seed": arguments.seed, "hold": arguments.hold,
                  "targets": results, "data_pins": data_pins, "seconds": seconds}
        with open(arguments.json, "w") as handle:
            json.dump(report, handle, indent=1)
            handle.write("\n")
    if failed:
        print("FAIL: see the errors above", file=sys.stderr)
        return 2
    if unmatched:
        missing = [result["name"] for result in results if result["status"] == "no match"]
        print(f"no net carries: {' '.join(missing)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
