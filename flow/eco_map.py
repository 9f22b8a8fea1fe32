"""Maps an ECO patch onto the spare cells of a routed layout and writes the edits for the layout session."""
import argparse
import math
import re
import sys
from collections import defaultdict

SPARE_KINDS = {
    'INV': ('inv', ['A'], 'Y'),
    'BUF': ('buf', ['A'], 'Y'),
    'NAND2': ('nand', ['A', 'B'], 'Y'),
    'NOR2': ('nor', ['A', 'B'], 'Y'),
    'AOI22': ('aoi', ['A1', 'A2', 'B1', 'B2'], 'Y'),
    'OAI22': ('oai', ['A1', 'A2', 'B1', 'B2'], 'Y'),
    'XOR2': ('xor', ['A', 'B'], 'Y'),
}
SPARE_NAME = re.compile(r'^(spare_r\d+_c\d+)_([a-z]+)(\d+)$')
GROUP_COST = 15.0


def fail(message):
    print(f'FAIL eco_map: {message}')
    sys.exit(1)


def read_patch(path):
    nets, flops, gates, moves = {}, [], [], []
    for number, line in enumerate(open(path), 1):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        words = line.split()
        where = f'{path}:{number}'
        if words[0] == 'net':
            if len(words) != 4:
                fail(f'{where}: net ALIAS NET DRIVER/PIN')
            nets[words[1]] = (words[2], words[3])
        elif words[0] == 'flop':
            pins = dict(word.split('=', 1) for word in words[2:])
            if not {'D', 'QN'} <= set(pins) <= {'D', 'QN', 'name'}:
                fail(f'{where}: flop NAME D=NET QN=NET [name=REGISTER]')
            flops.append((words[1], pins))
        elif words[0] == 'move':
            options = words[3:]
            keep_scan = 'keep-scan' in options
            if keep_scan:
                options.remove('keep-scan')
            if len(words) < 3 or (options and options[0] != 'except'):
                fail(f'{where}: move OLD NEW [keep-scan] [except INSTANCE/PIN ...]')
            excepted = {tuple(word.rsplit('/', 1)) for word in options[1:]}
            moves.append((words[1], words[2], keep_scan, excepted))
        elif words[0] in SPARE_KINDS:
            pins = dict(word.split('=', 1) for word in words[2:])
            if set(pins) != set(SPARE_KINDS[words[0]][1]):
                fail(f'{where}: {words[0]} takes {" ".join(SPARE_KINDS[words[0]][1])}')
            gates.append((words[1], words[0], pins))
        else:
            fail(f'{where}: unknown statement {words[0]}')
    return nets, flops, gates, moves


def read_def_components(path):
    text = open(path).read()
    start = text.index('\nCOMPONENTS')
    end = text.index('END COMPONENTS', start)
    places = {}
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)(.*?);', text[start:end], re.S):
        place = re.search(r'\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', match.group(3))
        if place:
            places[match.group(1).replace('\\', '')] = (match.group(2), int(place.group(1)), int(place.group(2)))
    return places


def read_netlist(path):
    text = open(path).read()
    cells = {}
    pattern = re.compile(r'^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);', re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        cells[name.lstrip('\\')] = (master, pins)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('patch')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    nets, flops, gates, moves = read_patch(args.patch)
    places = read_def_components(args.def_file)
    cells = read_netlist(args.netlist)
    drivers, loads = {}, defaultdict(list)
    outputs = {'Y', 'QN', 'Q', 'CON', 'SN', 'H', 'L'}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs or (master.startswith('fake') and pin.startswith('rd_out')):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # existing nets stand where the patch says
    for alias, (net, pin_ref) in nets.items():
        instance, pin = pin_ref.rsplit('/', 1)
        if drivers.get(net) != (instance, pin):
            fail(f'net {alias}: {net} is driven by {drivers.get(net)}, not {pin_ref}')

    # free spares by kind, with their tie nets
    free = defaultdict(list)
    tie_nets = {}
    for name, (master, pins) in cells.items():
        match = SPARE_NAME.match(name)
        if not match or name not in places:
            continue
        group, kind, _ = match.groups()
        if kind in ('tiehi', 'tielo'):
            tie_nets[(group, kind)] = pins.get('H') or pins.get('L')
            continue
        free[kind].append(name)
    origin = {name: (places[name][1] / 1000.0, places[name][2] / 1000.0) for name in places}

    def position(net_alias, assigned):
        points = []
        if net_alias in nets:
            net = nets[net_alias][0]
            points.append(origin[drivers[net][0]])
        for old, new, keep_scan, excepted in moves:
            if new == net_alias:
                points += [origin[instance] for instance, pin in movable_loads(old, keep_scan, excepted)]
        for name, kind, pins in gates:
            if name == net_alias and name in assigned:
                points.append(assigned[name])
            for pin, net in pins.items():
                if net == net_alias and name in assigned:
                    points.append(assigned[name])
        for name, pins in flops:
            if net_alias in pins.values() and name in assigned:
                points.append(assigned[name])
        return points

    def movable_loads(alias, keep_scan, excepted):
        net = nets[alias][0]
        kept = []
        for instance, pin in loads[net]:
            if (keep_scan and scan_only(instance, pin)) or (instance, pin) in excepted:
                continue
            kept.append((instance, pin))
        return kept

    def scan_only(instance, pin, depth=0):
        master, pins = cells[instance]
        if pin == 'SI':
            return True
        if master.startswith(('BUF', 'HB')) and depth < 40:
            out = pins.get('Y')
            return bool(loads[out]) and all(scan_only(i, p, depth + 1) for i, p in loads[out])
        return False

    # greedy placement on the nearest free spare of each kind, then rounds that move each cell to the middle of its
    # neighbours
    items = [(name, 'flop', {'D': pins['D'], 'QN': pins['QN']}) for name, pins in flops] + \
        [(name, SPARE_KINDS[kind][0], pins) for name, kind, pins in gates]
    register_names = {name: pins['name'] for name, pins in flops if 'name' in pins}
    assigned, chosen = {}, {}

    def net_pins(alias):
        net = nets[alias][0]
        return [origin[drivers[net][0]]] + [origin[instance] for instance, pin in loads[net] if instance in origin]

    # a net of the layout can be tapped at any of its pins, so it counts with the pin nearest the rest
    def centre(name, pins):
        points, taps = [], []
        for net in list(pins.values()) + [name]:
            if net in ('tiehi', 'tielo'):
                continue
            if net in nets:
                taps.append(net_pins(net))
            points += [point for point in position(net, assigned) if net not in nets]
        points = [point for point in points if point != assigned.get(name)]
        if not points and not taps:
            return None
        if points:
            base = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
        else:
            base = (sum(tap[0][0] for tap in taps) / len(taps), sum(tap[0][1] for tap in taps) / len(taps))
        points += [min(tap, key=lambda point: math.dist(point, base)) for tap in taps]
        return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

    for rounds in range(6):
        for name, kind, pins in items:
            target = centre(name, pins)
            if target is None:
                continue
            if name in chosen:
                free[kind].append(chosen.pop(name))
            if not free[kind]:
                fail(f'no spare {kind} left for {name}')
            # a group already in use costs less than opening another, so that whole groups stay for later changes
            busy = {SPARE_NAME.match(spare).group(1) for spare in chosen.values()}
            best = min(free[kind], key=lambda spare: math.dist(origin[spare], target) +
                       (0 if SPARE_NAME.match(spare).group(1) in busy else GROUP_COST))
            free[kind].remove(best)
            chosen[name] = best
            assigned[name] = origin[best]
    missing = [name for name, kind, pins in items if name not in chosen]
    if missing:
        fail(f'no place found for {missing}')

    # the edits
    new_nets = {}
    for name, kind, pins in items:
        outputs_of = [pins['QN']] if kind == 'flop' else [name]
        for net in outputs_of:
            new_nets[net] = f'eco_{net}'

    def net_name(alias, spare):
        if alias in ('tiehi', 'tielo'):
            group = SPARE_NAME.match(spare).group(1)
            return tie_nets[(group, alias)]
        if alias in nets:
            return nets[alias][0]
        if alias in new_nets:
            return new_nets[alias]
        fail(f'net {alias} has no driver in the patch')

    lines = ['set block [ord::get_db_block]']
    touched = set()
    report = []
    for net in sorted(set(new_nets.values())):
        lines.append(f'eco_net {net}')
    for name, kind, pins in items:
        spare = chosen[name]
        master, spare_pins = cells[spare]
        connections = dict(pins)
        if kind == 'flop':
            connections = {'D': pins['D']}
            old_qn = spare_pins.get('QN')
            if old_qn:
                # the flop keeps its chain; its output net takes the patch's name for its new loads
                new_nets[pins['QN']] = old_qn
        else:
            connections['Y'] = name
        for pin, alias in sorted(connections.items()):
            target = net_name(alias, spare)
            old = spare_pins.get(pin)
            if old == target:
                continue
            if old:
                touched.add(old)
            touched.add(target)
            lines.append(f'eco_connect {{{spare}}} {pin} {{{target}}}')
        group = SPARE_NAME.match(spare).group(1)
        report.append(f'{name:8s} {kind:5s} {spare:26s} {group:14s} ' +
                      ' '.join(f'{pin}={net_name(alias, spare)}' for pin, alias in sorted(connections.items())))
    # a flop that takes a register of the RTL takes its name too, so that the equivalence pairs them
    # the database keeps a synthesized register's name with its hierarchy and bit brackets escaped
    for name, register in register_names.items():
        escaped = re.sub(r'([/\[\]])', r'\\\1', register)
        lines.append(f'eco_rename {{{chosen[name]}}} {{{escaped}}}')
        report.append(f'rename   {chosen[name]} -> {register}')
    for old, new, keep_scan, excepted in moves:
        target = net_name(new, None)
        for instance, pin in movable_loads(old, keep_scan, excepted):
            lines.append(f'eco_connect {{{instance}}} {pin} {{{target}}}')
            touched.add(nets[old][0])
            touched.add(target)
            report.append(f'move     {nets[old][0]} -> {target}: {instance}/{pin}')
    # a flop's renamed output net is created by nobody
    lines = [line for line in lines if not (line.startswith('eco_net ') and line.split()[1] not in new_nets.values())]
    lines.append('set eco_touched_nets {' + ' '.join('{' + net + '}' for net in sorted(touched)) + '}')
    with open(args.tcl, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    groups = sorted({SPARE_NAME.match(spare).group(1) for spare in chosen.values()})
    with open(args.report, 'w') as out:
        out.write(f'spare cells used: {len(chosen)} ({len(flops)} flops, {len(gates)} gates) in {len(groups)} groups\n')
        far = max(math.dist(origin[chosen[name]], centre(name, pins) or origin[chosen[name]]) for name, kind, pins in items)
        out.write(f'farthest cell from the middle of its neighbours: {far:.1f} um\n')
        out.write('\n'.join(report) + '\n')
    print(f'eco_map: {len(chosen)} spare cells in {len(groups)} groups, {len(touched)} nets touched')


if __name__ == '__main__':
    main()
