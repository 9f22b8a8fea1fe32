#!/usr/bin/env python3
"""Changed endpoints between two synthesized netlists of one design, and the new cones that feed them."""
import argparse
import gzip
import hashlib
import os
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}


def cell_function(master):
    match = re.match(r"^([A-Z0-9]+?)x(p?\d+f?)_ASAP7_75t_\w+$", master)
    return match.group(1) if match else master


def canonical_inputs(function, inputs):
    """inputs of a gate in an order that swaps of like pins do not change"""
    if re.match(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|MAJI)\d*$|^(FA|HA)$", function):
        return sorted(repr(signature) for _, signature in inputs)
    if re.match(r"^(AO|OA|AOI|OAI)\d+$", function):
        groups = {}
        for pin, signature in inputs:
            groups.setdefault(re.match(r"^([A-Z]+)", pin).group(1), []).append(repr(signature))
        return sorted(repr(sorted(group)) for group in groups.values())
    return [(pin, repr(signature)) for pin, signature in inputs]


def read_functions(paths):
    """output functions of the combinational cells, as Python expressions over their input pins"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"^\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"^\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = text
    return functions


def read_lefs(paths):
    pins = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins, blocks


class Netlist:
    def __init__(self, path, registers, pins, blocks):
        self.ports = {}
        self.insts = {}
        self.driver = {}
        self.loads = {}
        self.blocks = blocks
        self.parse(path, pins)
        self.key = {}
        self.by_key = {}
        with open(registers) as record:
            for line in record:
                fields = line.rstrip("\n").split("\t")
                if line.startswith("#") or len(fields) < 3 or fields[1] != "kept":
                    continue
                self.key[fields[2]] = fields[0]
        for name, (master, _) in self.insts.items():
            if SEQUENTIAL.match(master) or master in blocks:
                key = self.key.get(name, name)
                self.key[name] = key
                self.by_key[key] = name
        self.signatures = {}

    def parse(self, path, pins):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("module"):
                self.top = statement.split()[1].split("(")[0]
            if not statement or statement.startswith(("module", "endmodule", "wire")):
                if statement.startswith("endmodule"):
                    statement = statement[len("endmodule"):].strip()
                if not statement or statement.startswith(("module", "wire")):
                    continue
            match = re.match(r"^(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if match:
                direction, _, high, low, name = match.groups()
                if high is None:
                    bits = [name]
                else:
                    step = -1 if int(high) >= int(low) else 1
                    bits = [f"{name}[{i}]" for i in range(int(high), int(low) + step, step)]
                for bit in bits:
                    self.ports[bit] = direction
                    if direction == "input":
                        self.driver[bit] = ("port", bit)
                    else:
                        self.loads.setdefault(bit, []).append(("port", bit))
                continue
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not match:
                if statement.startswith("assign"):
                    sys.exit(f"eco_diff: assignments are not read: {statement[:80]}")
                continue
            master, name, body = match.groups()
            name = name[1:] if name.startswith("\\") else name
            connections = {}
            for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
                if nets.startswith("{"):
                    parts = [part.strip() for part in nets[1:-1].split(",")]
                    for index, net in enumerate(parts):
                        connections[f"{pin}[{len(parts) - 1 - index}]"] = net
                elif nets:
                    connections[pin] = nets
            directions = pins.get(master)
            if directions is None:
                sys.exit(f"eco_diff: no LEF for {master}")
            for pin, net in connections.items():
                if re.match(r"^\d+'[bh]", net):
                    sys.exit(f"eco_diff: constant on {name}/{pin} is not read")
                if directions.get(pin) == "OUTPUT":
                    self.driver[net] = ("inst", name, pin)
                else:
                    self.loads.setdefault(net, []).append(("inst", name, pin))
            self.insts[name] = (master, connections)

    def kind(self, name):
        master = self.insts[name][0]
        if master in self.blocks:
            return "macro"
        if SEQUENTIAL.match(master):
            return "register"
        return "gate"

    def inputs(self, name):
        master, connections = self.insts[name]
        return sorted((pin, net) for pin, net in connections.items() if pin in self.pin_directions[master]
                      and self.pin_directions[master][pin] != "OUTPUT")

    def signature(self, net):
        """structural name of a net, computed without recursion"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.signatures[current] = ("undriven", current)
                stack.pop()
                continue
            if driver[0] == "port":
                self.signatures[current] = ("port", current)
                stack.pop()
                continue
            _, name, pin = driver
            kind = self.kind(name)
            if kind != "gate":
                self.signatures[current] = (kind, self.key[name], pin)
                stack.pop()
                continue
            master = self.insts[name][0]
            inputs = self.inputs(name)
            waiting = [input_net for _, input_net in inputs if input_net not in self.signatures]
            if waiting:
                stack.extend(waiting)
                continue
            function = cell_function(master)
            first = self.signatures[inputs[0][1]] if inputs else None
            if BUFFER.match(master):
                self.signatures[current] = first
            elif function == "INV" and first[0] == "inverted":
                self.signatures[current] = first[1]
            elif function == "INV":
                self.signatures[current] = ("inverted", first)
            else:
                terms = canonical_inputs(function, [(p, self.signatures[n]) for p, n in inputs])
                text = repr((function, pin, terms))
                self.signatures[current] = ("gate", hashlib.sha1(text.encode()).hexdigest())
            stack.pop()
        return self.signatures[net]


def simulate(netlist, functions, nets, seed, width):
    """values of nets on random patterns: ports, registers and macro outputs are drawn by name, so that both
    netlists see the same patterns"""
    mask = (1 << width) - 1
    values = {}
    compiled = {}

    # a bus shares one bias in a round, so that wide conditions such as a count at its end come true at times
    biases = [(0, 1), (1, 2), (2, 3), (1, 4), (3, 4), (1, 5), (4, 5), (3, 2)]

    def draw(name):
        group = re.sub(r"\[\d+\]$", "", name[1] if name[0] == "port" else f"{name[1]}/{name[2]}")
        spread, terms = biases[random.Random(f"{seed}:{group}").randrange(len(biases))] if seed else (0, 1)
        generator = random.Random(f"{seed}:{name}")
        value = generator.getrandbits(width)
        for _ in range(terms - 1):
            value = value | generator.getrandbits(width) if spread >= 2 else value & generator.getrandbits(width)
        return value

    for net in nets:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                values[current] = 0
            elif driver[0] == "port":
                values[current] = draw(("port", current))
            elif netlist.kind(driver[1]) != "gate":
                values[current] = draw((netlist.kind(driver[1]), netlist.key[driver[1]], driver[2]))
            else:
                _, name, pin = driver
                master, connections = netlist.insts[name]
                inputs = netlist.inputs(name)
                waiting = [input_net for _, input_net in inputs if input_net not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                key = (master, pin)
                if key not in compiled:
                    text = functions.get(master, {}).get(pin)
                    if text is None:
                        sys.exit(f"eco_diff: no function for {master}/{pin}")
                    names = [input_pin for input_pin, _ in inputs]
                    body = {"0": "0", "1": str(mask)}.get(text.strip(), text)
                    compiled[key] = (names, eval(f"lambda {', '.join(names)}: {body}"))
                names, function = compiled[key]
                pins_now = [input_pin for input_pin, _ in inputs]
                if pins_now != names:
                    sys.exit(f"eco_diff: {name} has pins {pins_now}, its cell {names}")
                result = function(*[values[input_net] for _, input_net in inputs])
                values[current] = result & mask
            stack.pop()
    return {net: values[net] for net in nets}


def identifier(text):
    return re.sub(r"[^A-Za-z0-9_]", "_", text)


def point_name(netlist, endpoint):
    """name of an endpoint's compare point in the cut netlists"""
    kind, name, pin, _ = endpoint
    if kind == "port":
        return name
    return f"d_{identifier(netlist.key.get(name, name))}_{identifier(pin)}"


def write_cut(netlist, other, path):
    """the netlist with registers and macros cut out: their outputs are inputs named by the register, and the inputs
    of those that both netlists hold are outputs, so that a checker compares the logic between them"""
    keys = sorted(set(netlist.by_key) | set(other.by_key))
    common = set(netlist.by_key) & set(other.by_key)
    inputs, outputs, assigns, names = [], [], [], {}
    for key in keys:
        holder = netlist if key in netlist.by_key else other
        master, connections = holder.insts[holder.by_key[key]]
        for pin, net in sorted(connections.items()):
            if holder.pin_directions[master].get(pin) == "OUTPUT":
                port = f"q_{identifier(key)}_{identifier(pin)}"
                inputs.append(port)
                if holder is netlist:
                    assigns.append(f"  assign {net} = {port};")
            elif key in common and holder is netlist and pin not in CLOCK_PINS:
                port = f"d_{identifier(key)}_{identifier(pin)}"
                outputs.append(port)
                assigns.append(f"  assign {port} = {net};")
            else:
                continue
            if port in names and names[port] != (key, pin):
                sys.exit(f"eco_diff: {key}/{pin} and {names[port]} give one compare point {port}")
            names[port] = (key, pin)
    buses = {}
    for port, direction in netlist.ports.items():
        match = re.match(r"^(\w+)\[(\d+)\]$", port)
        base, index = (match.group(1), int(match.group(2))) if match else (port, None)
        buses.setdefault(base, (direction, []))[1].append(index)
    wires = set()
    cells = []
    for name, (master, connections) in netlist.insts.items():
        wires.update(net for net in connections.values() if net not in netlist.ports)
        if netlist.kind(name) != "gate":
            continue
        pins = ", ".join(f".{pin}({net})" for pin, net in connections.items())
        cells.append(f"  {master} g_{identifier(name)} ({pins});")
    with open(path, "w") as out:
        out.write(f"module {netlist.top}_cut({', '.join(list(buses) + inputs + outputs)});\n")
        for base, (direction, indices) in buses.items():
            width = "" if indices == [None] else f"[{max(indices)}:{min(indices)}] "
            out.write(f"  {direction} {width}{base};\n")
        out.writelines(f"  input {port};\n" for port in inputs)
        out.writelines(f"  output {port};\n" for port in outputs)
        out.writelines(f"  wire {net};\n" for net in sorted(wires))
        out.write("\n".join(assigns + cells) + "\nendmodule\n")


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return tcl_list(item)
    text = str(item)
    if text and not re.search(r"[\s{}\[\]\\$\";]", text):
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--old-registers", required=True)
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cut", help="folder for both netlists with registers and macros cut out, to be compared")
    parser.add_argument("--points", help="compare points of the cut netlists that differ, one a line")
    parser.add_argument("--layout", help="netlist of the routed layout of the old netlist, whose gates are reused")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file with the cells' functions")
    parser.add_argument("--rounds", type=int, default=24)
    parser.add_argument("--width", type=int, default=4096, help="patterns a round")
    parser.add_argument("--report")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    pins, blocks = read_lefs(args.lef)
    old = Netlist(args.old, args.old_registers, pins, blocks)
    new = Netlist(args.new, args.new_registers, pins, blocks)
    old.pin_directions = new.pin_directions = pins

    if set(old.ports) != set(new.ports):
        sys.exit("eco_diff: the ports differ: " + " ".join(sorted(set(old.ports) ^ set(new.ports))[:20]))
    if args.cut:
        write_cut(old, new, os.path.join(args.cut, "old.v"))
        write_cut(new, old, os.path.join(args.cut, "new.v"))
        return 0
    if not args.points or not args.report or not args.output:
        sys.exit("eco_diff: --points, --report and --output are needed")

    # endpoints: inputs of registers and macros, and output ports
    endpoints = []
    suspects = []
    new_registers = []
    removed_registers = []
    faults = []
    for key, name in sorted(new.by_key.items()):
        master = new.insts[name][0]
        if key not in old.by_key:
            if new.kind(name) != "register" or CLOCK_GATE.match(master):
                faults.append(f"new {master} {name}: only new flops are placed by the ECO")
                continue
            clock = new.insts[name][1].get("CLK")
            twins = [other for other, (other_master, connections) in old.insts.items()
                     if old.kind(other) == "register" and connections.get("CLK") is not None
                     and old.signature(connections["CLK"]) == new.signature(clock)]
            if not twins:
                faults.append(f"new register {name}: no old register shares its clock")
                continue
            twin = min(twins, key=lambda other: (not other.startswith(name.split("/")[0] + "/"), other))
            new_registers.append((name, master, twin))
            for pin, net in new.inputs(name):
                if pin not in CLOCK_PINS:
                    endpoints.append(("inst", name, pin, net))
            continue
        old_name = old.by_key[key]
        old_master = old.insts[old_name][0]
        if cell_function(old_master) != cell_function(master):
            faults.append(f"{name}: {old_master} became {master}")
            continue
        old_inputs = dict(old.inputs(old_name))
        for pin, net in new.inputs(name):
            if pin not in old_inputs:
                faults.append(f"{name}/{pin}: pin unconnected before")
                continue
            if new.signature(net) == old.signature(old_inputs[pin]):
                continue
            if pin in CLOCK_PINS:
                faults.append(f"{name}/{pin}: its clock changed")
                continue
            suspects.append((("inst", old_name, pin, net), old_inputs[pin]))
    for key, name in sorted(old.by_key.items()):
        if key not in new.by_key:
            if old.kind(name) != "register" or CLOCK_GATE.match(old.insts[name][0]):
                faults.append(f"{name} is gone: only flops may be removed")
                continue
            removed_registers.append(name)
    for port, direction in sorted(new.ports.items()):
        if direction != "output":
            continue
        new_net = port if port in new.driver else None
        old_net = port if port in old.driver else None
        if new_net and old_net and new.signature(new_net) != old.signature(old_net):
            suspects.append((("port", port, "", new_net), old_net))

    # of the endpoints whose structure differs, those that the equivalence checker found to differ are changes
    with open(args.points) as listed:
        points = {line.strip() for line in listed if line.strip() and not line.startswith("#")}
    known = {point_name(new, endpoint): index for index, (endpoint, _) in enumerate(suspects)}
    unknown = points - set(known)
    if unknown:
        faults.append("the checker lists points of no endpoint of another structure: " + " ".join(sorted(unknown)[:10]))
    differing = {known[point] for point in points if point in known}
    endpoints.extend(endpoint for index, (endpoint, _) in enumerate(suspects) if index in differing)

    # cones of the changed endpoints in the new netlist, and the old gates that give the same nets
    old_gates = {}
    for net, driver in old.driver.items():
        if driver[0] == "inst" and old.kind(driver[1]) == "gate":
            old_gates.setdefault(old.signature(net), []).append((driver[1], driver[2],
                                                                  cell_function(old.insts[driver[1]][0])))
    for candidates in old_gates.values():
        candidates.sort(key=lambda entry: (entry[2] in ("BUF", "HB"), entry[0]))
    nets = {}
    gates = {}
    pending = [endpoint[3] for endpoint in endpoints]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        driver = new.driver.get(net)
        signature = new.signature(net)
        if driver is None:
            faults.append(f"net {net} has no driver")
            nets[net] = ("undriven",)
        elif driver[0] == "port":
            nets[net] = ("port", driver[1])
        elif new.kind(driver[1]) != "gate":
            source = driver[1]
            key = new.key[source]
            nets[net] = ("pin", old.by_key.get(key, source), driver[2])
        else:
            name = driver[1]
            equivalents = old_gates.get(signature, [])[:8]
            nets[net] = ("gate", name, driver[2], equivalents)
            if name not in gates:
                gates[name] = (new.insts[name][0], new.inputs(name))
                pending.extend(input_net for _, input_net in gates[name][1])

    # repair may have rebuilt the logic around an old gate, so a gate is reused only where the layout's net carries
    # the new net's values too
    rejected = 0
    if args.layout:
        functions = read_functions(args.lib)
        layout = Netlist(args.layout, args.old_registers, pins, blocks)
        layout.pin_directions = pins
        pairs = []
        for net, entry in nets.items():
            if entry[0] != "gate":
                continue
            for name, pin, function in entry[3]:
                layout_net = layout.insts.get(name, (None, {}))[1].get(pin)
                if layout_net and cell_function(layout.insts[name][0]) == function:
                    pairs.append((net, name, pin, layout_net))
        agreed = {(name, pin) for _, name, pin, _ in pairs}
        for seed in range(args.rounds):
            layout_values = simulate(layout, functions, [pair[3] for pair in pairs], seed, args.width)
            new_values = simulate(new, functions, [pair[0] for pair in pairs], seed, args.width)
            for net, name, pin, layout_net in pairs:
                if layout_values[layout_net] != new_values[net]:
                    agreed.discard((name, pin))
        for net, entry in nets.items():
            if entry[0] == "gate":
                kept = [candidate for candidate in entry[3] if tuple(candidate[:2]) in agreed]
                rejected += len(entry[3]) - len(kept)
                nets[net] = entry[:3] + (kept,)

    with open(args.output, "w") as out:
        out.write("# generated by flow/eco_diff.py from %s and %s\n" % (args.old, args.new))
        out.write("set eco_endpoints %s\n" % tcl_list(endpoints))
        out.write("set eco_new_registers %s\n" % tcl_list(new_registers))
        out.write("set eco_removed_registers %s\n" % tcl_list(removed_registers))
        out.write("set eco_nets {\n")
        for net, entry in sorted(nets.items()):
            out.write("    %s %s\n" % (tcl_word(net), tcl_list(entry)))
        out.write("}\n")
        out.write("set eco_gates {\n")
        for name, (master, inputs) in sorted(gates.items()):
            output_pins = [(pin, net) for pin, net in new.insts[name][1].items()
                           if pins[master].get(pin) == "OUTPUT"]
            out.write("    %s %s\n" % (tcl_word(name), tcl_list([master, inputs, output_pins])))
        out.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"old netlist {args.old}: {len(old.insts)} cells, {len(old.by_key)} registers and macros\n")
        report.write(f"new netlist {args.new}: {len(new.insts)} cells, {len(new.by_key)} registers and macros\n")
        report.write(f"endpoints of another structure: {len(suspects)}, of which {len(differing)} differ by the checker\n")
        report.write(f"changed endpoints: {len(endpoints)}\n")
        report.write(f"new registers: {len(new_registers)}\n")
        report.write(f"removed registers: {len(removed_registers)}\n")
        report.write(f"gates in the new cones: {len(gates)}, of whose nets "
                     f"{sum(1 for entry in nets.values() if entry[0] == 'gate' and entry[3])} have an old equivalent "
                     f"in the layout ({rejected} old gates of the same structure left out, their layout nets differ)\n")
        for endpoint in endpoints:
            report.write("endpoint %s %s %s\n" % endpoint[:3])
        for name, master, twin in new_registers:
            report.write(f"new {name} {master} clocked as {twin}\n")
        for name in removed_registers:
            report.write(f"removed {name}\n")
        for fault in faults:
            report.write(f"fault {fault}\n")
    print(open(args.report).read().split("endpoint ")[0].rstrip())
    if faults:
        print("\n".join(f"eco_diff: {fault}" for fault in faults[:20]), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
