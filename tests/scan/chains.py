#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_flavours import cells  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BIT = re.compile(r"^(.+)\[(\d+)\]$")
RANGE = re.compile(r"^(.+)\[(\d+):(\d+)\]$")
CONSTANT = re.compile(r"^\d*'[bhd][0-9a-fA-FxXzZ_]+$")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG")

# cycles shifted beyond the longest chain, enough to place a longer chain and compare the tail of every one
MARGIN = 160
COMPARED = 32


class NetlistError(Exception):
    pass


# the chain report escapes every bracket and slash, the netlist only the leading character
def plain(name):
    return name.replace("\\", "").strip()


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return text.split(";")


def split_top(text, separator=","):
    parts, depth, current, index = [], 0, [], 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


class Module:
    def __init__(self):
        self.widths = {}
        self.directions = {}
        self.instances = {}
        self.aliases = {}

    # net bits of a connection, most significant first
    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise NetlistError(f"unparsed concatenation {expression}")
            result = []
            for part in split_top(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        if CONSTANT.match(expression):
            width = int(expression.split("'")[0] or 1)
            return [f"const:{expression}"] * width
        name = plain(expression)
        match = RANGE.match(name)
        if match:
            base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{base}[{index}]" for index in range(high, low + step, step)]
        if BIT.match(name):
            return [name]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def read_netlist(path):
    modules = {}
    module = None
    text = Path(path).read_text()
    for statement in statements(text):
        statement = statement.strip()
        if not statement:
            continue
        while statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            match = re.match(r"module\s+(\S+)\s*(\(.*\))?\s*$", statement, re.S)
            if not match:
                raise NetlistError(f"{path}: unparsed module header {statement[:80]}")
            module = modules[match.group(1)] = Module()
            continue
        if module is None:
            raise NetlistError(f"{path}: statement outside a module: {statement[:80]}")
        if keyword in ("input", "output", "inout", "wire"):
            match = re.match(r"(\w+)\s+(\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
            width = (int(match.group(3)), int(match.group(4))) if match.group(2) else None
            for name in split_top(match.group(5)):
                name = plain(name)
                if width:
                    module.widths[name] = width
                if keyword != "wire":
                    module.directions[name] = keyword
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            for target, source in zip(module.bits(left), module.bits(right)):
                module.aliases[target] = source
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise NetlistError(f"{path}: unparsed statement {statement[:80]}")
        pins = {}
        for connection in split_top(match.group(3)):
            pin = re.match(r"\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
            if not pin:
                raise NetlistError(f"{path}: unparsed connection {connection[:80]} of {match.group(2)}")
            pins[pin.group(1)] = pin.group(2).strip()
        module.instances[plain(match.group(2))] = (match.group(1), pins)
    return modules


def read_report(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split(None, 2)
        if len(fields) != 3 or not fields[0].isdigit():
            raise NetlistError(f"{path}:{number}: unparsed line {line[:80]}")
        chains.setdefault(int(fields[0]), []).append(plain(fields[2]))
    if not chains:
        raise NetlistError(f"{path}: no chains")
    return chains


class Level:
    def __init__(self, module, outputs, blocks):
        self.module = module
        self.blocks = blocks
        self.drivers = {}
        self.contended = set()
        for instance, (cell, pins) in module.instances.items():
            block = blocks.get(cell)
            for pin, expression in pins.items():
                if block is not None:
                    is_output = block["module"].directions.get(pin) == "output"
                else:
                    is_output = pin in outputs.get(FLAVOUR.sub("", cell), ())
                if not is_output:
                    continue
                bits = module.bits(expression)
                declared = block["module"].widths.get(pin) if block is not None else None
                if declared:
                    high, low = declared
                    names = [f"{pin}[{index}]" for index in range(high, low - 1, -1)]
                else:
                    names = [pin] * len(bits)
                for net, name in zip(bits, names):
                    if net in self.drivers:
                        self.contended.add(net)
                    self.drivers[net] = (instance, name)

    def pin_net(self, instance, pin):
        cell, pins = self.module.instances[instance]
        match = BIT.match(pin)
        if match:
            bits = self.module.bits(pins[match.group(1)])
            return bits[len(bits) - 1 - int(match.group(2))]
        return self.module.bits(pins[pin])[0]

    # walk back from scan_out[bit] to a scan_in bit, and give the flops in shift order
    def trace(self, bit, scan_in, scan_out):
        net = f"{scan_out}[{bit}]"
        flops, latches, inverters, length, inverted = [], [], 0, 0, False
        passes = []
        muxed = None
        for _ in range(200000):
            while net in self.module.aliases:
                net = self.module.aliases[net]
            match = BIT.match(net)
            if match and match.group(1) == scan_in and self.module.directions.get(scan_in) == "input":
                flops.reverse()
                passes.reverse()
                return dict(source=int(match.group(2)), flops=flops, latches=latches, inverters=inverters,
                            length=length, inverted=inverted, blocks=passes)
            if net not in self.drivers:
                return dict(error=f"net {net} has no driver", flops=flops, latches=latches)
            if net in self.contended:
                return dict(error=f"net {net} has more than one driver", flops=flops, latches=latches)
            instance, pin = self.drivers[net]
            cell = self.module.instances[instance][0]
            base = FLAVOUR.sub("", cell)
            if muxed and not (base.startswith(("BUF", "HB", "INV", "CKINV", "AO22")) and pin == "Y"):
                return dict(error=f"{muxed} has no scan mux at its D", flops=flops, latches=latches)
            if cell in self.blocks:
                match = BIT.match(pin)
                block = self.blocks[cell]
                if not match or match.group(1) != scan_out or int(match.group(2)) not in block["chains"]:
                    return dict(error=f"chain passes through {instance} pin {pin}", flops=flops, latches=latches)
                chain = block["chains"][int(match.group(2))]
                if chain["length"] is None:
                    return dict(error=f"{instance} chain {match.group(2)} has no known length", flops=flops,
                                latches=latches)
                length += chain["length"]
                inverted ^= chain["inverted"]
                passes.append((instance, cell, int(match.group(2))))
                net = self.pin_net(instance, f"{scan_in}[{match.group(2)}]")
            elif base.startswith(("BUF", "HB")) and pin == "Y":
                net = self.pin_net(instance, "A")
            elif base.startswith(("INV", "CKINV")) and pin == "Y":
                inverters += 1
                inverted = not inverted
                net = self.pin_net(instance, "A")
            elif base.startswith(("DLL", "DHL")) and pin == "Q":
                latches.append(instance)
                net = self.pin_net(instance, "D")
            elif base.startswith("SDFH") and pin == "QN":
                flops.append(instance)
                length += 1
                inverted = not inverted
                net = self.pin_net(instance, "SI")
            # a flop with asynchronous set and reset has no scan twin, so an AO22 in front of its D takes the chain
            # on A2 while the scan enable is high
            elif base.startswith("DFFASR") and pin == "QN":
                flops.append(instance)
                length += 1
                inverted = not inverted
                muxed = instance
                net = self.pin_net(instance, "D")
            elif base.startswith("AO22") and pin == "Y" and muxed:
                muxed = None
                net = self.pin_net(instance, "A2")
            else:
                return dict(error=f"chain passes through {cell} {instance} pin {pin}", flops=flops, latches=latches)
        return dict(error="chain does not end", flops=flops, latches=latches)


def cell_outputs(models):
    outputs = {}
    for path in models:
        for base, ports, directions in cells(path):
            outputs[base] = {port for port in ports if directions[port] == "output"}
    if not outputs:
        raise NetlistError("no cell models read")
    return outputs


def analyse(netlist, top, report, offset, outputs, blocks, scan_in, scan_out):
    modules = read_netlist(netlist)
    if top not in modules:
        raise NetlistError(f"{netlist}: no module {top}")
    module = modules[top]
    findings = []
    level = Level(module, outputs, blocks)
    width = module.widths.get(scan_out)
    if width is None or module.directions.get(scan_out) != "output":
        raise NetlistError(f"{netlist}: {top} has no output bus {scan_out}")
    report_chains = read_report(report)

    chains = {}
    chained = set()
    for bit in range(min(width), max(width) + 1):
        traced = level.trace(bit, scan_in, scan_out)
        local = bit - offset
        listed = report_chains.get(local) if local >= 0 else None
        entry = dict(bit=bit)
        chained.update(traced["flops"])
        chained.update(traced["latches"])
        if "error" in traced:
            findings.append(f"scan_out[{bit}]: {traced['error']}")
            entry.update(traced=None, inverted=None)
        else:
            entry.update(traced=traced["length"], inverted=traced["inverted"], source=traced["source"],
                         latches=len(traced["latches"]), inverters=traced["inverters"],
                         blocks=[f"{instance} chain {chain}" for instance, _, chain in traced["blocks"]])
            if traced["source"] != bit:
                findings.append(f"scan_out[{bit}] is reached from scan_in[{traced['source']}]")
                entry["inverted"] = None
        if listed is not None:
            entry["expected"] = len(listed)
            if entry["traced"] is not None:
                if traced["blocks"]:
                    findings.append(f"scan_out[{bit}] passes through {traced['blocks'][0][0]}, "
                                    f"but the report lists it as the level's own chain {local}")
                elif traced["flops"] != listed:
                    differ = next((index for index, (seen, wanted) in enumerate(zip(traced["flops"], listed))
                                   if seen != wanted), min(len(listed), len(traced["flops"])))
                    findings.append(f"scan_out[{bit}]: the netlist has {len(traced['flops'])} flops, the report "
                                    f"{len(listed)}, first difference at position {differ + 1}")
                    entry["inverted"] = None
        elif entry["traced"] is not None and traced["blocks"]:
            block_lengths = [blocks[cell]["chains"][chain]["length"] for _, cell, chain in traced["blocks"]]
            entry["expected"] = None if None in block_lengths else sum(block_lengths) + len(traced["flops"])
        else:
            findings.append(f"scan_out[{bit}]: chain {local} is not in the report")
            entry["expected"] = None
        # where the netlist and the report disagree, the report's length alone sets the polarity
        if entry["inverted"] is None and entry.get("expected") is not None:
            entry["inverted"] = entry["expected"] % 2 == 1
        chains[bit] = entry

    masters = {name: FLAVOUR.sub("", cell) for name, (cell, _) in module.instances.items()}
    scan_flops = [name for name, base in masters.items() if base.startswith("SDF")]
    unchained = [name for name in scan_flops if name not in chained]
    if unchained:
        findings.append(f"{len(unchained)} scan flops are on no chain, the first {unchained[0]}")
    # clock gates stay off the chains
    plain = [name for name, base in masters.items()
             if base.startswith(SEQUENTIAL) and not base.startswith(("SDF", "ICG")) and name not in chained]
    if plain:
        findings.append(f"{len(plain)} flops without scan are on no chain, the first {plain[0]}")
    scan_flops += [name for name in chained if masters.get(name, "").startswith("DFFASR")]
    for local in sorted(report_chains):
        if local + offset not in chains:
            findings.append(f"report chain {local} has no port scan_out[{local + offset}]")
    return dict(module=module, chains=chains, findings=findings, scan_flops=len(scan_flops))


def expect(args):
    outputs = cell_outputs(args.model)
    blocks = {}
    findings = []
    for spec in args.block:
        name, netlist, report = spec.split(":")
        result = analyse(netlist, name, report, 0, outputs, {}, args.scan_in, args.scan_out)
        findings.extend(f"{name}: {finding}" for finding in result["findings"])
        blocks[name] = dict(module=result["module"], chains={
            bit: dict(length=entry["expected"], inverted=entry["inverted"]) for bit, entry in result["chains"].items()})
    result = analyse(args.netlist, args.top, args.report, args.offset, outputs, blocks, args.scan_in, args.scan_out)
    findings.extend(f"{args.top}: {finding}" for finding in result["findings"])

    longest = max([entry["expected"] or 0 for entry in result["chains"].values()] +
                  [entry["traced"] or 0 for entry in result["chains"].values()])
    cycles = longest + MARGIN
    Path(args.output).write_text(json.dumps(dict(generated_by="tests/scan/chains.py", top=args.top, cycles=cycles,
                                                 findings=findings,
                                                 scan_flops=result["scan_flops"],
                                                 chains=list(result["chains"].values())), indent=1) + "\n")
    Path(args.plusargs).write_text(f"// generated by tests/scan/chains.py\n+cycles={cycles}\n")
    for finding in findings:
        print(f"netlist: {finding}")
    print(f"{args.top}: {len(result['chains'])} chains, {result['scan_flops']} scan flops, {cycles} shift cycles")


def read_trace(path):
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    if not lines or not lines[0].startswith("chains "):
        raise NetlistError(f"{path}: no trace header")
    header = lines[0].split()
    width, cycles = int(header[1]), int(header[3])
    inputs, outputs = [], []
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 3 or len(fields[1]) != width or len(fields[2]) != width:
            raise NetlistError(f"{path}: unparsed line {line[:80]}")
        inputs.append(fields[1][::-1])
        outputs.append(fields[2][::-1])
    if len(inputs) != cycles:
        raise NetlistError(f"{path}: {len(inputs)} cycles of {cycles}")
    return width, inputs, outputs


def delay(inputs, outputs, source, bit):
    """The delay and inversion at which scan_out[bit] repeats scan_in[source] to the end of the trace."""
    cycles = len(inputs)
    flip = {"0": "1", "1": "0"}
    for lag in range(1, cycles - COMPARED + 1):
        first = outputs[lag][bit]
        if first not in flip:
            continue
        inverted = first != inputs[0][source]
        if all(outputs[cycle][bit] == (flip[inputs[cycle - lag][source]] if inverted else inputs[cycle - lag][source])
               for cycle in range(lag, cycles)):
            return lag, inverted
    return None, None


def judge(args):
    expectations = json.loads(Path(args.expect).read_text())
    width, inputs, outputs = read_trace(args.trace)
    chains = expectations["chains"]
    if width != len(chains):
        raise NetlistError(f"trace has {width} chains, the netlist {len(chains)}")

    failures = 0
    print("chain  length expected  length seen  polarity expected  polarity seen  verdict")
    for entry in chains:
        bit = entry["bit"]
        wanted = "inverted" if entry["inverted"] else "same"
        lag, inverted = delay(inputs, outputs, bit, bit)
        note = ""
        if lag is None:
            seen, polarity = ("X" if outputs[-1][bit] not in "01" else "none"), "-"
            for other in range(width):
                other_lag, _ = delay(inputs, outputs, other, bit) if other != bit else (None, None)
                if other_lag is not None:
                    note = f" (repeats scan_in[{other}] after {other_lag})"
                    break
        else:
            seen, polarity = str(lag), "inverted" if inverted else "same"
        good = lag is not None and lag == entry["expected"] and polarity == wanted
        failures += not good
        expected = entry["expected"] if entry["expected"] is not None else "-"
        print(f"{bit:>5}  {expected:>15}  {seen:>11}  {wanted:>17}  {polarity:>13}  {'pass' if good else 'FAIL'}{note}")
    for finding in expectations["findings"]:
        print(f"FAIL  netlist: {finding}")
    print(f"{expectations['top']}: {len(chains) - failures} of {len(chains)} chains shift as expected, "
          f"{len(expectations['findings'])} netlist findings")
    return 1 if failures or expectations["findings"] else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    derive = commands.add_parser("expect", help="trace the chains of a netlist against the chain report")
    derive.add_argument("netlist")
    derive.add_argument("--top", required=True)
    derive.add_argument("--report", required=True)
    derive.add_argument("--offset", type=int, default=0, help="scan port bit of the report's chain 0")
    derive.add_argument("--block", action="append", default=[], help="MODULE:NETLIST:REPORT of a hardened block")
    derive.add_argument("--model", action="append", default=[], help="cell model file")
    derive.add_argument("--scan-in", default="scan_in")
    derive.add_argument("--scan-out", default="scan_out")
    derive.add_argument("-o", "--output", required=True)
    derive.add_argument("--plusargs", required=True)
    verdict = commands.add_parser("judge", help="compare a shift trace with the expectations")
    verdict.add_argument("expect")
    verdict.add_argument("trace")
    args = parser.parse_args()
    try:
        if args.command == "expect":
            expect(args)
            return 0
        return judge(args)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"FAIL  {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
