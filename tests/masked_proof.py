"""Masked register-correspondence proof"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

TRUE = 1
FALSE = 0


class CheckError(Exception):
    pass


def progress(text):
    print(f"masked proof: {text}", flush=True)


# Boolean functions of Liberty

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'^&*+|()])")


class FunctionParser:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        while position < len(text):
            match = FUNCTION_TOKEN.match(text, position)
            if not match:
                if text[position:].strip() == "":
                    break
                raise CheckError(f"cannot read the function '{text}'")
            self.tokens.append(match.group(1))
            position = match.end()
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        node = self.or_expression()
        if self.peek() is not None:
            raise CheckError(f"cannot read the function '{self.text}'")
        return node

    def or_expression(self):
        node = self.and_expression()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.and_expression())
        return node

    def and_expression(self):
        node = self.xor_expression()
        while True:
            token = self.peek()
            if token in ("&", "*"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return node
            node = ("and", node, self.xor_expression())

    def xor_expression(self):
        node = self.unary()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.unary())
        return node

    def unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.unary())
        node = self.primary()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def primary(self):
        token = self.take()
        if token == "(":
            node = self.or_expression()
            if self.take() != ")":
                raise CheckError(f"unbalanced parentheses in '{self.text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise CheckError(f"cannot read the function '{self.text}'")
        return ("var", token)


def parse_function(text):
    return FunctionParser(text).parse()


def function_variables(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            function_variables(child, found)
    return found


def evaluate_bool(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "var":
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate_bool(node[1], values)
    left, right = evaluate_bool(node[1], values), evaluate_bool(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# And-inverter graph

class Aig:
    def __init__(self):
        self.left = [None]
        self.right = [None]
        self.inputs = {}
        self.table = {}

    def input(self, name):
        literal = self.inputs.get(name)
        if literal is None:
            variable = len(self.left)
            self.left.append(None)
            self.right.append(None)
            literal = 2 * variable
            self.inputs[name] = literal
        return literal

    def conjoin(self, a, b):
        if a > b:
            a, b = b, a
        if a == FALSE or a == b ^ 1:
            return FALSE
        if a == TRUE or a == b:
            return b
        literal = self.table.get((a, b))
        if literal is None:
            literal = 2 * len(self.left)
            self.left.append(a)
            self.right.append(b)
            self.table[(a, b)] = literal
        return literal

    def disjoin(self, a, b):
        return self.conjoin(a ^ 1, b ^ 1) ^ 1

    def exclusive(self, a, b):
        return self.disjoin(self.conjoin(a, b ^ 1), self.conjoin(a ^ 1, b))

    def select(self, condition, then, otherwise):
        if then == otherwise:
            return then
        return self.disjoin(self.conjoin(condition, then), self.conjoin(condition ^ 1, otherwise))

    def evaluate(self, node, environment):
        kind = node[0]
        if kind == "var":
            if node[1] not in environment:
                raise CheckError(f"a function reads {node[1]}, which is neither a pin nor a state")
            return environment[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return self.evaluate(node[1], environment) ^ 1
        left = self.evaluate(node[1], environment)
        right = self.evaluate(node[2], environment)
        if kind == "and":
            return self.conjoin(left, right)
        if kind == "or":
            return self.disjoin(left, right)
        return self.exclusive(left, right)

    def marks(self, sources):
        marked = bytearray(len(self.left))
        for variable in sources:
            marked[variable] = 1
        for variable in range(1, len(self.left)):
            left = self.left[variable]
            if left is not None and (marked[left >> 1] or marked[self.right[variable] >> 1]):
                marked[variable] = 1
        return marked

    def simulate(self, values):
        state = bytearray(len(self.left))
        for variable in range(1, len(self.left)):
            left = self.left[variable]
            if left is None:
                state[variable] = values.get(variable, 0)
            else:
                right = self.right[variable]
                state[variable] = (state[left >> 1] ^ (left & 1)) & (state[right >> 1] ^ (right & 1))
        return state

    def cone(self, literals):
        """Inputs and and gates that the literals read, each in the order of the graph."""
        needed = bytearray(len(self.left))
        stack = [literal >> 1 for literal in literals]
        while stack:
            variable = stack.pop()
            if variable == 0 or needed[variable]:
                continue
            needed[variable] = 1
            if self.left[variable] is not None:
                stack.append(self.left[variable] >> 1)
                stack.append(self.right[variable] >> 1)
        inputs = [v for v in range(1, len(self.left)) if needed[v] and self.left[v] is None]
        gates = [v for v in range(1, len(self.left)) if needed[v] and self.left[v] is not None]
        return inputs, gates


# Verilog of one side

def port_name(text):
    """Legible name of a graph input or a point, such as state.u_core.count[3]."""
    return text.replace(" ", ".", 1)


def escaped(text):
    return "\\" + text + " "


def write_side(path, module, aig, input_names, inputs, outputs):
    """Write one side's points as a module of and gates; each output is (name, literal, condition)."""
    conditions = []
    for _, _, condition in outputs:
        if condition != TRUE and condition not in conditions:
            conditions.append(condition)
    _, gates = aig.cone([literal for _, literal, _ in outputs] + conditions)
    masks = {condition: "masked" if k == 0 else f"masked_{k}" for k, condition in enumerate(conditions)}

    def expression(literal):
        if literal in (FALSE, TRUE):
            return f"1'b{literal}"
        variable = literal >> 1
        text = escaped(input_names[variable]) if aig.left[variable] is None else f"n{variable}"
        return "~" + text if literal & 1 else text

    with open(path, "w") as handle:
        handle.write(f"// {module} side of the open points\n")
        ports = [escaped(input_names[variable]) for variable in inputs] + [escaped(name) for name, _, _ in outputs]
        handle.write(f"module {module} (\n  " + ",\n  ".join(ports) + ");\n")
        handle.writelines(f"  input {escaped(input_names[variable])};\n" for variable in inputs)
        handle.writelines(f"  output {escaped(name)};\n" for name, _, _ in outputs)
        handle.writelines(f"  wire n{variable};\n" for variable in gates)
        handle.writelines(f"  wire {name};\n" for name in masks.values())
        for variable in gates:
            handle.write(f"  assign n{variable} = {expression(aig.left[variable])} & "
                         f"{expression(aig.right[variable])};\n")
        for condition, name in masks.items():
            handle.write(f"  assign {name} = {expression(condition ^ 1)};\n")
        for name, literal, condition in outputs:
            value = expression(literal)
            if condition != TRUE:
                value = f"{masks[condition]} ? 1'b0 : {value}"
            handle.write(f"  assign {escaped(name)} = {value};\n")
        handle.write("endmodule\n")
    return len(gates)


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\r?\n|[{}():;,]|[^\s{}():;,"]+', re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.pin_flags = {}
        self.flop = None
        self.latch = False
        self.buses = False
        self.gating = None
        self.table = None
        self.kind = None
        self.enable = None
        self.clock_pin = None
        self.reason = ""


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def read_liberty(path):
    with open(path) as handle:
        tokens = [t for t in LIBERTY_TOKEN.findall(handle.read()) if not t.startswith("/*") and t[0] != "\\"]
    cells = {}
    stack = []
    cell = pin = None
    i = 0
    count = len(tokens)
    while i < count:
        token = tokens[i]
        following = tokens[i + 1] if i + 1 < count else None
        if token == "}":
            closed = stack.pop()
            if closed[0] == "cell":
                cell = None
            if len(stack) == 2:
                pin = None
            i += 1
        elif following == ":":
            value = unquote(tokens[i + 2])
            depth = len(stack)
            if cell is not None and depth == 2 and token == "clock_gating_integrated_cell":
                cell.gating = value
            elif cell is not None and depth == 3:
                group = stack[2][0]
                if group == "pin" and token in ("direction", "function", "state_function"):
                    if token == "direction":
                        cell.directions[pin] = value
                    elif token == "function" or pin not in cell.functions:
                        cell.functions[pin] = value
                elif group == "pin" and token.startswith("clock_gate_") and value == "true":
                    cell.pin_flags.setdefault(pin, set()).add(token)
                elif group == "ff":
                    cell.flop[token] = value
                elif group == "statetable" and token == "table":
                    cell.table = (stack[2][1], value)
            i += 4 if i + 3 < count and tokens[i + 3] == ";" else 3
        elif following == "(":
            close = tokens.index(")", i)
            arguments = [unquote(t) for t in tokens[i + 2:close] if t != ","]
            if close + 1 < count and tokens[close + 1] == "{":
                stack.append((token, arguments))
                depth = len(stack)
                if depth == 2 and token == "cell":
                    cell = Cell(arguments[0])
                    cells[cell.name] = cell
                elif cell is not None and depth == 3:
                    if token == "pin":
                        pin = arguments[0]
                    elif token == "ff":
                        cell.flop = {"states": arguments}
                    elif token in ("latch", "ff_bank", "latch_bank"):
                        cell.latch = True
                    elif token == "bus":
                        cell.buses = True
                i = close + 2
            else:
                i = close + (2 if close + 1 < count and tokens[close + 1] == ";" else 1)
        else:
            i += 1

    # Keep a cell whose functions cannot be read, and refuse it only where it is used
    for cell in cells.values():
        try:
            classify_cell(cell)
        except CheckError as error:
            cell.kind, cell.reason = "unsupported", f": {error}"
    return cells


def classify_cell(cell):
    outputs = [p for p, d in cell.directions.items() if d == "output"]
    if cell.buses or any(d == "inout" for d in cell.directions.values()):
        cell.kind = "unsupported"
    elif cell.gating:
        cell.kind = "gate" if cell.gating.startswith("latch_posedge") and cell.table else "unsupported"
    elif cell.flop is not None:
        cell.kind = "unsupported" if cell.latch else "flop"
    elif cell.latch or cell.table:
        cell.kind = "unsupported"
    elif not outputs:
        cell.kind = "physical"
    elif all(p in cell.functions for p in outputs):
        cell.kind = "comb"
    else:
        cell.kind = "unsupported"
    if cell.kind == "unsupported":
        return
    cell.parsed = {p: parse_function(cell.functions[p]) for p in outputs if p in cell.functions}
    if cell.kind == "flop":
        for key in ("next_state", "clocked_on", "clear", "preset"):
            if key in cell.flop:
                cell.flop[key] = parse_function(cell.flop[key])
        clock = cell.flop.get("clocked_on")
        if clock is None or "next_state" not in cell.flop:
            cell.kind = "unsupported"
        elif clock[0] == "var":
            cell.clock_pin, cell.clock_inverted = clock[1], False
        elif clock[0] == "not" and clock[1][0] == "var":
            cell.clock_pin, cell.clock_inverted = clock[1][1], True
        else:
            cell.kind = "unsupported"
    elif cell.kind == "gate":
        derive_gate_enable(cell)


def derive_gate_enable(cell):
    """Read the enable that the clock gate latches while its clock is low from its state table."""
    columns, internal = cell.table[0][0].split(), cell.table[0][1:]
    clocks = [p for p, flags in cell.pin_flags.items() if "clock_gate_clock_pin" in flags]
    if len(clocks) != 1 or clocks[0] not in columns or len(internal) != 1:
        cell.kind = "unsupported"
        return
    clock = columns.index(clocks[0])
    others = [c for k, c in enumerate(columns) if k != clock]
    cubes = []
    results = {}
    for row in cell.table[1].replace("\\\n", " ").split(","):
        fields = row.split(":")
        if len(fields) != 3 or fields[1].strip() != "-":
            cell.kind = "unsupported"
            return
        values, result = fields[0].split(), fields[2].strip()
        if len(values) != len(columns):
            cell.kind = "unsupported"
            return
        if values[clock] == "H":
            if result != "N":
                cell.kind = "unsupported"
                return
            continue
        if values[clock] != "L" or result not in ("L", "H"):
            cell.kind = "unsupported"
            return
        cube = [(c, v) for k, (c, v) in enumerate(zip(columns, values)) if k != clock and v != "-"]
        for number in range(2 ** len(others)):
            point = {c: (number >> k) & 1 for k, c in enumerate(others)}
            if all(point[c] == (v == "H") for c, v in cube):
                if results.setdefault(number, result) != result:
                    cell.kind = "unsupported"
                    return
        if result == "H":
            cubes.append(cube)
    if len(results) != 2 ** len(others):
        cell.kind = "unsupported"
        return
    enable = ("const", 0)
    for cube in cubes:
        term = ("const", 1)
        for column, value in cube:
            literal = ("var", column) if value == "H" else ("not", ("var", column))
            term = ("and", term, literal)
        enable = ("or", enable, term)
    cell.enable = enable
    cell.clock_pin = clocks[0]
    cell.state_name = internal[0]


# Gate-level netlist

NETLIST_TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
MACRO_CELL = re.compile(r"^sky130_sram_")
MACRO_OUTPUT_PIN = re.compile(r"^dout\d*$")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.inputs = []
        self.outputs = []
        self.vectors = {}
        self.instances = {}
        self.assigns = []
        self.dropped = 0
        with open(path) as handle:
            self.tokens = [t for t in NETLIST_TOKEN.findall(handle.read()) if not t.startswith(("//", "/*"))]
        self.position = 0
        self.parse()
        if self.module is None:
            self.fail("no module")
        del self.tokens

    def fail(self, text):
        context = " ".join(self.tokens[max(0, self.position - 6):self.position + 6])
        raise CheckError(f"{os.path.basename(self.path)}: {text} near '{context}'")

    def take(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.take()
        if token != wanted:
            self.fail(f"expected '{wanted}', found '{token}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:], True
        if not re.match(r"[A-Za-z_]", token):
            self.fail(f"expected a name, found '{token}'")
        return token, False

    def parse(self):
        while self.position < len(self.tokens):
            keyword = self.take()
            if keyword == "module":
                if self.module is not None:
                    self.fail("more than one module: the netlist must be flat")
                self.module = self.identifier()[0]
                self.skip_statement()
            elif keyword == "endmodule":
                continue
            elif keyword in ("input", "output", "wire"):
                self.declaration(keyword)
            elif keyword == "assign":
                self.assign()
            elif keyword in ("inout", "tri", "supply0", "supply1", "reg", "always", "initial", "parameter",
                             "defparam", "generate", "function", "task"):
                self.fail(f"'{keyword}' is not read by this check")
            else:
                self.position -= 1
                self.instance()

    def skip_statement(self):
        while self.take() != ";":
            pass

    def declaration(self, keyword):
        width = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.expect(":")
            lsb = int(self.take())
            self.expect("]")
            width = (msb, lsb)
        while True:
            name, _ = self.identifier()
            if width is not None:
                self.vectors[name] = width
                bits = self.vector_bits(name)
            else:
                bits = [name]
            if keyword == "input":
                self.inputs.extend(bits)
            elif keyword == "output":
                self.outputs.extend(bits)
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.fail(f"unexpected '{token}' in a declaration")

    def vector_bits(self, name, msb=None, lsb=None):
        first, last = self.vectors[name]
        msb = first if msb is None else msb
        lsb = last if lsb is None else lsb
        step = -1 if msb >= lsb else 1
        return [f"{name}[{k}]" for k in range(msb, lsb + step, step)]

    def expression(self):
        """Bits of an expression, most significant first."""
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    self.fail(f"unexpected '{token}' in a concatenation")
        if "'" in token:
            self.take()
            return self.constant(token)
        name, escaped = self.identifier()
        if escaped and name.split("[")[0] in self.vectors and "[" in name:
            self.fail(f"the escaped name {name} reads like a bit of the vector {name.split('[')[0]}")
        if not escaped and self.peek() == "[":
            self.take()
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
            self.expect("]")
            if name not in self.vectors:
                self.fail(f"'{name}' is not a vector")
            return self.vector_bits(name, msb, lsb)
        if name in self.vectors and not escaped:
            return self.vector_bits(name)
        return [name]

    def constant(self, token):
        size, value = token.split("'")
        base = value[0].lower() if value[0] not in "sS" else value[1].lower()
        digits = value.lstrip("sS")[1:].replace("_", "").lower()
        if any(c in "xz?" for c in digits):
            self.fail(f"the constant {token} holds x or z")
        number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
        width = int(size) if size else 32
        return [f"<{(number >> k) & 1}>" for k in range(width - 1, -1, -1)]

    def assign(self):
        target = self.expression()
        self.expect("=")
        source = self.expression()
        self.expect(";")
        if len(target) != len(source):
            self.fail("an assignment of unequal widths")
        self.assigns.extend(zip(target, source))

    def instance(self):
        cell, _ = self.identifier()
        name, _ = self.identifier()
        self.expect("(")
        pins = {}
        if self.peek() == ")":
            self.take()
        else:
            while True:
                if self.take() != ".":
                    self.fail("connections by position are not read")
                pin, _ = self.identifier()
                self.expect("(")
                pins[pin] = [] if self.peek() == ")" else self.expression()
                self.expect(")")
                token = self.take()
                if token == ")":
                    break
                if token != ",":
                    self.fail(f"unexpected '{token}' in the connections of {name}")
        self.expect(";")
        if not pins:
            self.dropped += 1
            return
        if name in self.instances:
            self.fail(f"the instance {name} appears twice")
        self.instances[name] = (cell, pins)


# Model of one design

class Model:
    """The combinational view of one netlist: next states, pins and outputs as literals of the statement's graph."""

    def __init__(self, label, netlist, library, aig, source):
        self.label = label
        self.netlist = netlist
        self.library = library
        self.aig = aig
        self.source = source
        self.flops = {}
        self.gates = {}
        self.macros = {}
        self.physical = 0
        self.drivers = {}
        self.values = {}
        self.clock_roots = {}
        for bit in netlist.inputs:
            self.drive(bit, ("port",))
        for target, origin in netlist.assigns:
            self.drive(target, ("assign", origin))
        for name, (cell_name, pins) in netlist.instances.items():
            self.add_instance(name, cell_name, pins)

    def drive(self, bit, driver):
        if bit.startswith("<"):
            raise CheckError(f"{self.label}: a constant is driven")
        if bit in self.drivers:
            raise CheckError(f"{self.label}: net {bit} has more than one driver")
        self.drivers[bit] = driver

    def add_instance(self, name, cell_name, pins):
        if MACRO_CELL.match(cell_name):
            self.macros[name] = cell_name
            for pin, bits in pins.items():
                if MACRO_OUTPUT_PIN.match(pin):
                    for position, bit in enumerate(bits):
                        self.drive(bit, ("macro", name, pin, len(bits) - 1 - position))
            return
        cell = self.library.get(cell_name)
        if cell is None:
            raise CheckError(f"{self.label}: the cell {cell_name} of {name} is in no library")
        if cell.kind == "unsupported":
            raise CheckError(f"{self.label}: the cell {cell_name} of {name} is of a kind this check does not model"
                             f"{cell.reason}")
        if cell.kind == "physical":
            self.physical += 1
            return
        for pin, bits in pins.items():
            if pin not in cell.directions:
                raise CheckError(f"{self.label}: {cell_name} has no pin {pin} ({name})")
            if len(bits) > 1:
                raise CheckError(f"{self.label}: pin {pin} of {name} takes {len(bits)} bits")
            if cell.directions[pin] == "output" and bits:
                self.drive(bits[0], ("cell", name, pin))
        if cell.kind == "flop":
            self.flops[name] = cell
        elif cell.kind == "gate":
            self.gates[name] = cell

    def pin_bit(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        if not bits:
            raise CheckError(f"{self.label}: pin {pin} of {instance} is not connected")
        return bits[0]

    def fanins(self, bit):
        driver = self.drivers.get(bit)
        if driver is None:
            if bit.startswith("<"):
                return []
            raise CheckError(f"{self.label}: net {bit} has no driver")
        if driver[0] == "assign":
            return [driver[1]]
        if driver[0] != "cell":
            return []
        instance, pin = driver[1], driver[2]
        cell = self.library[self.netlist.instances[instance][0]]
        if cell.kind == "flop":
            return []
        variables = function_variables(cell.parsed[pin])
        if cell.kind == "gate":
            variables = (variables | function_variables(cell.enable)) - {cell.state_name}
        return [self.pin_bit(instance, p) for p in sorted(variables)]

    def compute(self, bit):
        if bit.startswith("<"):
            return int(bit[1])
        driver = self.drivers[bit]
        kind = driver[0]
        if kind == "port":
            return self.source("port", bit)
        if kind == "assign":
            return self.values[driver[1]]
        if kind == "macro":
            return self.source("macro", f"{driver[1]}.{driver[2]}[{driver[3]}]", driver[1])
        instance, pin = driver[1], driver[2]
        cell = self.library[self.netlist.instances[instance][0]]
        if cell.kind == "flop":
            environment = self.state_environment(instance, cell)
        else:
            environment = self.pin_environment(instance, cell.parsed[pin])
            if cell.kind == "gate":
                environment[cell.state_name] = self.gate_enable(instance)
        return self.aig.evaluate(cell.parsed[pin], environment)

    def state_environment(self, instance, cell):
        state = self.source("flop", instance, instance)
        names = cell.flop["states"]
        environment = {names[0]: state}
        if len(names) > 1:
            environment[names[1]] = state ^ 1
        return environment

    def pin_environment(self, instance, *functions):
        variables = set()
        for function in functions:
            function_variables(function, variables)
        cell = self.library[self.netlist.instances[instance][0]]
        return {v: self.net(self.pin_bit(instance, v)) for v in variables if v in cell.directions}

    def net(self, bit):
        """Literal of a net, evaluated depth first without recursion."""
        value = self.values.get(bit)
        if value is not None:
            return value
        stack = [bit]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            missing = [b for b in self.fanins(current) if b not in self.values]
            if missing and current not in visiting:
                visiting.add(current)
                for b in missing:
                    if b in visiting:
                        raise CheckError(f"{self.label}: combinational loop through {b}")
                stack.extend(missing)
                continue
            if missing:
                raise CheckError(f"{self.label}: combinational loop through {current}")
            self.values[current] = self.compute(current)
            visiting.discard(current)
            stack.pop()
        return self.values[bit]

    def gate_enable(self, instance):
        cell = self.library[self.netlist.instances[instance][0]]
        if cell.clock_pin in function_variables(cell.enable):
            raise CheckError(f"{self.label}: the enable of {instance} reads its clock")
        return self.aig.evaluate(cell.enable, self.pin_environment(instance, cell.enable))

    def clock_root(self, instance):
        """Trace a flop's clock back to a port; return the port, its edge and the gating enable."""
        cell = self.flops[instance]
        bit = self.pin_bit(instance, cell.clock_pin)
        inverted = cell.clock_inverted
        enable = TRUE
        gates = []

        # Follow buffers, inverters and clock gates
        for _ in range(100000):
            driver = self.drivers.get(bit)
            if driver is None:
                raise CheckError(f"{self.label}: the clock net {bit} of {instance} has no driver")
            if driver[0] == "port":
                return bit, inverted, enable, gates
            if driver[0] == "assign":
                bit = driver[1]
                continue
            if driver[0] != "cell":
                raise CheckError(f"{self.label}: the clock of {instance} comes from {driver[1]}")
            owner = driver[1]
            owner_cell = self.library[self.netlist.instances[owner][0]]
            if owner_cell.kind == "gate":
                enable = self.aig.conjoin(enable, self.gate_enable(owner))
                gates.append(owner)
                bit = self.pin_bit(owner, owner_cell.clock_pin)
                continue
            function = owner_cell.parsed.get(driver[2]) if owner_cell.kind == "comb" else None
            variables = function_variables(function) if function else set()

            # Hold a flop whose clock is tied, as a spare flop's is: it never takes a new state
            if function is not None and not variables:
                return f"tied {int(evaluate_bool(function, {}))}", inverted, FALSE, gates
            if len(variables) != 1:
                raise CheckError(f"{self.label}: the clock of {instance} passes through {owner} "
                                 f"({owner_cell.name}), which is neither a buffer, an inverter nor a clock gate")
            variable = variables.pop()
            low, high = evaluate_bool(function, {variable: 0}), evaluate_bool(function, {variable: 1})
            if low == high:
                raise CheckError(f"{self.label}: the clock of {instance} is tied by {owner}")
            inverted ^= bool(low)
            bit = self.pin_bit(owner, variable)
        raise CheckError(f"{self.label}: the clock of {instance} does not end")

    def flop_points(self, instance):
        """Next state, clear and preset of a flop, with the clock gate's enable folded in."""
        cell = self.flops[instance]
        flop = cell.flop
        functions = [flop[k] for k in ("next_state", "clear", "preset") if k in flop]
        environment = self.pin_environment(instance, *functions)
        environment.update(self.state_environment(instance, cell))
        state = environment[flop["states"][0]]
        port, inverted, enable, gates = self.clock_root(instance)
        self.clock_roots[instance] = (port, inverted, gates)
        data = self.aig.evaluate(flop["next_state"], environment)
        clear = self.aig.evaluate(flop["clear"], environment) if "clear" in flop else FALSE
        preset = self.aig.evaluate(flop["preset"], environment) if "preset" in flop else FALSE
        following = self.aig.select(enable, data, state)
        following = self.aig.conjoin(clear ^ 1, self.aig.disjoin(preset, following))
        return {"next": following, "clear": clear, "preset": preset}

    def macro_points(self, instance):
        points = {}
        for pin, bits in self.netlist.instances[instance][1].items():
            if MACRO_OUTPUT_PIN.match(pin):
                continue
            for position, bit in enumerate(bits):
                points[f"{pin}[{len(bits) - 1 - position}]"] = self.net(bit)
        return points


# Statement

def glob_pattern(text):
    return re.compile("^" + re.escape(text).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def matches(patterns, instance):
    return any(p.match(instance) or p.match(register_name(instance)) for p in patterns)


def held_address_bits(text):
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", text)
    if not match:
        raise CheckError(f"--held-address needs a range such as NAME[15:2], not {text}")
    return match.group(1), int(match.group(2)), int(match.group(3))


class Statement:
    """Pairs, free registers and points of the two designs, built into one graph."""

    def __init__(self, options, library, reference, revised, free=frozenset(), split=frozenset()):
        self.aig = Aig()
        self.constants = options.constants
        self.free = free
        self.split = split
        self.sources = {"reference": {}, "revised": {}}
        self.reference = Model("reference", reference, library, self.aig, self.sourcer("reference"))
        self.revised = Model("revised", revised, library, self.aig, self.sourcer("revised"))

    def sourcer(self, label):
        def source(kind, key, owner=None):
            if kind == "port":
                name = key.split("[")[0]
                if key in self.constants:
                    return self.constants[key]
                if name in self.constants:
                    return self.constants[name]
                return self.aig.input(f"port {key}")
            if owner in self.split or owner in self.free:
                literal = self.aig.input(f"{label} {key}")
            else:
                literal = self.aig.input(f"state {key}")
            self.sources[label].setdefault(owner, set()).add(literal >> 1)
            return literal
        return source


def pair_registers(reference, revised, options):
    """Pair flops and macros by name; return pairs, free registers and the errors found."""
    errors = []
    reference_registers = {**reference.flops, **reference.macros}
    revised_registers = {**revised.flops, **revised.macros}
    free = []
    for name in revised_registers:
        if name in reference_registers:
            continue
        if name in revised.macros:
            errors.append(f"the SRAM {name} exists only in the revised design")
        elif matches(options.free_patterns, name):
            free.append(name)
        else:
            errors.append(f"the register {name} exists only in the revised design and no --free-registers names it")
    for name in reference_registers:
        if name not in revised_registers:
            errors.append(f"the register {name} exists only in the reference")
        elif (name in reference.macros) != (name in revised.macros):
            errors.append(f"{name} is an SRAM in one design and a flop in the other")
        elif name in reference.macros and reference.macros[name] != revised.macros[name]:
            errors.append(f"the SRAM {name} is a {reference.macros[name]} and a {revised.macros[name]}")
    flops = [n for n in reference.flops if n in revised.flops]
    macros = [n for n in reference.macros if n in revised.macros]
    return flops, macros, free, errors


def compare_ports(reference, revised, skipped):
    errors = []
    for kind in ("inputs", "outputs"):
        reference_bits = [b for b in getattr(reference.netlist, kind) if not matches(skipped, b.split("[")[0])]
        revised_bits = [b for b in getattr(revised.netlist, kind) if not matches(skipped, b.split("[")[0])]
        for bit in sorted(set(reference_bits) ^ set(revised_bits)):
            owner = "reference" if bit in reference_bits else "revised design"
            errors.append(f"the {kind[:-1]} {bit} exists only in the {owner}")
    return errors


def build_points(statement, flops, macros, outputs, condition_of):
    """List the compared points as (name, reference literal, revised literal, condition)."""
    points = []
    errors = []
    statement.gate_differences = 0
    for name in flops:
        reference_points = statement.reference.flop_points(name)
        revised_points = statement.revised.flop_points(name)
        reference_root = statement.reference.clock_roots[name][:2]
        revised_root = statement.revised.clock_roots[name][:2]
        if reference_root != revised_root:
            errors.append(f"clock of {name}: {describe_root(reference_root)} against {describe_root(revised_root)}")
        if statement.reference.clock_roots[name][2] != statement.revised.clock_roots[name][2]:
            statement.gate_differences += 1
        condition = condition_of(name)
        points.append((f"next {name}", reference_points["next"], revised_points["next"], condition))
        points.append((f"clear {name}", reference_points["clear"], revised_points["clear"], TRUE))
        points.append((f"preset {name}", reference_points["preset"], revised_points["preset"], TRUE))
    for name in macros:
        reference_pins = statement.reference.macro_points(name)
        revised_pins = statement.revised.macro_points(name)
        for pin in sorted(set(reference_pins) ^ set(revised_pins)):
            errors.append(f"pin {name}.{pin} is connected in one design only")
        for pin in reference_pins:
            if pin in revised_pins:
                points.append((f"pin {name}.{pin}", reference_pins[pin], revised_pins[pin], TRUE))
    for bit in outputs:
        points.append((f"output {bit}", statement.reference.net(bit), statement.revised.net(bit), TRUE))
    return points, errors


def describe_root(root):
    return f"{root[0]} {'falling' if root[1] else 'rising'}"


def mask_condition(statement, flops, options):
    """Literal that is true when the held word address is none of the masked ones."""
    prefix, msb, lsb = options.held_address
    held = {}
    pattern = re.compile(re.escape(prefix) + r"\[(\d+)\](\$_[A-Z0-9_]+_)?$")
    for name in flops:
        match = pattern.match(name)
        if match:
            held[int(match.group(1))] = name
    missing = [k for k in range(lsb, msb + 1) if k not in held]
    if missing:
        raise CheckError(f"no paired register for bits {missing} of {prefix}")
    aig = statement.aig
    condition = TRUE
    for word in options.mask_words:
        equal = TRUE
        for k in range(lsb, msb + 1):
            state = aig.input(f"state {held[k]}")
            bit = (word >> (k - lsb)) & 1
            equal = aig.conjoin(equal, state if bit else state ^ 1)
        condition = aig.conjoin(condition, equal ^ 1)
    return condition


# Proof

def prove_command(options, golden, candidate, report):
    """The prover's command with the placeholders filled in."""
    fields = {"golden": golden, "candidate": candidate, "top": "reference", "top2": "revised",
              "report": report, "timeout": str(options.timeout)}
    try:
        return shlex.split(options.prove_command.format_map({k: shlex.quote(v) for k, v in fields.items()}))
    except (KeyError, IndexError, ValueError) as error:
        raise CheckError(f"--prove-command: cannot fill in {error}") from None


def prove(aig, points, work, label, options):
    """Prove every point's miter false; return (status, failing points or reason, structural count, sent count)."""
    # Drop points equal by structure
    miters = [(name, reference, revised, condition, aig.conjoin(condition, aig.exclusive(reference, revised)))
              for name, reference, revised, condition in points]
    open_points = [miter for miter in miters if miter[4] != FALSE]
    structural = len(points) - len(open_points)
    sent = len(open_points)
    if not open_points:
        return "proved", [], structural, 0

    # Lay out the folder, with the modules one folder away from the run
    folder = os.path.realpath(os.path.join(work, label))
    sources = os.path.join(folder, "in")
    run_folder = os.path.join(folder, "run")
    golden = os.path.join(sources, "reference.v")
    candidate = os.path.join(sources, "revised.v")
    report_path = os.path.join(run_folder, "report.json")
    log_path = os.path.join(folder, "prove.log")
    os.makedirs(sources, exist_ok=True)
    os.makedirs(run_folder, exist_ok=True)
    for stale in (golden, candidate, report_path, log_path):
        if os.path.exists(stale):
            os.remove(stale)

    # Write both sides over the same inputs
    input_names = {literal >> 1: port_name(name) for name, literal in aig.inputs.items()}
    inputs, _ = aig.cone([literal for point in open_points for literal in point[1:4]])
    gates = 0
    for path, module, side in ((golden, "reference", 1), (candidate, "revised", 2)):
        outputs = [(port_name(point[0]), point[side], point[3]) for point in open_points]
        gates += write_side(path, module, aig, input_names, inputs, outputs)
    progress(f"{label}: {sent} points to prove, {len(inputs)} inputs, {gates} and gates, {sources}")

    # Run the prover
    command = prove_command(options, golden, candidate, report_path)
    progress(f"{label}: {' '.join(command)}")

    # Leave the prover a minute past the budget that the command may pass it
    with open(log_path, "w") as log:
        try:
            completed = subprocess.run(command, cwd=run_folder, stdout=log, stderr=subprocess.STDOUT,
                                       timeout=options.timeout + 60, check=False)
        except subprocess.TimeoutExpired:
            return "undecided", [f"the prover did not finish in {options.timeout + 60} s"], structural, sent
    code = completed.returncode
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        comparison = report["comparison"]
        compared = comparison["compare_points_compared"]
        differences = comparison["differences"]
    except (OSError, ValueError, KeyError, TypeError):
        return "undecided", [f"the prover exited with {code} and left no report, see {log_path}"], structural, sent
    if code not in (0, 1):
        return "undecided", [f"the prover exited with {code}, see {log_path}"], structural, sent

    # A pass counts only if every point written was compared
    if code == 0:
        if compared != sent:
            reason = f"the prover compared {compared} of {sent} points, see {report_path}"
            return "undecided", [reason], structural, sent
        return "proved", [], structural, sent

    # Name the points that the reported witnesses separate in the graph
    # A witness may leave out inputs that do not matter to its point; they are taken as 0.
    failing = set()
    for difference in differences:
        witness = difference.get("witness") or {}
        state = aig.simulate({variable: 1 if witness.get(input_names[variable]) == 1 else 0 for variable in inputs})
        failing.update(name for name, _, _, _, miter in open_points if state[miter >> 1] ^ (miter & 1))
    if not failing:
        reason = f"the prover reports a difference that no witness shows in the graph, see {report_path}"
        return "undecided", [reason], structural, sent
    return "disproved", [point[0] for point in open_points if point[0] in failing], structural, sent


def taint_closure(statement, seed, flop_points, macro_points, outputs):
    """Registers whose next state reads the seed registers, through any number of registers."""
    # Gather each register's points
    tainted = set(seed)
    registers = {}
    for model in (statement.reference, statement.revised):
        for name, points in flop_points[model.label].items():
            registers.setdefault(name, []).extend(points.values())
        for name, points in macro_points[model.label].items():
            registers.setdefault(name, []).extend(points.values())

    # Grow the set until no register joins
    while True:
        sources = set()
        for label in ("reference", "revised"):
            for name in tainted:
                sources.update(statement.sources[label].get(name, ()))
        marked = statement.aig.marks(sources)
        grown = {n for n, literals in registers.items() if any(marked[l >> 1] for l in literals)}
        if grown <= tainted:
            break
        tainted |= grown

    # List the outputs they reach
    fed = []
    for bit in outputs:
        if any(marked[model.net(bit) >> 1] for model in (statement.reference, statement.revised)):
            fed.append(bit)
    return tainted, fed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--mask", required=True, help="masked byte addresses, such as 0x00,0x08")
    parser.add_argument("--free-registers", action="append", default=[],
                        help="glob (* and ?) of the registers that only the revised design has")
    parser.add_argument("--read-data", default="u_registers.u_file.read_data[*]")
    parser.add_argument("--held-address", default="u_registers.u_port.held_addr[15:2]")
    parser.add_argument("--constant", action="append", default=["scan_en=0", "test_mode=0"])
    parser.add_argument("--skip-outputs", default="scan_out*")
    parser.add_argument("--prove-command", required=True,
                        help="command that proves two combinational modules equivalent, exiting 0 when they are "
                             "and 1 when they differ, with {golden}, {candidate}, {top}, {top2}, {report} "
                             "and {timeout} filled in")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each proof")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    start = time.time()
    try:
        status = run(options, start)
    except (CheckError, OSError) as error:
        print(f"FAIL: {error}")
        status = 1
    print(f"run time {time.time() - start:.1f} s")
    return status


def run(options, start):
    os.makedirs(options.work, exist_ok=True)

    # Read the options
    options.free_patterns = [glob_pattern(p) for p in options.free_registers]
    options.read_pattern = [glob_pattern(options.read_data)]
    options.held_address = held_address_bits(options.held_address)
    options.constants = {}
    for item in options.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise CheckError(f"--constant {item}: the value must be 0 or 1")
        options.constants[name] = int(value)
    prefix, msb, lsb = options.held_address
    options.mask_words = []
    for text in options.mask.split(","):
        try:
            address = int(text, 0)
        except ValueError:
            raise CheckError(f"the masked address {text} is not a number") from None
        if address % (1 << lsb):
            raise CheckError(f"the masked address {text} is not word aligned")
        if address >> (msb + 1):
            raise CheckError(f"the masked address {text} does not fit in {prefix}[{msb}:{lsb}]")
        options.mask_words.append(address >> lsb)
    skipped = [glob_pattern(options.skip_outputs)]
    prove_command(options, "reference.v", "revised.v", "report.json")

    # Read the inputs
    library = read_liberty(options.liberty)
    progress(f"{len(library)} cells in {options.liberty}")
    reference = Netlist(options.reference)
    progress(f"reference {options.reference}: {len(reference.instances)} instances, {reference.dropped} without pins")
    revised = Netlist(options.revised)
    progress(f"revised {options.revised}: {len(revised.instances)} instances, {revised.dropped} without pins")
    for name in options.constants:
        for netlist in (reference, revised):
            if not any(b == name or b.startswith(name + "[") for b in netlist.inputs):
                raise CheckError(f"the constant {name} is no input of {netlist.path}")

    # Pair the registers
    statement = Statement(options, library, reference, revised)
    flops, macros, free, errors = pair_registers(statement.reference, statement.revised, options)
    errors += compare_ports(statement.reference, statement.revised, skipped)
    statement.free = frozenset(free)
    for model in (statement.reference, statement.revised):
        progress(f"{model.label}: {len(model.flops)} flops, {len(model.gates)} clock gates, "
                 f"{len(model.macros)} SRAMs, {model.physical} cells without function")
    progress(f"{len(flops)} flop pairs, {len(macros)} SRAM pairs, {len(free)} free registers")
    if free:
        progress(f"  free {compress_bits([register_name(n) for n in free])}")
    if errors:
        for error in errors[:20]:
            print(f"error: {error}")
        raise CheckError(f"{len(errors)} pairing errors")
    read_data = [n for n in flops if matches(options.read_pattern, n)]
    if not read_data:
        raise CheckError(f"no paired register matches {options.read_data}")
    outputs = [b for b in reference.outputs if not matches(skipped, b.split("[")[0])]

    # Build statement A
    words = ", ".join(f"0x{w:04x}" for w in options.mask_words)
    progress(f"A: {len(read_data)} read-data registers compared unless the held word address is {words}")
    condition = mask_condition(statement, flops, options)
    masked = set(read_data)
    points_a, mismatches = build_points(statement, flops, macros, outputs,
                                          lambda name: condition if name in masked else TRUE)
    progress(f"A: {len(points_a)} points, {len(masked)} masked, graph of {len(statement.aig.left)} nodes "
             f"({time.time() - start:.1f} s)")
    progress(f"A: {statement.gate_differences} flop pairs under clock gates of other names, "
             f"compared through the gates' enables")

    # Find what the read-data registers feed
    flop_points = {m.label: {n: m.flop_points(n) for n in m.flops if n in flops or n in statement.free}
                   for m in (statement.reference, statement.revised)}
    macro_points = {m.label: {n: m.macro_points(n) for n in macros} for m in (statement.reference, statement.revised)}
    tainted, fed = taint_closure(statement, set(read_data), flop_points, macro_points, outputs)
    beyond = sorted(tainted - masked)
    progress(f"B: {len(tainted)} registers made free in each design ({len(beyond)} beyond the read data), "
             f"{len(fed)} outputs fed by them")
    if beyond:
        progress(f"  fed registers {compress_bits([register_name(n) for n in beyond])}")
    progress(f"  fed outputs {compress_bits(fed)}")

    # Build statement B
    statement_b = Statement(options, library, reference, revised, frozenset(free), frozenset(tainted))
    fed_set = set(fed)
    points_b, _ = build_points(statement_b, [n for n in flops if n not in tainted],
                               [n for n in macros if n not in tainted],
                               [b for b in outputs if b not in fed_set], lambda name: TRUE)
    progress(f"B: {len(points_b)} points, graph of {len(statement_b.aig.left)} nodes ({time.time() - start:.1f} s)")

    # Prove both
    results = {}
    for label, aig, points in (("A", statement.aig, points_a), ("B", statement_b.aig, points_b)):
        results[label] = prove(aig, points, options.work, label, options)
        verdict, failing, structural, sent = results[label]
        progress(f"{label}: {verdict}, {structural} points equal by structure, {sent} sent to the prover "
                 f"({time.time() - start:.1f} s)")

    # Report
    print(f"pairs: {len(flops)} flops, {len(macros)} SRAMs; free registers: {len(free)}")
    print(f"A: {len(points_a)} points compared, {len(masked)} masked (word addresses {words})")
    print(f"B: {len(points_b)} points compared, {len(tainted)} registers free in each design, "
          f"outputs left out: {compress_bits(fed)} and {options.skip_outputs}")
    print(f"points: {len(points_a) + len(points_b)} compared, {len(masked)} masked")
    failed = False
    for mismatch in mismatches:
        print(f"mismatch: {mismatch}")
        failed = True
    for label in ("A", "B"):
        verdict, failing, _, _ = results[label]
        if verdict == "undecided":
            failed = True
            print(f"{label}: undecided, {failing[0]}")
        elif verdict == "disproved":
            failed = True
            print(f"{label}: disproved")
            for name in failing[:20]:
                print(f"mismatch in {label}: {name}")
            if len(failing) > 20:
                print(f"and {len(failing) - 20} more")
        else:
            print(f"{label}: proved")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


def compress_bits(bits):
    groups = {}
    for bit in bits:
        match = re.match(r"^(.*)\[(\d+)\]$", bit)
        if match:
            groups.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            groups.setdefault(bit, [])
    parts = []
    for name, indices in groups.items():
        if indices:
            parts.append(f"{name}[{max(indices)}:{min(indices)}]" if len(indices) > 1 else f"{name}[{indices[0]}]")
        else:
            parts.append(name)
    return ", ".join(parts) if parts else "none"


if __name__ == "__main__":
    sys.exit(main())
