"""Functional patch from two syntheses onto a routed netlist"""

import argparse
import hashlib
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SCAN_PINS = {"SCD", "SCE"}
CLOCK_PINS = {"CLK", "GATE_N"}


# Liberty functions

def compile_function(text):
    """Python expression over pin names for a Liberty function"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[!&|*+^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            result = f"({inner})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(f"({term})" for term in terms)

    def expression():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms)

    code = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return code


def read_liberty(path):
    """{cell: (sequential, {pin: direction}, {output: code})}"""
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        depth = 0
        start = match.end() - 1
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = text[start:index]
        sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) or \
            "clock_gating_integrated_cell" in body
        pins = {}
        functions = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            depth = 0
            pin_start = pin.end() - 1
            for pin_end in range(pin_start, len(body)):
                if body[pin_end] == "{":
                    depth += 1
                elif body[pin_end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            pin_body = body[pin_start:pin_end]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            pins[pin.group(1)] = direction.group(1) if direction else "input"
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            if function and pins[pin.group(1)] == "output" and not sequential:
                functions[pin.group(1)] = compile(compile_function(function.group(1)), name, "eval")
        cells[name] = (sequential, pins, functions)
    return cells


# Netlists

ESCAPED = set()


def split_bits(text, widths):
    """Net bits of a connection: a name, a bit, a constant or a concatenation"""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for part in split_top(text[1:-1]):
            bits.extend(split_bits(part, widths))
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", text)
    if constant:
        size = int(constant.group(1))
        digits = constant.group(3).replace("_", "")
        value = int(digits, 2 if constant.group(2) == "b" else 16)
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(size))]
    name = text.rstrip()
    if name.startswith("\\"):
        ESCAPED.add(name[1:].strip())
        return [name[1:].strip()]
    ranged = re.fullmatch(r"([\w$.]+)\s*\[(\d+):(\d+)\]", name)
    if ranged:
        high, low = int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{ranged.group(1)}[{bit}]" for bit in range(high, low + step, step)]
    bit = re.fullmatch(r"([\w$.]+)\s*\[(\d+)\]", name)
    if bit:
        return [f"{bit.group(1)}[{bit.group(2)}]"]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def split_top(text):
    """Parts of a concatenation, split at top-level commas"""
    parts = []
    depth = 0
    current = []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            if char in " \t\n":
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
        elif char == "{":
            depth += 1
            current.append(char)
        elif char == "}":
            depth -= 1
            current.append(char)
        elif char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return parts


class Netlist:
    """A flat gate-level netlist: ports, instances and their pin bits"""

    def __init__(self, path, cells):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.assigns = {}
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        widths = {}
        statements = self.statements(text)
        for statement in statements:
            declaration = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                names = [name.strip() for name in declaration.group(5).split(",") if name.strip()]
                for name in names:
                    name = name[1:].strip() if name.startswith("\\") else name
                    if declaration.group(2):
                        widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                        bits = [f"{name}[{bit}]" for bit in self.range_of(widths[name])]
                    else:
                        bits = [name]
                    if kind == "input":
                        self.inputs.extend(bits)
                    elif kind == "output":
                        self.outputs.extend(bits)
        for statement in statements:
            if re.match(r"(input|output|wire|inout|module|endmodule)\b", statement):
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assign:
                for left, right in zip(split_bits(assign.group(1), widths), split_bits(assign.group(2), widths)):
                    self.assigns[left] = right
                continue
            instance = re.match(r"([\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                raise SystemExit(f"frames_patch: unparsed statement in {path}: {statement[:120]!r}")
            master, name, body = instance.groups()
            if name.startswith("\\"):
                name = name[1:]
                ESCAPED.add(name)
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(", body):
                depth = 1
                index = pin.end()
                while depth:
                    if body[index] == "(":
                        depth += 1
                    elif body[index] == ")":
                        depth -= 1
                    index += 1
                pins[pin.group(1)] = split_bits(body[pin.end():index - 1], widths)
            if pins:
                self.instances[name] = (master, pins)
        self.cells = cells
        for name, (master, pins) in self.instances.items():
            directions = cells[master][1] if master in cells else None
            for pin, bits in pins.items():
                direction = directions.get(pin, "input") if directions else ("output" if pin.startswith(("dout", "Q")) else "input")
                for index, bit in enumerate(bits):
                    key = (name, pin, len(bits) - 1 - index)
                    if direction == "output":
                        self.drivers[bit] = key
                    else:
                        self.loads[bit].append(key)

    @staticmethod
    def range_of(width):
        high, low = width
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    @staticmethod
    def statements(text):
        """Statements of the module, split at semicolons outside escaped names"""
        result = []
        current = []
        escaped = False
        for char in text:
            if escaped:
                current.append(char)
                if char in " \t\n":
                    escaped = False
                continue
            if char == "\\":
                escaped = True
                current.append(char)
            elif char == ";":
                statement = "".join(current).strip()
                if statement.startswith("module"):
                    statement = ""
                if statement.startswith("endmodule"):
                    statement = statement[len("endmodule"):].strip()
                if statement:
                    result.append(statement)
                current = []
            else:
                current.append(char)
        return result

    def leaf_keys(self):
        """Keys of the ports and register outputs, which simulation takes as free values"""
        keys = [("port", port) for port in self.inputs]
        for name, (master, pins) in self.instances.items():
            if self.sequential(name):
                for pin, bits in pins.items():
                    if self.direction(master, pin) == "output":
                        keys.extend(("output", name, pin, len(bits) - 1 - index) for index in range(len(bits)))
        for bits in list(self.loads):
            if bits not in self.drivers and bits not in self.assigns and bits not in self.inputs and not bits.startswith("1'b"):
                keys.append(("undriven", bits))
        return keys

    def leaf_key_of(self, bit):
        """Key of a net that simulation takes as free, or None for a gate's output"""
        if bit in ("1'b0", "1'b1"):
            return ("constant", bit)
        if bit in self.inputs:
            return ("port", bit)
        driver = self.drivers.get(bit)
        if driver is None:
            if bit in self.assigns:
                return None
            return ("undriven", bit)
        name, pin, index = driver
        if self.sequential(name):
            return ("output", name, pin, index)
        return None

    def cone(self, bit, limit):
        """Gates in evaluation order and the leaf keys of a net's fan-in, or None past limit leaves"""
        order = []
        leaves = {}
        seen = set()
        stack = [(bit, False)]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            key = self.leaf_key_of(net)
            if key is not None:
                leaves[net] = key
                if len(leaves) > limit:
                    return None
                continue
            stack.append((net, True))
            if net in self.assigns:
                stack.append((self.assigns[net], False))
                continue
            name = self.drivers[net][0]
            master, pins = self.instances[name]
            for pin, bits in pins.items():
                if self.direction(master, pin) != "output":
                    stack.extend((input_bit, False) for input_bit in bits)
        return order, leaves

    def truth_table(self, bit, order, leaves, columns, mask):
        """Value of a net over every assignment of its leaves, from the leaves' columns"""
        values = {net: columns[key] for net, key in leaves.items()}
        for net in order:
            if net in values:
                continue
            if net in self.assigns:
                values[net] = values[self.assigns[net]]
                continue
            name, pin, _ = self.drivers[net]
            master, pins = self.instances[name]
            inputs = {other: values[bits[0]] for other, bits in pins.items() if bits and self.direction(master, other) != "output"}
            values[net] = eval(self.cells[master][2][pin], {"MASK": mask}, {"v": inputs})
        return values[bit]

    def sequential(self, name):
        master = self.instances[name][0]
        return master not in self.cells or self.cells[master][0]

    def simulate(self, leaf_value):
        """Value of every net; leaf_value(key) gives a leaf's word"""
        values = {"1'b0": 0, "1'b1": MASK}
        for port in self.inputs:
            values[port] = leaf_value(("port", port))
        pending = {}
        for name, (master, pins) in self.instances.items():
            if self.sequential(name):
                for pin, bits in pins.items():
                    if self.direction(master, pin) == "output":
                        for index, bit in enumerate(bits):
                            values[bit] = leaf_value(("output", name, pin, len(bits) - 1 - index))
            else:
                pending[name] = [bit for pin, bits in pins.items()
                                 if self.direction(master, pin) != "output" for bit in bits]
        for left, right in self.assigns.items():
            pending[("assign", left)] = [right]
        for bits in pending.values():
            for bit in bits:
                if bit not in values and bit not in self.drivers and bit not in self.assigns:
                    values[bit] = leaf_value(("undriven", bit))
        waiting = defaultdict(list)
        missing = {}
        ready = []
        for name, bits in pending.items():
            unknown = {bit for bit in bits if bit not in values}
            missing[name] = len(unknown)
            for bit in unknown:
                waiting[bit].append(name)
            if not unknown:
                ready.append(name)
        done = set()
        while ready:
            name = ready.pop()
            done.add(name)
            outputs = self.evaluate(name, values)
            for bit in outputs:
                for other in waiting.pop(bit, []):
                    missing[other] -= 1
                    if missing[other] == 0:
                        ready.append(other)
        if len(done) != len(pending):
            raise SystemExit(f"frames_patch: {len(pending) - len(done)} gates of {self.path} lie on a loop or undriven net")
        return values

    def direction(self, master, pin):
        if master in self.cells:
            return self.cells[master][1].get(pin, "input")
        return "output" if pin.startswith(("dout", "Q")) else "input"

    def evaluate(self, name, values):
        if isinstance(name, tuple):
            left = name[1]
            values[left] = values[self.assigns[left]]
            return [left]
        master, pins = self.instances[name]
        functions = self.cells[master][2]
        inputs = {pin: values[bits[0]] for pin, bits in pins.items() if bits and self.direction(master, pin) != "output"}
        outputs = []
        for pin, code in functions.items():
            if pin in pins and pins[pin]:
                values[pins[pin][0]] = eval(code, {"MASK": MASK}, {"v": inputs})
                outputs.append(pins[pin][0])
        return outputs


class Leaves:
    """Words of the leaves, drawn by bus so that decoders and counters see their rare values

    Bits of one bus (the registers or ports of one name with an index) take in each vector either
    a uniform value, a small value, one or two set bits, all zeros or all ones; single bits take a
    varying bias. The draw depends only on the names, so every netlist sees the same words.
    """

    def __init__(self, netlists, seed):
        groups = defaultdict(set)
        for netlist in netlists:
            for key in netlist.leaf_keys():
                group, index = self.group_of(key)
                groups[group].add(index)
        self.words = {}
        for group, indices in groups.items():
            ordered = sorted(indices)
            generator = numpy.random.default_rng(int.from_bytes(hashlib.sha256(f"{seed} {group}".encode()).digest()[:8], "little"))
            width = len(ordered)
            mode = generator.integers(0, 5, WIDTH)
            bits = generator.random((WIDTH, width)) < 0.5
            if width == 1:
                bias = numpy.choose(generator.integers(0, 3, WIDTH), [0.5, 0.1, 0.9])
                bits[:, 0] = generator.random(WIDTH) < bias
            else:
                small = generator.integers(0, 8, WIDTH)
                for position in range(min(3, width)):
                    bits[mode == 1, position] = ((small[mode == 1] >> position) & 1).astype(bool)
                bits[mode == 1, 3:] = False
                sparse = numpy.zeros((WIDTH, width), dtype=bool)
                for _ in range(2):
                    picks = generator.integers(0, width, WIDTH)
                    keep = generator.random(WIDTH) < 0.7
                    sparse[numpy.arange(WIDTH)[keep], picks[keep]] = True
                bits[mode == 2] = sparse[mode == 2]
                bits[mode == 3] = False
                bits[mode == 4] = True
            for column, index in enumerate(ordered):
                packed = numpy.packbits(bits[:, column], bitorder="little")
                self.words[(group, index)] = int.from_bytes(packed.tobytes(), "little") & MASK

    @staticmethod
    def group_of(key):
        if key[0] == "port":
            match = re.fullmatch(r"(.*)\[(\d+)\]", key[1])
            return (f"port {match.group(1)}", int(match.group(2))) if match else (f"port {key[1]}", 0)
        if key[0] == "output":
            _, name, pin, bit = key
            pin = "Q" if pin == "Q_N" else pin
            indices = re.findall(r"\[(\d+)\]", name)
            if indices and not pin.startswith("dout"):
                return (re.sub(r"\[(\d+)\]([^\[]*)$", r"[]\2", name) + f"/{pin}", int(indices[-1]))
            return (f"{name}/{pin}", bit)
        return (f"undriven {key[1]}", 0)

    def value(self, key):
        word = self.words[self.group_of(key)]
        if key[0] == "output" and key[2] == "Q_N":
            return MASK ^ word
        return word


EXACT_LEAVES = 20
DETECTION_LEAVES = 16


def exactly_equal(first, first_bit, second, second_bit, limit=EXACT_LEAVES):
    """True when two nets compute the same function of the same leaves, tried on every assignment

    Nets with other leaves, or with more than EXACT_LEAVES of them, count as different, which
    costs a reused net at most.
    """
    first_cone = first.cone(first_bit, limit)
    second_cone = second.cone(second_bit, limit)
    if first_cone is None or second_cone is None:
        return False
    first_keys = set(first_cone[1].values())
    if first_keys != set(second_cone[1].values()):
        return False
    keys = sorted(first_keys, key=repr)
    size = 1 << len(keys)
    mask = (1 << size) - 1
    columns = {}
    for position, key in enumerate(keys):
        if key[0] == "constant":
            columns[key] = mask if key[1] == "1'b1" else 0
            continue
        block = (1 << (1 << position)) - 1
        pattern = block << (1 << position)
        period = 1 << (position + 1)
        word = 0
        for start in range(0, size, period):
            word |= pattern << start
        columns[key] = word & mask
    return (first.truth_table(first_bit, *first_cone, columns, mask)
            == second.truth_table(second_bit, *second_cone, columns, mask))


def unit_of(name):
    """Top-level unit of a hierarchical name, or '' at the top"""
    head = name.split(".")[0]
    return head if "." in name else ""


def read_locations(path):
    """{instance: (x, y)} from a DEF's components"""
    locations = {}
    with open(path) as source:
        inside = False
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(2)), int(match.group(3)))
    return locations


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--original", required=True, help="synthesis of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--layout", required=True, help="routed netlist to patch")
    parser.add_argument("--layout-def", required=True, help="routed DEF, for the locations")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    print("frames_patch: reading the Liberty")
    cells = read_liberty(args.liberty)
    print("frames_patch: reading the netlists")
    original = Netlist(args.original, cells)
    patched = Netlist(args.patched, cells)
    layout = Netlist(args.layout, cells)
    for netlist in (original, patched, layout):
        unknown = {master for master, _ in netlist.instances.values() if master not in cells and not master.startswith("sky130_sram_")}
        if unknown:
            raise SystemExit(f"frames_patch: cells without a Liberty view in {netlist.path}: {sorted(unknown)[:5]}")
    print(f"frames_patch: {len(original.instances)} / {len(patched.instances)} / {len(layout.instances)} instances")

    print("frames_patch: simulating")
    leaves = Leaves((original, patched, layout), "frames")
    original_values = original.simulate(leaves.value)
    patched_values = patched.simulate(leaves.value)
    layout_values = layout.simulate(leaves.value)
    report = []

    # Check that the routed netlist matches the original synthesis at every register input
    mismatches = 0
    for name, (master, pins) in original.instances.items():
        if not original.sequential(name):
            continue
        if name not in layout.instances:
            raise SystemExit(f"frames_patch: register {name} of the original synthesis is missing in the layout")
        layout_pins = layout.instances[name][1]
        for pin, bits in pins.items():
            if original.direction(master, pin) == "output" or pin in CLOCK_PINS:
                continue
            for index, bit in enumerate(bits):
                other = layout_pins.get(pin, [None] * len(bits))[index]
                if other is None or original_values.get(bit) != layout_values.get(other):
                    mismatches += 1
                    report.append(f"mismatch of layout and original at {name}/{pin}[{index}]")
    print(f"frames_patch: layout against original synthesis: {mismatches} register inputs differ")
    if mismatches:
        Path(args.report).write_text("\n".join(report) + "\n")
        raise SystemExit("frames_patch: the layout doesn't match the original synthesis")

    # Find new and changed registers, and changed ports
    new_registers = []
    changed_pins = []
    unproved = []
    for name, (master, pins) in patched.instances.items():
        if not patched.sequential(name):
            continue
        if name not in original.instances:
            new_registers.append(name)
            continue
        original_pins = original.instances[name][1]
        for pin, bits in pins.items():
            if patched.direction(master, pin) == "output" or pin in CLOCK_PINS:
                continue
            for index, bit in enumerate(bits):
                other = original_pins[pin][index]
                if patched_values[bit] != original_values[other]:
                    changed_pins.append((name, pin, index))
                elif patched.cone(bit, DETECTION_LEAVES) is None:
                    unproved.append(f"{name}/{pin}[{index}]")
                elif not exactly_equal(patched, bit, original, other, DETECTION_LEAVES):
                    changed_pins.append((name, pin, index))
                    print(f"frames_patch: {name}/{pin} differs only on rare inputs")
    removed_registers = [name for name in original.instances if original.sequential(name) and name not in patched.instances]
    changed_outputs = [port for port in patched.outputs if patched_values[patched.assigns.get(port, port)] != original_values[original.assigns.get(port, port)]]
    print(f"frames_patch: {len(unproved)} register inputs of wide fan-in are taken as unchanged on simulation alone; "
          "the equivalence checks prove them")
    print(f"frames_patch: {len(new_registers)} new registers, {len(changed_pins)} changed register inputs, "
          f"{len(removed_registers)} removed registers, {len(changed_outputs)} changed outputs")
    if removed_registers or changed_outputs:
        raise SystemExit(f"frames_patch: the patch removes registers {removed_registers[:5]} or changes outputs {changed_outputs[:5]}, which this script does not handle")

    # Index the layout's nets by value
    by_value = defaultdict(list)
    for net, value in layout_values.items():
        if net in layout.drivers or net in layout.inputs:
            by_value[value].append(net)
    locations = read_locations(args.layout_def)

    def net_location(net):
        driver = layout.drivers.get(net)
        if driver and driver[0] in locations:
            return locations[driver[0]]
        loads = [locations[load[0]] for load in layout.loads.get(net, []) if load[0] in locations]
        if loads:
            return (sum(x for x, _ in loads) / len(loads), sum(y for _, y in loads) / len(loads))
        return None

    # Realize each needed patched net in the layout: reuse a net of equal value, else add its gate
    new_cells = {}
    new_nets = {}
    links = []
    realized = {}
    rejected = []

    layout_nets = set(layout.drivers) | set(layout.loads) | set(layout.inputs) | set(layout.outputs)

    def cell_name(name):
        """A new gate keeps its name from the patched synthesis unless the layout has it already"""
        if name not in layout.instances:
            return name
        unit = unit_of(name)
        renamed = f"{unit}.eco_frames{name[len(unit) + 1:]}" if unit else f"eco_frames{name}"
        if name in ESCAPED:
            ESCAPED.add(renamed)
        return renamed

    def net_name(bit):
        """A new net keeps its name from the patched synthesis unless the layout has it already"""
        if bit not in layout_nets:
            return bit
        unit = unit_of(bit)
        renamed = f"{unit}.eco_frames{bit[len(unit) + 1:]}" if unit else f"eco_frames_{bit}"
        if bit in ESCAPED:
            ESCAPED.add(renamed)
        return renamed

    def is_buffer(net):
        driver = layout.drivers.get(net)
        master = layout.instances[driver[0]][0] if driver else ""
        return bool(re.search(r"__(buf|inv|clkbuf|clkinv)_", master))

    def realize(bit, near, at_source=False):
        """A layout net for a patched net; at_source prefers the net that its logic drives over
        the copies that buffers and inverter pairs made of it"""
        if bit in realized:
            return realized[bit]
        value = patched_values[bit]
        if bit in ("1'b0", "1'b1"):
            realized[bit] = bit
            return bit
        candidates = by_value.get(value, [])
        if candidates:
            def distance(net):
                if near is None:
                    return 0
                location = net_location(net)
                return math.inf if location is None else abs(location[0] - near[0]) + abs(location[1] - near[1])
            def rank(net):
                return (is_buffer(net) if at_source else False, distance(net))
            for chosen in sorted(sorted(candidates), key=rank):
                if exactly_equal(patched, bit, layout, chosen):
                    realized[bit] = chosen
                    return chosen
            rejected.append(bit)
        driver = patched.drivers.get(bit)
        if driver is None:
            source = patched.assigns.get(bit)
            if source is None:
                raise SystemExit(f"frames_patch: patched net {bit} has no driver and no equal in the layout")
            realized[bit] = realize(source, near)
            return realized[bit]
        name, pin, _ = driver
        if patched.sequential(name):
            if name not in new_registers:
                raise SystemExit(f"frames_patch: register output {bit} has no equal in the layout")
            net = new_nets.setdefault(bit, net_name(bit))
            realized[bit] = net
            return net
        net = new_nets.setdefault(bit, net_name(bit))
        realized[bit] = net
        master, pins = patched.instances[name]
        new_cells[name] = master
        for other_pin, bits in pins.items():
            if patched.direction(master, other_pin) == "output":
                if other_pin == pin:
                    links.append((cell_name(name), other_pin, net))
                continue
            links.append((cell_name(name), other_pin, realize(bits[0], near)))
        return net

    # Anchor the patch where its existing loads and drivers lie
    anchors = {}
    for name, pin, index in changed_pins:
        if name in locations:
            anchors.setdefault(unit_of(name), []).append(locations[name])
    for name in new_registers:
        for pin, bits in patched.instances[name][1].items():
            if patched.direction(patched.instances[name][0], pin) != "output" and pin not in CLOCK_PINS:
                for bit in bits:
                    candidates = by_value.get(patched_values[bit], [])
                    for net in candidates[:1]:
                        location = net_location(net)
                        if location:
                            anchors.setdefault(unit_of(name), []).append(location)
    centres = {unit: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for unit, points in anchors.items()}

    # New registers, on their scan twins, with data and reset pins realized; clocks are left to the layout
    clock_links = []
    scan_flops = []
    for name in sorted(new_registers):
        master, pins = patched.instances[name]
        kind = re.match(r"sky130_fd_sc_hd__(df\w+)$", master)
        layout_master = f"sky130_fd_sc_hd__s{kind.group(1)}" if kind else master
        if layout_master not in cells:
            raise SystemExit(f"frames_patch: {master} has no scan twin")
        new_cells[name] = layout_master
        near = centres.get(unit_of(name))
        for pin, bits in pins.items():
            if patched.direction(master, pin) == "output":
                net = realize(bits[0], near)
                links.append((cell_name(name) if name not in new_registers else name, pin, net))
            elif pin == "CLK":
                clock_driver = patched.drivers.get(bits[0])
                if clock_driver and clock_driver[0] in new_registers:
                    clock_links.append((name, pin, "gated", realize(bits[0], near)))
                elif "sdlclkp" in master:
                    clock_links.append((name, pin, "trunk", ""))
                else:
                    clock_links.append((name, pin, "leaf", ""))
            elif pin == "SCE" and "sdlclkp" in master:
                links.append((name, pin, realize(bits[0], near)))
            else:
                links.append((name, pin, realize(bits[0], near, at_source=(pin == "D"))))
        if kind:
            scan_flops.append(name)

    # Changed inputs of existing registers
    for name, pin, index in changed_pins:
        if len(layout.instances[name][1][pin]) != 1:
            raise SystemExit(f"frames_patch: changed bus pin {name}/{pin}, which this script does not handle")
        bits = patched.instances[name][1][pin]
        net = realize(bits[index], locations.get(name))
        links.append((name, pin, net))

    # Gates of the layout that no load uses any more
    reconnected = {(name, pin) for name, pin, _ in links if name in layout.instances}
    load_count = {net: len(loads) for net, loads in layout.loads.items()}
    dead = []
    queue = []
    for name, pin, _ in links:
        if name in layout.instances:
            old = layout.instances[name][1][pin][0]
            load_count[old] -= 1
            queue.append(old)
    used_by_patch = {net for _, _, net in links}
    while queue:
        net = queue.pop()
        if load_count.get(net, 0) > 0 or net in layout.outputs or net in used_by_patch or net not in layout.drivers:
            continue
        name = layout.drivers[net][0]
        if name in dead or layout.sequential(name):
            continue
        dead.append(name)
        master, pins = layout.instances[name]
        for pin, bits in pins.items():
            if layout.direction(master, pin) != "output":
                for bit in bits:
                    if bit in load_count:
                        load_count[bit] -= 1
                        queue.append(bit)

    # Write the patch as Tcl lists for the layout script
    def quote(text):
        """A name as the layout database holds it, in braces: escaped names keep their brackets escaped"""
        if text in ESCAPED:
            text = text.replace("[", "\\[").replace("]", "\\]")
        return "{" + text + "}"

    with open(args.out, "w") as out:
        out.write("# Generated by flow/frames_patch.py from the two syntheses and the routed netlist\n")
        out.write("set patch_cells {\n")
        for name, master in sorted(new_cells.items()):
            placed = name if name in new_registers else cell_name(name)
            near = centres.get(unit_of(name), (0, 0))
            out.write(f"    {{{quote(placed)} {master} {near[0]:.0f} {near[1]:.0f}}}\n")
        out.write("}\nset patch_nets {\n")
        for net in sorted(new_nets.values()):
            out.write(f"    {quote(net)}\n")
        out.write("}\nset patch_links {\n")
        for name, pin, net in links:
            out.write(f"    {{{quote(name)} {pin} {quote(net)}}}\n")
        out.write("}\nset patch_clocks {\n")
        for name, pin, kind, net in clock_links:
            out.write(f"    {{{quote(name)} {pin} {kind} {quote(net)}}}\n")
        out.write("}\nset patch_scan {\n")
        for name in scan_flops:
            out.write(f"    {quote(name)}\n")
        out.write("}\nset patch_removed {\n")
        for name in sorted(dead):
            out.write(f"    {quote(name)}\n")
        out.write("}\n")

    report.append(f"new registers: {len(new_registers)}")
    report.extend(f"  {name}" for name in sorted(new_registers))
    report.append(f"changed register inputs: {len(changed_pins)}")
    report.extend(f"  {name}/{pin}[{index}]" for name, pin, index in changed_pins)
    gates = len(new_cells) - len(new_registers)
    report.append(f"cells added: {len(new_cells)} ({len(new_registers)} registers, {gates} gates)")
    report.append(f"nets of equal simulated value not reused, since no exact comparison held: {len(rejected)}")
    report.extend(f"  {bit}" for bit in rejected)
    report.append(f"register inputs taken as unchanged on simulation alone: {len(unproved)}")
    report.append(f"cells removed: {len(dead)}")
    report.extend(f"  {name}" for name in sorted(dead))
    Path(args.report).write_text("\n".join(report) + "\n")
    print(f"frames_patch: {len(new_cells)} cells added ({len(new_registers)} registers, {gates} gates), "
          f"{len(dead)} removed, {len(links)} links, {len(clock_links)} clock pins; patch in {args.out}")


if __name__ == "__main__":
    main()
