"""Metal-only patch from two syntheses onto the spare cells of a routed netlist"""

import argparse
import math
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import frames_patch as common  # noqa: E402

SPARE = re.compile(r"spare_([a-z]\d+)_(\w+?)_(\d+)$")
# The nor4_1 is left out: at ss under the update it reaches the 0.5 ns transition at about 4 fF,
# less than one neighbour's pin and wire
MAPPED_TYPES = ["xnor2_1", "nand2_1", "nor2_1", "mux2_1", "a21oi_1", "o21ai_1", "nand4_1", "inv_1"]
BUFFER_TYPE = "buf_4"
PREFIX = "sky130_fd_sc_hd__"

# Wire estimate for the slew check before routing
# 0.3 fF/um is what global routing estimated for the trial's long nets under the update; a long
# net gets a spare buffer once its load passes what its driver takes within 0.45 ns at ss, on
# the slower edge of its slowest arc with 0.3 ns at the input.
WIRE_FF_PER_UM = 0.3
TAP_DISTANCE = 40


def liberty_subset(text, cells):
    """The library header and the named cells' groups"""
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
    header = text[:starts[0][0]]
    groups = []
    for position, name in starts:
        if name not in cells:
            continue
        depth = 0
        start = text.index("{", position)
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        groups.append(text[position:index + 1])
    return header + "\n".join(groups) + "\n}\n"


def max_load(text, cell, pin, slew_ns):
    """Load in fF at which the slower output transition of any arc reaches slew_ns, at 0.3 ns in"""
    body = re.search(r'\n\s*cell\s*\(\s*"?' + cell + r'"?\s*\)\s*\{(.*?)\n\s*cell\s*\(', text, re.S).group(1)
    pin_body = re.split(r'\n\s*pin\s*\(', body[re.search(r'\bpin\s*\(\s*"?' + pin + r'"?\s*\)', body).end():])[0]
    loads = []
    for table in re.findall(r"(?:rise|fall)_transition\s*\(\s*\"?\w+\"?\s*\)\s*\{(.*?)\}", pin_body, re.S):
        index_1 = [float(value) for value in re.search(r'index_1\s*\(\s*"([^"]*)"', table).group(1).split(",")]
        index_2 = [float(value) for value in re.search(r'index_2\s*\(\s*"([^"]*)"', table).group(1).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', table.split("values", 1)[1])]
        row = min(range(len(index_1)), key=lambda position: abs(index_1[position] - 0.3))
        values = rows[row]
        load = index_2[-1]
        for position in range(1, len(values)):
            if values[position] >= slew_ns:
                low, high = values[position - 1], values[position]
                fraction = (slew_ns - low) / (high - low)
                load = index_2[position - 1] + fraction * (index_2[position] - index_2[position - 1])
                break
        loads.append(1000 * load)
    if not loads:
        raise SystemExit(f"metal_patch: no transition table for {cell}/{pin}")
    return min(loads)


def verilog_function(liberty_text, master, pin, operand):
    """A cell output's Liberty function as a Verilog expression over operand(input pin)"""
    text = re.search(r'\n\s*cell\s*\(\s*"?' + master + r'"?\s*\)\s*\{(.*?)\n\s*cell\s*\(', liberty_text, re.S).group(1)
    function = re.search(r'pin\s*\(\s*"?' + pin + r'"?\s*\)\s*\{.*?\bfunction\s*:\s*"([^"]*)"', text, re.S).group(1)
    expression = re.sub(r"\b([A-Z]\w*)\b", lambda match: operand(match.group(1)), function)
    expression = expression.replace("!", "~").replace("+", "|").replace("*", "&")
    return re.sub(r"(\w+)\s+(?=[~\w(])", r"\1 & ", expression)


def cone_verilog(netlist, liberty_text, bit, prefix, leaf_name):
    """Assignments of a net's fan-in cone, with leaves named by leaf_name(key)"""
    order, leaves = netlist.cone(bit, 10000)
    names = {net: leaf_name(key) for net, key in leaves.items()}
    lines = []
    for net in order:
        if net in names:
            continue
        wire = f"{prefix}{len(names)}"
        if net in netlist.assigns:
            lines.append(f"  wire {wire} = {names[netlist.assigns[net]]};")
        else:
            name, pin, _ = netlist.drivers[net]
            master, pins = netlist.instances[name]
            expression = verilog_function(liberty_text, master, pin, lambda other: names[pins[other][0]])
            lines.append(f"  wire {wire} = {expression};")
        names[net] = wire
    return lines, names[bit], set(leaves.values())


def pin_capacitance(text, cell, pin):
    body = re.search(r'\n\s*cell\s*\(\s*"?' + cell + r'"?\s*\)\s*\{(.*?)\n\s*cell\s*\(', text, re.S).group(1)
    match = re.search(r'pin\s*\(\s*"?' + pin + r'"?\s*\)\s*\{[^}]*?\bcapacitance\s*:\s*([\d.]+)', body, re.S)
    return 1000 * float(match.group(1)) if match else 2.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--original", required=True, help="synthesis of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--layout", required=True, help="routed netlist with spare cells")
    parser.add_argument("--layout-def", required=True, help="routed DEF, for the locations")
    parser.add_argument("--work", required=True, help="folder for the mapping")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--map-command", required=True,
                        help="synthesis command with {top}, {lib}, {source} and {out} to fill in")
    parser.add_argument("--prove-command", required=True,
                        help="equivalence command with {golden}, {candidate}, {top}, {top2} and {lib} to fill in")
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    liberty_text = Path(args.liberty).read_text()

    # Write the spare types' library: every spare counts as one cell, so the mapper spends spares
    # rather than area; the buffer is there because the mapper needs one, and costs ten
    subset = liberty_subset(liberty_text, {PREFIX + cell for cell in MAPPED_TYPES + [BUFFER_TYPE]})
    subset = re.sub(r"(\n\s*area\s*:\s*)[\d.]+", r"\g<1>1.0", subset)
    subset = re.sub(r'(cell\s*\(\s*"?' + PREFIX + BUFFER_TYPE + r'"?\s*\)\s*\{.*?\barea\s*:\s*)1\.0', r"\g<1>10.0", subset, flags=re.S)
    spare_library = work / "spare_types.lib"
    spare_library.write_text(subset)

    def equal(golden, golden_top, candidate, candidate_top, tag):
        """Prove two modules equal, in a folder of its own"""
        folder = work / "proofs" / tag
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        command = args.prove_command.format(golden=golden, candidate=candidate, top=golden_top,
                                            top2=candidate_top, lib=spare_library)
        result = subprocess.run(command, shell=True, cwd=folder, capture_output=True, text=True)
        (folder / "output.log").write_text(result.stdout + result.stderr)
        if result.returncode not in (0, 1):
            raise SystemExit(f"metal_patch: the equivalence run {tag} gave no answer (exit {result.returncode}); see {folder}")
        return result.returncode == 0

    # Read the netlists and simulate them on shared random leaves
    print("metal_patch: reading the Liberty and the netlists")
    cells = common.read_liberty(args.liberty)
    original = common.Netlist(args.original, cells)
    patched = common.Netlist(args.patched, cells)
    layout = common.Netlist(args.layout, cells)
    print(f"metal_patch: {len(original.instances)} / {len(patched.instances)} / {len(layout.instances)} instances")
    leaves = common.Leaves((original, patched, layout), "metal")
    original_values = original.simulate(leaves.value)
    patched_values = patched.simulate(leaves.value)
    layout_values = layout.simulate(leaves.value)
    report = []

    # Check that the layout matches the original synthesis at every register input
    mismatches = 0
    for name, (master, pins) in original.instances.items():
        if not original.sequential(name):
            continue
        layout_pins = layout.instances[name][1]
        for pin, bits in pins.items():
            if original.direction(master, pin) == "output" or pin in common.CLOCK_PINS:
                continue
            for index, bit in enumerate(bits):
                other = layout_pins.get(pin, [None] * len(bits))[index]
                if other is None or original_values.get(bit) != layout_values.get(other):
                    mismatches += 1
    print(f"metal_patch: layout against original synthesis: {mismatches} register inputs differ")
    if mismatches:
        raise SystemExit("metal_patch: the layout doesn't match the original synthesis")

    # Find the changed register inputs; a metal-only change may add no register
    changed_pins = []
    new_registers = [name for name in patched.instances if patched.sequential(name) and name not in original.instances]
    removed_registers = [name for name in original.instances if original.sequential(name) and name not in patched.instances]
    if new_registers or removed_registers:
        raise SystemExit(f"metal_patch: registers added {new_registers[:5]} or removed {removed_registers[:5]}")
    for name, (master, pins) in patched.instances.items():
        if not patched.sequential(name):
            continue
        original_pins = original.instances[name][1]
        for pin, bits in pins.items():
            if patched.direction(master, pin) == "output" or pin in common.CLOCK_PINS:
                continue
            for index, bit in enumerate(bits):
                other = original_pins[pin][index]
                if patched_values[bit] != original_values[other]:
                    changed_pins.append((name, pin, index))
                elif patched.cone(bit, common.DETECTION_LEAVES) is not None \
                        and not common.exactly_equal(patched, bit, original, other, common.DETECTION_LEAVES):
                    changed_pins.append((name, pin, index))
    changed_outputs = [port for port in patched.outputs
                       if patched_values[patched.assigns.get(port, port)] != original_values[original.assigns.get(port, port)]]
    if changed_outputs:
        raise SystemExit(f"metal_patch: outputs change: {changed_outputs[:5]}")
    print(f"metal_patch: {len(changed_pins)} changed register inputs")
    report.append(f"changed register inputs: {len(changed_pins)}")
    report.extend(f"  {name}/{pin}[{index}]" for name, pin, index in changed_pins)

    # Realize each changed input from layout nets of equal function and new gates of the patched synthesis
    by_value = defaultdict(list)
    for net, value in layout_values.items():
        if (net in layout.drivers or net in layout.inputs) and not net.startswith("spare_"):
            by_value[value].append(net)
    gates = {}
    inputs = {}
    realized = {}

    def realize(bit):
        if bit in realized:
            return realized[bit]
        if bit in ("1'b0", "1'b1"):
            raise SystemExit(f"metal_patch: a constant {bit} is needed, which this script does not take from a tie cell")
        for candidate in sorted(by_value.get(patched_values[bit], [])):
            if common.exactly_equal(patched, bit, layout, candidate):
                realized[bit] = ("net", candidate)
                inputs[candidate] = True
                return realized[bit]
        driver = patched.drivers.get(bit)
        if driver is None:
            realized[bit] = realize(patched.assigns[bit])
            return realized[bit]
        name, pin, _ = driver
        if patched.sequential(name):
            raise SystemExit(f"metal_patch: register output {bit} has no equal in the layout")
        master, pins = patched.instances[name]
        realized[bit] = ("gate", bit)
        gates[bit] = (master, pin, {other: realize(bits[0]) for other, bits in pins.items()
                                    if patched.direction(master, other) != "output"})
        return realized[bit]

    # Keep the old logic where it serves: a new function that only adds ones to the old net is
    # the old net OR a net of the new synthesis, and one that only takes ones away is an AND
    # The term is the smallest net of the new cone that covers the change and stays inside the new
    # function, so the read multiplexer and its far data registers are left as they are.
    def rectify(name, pin, index):
        new_bit = patched.instances[name][1][pin][index]
        old_net = layout.instances[name][1][pin][index]
        new_value = patched_values[new_bit]
        old_value = layout_values[old_net]
        order, _ = patched.cone(new_bit, 10000)
        sizes = {}
        for net in order:
            found = patched.cone(net, 10000)
            sizes[net] = len(found[0]) if found else math.inf
        for net in sorted(order, key=lambda net: (sizes[net], net)):
            value = patched_values[net]
            for inverted in (False, True):
                term = common.MASK ^ value if inverted else value
                if old_value & ~new_value & common.MASK == 0 and new_value & ~old_value & ~term & common.MASK == 0 \
                        and term & ~new_value & common.MASK == 0:
                    return ("or", old_net, net, inverted)
                if new_value & ~old_value & common.MASK == 0 and new_value & ~term & common.MASK == 0 \
                        and old_value & term & ~new_value & common.MASK == 0:
                    return ("and", old_net, net, inverted)
        return None

    def leaf_name(key):
        return "l_" + re.sub(r"\W", "_", "_".join(str(part) for part in key))

    def prove_rectified(name, pin, index, operation, old_net, net, inverted):
        """Prove old net OP term equal to the new function over the registers and ports"""
        new_bit = patched.instances[name][1][pin][index]
        new_lines, new_wire, new_leaves = cone_verilog(patched, liberty_text, new_bit, "p", leaf_name)
        old_lines, old_wire, old_leaves = cone_verilog(layout, liberty_text, old_net, "q", leaf_name)
        term_lines, term_wire, term_leaves = cone_verilog(patched, liberty_text, net, "t", leaf_name)
        leaves = sorted({leaf_name(key) for key in new_leaves | old_leaves | term_leaves})
        term = f"~{term_wire}" if inverted else term_wire
        header = [f"  input {leaf};" for leaf in leaves] + ["  output value;"]
        new_module = [f"module new_function ({', '.join(leaves)}, value);"] + header + new_lines
        new_module += [f"  assign value = {new_wire};", "endmodule"]
        old_module = [f"module rectified ({', '.join(leaves)}, value);"] + header + old_lines + term_lines
        old_module += [f"  assign value = {old_wire} {'|' if operation == 'or' else '&'} {term};", "endmodule"]
        (work / "new_function.v").write_text("\n".join(new_module) + "\n")
        (work / "rectified.v").write_text("\n".join(old_module) + "\n")
        return equal(work / "new_function.v", "new_function", work / "rectified.v", "rectified", "rectified")

    targets = {}
    for name, pin, index in changed_pins:
        found = rectify(name, pin, index)
        if found and prove_rectified(name, pin, index, *found):
            operation, old_net, net, inverted = found
            inputs[old_net] = True
            targets[(name, pin)] = (operation, old_net, realize(net), inverted)
            print(f"metal_patch: {name}/{pin} is its old net {operation.upper()} {'~' if inverted else ''}{net}, proved")
            report.append(f"  {name}/{pin}: old net {old_net} {operation.upper()} {'~' if inverted else ''}{net}")
        else:
            targets[(name, pin)] = realize(patched.instances[name][1][pin][index])
            print(f"metal_patch: {name}/{pin} is rebuilt from the new synthesis")
    print(f"metal_patch: {len(gates)} gates of the patched synthesis over {len(inputs)} layout nets")

    # Write the new logic as one module over the layout nets and map it onto the spare types
    def port(net):
        return "n_" + re.sub(r"\W", "_", net)

    input_ports = {net: port(net) for net in sorted(inputs)}
    lines = ["module patch (" + ", ".join(list(input_ports.values()) + [f"out_{i}" for i in range(len(targets))]) + ");"]
    lines += [f"  input {name};" for name in input_ports.values()]
    lines += [f"  output out_{i};" for i in range(len(targets))]
    gate_wires = {bit: f"g_{i}" for i, bit in enumerate(sorted(gates))}
    lines += [f"  wire {wire};" for wire in gate_wires.values()]

    def signal(reference):
        kind, net = reference
        return input_ports[net] if kind == "net" else gate_wires[net]

    for bit, (master, pin, connections) in sorted(gates.items()):
        expression = verilog_function(liberty_text, master, pin, lambda other: signal(connections[other]))
        lines.append(f"  assign {gate_wires[bit]} = {expression};")
    target_list = sorted(targets)
    for i, key in enumerate(target_list):
        target = targets[key]
        if target[0] in ("or", "and"):
            operation, old_net, term, inverted = target
            lines.append(f"  assign out_{i} = {input_ports[old_net]} {'|' if operation == 'or' else '&'} "
                         f"{'~' if inverted else ''}{signal(term)};")
        else:
            lines.append(f"  assign out_{i} = {signal(target)};")
    lines.append("endmodule")
    (work / "patch.v").write_text("\n".join(lines) + "\n")
    command = args.map_command.format(top="patch", lib=spare_library, source=work / "patch.v", out=work / "mapped.v")
    result = subprocess.run(command, shell=True, capture_output=True, text=True)
    (work / "map.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        raise SystemExit(f"metal_patch: mapping failed; see {work}/map.log")

    # Read the mapped gates back
    mapped = common.Netlist(str(work / "mapped.v"), cells)
    unknown = {master for master, _ in mapped.instances.values() if master[len(PREFIX):] not in MAPPED_TYPES}
    if unknown or mapped.assigns and any(not right.startswith("n_") and not right.startswith(("out_", "g_", "_")) for right in mapped.assigns.values()):
        raise SystemExit(f"metal_patch: mapping used other cells or constants: {sorted(unknown)} {mapped.assigns}")
    print(f"metal_patch: {len(mapped.instances)} spare gates after mapping")

    # Check the mapping against the patched synthesis by simulation
    port_net = {name: net for net, name in input_ports.items()}
    mapped_values = mapped.simulate(lambda key: layout_values[port_net[key[1]]] if key[0] == "port" else 0)
    for i, key in enumerate(target_list):
        output = f"out_{i}"
        value = mapped_values[mapped.assigns.get(output, output)]
        name, pin = key
        if value != patched_values[patched.instances[name][1][pin][0]]:
            raise SystemExit(f"metal_patch: the mapped logic differs from the patched synthesis at {name}/{pin}")

    # Spares of the layout by type, with their places
    locations = common.read_locations(args.layout_def)
    free = defaultdict(list)
    for name, (master, _) in layout.instances.items():
        match = SPARE.match(name)
        if match:
            free[master[len(PREFIX):]].append(name)
    tie_net = {}
    for name, (master, pins) in layout.instances.items():
        match = re.match(r"spare_([a-z]\d+)_tie$", name)
        if match:
            tie_net[match.group(1)] = pins["LO"][0]

    def pin_places(net):
        """Places of a layout net's pins"""
        places = []
        driver = layout.drivers.get(net)
        if driver and driver[0] in locations:
            places.append(locations[driver[0]])
        places += [locations[load[0]] for load in layout.loads.get(net, []) if load[0] in locations]
        return places

    # Nets of the mapped logic: an input port is its layout net, an output port the changed pins
    output_nets = {}
    for i, key in enumerate(target_list):
        output = f"out_{i}"
        output_nets[mapped.assigns.get(output, output)] = key
    gate_pins = {}
    for name, (master, pins) in mapped.instances.items():
        gate_pins[name] = {pin: bits[0] for pin, bits in pins.items()}

    # Assign each mapped gate to a free spare of its type, west group first, nearest to its nets
    assigned = {}
    output_pins = {gate: {pin for pin in pins if mapped.direction(mapped.instances[gate][0], pin) == "output"}
                   for gate, pins in gate_pins.items()}

    def place_of(gate):
        spare = assigned.get(gate)
        return locations[spare] if spare else None

    def net_points(net, exclude=None):
        points = []
        if net in port_net:
            points += pin_places(port_net[net])
        if net in output_nets:
            points.append(locations[output_nets[net][0]])
        for other, pins in gate_pins.items():
            if other != exclude and net in pins.values() and other in assigned:
                points.append(place_of(other))
        return points

    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    def cost(gate, place):
        total = 0
        for pin, net in gate_pins[gate].items():
            points = net_points(net, gate)
            if points:
                total += min(distance(place, point) for point in points)
        return total

    def choose(gate, exclude=None):
        master = mapped.instances[gate][0][len(PREFIX):]
        taken = set(assigned.values())
        candidates = [spare for spare in free[master] if spare not in taken or spare == exclude]
        if not candidates:
            raise SystemExit(f"metal_patch: no spare {master} left")
        west = [spare for spare in candidates if SPARE.match(spare).group(1)[0] in "wl"]
        return min(west or candidates, key=lambda spare: (cost(gate, locations[spare]), spare))

    # Wire of a net: the new net's spread, or the branches that a layout net gains
    def net_wire(net):
        if net in port_net:
            existing = pin_places(port_net[net])
            return sum(min(distance(place_of(gate), point) for point in existing)
                       for gate, pins in gate_pins.items() if net in pins.values())
        points = net_points(net)
        return max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(y for _, y in points)

    def evaluate():
        """Values of the mapped outputs, or None where the connections form a loop"""
        values = {name: layout_values[net] for net, name in input_ports.items()}
        waiting = dict(gate_pins)
        while waiting:
            ready = [gate for gate, pins in waiting.items()
                     if all(net in values for pin, net in pins.items() if pin not in output_pins[gate])]
            if not ready:
                return None
            for gate in ready:
                pins = waiting.pop(gate)
                master = mapped.instances[gate][0]
                inputs = {pin: values[net] for pin, net in pins.items() if pin not in output_pins[gate]}
                for pin in output_pins[gate]:
                    values[pins[pin]] = eval(cells[master][2][pin], {"MASK": common.MASK}, {"v": inputs})
        return [values.get(net) for net in output_nets]

    def prove(tag):
        """Prove the mapped gates, as now connected, equal to the patched synthesis's logic"""
        wires = {}

        def identifier(net):
            if net in port_net:
                return net
            if net in output_nets:
                return f"out_{target_list.index(output_nets[net])}"
            return wires.setdefault(net, f"w_{len(wires)}")

        body = []
        for net, key in output_nets.items():
            if net in port_net:
                body.append(f"  assign out_{target_list.index(key)} = {net};")
        for gate in sorted(gate_pins):
            connections = ", ".join(f".{pin}({identifier(net)})" for pin, net in sorted(gate_pins[gate].items()))
            body.append(f"  {mapped.instances[gate][0]} g{len(body)} ({connections});")
        ports = list(input_ports.values()) + [f"out_{i}" for i in range(len(target_list))]
        lines = ["module wired (" + ", ".join(ports) + ");"]
        lines += [f"  input {name};" for name in input_ports.values()]
        lines += [f"  output out_{i};" for i in range(len(target_list))]
        lines += [f"  wire {name};" for name in wires.values()]
        (work / f"{tag}.v").write_text("\n".join(lines + body + ["endmodule"]) + "\n")
        return equal(work / "patch.v", "patch", work / f"{tag}.v", "wired", tag)

    reference = evaluate()
    if not prove("mapped"):
        raise SystemExit(f"metal_patch: the mapped gates differ from the patched logic; see {work}/proofs/mapped")
    for gate in sorted(gate_pins):
        assigned[gate] = choose(gate)

    # Swap inputs between gates where the function stays and the wires get shorter, then move
    # each gate to its best spare again
    # The mapper groups the compares without knowing where their registers stand, so the
    # groups are rebuilt here from the places: an AND of compares keeps its function whichever
    # compare feeds which gate.
    input_pins = [(gate, pin) for gate in sorted(gate_pins) for pin in sorted(gate_pins[gate]) if pin not in output_pins[gate]]
    swaps = 0
    for _ in range(4):
        for first_index, (first_gate, first_pin) in enumerate(input_pins):
            for second_gate, second_pin in input_pins[first_index + 1:]:
                first_net = gate_pins[first_gate][first_pin]
                second_net = gate_pins[second_gate][second_pin]
                if first_gate == second_gate or first_net == second_net:
                    continue
                before = net_wire(first_net) + net_wire(second_net)
                gate_pins[first_gate][first_pin], gate_pins[second_gate][second_pin] = second_net, first_net
                after = net_wire(first_net) + net_wire(second_net)
                if after < before - 1000 and evaluate() == reference and prove("swap"):
                    swaps += 1
                    continue
                gate_pins[first_gate][first_pin], gate_pins[second_gate][second_pin] = first_net, second_net
        for gate in sorted(gate_pins):
            assigned[gate] = choose(gate, assigned[gate])
    print(f"metal_patch: {swaps} input swaps, {sum(net_wire(net) for net in {n for pins in gate_pins.values() for n in pins.values()}) / 1000:.0f} um of new wire")

    # Estimate each new net's load, and drive a long one through a chain of spare buf_4
    # Each buffer drives the rest of the net; the next one goes at the free buf_4 nearest to the
    # point a buffer's reach further towards the far loads.
    links = []
    new_nets = {}
    for gate in sorted(gate_pins):
        for pin in sorted(output_pins[gate]):
            new_nets.setdefault(gate_pins[gate][pin], f"eco_metal_{len(new_nets)}")
    buffer_limit = max_load(liberty_text, PREFIX + BUFFER_TYPE, "X", 0.45)
    buffer_reach = 1000 * (buffer_limit - 10) / WIRE_FF_PER_UM
    estimates = []
    buffers = 0

    def load_of(points, capacitance, source):
        length = sum(distance(source, point) for point in points) / 1000
        return length, capacitance + WIRE_FF_PER_UM * length

    for net in sorted(new_nets, key=lambda net: new_nets[net]):
        driver = next(gate for gate in gate_pins if net in [gate_pins[gate][pin] for pin in output_pins[gate]])
        loads = [(gate, pin) for gate in gate_pins for pin, other in gate_pins[gate].items()
                 if other == net and pin not in output_pins[gate]]
        points = [place_of(gate) for gate, _ in loads]
        capacitance = sum(pin_capacitance(liberty_text, mapped.instances[gate][0], pin) for gate, pin in loads)
        if net in output_nets:
            name, pin = output_nets[net]
            points.append(locations[name])
            capacitance += pin_capacitance(liberty_text, layout.instances[name][0], pin)
        driver_master = mapped.instances[driver][0]
        limit = max_load(liberty_text, driver_master, next(iter(output_pins[driver])), 0.45)
        source = place_of(driver)
        source_name = new_nets[net]
        length, load = load_of(points, capacitance, source)
        estimates.append((source_name, driver_master[len(PREFIX):], length, load, limit))
        chain = 0
        while load > limit:
            taken = set(assigned.values())
            far = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            span = distance(source, far)
            step = 0 if chain == 0 else min(1.0, buffer_reach / span) if span else 1.0
            target = (source[0] + step * (far[0] - source[0]), source[1] + step * (far[1] - source[1]))
            spare = min((spare for spare in free[BUFFER_TYPE] if spare not in taken),
                        key=lambda spare: distance(locations[spare], target))
            assigned[f"buffer {source_name}"] = spare
            chain += 1
            buffers += 1
            output = f"{new_nets[net]}_buffered_{chain}"
            links.append((spare, "A", source_name))
            links.append((spare, "X", output))
            new_nets[f"{net} buffered {chain}"] = output
            source = locations[spare]
            source_name = output
            length, load = load_of(points, capacitance, source)
            limit = buffer_limit
            estimates.append((output, BUFFER_TYPE, length, load, limit))
            if chain > 6:
                raise SystemExit(f"metal_patch: net {new_nets[net]} needs more than six buffers")
        if chain:
            for gate, pin in loads:
                gate_pins[gate][pin] = f"{net} buffered {chain}"
            if net in output_nets:
                output_nets[f"{net} buffered {chain}"] = output_nets.pop(net)

    # Tap a layout net through a spare buf_4 beside its nearest pin where the new loads lie far
    # from it, so that its driver, a flop or a gate sized for its old loads, sees one small pin
    # A branch of 150 um from region_change's flop gave 0.65 ns of slew at global route in the trial.
    taps = 0
    for net in sorted(port_net):
        layout_name = port_net[net]
        places = pin_places(layout_name)
        loads = [(gate, pin) for gate in sorted(gate_pins) for pin, other in gate_pins[gate].items()
                 if other == net and pin not in output_pins[gate]]
        far = [(gate, pin) for gate, pin in loads
               if min(distance(place_of(gate), point) for point in places) > TAP_DISTANCE * 1000]
        if not far:
            continue
        centre = (sum(place_of(gate)[0] for gate, _ in far) / len(far), sum(place_of(gate)[1] for gate, _ in far) / len(far))
        nearest = min(places, key=lambda point: distance(point, centre))
        taken = set(assigned.values())
        spare = min((spare for spare in free[BUFFER_TYPE] if spare not in taken), key=lambda spare: distance(locations[spare], nearest))

        # Keep the direct branch where the nearest free buffer would load the net more
        direct = sum(pin_capacitance(liberty_text, mapped.instances[gate][0], pin)
                     + WIRE_FF_PER_UM * min(distance(place_of(gate), point) for point in places) / 1000 for gate, pin in far)
        tapped = pin_capacitance(liberty_text, PREFIX + BUFFER_TYPE, "A") + WIRE_FF_PER_UM * distance(locations[spare], nearest) / 1000
        if tapped >= direct:
            print(f"metal_patch: {layout_name} keeps its direct branch ({direct:.1f} fF against {tapped:.1f} fF through {spare})")
            continue
        taps += 1
        tap = f"eco_metal_tap_{taps}"
        assigned[f"tap {tap}"] = spare
        links.append((spare, "A", layout_name))
        links.append((spare, "X", tap))
        new_nets[f"{net} tap"] = tap
        for gate, pin in far:
            gate_pins[gate][pin] = f"{net} tap"
        length, load = load_of([place_of(gate) for gate, _ in far], 3.0 * len(far), locations[spare])
        estimates.append((tap, BUFFER_TYPE, length, load, buffer_limit))
        branch = distance(locations[spare], nearest) / 1000
        print(f"metal_patch: {layout_name} tapped by {spare}, {branch:.0f} um from its nearest pin, for {len(far)} loads")

    def layout_net(net):
        if net in port_net:
            return ("net", port_net[net])
        return ("new", net)

    # Links: spare pins onto layout or new nets, changed register pins onto the new nets
    for gate in sorted(gate_pins):
        spare = assigned[gate]
        for pin, net in gate_pins[gate].items():
            kind, target = layout_net(net)
            links.append((spare, pin, target if kind == "net" else new_nets[net]))
    for net, (name, pin) in output_nets.items():
        links.append((name, pin, new_nets[net] if net in new_nets else port_net[net]))

    # Prove the wired spares, buffers included, equal to the patched synthesis's logic
    used = sorted(set(assigned.values()))
    wires = {}

    def identifier(net):
        if net in input_ports:
            return input_ports[net]
        return wires.setdefault(net, f"w_{len(wires)}")

    body = []
    outputs = {key: f"out_{i}" for i, key in enumerate(target_list)}
    for name, pin, net in links:
        if (name, pin) in outputs:
            body.append(f"  assign {outputs[(name, pin)]} = {identifier(net)};")
    for spare in used:
        connections = ", ".join(f".{pin}({identifier(net)})" for name, pin, net in links if name == spare)
        body.append(f"  {layout.instances[spare][0]} {re.sub(r'[^A-Za-z0-9_]', '_', spare)} ({connections});")
    lines = ["module wired (" + ", ".join(list(input_ports.values()) + list(outputs.values())) + ");"]
    lines += [f"  input {name};" for name in input_ports.values()]
    lines += [f"  output {name};" for name in outputs.values()]
    lines += [f"  wire {name};" for name in wires.values()]
    (work / "wired.v").write_text("\n".join(lines + body + ["endmodule"]) + "\n")
    if not equal(work / "patch.v", "patch", work / "wired.v", "wired", "wired"):
        raise SystemExit(f"metal_patch: the wired spares differ from the patched logic; see {work}/proofs/wired")
    print("metal_patch: the wired spares are proved equal to the patched synthesis's logic")

    # Report the spares used and the estimates
    report.append(f"spare gates used: {len(used)}")
    for spare in used:
        x, y = locations[spare]
        report.append(f"  {spare} at {x / 1000:.1f} {y / 1000:.1f} um")
    report.append("new nets: name, driver, estimated length (um), load (fF), driver's load for 0.45 ns at ss (fF)")
    for name, master, length, load, limit in estimates:
        report.append(f"  {name} {master} {length:.0f} {load:.1f} {limit:.1f}{' buffered' if load > limit else ''}")
    report.append(f"input swaps: {swaps}")
    Path(args.report).write_text("\n".join(report) + "\n")

    def quote(text):
        if text in common.ESCAPED:
            text = text.replace("[", "\\[").replace("]", "\\]")
        return "{" + text + "}"

    with open(args.out, "w") as out:
        out.write("# Generated by flow/metal_patch.py from the two syntheses and the routed netlist with spares\n")
        out.write("set patch_nets {\n")
        for name in sorted(set(new_nets.values())):
            out.write(f"    {quote(name)}\n")
        out.write("}\nset patch_links {\n")
        for name, pin, net in links:
            out.write(f"    {{{quote(name)} {pin} {quote(net)}}}\n")
        out.write("}\nset patch_ties {\n")
        for spare in used:
            out.write(f"    {{{quote(spare)} {quote(tie_net[SPARE.match(spare).group(1)])}}}\n")
        out.write("}\n")
    print(f"metal_patch: {len(used)} spares used, {buffers} buffers, {len(links)} links; patch in {args.out}")
    for line in report:
        print(f"metal_patch: {line.strip()}")


if __name__ == "__main__":
    main()
