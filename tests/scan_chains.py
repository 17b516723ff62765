#!/usr/bin/env python3
# Scan chains of a netlist

import argparse
import re
import sys

CHAINS = 8
KIT = "sky130_fd_sc_hd__"
BUFFERS = re.compile(KIT + r"(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTERS = re.compile(KIT + r"(inv|clkinv|bufinv)_\d+$")
OUTPUT_GATES = re.compile(KIT + r"and2_\d+$")
SCAN_FLOPS = re.compile(KIT + r"sdf\w+$")


def fail(text):
    print(f"FAIL setup: {text}")
    print("scan chains: 0 passed, 1 failed")
    sys.exit(1)


def read_module(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if text.count("endmodule") != 1:
        fail(f"{path} holds {text.count('endmodule')} modules, expected one")
    return text


def statements(text):
    # Split at semicolons outside escaped names, which run to the next white space
    start = 0
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\":
            while index < length and not text[index].isspace():
                index += 1
            continue
        if char == ";":
            yield text[start:index]
            start = index + 1
        index += 1
    yield text[start:]


PIN = re.compile(r"\.(\w+)\s*\(")


def connections(body):
    # Pin list of an instance: .PIN(expression) pairs, expressions kept as written
    pins = {}
    index = 0
    length = len(body)
    while True:
        index = body.find(".", index)
        if index < 0:
            return pins
        match = PIN.match(body, index)
        if not match:
            fail(f"unparsed pin list near: {body[index:index + 60]!r}")
        pin = match.group(1)
        position = match.end()
        depth = 1
        while position < length and depth:
            char = body[position]
            if char == "\\":
                while position < length and not body[position].isspace():
                    position += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            position += 1
        if depth:
            fail(f"unbalanced pin {pin} near: {body[index:index + 60]!r}")
        pins[pin] = normal(body[match.end():position - 1])
        index = position


def normal(expression):
    return " ".join(expression.split())


INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"\s*(module|input|output|inout|wire|endmodule)\b")


def parse(pieces):
    instances = []
    for statement in pieces[:-1]:
        if not statement.strip() or DECLARATION.match(statement):
            continue
        if re.match(r"\s*assign\b", statement):
            fail(f"assign statements are not handled: {statement.strip()[:80]}")
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed statement: {statement.strip()[:80]!r}")
        cell, name, body = match.groups()
        instances.append((cell, name, connections(body) if body.strip() else {}))
    if pieces[-1].strip() != "endmodule":
        fail(f"unparsed text at the end: {pieces[-1].strip()[:80]!r}")
    return instances


def trace(instances):
    # Drivers of every net by output pin, so that each chain is walked back from scan_out
    drivers = {}
    for cell, name, pins in instances:
        if SCAN_FLOPS.match(cell):
            outputs = ("Q", "Q_N")
        elif BUFFERS.match(cell):
            outputs = ("X",)
        elif INVERTERS.match(cell):
            outputs = ("Y",)
        elif OUTPUT_GATES.match(cell):
            outputs = ("X",)
        else:
            continue
        for pin in outputs:
            if pin in pins:
                drivers[pins[pin]] = (cell, name, pin, pins)

    chains = []
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        seen = set()
        while net != f"scan_in[{chain}]":
            if net in seen:
                return chains, f"chain {chain}: loop through {net} behind scan_out[{chain}]"
            seen.add(net)
            if net not in drivers:
                return chains, f"chain {chain}: {net} is not driven by a buffer, inverter or scan flop, {len(flops)} flops back from scan_out[{chain}]"
            cell, name, pin, pins = drivers[net]
            if OUTPUT_GATES.match(cell) and flops:
                return chains, f"chain {chain}: {net} is driven by the AND gate {name} inside the chain"
            if SCAN_FLOPS.match(cell):
                flops.append(name)
                inversions += pin == "Q_N"
                net = pins.get("SCD", "")
            elif INVERTERS.match(cell):
                inversions += 1
                net = pins.get("A", "")
            else:
                net = pins.get("A", "")
        if not flops:
            return chains, f"chain {chain}: scan_in[{chain}] reaches scan_out[{chain}] through no flop"
        flops.reverse()
        chains.append((flops, inversions % 2))
    return chains, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lengths", help="write the chain lengths as SystemVerilog parameters")
    parser.add_argument("--logic", help="write a copy of the netlist without cells that have no pins")
    arguments = parser.parse_args()

    pieces = list(statements(read_module(arguments.netlist)))
    instances = parse(pieces)
    print(f"scan chains: {arguments.netlist}, {len(instances)} instances")

    # Drop fill, tap and decap cells, which have no pins and slow the simulator down
    if arguments.logic:
        dropped = 0
        with open(arguments.logic, "w") as handle:
            for statement in pieces[:-1]:
                match = INSTANCE.match(statement)
                if match and not DECLARATION.match(statement) and not match.group(3).strip():
                    dropped += 1
                    continue
                handle.write(statement + ";")
            handle.write(pieces[-1])
        print(f"scan chains: wrote {arguments.logic} without {dropped} cells that have no pins")

    if arguments.lengths:
        chains, problem = trace(instances)
        if problem:
            fail(problem)
        scan_flops = sum(1 for entry in instances if SCAN_FLOPS.match(entry[0]) and not entry[1].startswith("spare_"))
        chained = sum(len(flops) for flops, _ in chains)
        for chain, (flops, inverted) in enumerate(chains):
            print(f"INFO chain {chain}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}, "
                  f"first {flops[0]}, last {flops[-1]}")
        print(f"INFO {chained} of {scan_flops} scan flops on the chains")
        with open(arguments.lengths, "w") as handle:
            handle.write("localparam int CHAIN_LENGTH [8] = '{%s};\n" % ", ".join(str(len(flops)) for flops, _ in chains))
            handle.write("localparam bit CHAIN_INVERTED [8] = '{%s};\n" % ", ".join(str(inverted) for _, inverted in chains))


if __name__ == "__main__":
    main()
