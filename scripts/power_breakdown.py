#!/usr/bin/env python3

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict, deque
from pathlib import Path

import pandas as pd

STD_SUFFIX = "_ASAP7_75t_"
MW = 1e3

SLICE_MODULES = {
    "u_slice_in": "front end",
    "u_flow_state": "flow state",
    "u_wheel_place": "wheel place",
    "u_fine_wheel": "fine wheel",
    "u_coarse_wheel": "coarse wheel",
    "u_desc_store": "descriptor store",
    "u_release": "release",
}
TOP_MODULES = {
    "u_ingress": "ingress",
    "u_time_base": "time base",
    "u_egress": "egress merge",
    "u_axi_regs": "AXI registers",
    "u_counters": "counters",
    "u_clocking": "clocking",
}
PLL_INSTANCE = "u_clocking/u_pll"
# a gate open in this share of cycles or more is a stop gate of a whole domain, not a register's enable
OPEN_GATE = 0.9
# the enable that says a memory clock edge does work
MACRO_ENABLES = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}

# flow-added cells by the prefix of their instance name, first match wins
FLOW_KINDS = [
    (r"clkbuf_memory_", "clock buffers (memory clock pins)"),
    (r"clkbuf_port_", "clock buffers (forwarded clock ports)"),
    (r"clkbuf_", "clock buffers (tree)"),
    (r"delay_clk_", "clock delay line"),
    (r"clone_\d+_.*_mux", "clock mux clones"),
    (r"hold\d", "hold buffers"),
    (r"rebuffer\d", "repair buffers (setup)"),
    (r"load_slew\d", "repair buffers (slew and load)"),
    (r"wire\d", "repair buffers (long wires)"),
    (r"split\d", "repair buffers (fanout split)"),
    (r"clkgate_enable\d", "repair buffers (clock gate enables)"),
    (r"remap\d", "logic remapped by timing repair"),
    (r"clone_", "cloned gates"),
    (r"input\d", "input port buffers"),
    (r"(output\d|outbuf_)", "output port buffers"),
    (r"scan_(out_buffer|lockup)_", "scan chain ends and lockup latches"),
    (r"spare_r\d+_c\d+_tie", "spare ties"),
    (r"spare_r\d+_c\d+_", "spare cells"),
    (r"FILLER_", "fill"),
    (r"(TAP_|PHY_EDGE_ROW_)", "tap and end cap"),
]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_tsv(path, **options):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    return pd.read_csv(path, sep="\t", keep_default_na=False, **options)


def cell_kind(cell):
    if STD_SUFFIX not in cell:
        return "macro"
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return {"F": "fill", "D": "decap", "T": "tap"}[cell[0]]
    if cell.startswith(("TIEHI", "TIELO")):
        return "tie"
    if cell.startswith("ICG"):
        return "gate"
    if cell.startswith(("SDF", "DFF")):
        return "flop"
    if cell.startswith("DLL") or cell.startswith("DHL"):
        return "latch"
    return "logic"


def plain_name(name):
    return name.replace("\\", "")


def register_of(instance):
    """RTL register and bit of a flop from its instance name, e.g. u_x/stage2_time[4]$_DFFE_PP_."""
    base = re.sub(r"\$_.*$", "", instance)
    match = re.match(r"^(.*)\[(\d+)\]$", base)
    if match:
        return match.group(1), int(match.group(2))
    return base, 0


def synth_instances(path):
    text = Path(path).read_text()
    names = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    return {plain_name(name) for cell, name in names if cell != "module"}


def clock_roots(sdc_path, ports, pins):
    """Nets that the mode's create_clock lines name, by port or by pin."""
    roots = {}
    for line in Path(sdc_path).read_text().splitlines():
        if not line.startswith("create_clock"):
            continue
        name = re.search(r"-name\s+(\S+)", line).group(1)
        target = re.search(r"\[get_(ports|pins)\s+\{?([^}\]]+)\}?\]", line)
        if not target:
            fail(f"clock {name}: no port or pin in '{line}'")
        kind, object_name = target.group(1), target.group(2).strip()
        if kind == "ports":
            rows = ports[ports.port == object_name]
        else:
            instance, pin = object_name.rsplit("/", 1)
            rows = pins[(pins.instance == instance) & (pins.pin == pin)]
        if rows.empty or not rows.net.iloc[0]:
            fail(f"clock {name}: {object_name} is on no net")
        roots[rows.net.iloc[0]] = name
    if not roots:
        fail(f"{sdc_path} defines no clock")
    return roots


class Netlist:
    def __init__(self, pins, ports):
        self.pins = pins
        self.kind = dict(zip(pins.instance, pins.cell.map(cell_kind)))
        self.cell = dict(zip(pins.instance, pins.cell))
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.pin_net = {}
        self.pins_of = defaultdict(dict)
        self.activity = {}
        for row in pins.itertuples(index=False):
            self.pin_net[(row.instance, row.pin)] = row.net
            self.pins_of[row.instance][row.pin] = row.net
            self.activity[(row.instance, row.pin)] = (float(row.density or 0), float(row.duty or 0))
            if not row.net:
                continue
            if row.direction == "output":
                self.driver[row.net] = (row.instance, row.pin)
                self.outputs[row.instance].append(row.net)
            else:
                self.loads[row.net].append((row.instance, row.pin))
                self.inputs[row.instance].append((row.pin, row.net))
        self.port_of_net = {}
        self.port_activity = {}
        for row in ports.itertuples(index=False):
            if row.net:
                self.port_of_net.setdefault(row.net, []).append((row.port, row.direction))
            self.port_activity[row.port] = (float(row.density or 0), float(row.duty or 0))

    def net_activity(self, net):
        if net in self.driver:
            return self.activity[self.driver[net]]
        for port, direction in self.port_of_net.get(net, []):
            if direction == "input":
                return self.port_activity[port]
        return None


def trace_clocks(netlist, roots):
    """Cells of the clock network, and for every register or macro clock pin its gate and root clock.

    Clocks pass buffers, inverters and any other gate (muxes) from input to output, and clock gates from CLK to
    GCLK; they stop at the clock pins of registers and macros.
    """
    network = {}
    sinks = {}
    seen = set()
    queue = deque((net, clock, None) for net, clock in roots.items())
    while queue:
        net, clock, gate = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            kind = netlist.kind[instance]
            if kind in ("flop", "latch", "macro"):
                sinks.setdefault((instance, pin), (clock, gate))
            elif kind == "gate":
                if pin == "CLK":
                    network.setdefault(instance, clock)
                    for output in netlist.outputs[instance]:
                        queue.append((output, clock, instance))
            elif kind == "logic":
                network.setdefault(instance, clock)
                for output in netlist.outputs[instance]:
                    queue.append((output, clock, gate))
    return network, sinks


def module_of_name(instance, level):
    if level == "pcr_top" and (instance == PLL_INSTANCE or instance.startswith(PLL_INSTANCE + "/")):
        return "PLL"
    if level == "pcr_top" and re.match(r"u_slice\d+$", instance):
        return "slices"
    head = instance.split("/", 1)[0]
    if "/" in instance and head.startswith("u_"):
        names = SLICE_MODULES if level == "pcr_slice" else TOP_MODULES
        return names.get(head, head)
    return None


def assign_modules(netlist, kinds, level, clock_network, port_registers):
    """Module of every instance: from its name where the hierarchy is kept, else from the registers, macros and
    ports its logic cone reaches."""
    module = {}
    how = {}
    for instance, kind in kinds.items():
        named = module_of_name(instance, level)
        if named:
            module[instance], how[instance] = named, "name"
        elif kind in ("flop", "latch") and instance in port_registers:
            module[instance], how[instance] = "port registers", "name"
        elif kind in ("fill", "tap", "decap"):
            module[instance], how[instance] = "fill and tap", "kind"
        elif re.match(r"scan_(out_buffer|lockup)_", instance):
            module[instance], how[instance] = "scan and spare cells", "name"
        elif instance.startswith("spare_r") and kind in ("flop", "latch", "tie"):
            module[instance], how[instance] = "scan and spare cells", "name"

    # endpoints reached forward, startpoints reached backward, through logic and tie cells only
    through = {i for i, k in netlist.kind.items() if k in ("logic", "tie") and i not in clock_network}

    def endpoint_tags(instance):
        tags = set()
        for net in netlist.outputs[instance]:
            for load, pin in netlist.loads.get(net, []):
                if load in through:
                    continue
                kind = netlist.kind[load]
                if kind in ("flop", "latch") and pin in ("SI", "SE"):
                    tags.add("scan")
                elif load in module:
                    tags.add(boundary_tag(module[load]))
            for port, direction in netlist.port_of_net.get(net, []):
                if direction == "output":
                    tags.add("scan" if port.startswith("scan_") else "ports")
        return tags

    def startpoint_tags(instance):
        tags = set()
        for pin, net in netlist.inputs[instance]:
            driver = netlist.driver.get(net)
            if driver is None:
                for port, direction in netlist.port_of_net.get(net, []):
                    tags.add("scan" if port.startswith("scan_") else "ports")
                continue
            if driver[0] in through:
                continue
            if driver[0] in module:
                tags.add(boundary_tag(module[driver[0]]))
        return tags

    forward = propagate(through, netlist, endpoint_tags, downstream=True)
    backward = propagate(through, netlist, startpoint_tags, downstream=False)

    for instance in through:
        if instance in module:
            continue
        ends = forward[instance]
        starts = backward[instance] - {"scan", "ports"}
        logic_ends = ends - {"scan", "ports"}
        if instance.startswith("spare_r") and not ends:
            module[instance], how[instance] = "scan and spare cells", "unused spare"
        elif ends and ends <= {"scan"}:
            module[instance], how[instance] = "scan and spare cells", "drives scan pins only"
        elif len(logic_ends) == 1:
            module[instance], how[instance] = next(iter(logic_ends)), "forward cone"
        elif len(starts) == 1:
            module[instance], how[instance] = next(iter(starts)), "backward cone"
        elif not ends and not starts:
            module[instance], how[instance] = "flow-added, no module", "unconnected"
        else:
            module[instance], how[instance] = "shared logic", "cone spans modules"

    # clock network cells by the modules of the sinks below them
    clock_modules = clock_sink_modules(netlist, clock_network, module)
    for instance in clock_network:
        if instance in module:
            continue
        modules = clock_modules.get(instance, set())
        if len(modules) == 1:
            module[instance], how[instance] = next(iter(modules)), "clock sinks in one module"
        else:
            module[instance], how[instance] = "flow-added, no module", "clock sinks in several modules"

    for instance in kinds:
        if instance not in module:
            module[instance], how[instance] = "flow-added, no module", "not reached"
    return module, how


def boundary_tag(module):
    """The PLL's pins belong to the clocking block that holds it, and a hardened slice's pins are the top's ports."""
    return {"PLL": "clocking", "slices": "ports"}.get(module, module)


def propagate(through, netlist, tags_of, downstream):
    """Union of tags over the cone of each cell in through, by a topological walk of the logic graph."""
    neighbours = defaultdict(set)
    for instance in through:
        if downstream:
            for net in netlist.outputs[instance]:
                for load, _ in netlist.loads.get(net, []):
                    if load in through:
                        neighbours[instance].add(load)
        else:
            for _, net in netlist.inputs[instance]:
                driver = netlist.driver.get(net)
                if driver and driver[0] in through:
                    neighbours[instance].add(driver[0])
    result = {instance: set(tags_of(instance)) for instance in through}
    # sinks first: a cell is done once every neighbour is
    waiting = {instance: len(neighbours[instance]) for instance in through}
    users = defaultdict(list)
    for instance, targets in neighbours.items():
        for target in targets:
            users[target].append(instance)
    ready = deque(instance for instance, count in waiting.items() if count == 0)
    done = set()
    while ready:
        instance = ready.popleft()
        done.add(instance)
        for user in users[instance]:
            result[user] |= result[instance]
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    # a combinational loop leaves cells undone; their tags are settled by repeated passes
    left = through - done
    changed = bool(left)
    while changed:
        changed = False
        for instance in left:
            before = len(result[instance])
            for target in neighbours[instance]:
                result[instance] |= result[target]
            changed |= len(result[instance]) != before
    return result


def clock_sink_modules(netlist, clock_network, module):
    modules = {}

    def visit(instance, stack=()):
        if instance in modules:
            return modules[instance]
        found = set()
        for net in netlist.outputs[instance]:
            for load, _ in netlist.loads.get(net, []):
                if load in clock_network and load not in stack:
                    found |= visit(load, stack + (instance,))
                elif load in module and load not in clock_network:
                    found.add(boundary_tag(module[load]) if module[load] == "PLL" else module[load])
        modules[instance] = found
        return found

    sys.setrecursionlimit(10000)
    for instance in clock_network:
        visit(instance)
    return modules


def load_share_estimate(netlist, flop):
    """Share of cycles in which an ungated flop with a recirculating D mux takes new data, from the duty of the
    select inputs of its D driver. None with a reason where the driver's form is not recognised."""
    q_net = netlist.pins_of[flop].get("QN") or netlist.pins_of[flop].get("Q")
    if not q_net:
        return None, "no output net"
    feedback = {q_net}
    front = [q_net]
    for _ in range(4):
        following = []
        for net in front:
            for load, pin in netlist.loads.get(net, []):
                if netlist.cell[load].startswith(("INV", "BUF")):
                    following.extend(netlist.outputs[load])
        feedback.update(following)
        front = following
    d_net = netlist.pin_net.get((flop, "D"))
    for _ in range(8):
        driver = netlist.driver.get(d_net)
        if driver is None:
            return None, "D is driven from a port"
        instance = driver[0]
        cell = netlist.cell[instance]
        if cell.startswith("BUF") and instance not in feedback:
            d_net = dict(netlist.inputs[instance]).get("A")
            continue
        break
    else:
        return None, "D path too long to follow"
    form = re.match(r"^(AOI|OAI|AO|OA)(\d+)x", cell)
    if not form:
        return None, f"D driver {cell.split(STD_SUFFIX)[0]} is not an AO or OA gate"
    terms = defaultdict(list)
    feedback_term = None
    for pin, net in netlist.inputs[instance]:
        terms[pin[0]].append(net)
        if net in feedback:
            feedback_term = pin[0]
    if feedback_term is None:
        return None, "no feedback into the D driver"
    others = [net for net in terms[feedback_term] if net not in feedback]
    if not others:
        return None, "feedback term holds the output alone"
    duties = []
    for net in others:
        activity = netlist.net_activity(net)
        if activity is None:
            return None, "select net has no activity"
        duties.append(activity[1])
    hold_or_load = 1.0
    if form.group(1) in ("AO", "AOI"):
        for duty in duties:
            hold_or_load *= duty
        return 1.0 - hold_or_load, "AND term with the feedback holds"
    for duty in duties:
        hold_or_load *= 1.0 - duty
    return 1.0 - hold_or_load, "OR term with the feedback loads"


def analyse(args):
    level = args.level
    session = Path(args.session)
    run = Path(args.signoff)
    report = json.loads((run / "report.json").read_text())
    figures = report["figures"]

    instances = read_tsv(session / "instances.tsv")
    still = read_tsv(session / "instances_still.tsv").set_index("instance")
    signoff = read_tsv(run / "power" / "instances.tsv")
    pins = read_tsv(session / "pins.tsv", dtype={"net": str, "density": str, "duty": str})
    ports = read_tsv(session / "ports.tsv", dtype={"net": str, "density": str, "duty": str})
    registers = set((session / "registers.txt").read_text().split())

    lines = []

    def note(text):
        lines.append(text)
        print(text)

    # reproduction of sign-off's per-instance table
    check_same_instances(instances, signoff, note)

    locked = tomllib.loads(Path(args.limits).read_text()).get("power", {}).get("macro_mw", {})
    slice_power = {}
    for entry in args.hard_macro or []:
        cell, report_path = entry.split("=", 1)
        slice_power[cell] = json.loads(Path(report_path).read_text())["figures"]["power_mw"]

    instances["kind"] = instances.cell.map(cell_kind)
    for column in ("internal_w", "switching_w", "leakage_w", "total_w"):
        instances[column] = instances[column].astype(float)
    instances = instances.set_index("instance")

    # locked additions of sign-off: macro_mw of each macro kind, and each hardened level's own power
    def added_mw(cell):
        if cell in slice_power:
            return slice_power[cell]
        return float(locked.get(cell, 0.0))

    instances["added_mw"] = [added_mw(cell) if kind == "macro" else 0.0 for cell, kind in zip(instances.cell, instances.kind)]
    unknown = sorted({c for c, k in zip(instances.cell, instances.kind) if k == "macro" and c not in locked and c not in slice_power})
    for cell in unknown:
        note(f"note: macro {cell} has no locked power in the limits and no run of its own; its Liberty power alone is counted")

    netlist = Netlist(pins, ports)
    unannotated = pins[(pins.origin != "user") & (pins.net != "")]
    note(f"pins with a net and no activity from the workload: {len(unannotated)}")
    if len(unannotated):
        fail(f"{len(unannotated)} pins have no activity from the workload run, first {unannotated.instance.iloc[0]}/{unannotated.pin.iloc[0]}")

    roots = clock_roots(run / "power" / "mode.sdc", ports, pins)
    clock_network, sinks = trace_clocks(netlist, roots)
    macro_names = set(instances.index[instances.kind == "macro"])
    clock_cells = {i for i in clock_network if i not in macro_names}
    compare_clock_group(run, clock_cells, macro_names, note)

    # groups as sign-off forms them
    std = instances[instances.kind != "macro"]
    sequential = {i for i in registers if i in std.index and i not in clock_cells}
    so_groups = {
        "clock_power_mw": std.loc[sorted(clock_cells)].total_w.sum() * MW,
        "sequential_power_mw": std.loc[sorted(sequential)].total_w.sum() * MW,
        "combinational_power_mw": std.drop(index=sorted(clock_cells | sequential)).total_w.sum() * MW,
        "macro_power_mw": instances[instances.kind == "macro"].total_w.sum() * MW + instances.added_mw.sum(),
        "internal_power_mw": instances.internal_w.sum() * MW,
        "switching_power_mw": instances.switching_w.sum() * MW,
        "leakage_power_mw": instances.leakage_w.sum() * MW,
    }
    so_groups["power_mw"] = (so_groups["clock_power_mw"] + so_groups["sequential_power_mw"]
                             + so_groups["combinational_power_mw"] + so_groups["macro_power_mw"])
    figure_rows = []
    for key, value in so_groups.items():
        recorded = figures.get(key)
        if recorded is None:
            fail(f"report.json of {run.name} has no {key}")
        difference = value - recorded
        figure_rows.append({"level": level, "figure": key, "breakdown_mw": value, "signoff_mw": recorded, "difference_mw": difference})
        note(f"{key}: breakdown {value:.4f} mW, sign-off {recorded:.4f} mW, difference {difference:+.6f} mW")
        if abs(difference) > 0.02 * abs(recorded) + 1e-6:
            fail(f"{key} of the breakdown is {difference:+.4f} mW from sign-off's {recorded:.4f} mW, more than 2%")

    # groups of the breakdown
    flops = [i for i in std.index if std.kind[i] in ("flop", "latch")]
    missing_still = [i for i in flops if i not in still.index]
    if missing_still:
        fail(f"{len(missing_still)} flops have no row in instances_still.tsv, first {missing_still[0]}")
    still_internal = still.internal_w.astype(float)
    clock_pin = still_internal.reindex(flops) * MW
    rows = []

    def add(group, detail, frame, internal=True, switching=True, leakage=False, extra_mw=0.0, figure=""):
        total_internal = frame.internal_w.sum() * MW if internal else 0.0
        total_switching = frame.switching_w.sum() * MW if switching else 0.0
        total_leakage = frame.leakage_w.sum() * MW if leakage else 0.0
        rows.append({
            "level": level, "group": group, "detail": detail, "cells": len(frame),
            "internal_mw": total_internal, "switching_mw": total_switching, "leakage_mw": total_leakage,
            "added_mw": extra_mw, "total_mw": total_internal + total_switching + total_leakage + extra_mw,
            "signoff_figure": figure,
        })

    clock_frame = std.loc[sorted(clock_cells)]
    is_buffer = clock_frame.cell.str.match(r"^(BUF|INV|CKINV|HB)")
    is_gate = clock_frame.kind == "gate"
    add("clock network", "clock buffers and inverters", clock_frame[is_buffer], switching=False, figure="clock_power_mw")
    add("clock network", "clock gates", clock_frame[is_gate], switching=False, figure="clock_power_mw")
    add("clock network", "clock muxes", clock_frame[~is_buffer & ~is_gate], switching=False, figure="clock_power_mw")
    add("clock network", "clock wires (switching of the clock nets, register clock pin loads included)",
        clock_frame, internal=False, figure="clock_power_mw")

    flop_frame = std.loc[flops]
    pin_mw = clock_pin.sum()
    rows.append({"level": level, "group": "register clock pins", "detail": "flop internal power with D, scan and Q held still",
                 "cells": len(flops), "internal_mw": pin_mw, "switching_mw": 0.0, "leakage_mw": 0.0, "added_mw": 0.0,
                 "total_mw": pin_mw, "signoff_figure": "sequential_power_mw"})
    rest_mw = flop_frame.internal_w.sum() * MW - pin_mw
    rows.append({"level": level, "group": "register internal", "detail": "flop internal power less the clock pins",
                 "cells": len(flops), "internal_mw": rest_mw, "switching_mw": 0.0, "leakage_mw": 0.0, "added_mw": 0.0,
                 "total_mw": rest_mw, "signoff_figure": "sequential_power_mw"})
    add("register outputs", "switching of the nets that flops drive", flop_frame, internal=False, figure="sequential_power_mw")
    other_registers = sorted(sequential - set(flops))
    if other_registers:
        add("register internal", "other registers of the timer", std.loc[other_registers], figure="sequential_power_mw")
    logic = std.drop(index=sorted(clock_cells | set(flops) | set(other_registers)))
    add("combinational", "gates, buffers and ties off the clock", logic, figure="combinational_power_mw")

    macros = instances[instances.kind == "macro"]
    for cell, frame in macros.groupby("cell"):
        label = cell
        if frame.index[0] == PLL_INSTANCE or cell.startswith("pcr_pll"):
            label = "PLL"
        elif cell in slice_power:
            label = "slices"
        add("macros", f"{label} ({cell}, Liberty internal and switching, locked {added_mw(cell):g} mW each)", frame,
            extra_mw=frame.added_mw.sum(), figure="macro_power_mw")
    for key, frame in (("clock_power_mw", clock_frame), ("sequential_power_mw", std.loc[sorted(sequential)]),
                       ("combinational_power_mw", logic)):
        add("leakage", f"standard cells of {key}", frame, internal=False, switching=False, leakage=True, figure=key)
    for cell, frame in macros.groupby("cell"):
        add("leakage", f"{cell} (Liberty)", frame, internal=False, switching=False, leakage=True, figure="macro_power_mw")

    groups = pd.DataFrame(rows)
    breakdown_total = groups.total_mw.sum()
    closure = breakdown_total - figures["power_mw"]
    note(f"breakdown total {breakdown_total:.4f} mW against power_mw {figures['power_mw']:.4f} mW: "
         f"{closure:+.6f} mW ({100 * closure / figures['power_mw']:+.4f}%)")
    if abs(closure) > 0.02 * figures["power_mw"]:
        fail(f"breakdown total is {100 * closure / figures['power_mw']:+.2f}% from power_mw, more than 2%")
    counted = len(clock_frame) + len(flops) + len(other_registers) + len(logic) + len(macros)
    if counted != len(instances):
        fail(f"groups hold {counted} instances of {len(instances)}")

    # flow-added cells
    synthesized = synth_instances(args.synth)
    layout_names = set(instances.index)
    flow = []
    kinds = {}
    for instance in instances.index:
        if instance in synthesized:
            continue
        kind = next((label for pattern, label in FLOW_KINDS if re.match(pattern, instance)), None)
        if kind is None:
            kind = {"tie": "ties", "decap": "decap", "fill": "fill", "tap": "tap and end cap",
                    "flop": "spare flops renamed to registers by the ECO"}.get(instances.kind[instance], "other")
        if kind == "spare cells" and drives_logic(netlist, instance):
            kind = "spare cells taken by the ECO"
        kinds[instance] = kind
    gone = sorted(synthesized - layout_names)
    kept = synthesized & layout_names
    changes = defaultdict(int)
    for name in kept:
        changes[cell_change(synth_cell(args.synth, name), instances.cell[name])] += 1
    for kind, names in group_names(kinds).items():
        frame = instances.loc[names]
        flow.append({"level": level, "kind": kind, "cells": len(names),
                     "internal_mw": frame.internal_w.sum() * MW, "switching_mw": frame.switching_w.sum() * MW,
                     "leakage_mw": frame.leakage_w.sum() * MW, "total_mw": frame.total_w.sum() * MW,
                     "cell_types": cell_summary(frame.cell)})
    flow = pd.DataFrame(flow).sort_values("cells", ascending=False)
    note(f"cells: {len(synthesized)} synthesized, {len(gone)} of them not in the layout, {len(kinds)} added by the flow, "
         f"{len(instances)} in the layout")
    note("synthesized cells kept: " + ", ".join(f"{count} {change}" for change, count in sorted(changes.items())))
    flow = pd.concat([flow, pd.DataFrame([{"level": level, "kind": "synthesized cells not in the layout", "cells": -len(gone),
                                           "internal_mw": 0.0, "switching_mw": 0.0, "leakage_mw": 0.0, "total_mw": 0.0,
                                           "cell_types": cell_summary(pd.Series([synth_cell(args.synth, n) for n in gone]))}])])

    # modules
    port_registers = {i for i in flops if "/" not in i and not i.startswith(("spare_r", "scan_"))}
    module, how = assign_modules(netlist, dict(instances.kind), level, clock_cells, port_registers)
    instances["module"] = [module.get(i, "flow-added, no module") for i in instances.index]
    instances["assigned_by"] = [how.get(i, "not reached") for i in instances.index]
    instances["flow_added"] = [i in kinds for i in instances.index]
    instances["power_mw"] = instances.total_w * MW + instances.added_mw
    modules = instances.groupby("module").agg(
        cells=("cell", "size"), flow_added_cells=("flow_added", "sum"),
        internal_mw=("internal_w", lambda x: x.sum() * MW), switching_mw=("switching_w", lambda x: x.sum() * MW),
        leakage_mw=("leakage_w", lambda x: x.sum() * MW), added_mw=("added_mw", "sum"), total_mw=("power_mw", "sum"))
    modules = modules.reset_index().sort_values("total_mw", ascending=False)
    modules.insert(0, "level", level)
    assignment = instances.groupby(["module", "assigned_by"]).agg(cells=("cell", "size"), total_mw=("power_mw", "sum")).reset_index()
    assignment.insert(0, "level", level)

    # registers
    flop_rows = []
    gate_enable = {}
    for (instance, pin), (clock, gate) in sinks.items():
        if gate and gate not in gate_enable:
            enable = netlist.activity.get((gate, "ENA"), (0.0, 0.0))[1]
            test = netlist.activity.get((gate, "SE"), (0.0, 0.0))[1]
            gate_enable[gate] = 1 - (1 - enable) * (1 - test)
    root_density = {clock: netlist.net_activity(net)[0] for net, clock in roots.items()}
    for instance in flops:
        clock_entry = sinks.get((instance, "CLK"))
        clock, gate = clock_entry if clock_entry else (None, None)
        frequency = root_density.get(clock, 0.0) / 2
        q = netlist.activity.get((instance, "QN")) or netlist.activity.get((instance, "Q")) or (0.0, 0.0)
        clk_density = netlist.activity.get((instance, "CLK"), (0.0, 0.0))[0]
        name, bit = register_of(instance)
        gate_share = gate_enable[gate] if gate else 1.0
        row = {
            "level": level, "module": module[instance], "register": name, "bit": bit, "instance": instance,
            "cell": instances.cell[instance], "clock": clock or "none", "gate": gate or "",
            "gated": bool(gate), "gate_open_share": gate_share, "load_share": gate_share,
            "clock_edge_share": clk_density / 2 / frequency if frequency else float("nan"),
            "change_share": q[0] / frequency if frequency else float("nan"),
            "clock_pin_mw": float(clock_pin[instance]),
            "internal_mw": instances.internal_w[instance] * MW, "total_mw": instances.total_w[instance] * MW,
            "rtl_enable": bool(re.search(r"\$_(S?DFFC?E|ALDFFE|DFFSRE)_", instance)),
        }
        row["held_by_gate"] = gate_share < OPEN_GATE
        if row["held_by_gate"]:
            row["needed_share"], row["needed_basis"] = gate_share, "clock gate enable"
        elif row["rtl_enable"]:
            share, basis = load_share_estimate(netlist, instance)
            if share is not None and share + 0.02 < row["change_share"]:
                share, basis = None, f"estimate {share:.3f} below the change share"
            row["needed_share"], row["needed_basis"] = (share * gate_share if share is not None else None), basis
        else:
            row["needed_share"], row["needed_basis"] = float("nan"), "no enable in the RTL"
        flop_rows.append(row)
    flops_table = pd.DataFrame(flop_rows)
    gate_rows = [{"gate": gate, "enable_share": share} for gate, share in gate_enable.items()]

    # per register and per module
    registers_table = flops_table.groupby(["module", "register"]).agg(
        bits=("instance", "size"), gated_bits=("gated", "sum"), held_bits=("held_by_gate", "sum"),
        gates=("gate", lambda x: len(set(x) - {""})), rtl_enable_bits=("rtl_enable", "sum"),
        load_share=("load_share", "mean"), change_share_mean=("change_share", "mean"),
        change_share_max=("change_share", "max"), change_share_sum=("change_share", "sum"),
        estimated_bits=("needed_share", lambda x: int(x.notna().sum())),
        estimate_median=("needed_share", "median"),
        clock_pin_mw=("clock_pin_mw", "sum"), internal_mw=("internal_mw", "sum"), total_mw=("total_mw", "sum"),
    ).reset_index()
    needed, basis = [], []
    for row in registers_table.itertuples(index=False):
        if row.held_bits == row.bits:
            needed.append(row.load_share)
            basis.append("clock gate enable")
        elif row.rtl_enable_bits and row.estimated_bits:
            needed.append(row.estimate_median)
            basis.append(f"select duty of the D mux, median of {row.estimated_bits} of {row.bits} bits")
        elif row.rtl_enable_bits:
            needed.append(float("nan"))
            kinds = sorted(set(flops_table.needed_basis[(flops_table.module == row.module) & (flops_table.register == row.register)]))
            basis.append("not computed: " + "; ".join(kinds))
        else:
            needed.append(min(1.0, row.change_share_sum))
            basis.append("no enable in the RTL: cycles with a change of any bit, at most the sum over bits")
    registers_table["needed_share"] = needed
    registers_table["needed_basis"] = basis
    registers_table.insert(2, "family", registers_table.register.str.replace(r"\[\d+\]", "[*]", regex=True))
    registers_table = registers_table.drop(columns=["estimate_median"]).sort_values("clock_pin_mw", ascending=False)
    registers_table.insert(0, "level", level)
    by_module = flops_table.groupby("module").agg(
        flops=("instance", "size"), gated=("gated", "sum"), held_by_gate=("held_by_gate", "sum"),
        rtl_enable=("rtl_enable", "sum"), load_share=("load_share", "mean"), change_share=("change_share", "mean"),
        clock_pin_mw=("clock_pin_mw", "sum"), internal_mw=("internal_mw", "sum"), total_mw=("total_mw", "sum"),
    ).reset_index()
    weighted = registers_table.dropna(subset=["needed_share"])
    needed_by_module = (weighted.needed_share * weighted.bits).groupby(weighted.module).sum() / weighted.bits.groupby(weighted.module).sum()
    by_module["needed_share"] = by_module.module.map(needed_by_module)
    by_module["needed_bits"] = by_module.module.map(weighted.bits.groupby(weighted.module).sum()).fillna(0).astype(int)
    by_module = by_module.sort_values("flops", ascending=False)
    by_module.insert(0, "level", level)

    # macros: clock pin power from the still pass, and what gating each clock pin by its enable would leave
    macro_rows = []
    for instance in macros.index:
        cell = instances.cell[instance]
        pins_here = netlist.pins_of[instance]
        clocks = sorted(pin for pin in pins_here if "clk" in pin.lower() and pin in dict(netlist.inputs[instance]))
        clock_pin_mw_macro = float(still.internal_w.get(instance, float("nan"))) * MW
        row = {"level": level, "instance": instance, "cell": cell, "module": module[instance],
               "clock_pins": " ".join(clocks), "internal_mw": instances.internal_w[instance] * MW,
               "switching_mw": instances.switching_w[instance] * MW, "leakage_mw": instances.leakage_w[instance] * MW,
               "locked_mw": instances.added_mw[instance], "clock_pin_mw": clock_pin_mw_macro}
        saving = 0.0
        for clock in clocks:
            enable = MACRO_ENABLES.get(clock)
            if enable is None or enable not in pins_here:
                saving = float("nan")
                row[f"enable_{clock}"] = "none"
                continue
            density, duty = netlist.activity[(instance, enable)]
            row[f"enable_{clock}"] = f"{enable} duty {duty:.3f}"
            saving += clock_pin_mw_macro / len(clocks) * (1 - duty)
        row["gated_clock_saving_mw"] = saving if clocks else float("nan")
        macro_rows.append(row)
    macros_table = pd.DataFrame(macro_rows)

    plan = plan_estimates(level, instances, clock_frame, flops_table, registers_table, macros_table, gate_enable,
                          len(sinks), args.min_bits)

    return {
        "figures": pd.DataFrame(figure_rows), "groups": groups, "modules": modules, "assignment": assignment,
        "flow": flow, "flops": flops_table, "registers": registers_table, "flops_by_module": by_module,
        "macros": macros_table, "gates": pd.DataFrame(gate_rows), "plan": plan, "instances": instances, "notes": lines, "gone": len(gone),
        "changes": dict(changes), "synthesized": len(synthesized), "netlist": netlist, "sinks": sinks,
        "clock_cells": clock_cells,
    }


def plan_estimates(level, instances, clock_frame, flops_table, registers_table, macros_table, gate_enable, sink_count,
                   min_bits):
    """Savings on this workload of the changes that the groups allow, each with the basis of its estimate."""
    rows = []
    gates = [g for g in gate_enable if g in instances.index]
    if gates:
        gate_mw = (instances.loc[gates].internal_w.sum() + instances.loc[gates].leakage_w.sum()) * MW / len(gates)
        gate_basis = f"mean internal and leakage power of the level's {len(gates)} clock gates"
    else:
        gate_mw, gate_basis = float("nan"), "no clock gate at the level to take a cost from"
    tree_mw = (clock_frame.internal_w.sum() + clock_frame.switching_w.sum()) * MW
    tree_per_sink = tree_mw / sink_count if sink_count else float("nan")

    clocks = macros_table.dropna(subset=["gated_clock_saving_mw"]) if len(macros_table) else macros_table
    if len(clocks):
        pins = sum(len(p.split()) for p in clocks.clock_pins)
        saving = clocks.gated_clock_saving_mw.sum()
        rows.append({"level": level, "change": "memory clock pins gated by the memory's own enable",
                     "candidates": pins, "saving_mw": saving, "added_cells": pins, "added_mw": pins * gate_mw,
                     "net_saving_mw": saving - pins * gate_mw,
                     "basis": "clock pin power of each memory with its other pins held still, times the share of "
                              f"cycles with its enable low; cost {gate_basis}"})

    free = registers_table[(registers_table.held_bits == 0) & registers_table.needed_share.notna()
                           & (registers_table.bits >= min_bits)]
    candidates = free[free.rtl_enable_bits > 0]
    if len(candidates):
        idle = 1 - candidates.needed_share
        pin_saving = (candidates.clock_pin_mw * idle).sum()
        tree_saving = (candidates.bits * tree_per_sink * idle).sum()
        count = len(candidates)
        rows.append({"level": level, "change": f"ungated registers of {min_bits} bits or more gated by their RTL enable",
                     "candidates": int(candidates.bits.sum()), "saving_mw": pin_saving + tree_saving, "added_cells": count,
                     "added_mw": count * gate_mw, "net_saving_mw": pin_saving + tree_saving - count * gate_mw,
                     "basis": f"clock pin power times the share of cycles without a load ({pin_saving:.3f} mW), and the "
                              f"clock network's power per sink ({tree_per_sink * 1e3:.3f} uW) times the same share "
                              f"({tree_saving:.3f} mW); one gate a register; cost {gate_basis}"})
    plain = free[free.rtl_enable_bits == 0]
    if len(plain):
        idle = 1 - plain.needed_share
        pin_saving = (plain.clock_pin_mw * idle).sum()
        tree_saving = (plain.bits * tree_per_sink * idle).sum()
        count = len(plain)
        rows.append({"level": level, "change": f"registers of {min_bits} bits or more without an RTL enable, gated "
                                               "when no bit changes",
                     "candidates": int(plain.bits.sum()), "saving_mw": pin_saving + tree_saving, "added_cells": count,
                     "added_mw": count * gate_mw, "net_saving_mw": pin_saving + tree_saving - count * gate_mw,
                     "basis": "as above, with the share of cycles in which any bit changes taken at most the sum of "
                              "the bits' change shares; needs a new enable term in the RTL for each register"})
    unknown = registers_table[(registers_table.held_bits == 0) & (registers_table.rtl_enable_bits > 0)
                              & registers_table.needed_share.isna()]
    if len(unknown):
        rows.append({"level": level, "change": "ungated enable registers whose load share was not computed",
                     "candidates": int(unknown.bits.sum()), "saving_mw": float("nan"), "added_cells": float("nan"),
                     "added_mw": float("nan"), "net_saving_mw": float("nan"),
                     "basis": f"not computed: D driver form not recognised; their clock pins draw "
                              f"{unknown.clock_pin_mw.sum():.3f} mW"})
    every_cycle = flops_table[~flops_table.held_by_gate & ~flops_table.rtl_enable]
    rows.append({"level": level, "change": "data held still in idle cycles (registers without an enable)",
                 "candidates": len(every_cycle), "saving_mw": float("nan"), "added_cells": float("nan"),
                 "added_mw": float("nan"), "net_saving_mw": float("nan"),
                 "basis": "not computed: needs a new activity run; their internal power less clock pins is "
                          f"{(every_cycle.internal_mw - every_cycle.clock_pin_mw).sum():.3f} mW, the bound of the "
                          "flops' own share"})
    return pd.DataFrame(rows)


_synth_cells = {}


def synth_cell(path, name):
    if path not in _synth_cells:
        text = Path(path).read_text()
        _synth_cells[path] = {plain_name(n): c for c, n in
                              re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)}
    return _synth_cells[path].get(name, "")


def drives_logic(netlist, instance):
    """True where an output reaches, through buffers, a pin other than a scan input, since unused spare flops stay
    on the chains."""
    front, seen = list(netlist.outputs.get(instance, [])), set()
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in netlist.loads.get(net, []):
            if netlist.cell[load].startswith(("BUF", "INV")) and not load.startswith("spare_r"):
                front.extend(netlist.outputs.get(load, []))
            elif pin not in ("SI", "SE"):
                return True
    return False


def cell_parts(cell):
    match = re.match(r"^([A-Z0-9]+?)(x[0-9p]+[a-zA-Z]*)?_ASAP7_75t_(\w+)$", cell)
    return match.groups() if match else (cell, "", "")


def cell_change(before, after):
    if before == after:
        return "unchanged"
    old, new = cell_parts(before), cell_parts(after)
    if old[0].startswith("DFF") and new[0].startswith("SDF"):
        return "swapped to scan flops"
    if old[:2] == new[:2]:
        return "threshold voltage changed"
    if old[0] == new[0]:
        return "resized"
    return "function changed"


def group_names(kinds):
    grouped = defaultdict(list)
    for name, kind in kinds.items():
        grouped[kind].append(name)
    return grouped


def cell_summary(cells):
    counts = cells.str.replace(r"_ASAP7_75t_\w+$", "", regex=True).value_counts()
    return ", ".join(f"{cell} {count}" for cell, count in counts.head(4).items()) + (", ..." if len(counts) > 4 else "")


def check_same_instances(mine, signoff, note):
    mine_names = set(mine.instance)
    signoff_names = set(signoff.instance)
    if mine_names != signoff_names:
        only_mine = sorted(mine_names - signoff_names)
        only_signoff = sorted(signoff_names - mine_names)
        fail(f"instance sets differ from sign-off's power table: {len(only_mine)} only in the session "
             f"({', '.join(only_mine[:3])}), {len(only_signoff)} only in sign-off's ({', '.join(only_signoff[:3])})")
    joined = mine.merge(signoff, on="instance", suffixes=("", "_signoff"))
    worst = 0.0
    for column in ("internal_w", "switching_w", "leakage_w", "total_w"):
        difference = (joined[column].astype(float) - joined[column + "_signoff"].astype(float)).abs()
        worst = max(worst, difference.max())
    note(f"session against sign-off's power table: {len(mine_names)} instances in both, largest difference {worst:.3g} W")
    if worst > 1e-9:
        fail(f"per-instance power differs from sign-off's by up to {worst:.3g} W")


def compare_clock_group(run, clock_cells, macro_names, note):
    log = run / "power" / "clocks.log"
    if not log.is_file():
        note("sign-off's clock group (power/clocks.log) is not in the run: the traced clock network is not compared")
        return
    signoff_clock = set()
    for line in log.read_text().splitlines():
        if line.startswith("GROUP clock "):
            signoff_clock.add(line.split(None, 2)[2])
    signoff_clock -= macro_names
    if signoff_clock != clock_cells:
        fail(f"traced clock network differs from sign-off's clock group: {len(clock_cells - signoff_clock)} only traced "
             f"({', '.join(sorted(clock_cells - signoff_clock)[:3])}), {len(signoff_clock - clock_cells)} only in "
             f"sign-off's ({', '.join(sorted(signoff_clock - clock_cells)[:3])})")
    note(f"traced clock network: {len(clock_cells)} cells, the same as sign-off's clock group less macros")


def write_outputs(result, out, source):
    out.mkdir(parents=True, exist_ok=True)
    header = f"# generated by scripts/power_breakdown.py from {source}\n"
    for name in TABLES:
        path = out / f"{name}.csv"
        with open(path, "w") as stream:
            stream.write(header)
            result[name].to_csv(stream, index=False, float_format="%.6g")
    with open(out / "flops.csv", "w") as stream:
        stream.write(header)
        result["flops"].to_csv(stream, index=False, float_format="%.6g")
    (out / "notes.txt").write_text("\n".join(result["notes"]) + "\n")


TABLES = ("figures", "groups", "modules", "assignment", "flow", "registers", "flops_by_module", "macros", "plan")


def combine(argv):
    parser = argparse.ArgumentParser(prog="power_breakdown.py combine")
    parser.add_argument("--out", required=True)
    parser.add_argument("folders", nargs="+", help="output folders of single levels")
    args = parser.parse_args(argv)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in TABLES:
        frames, sources = [], []
        for folder in args.folders:
            path = Path(folder) / f"{name}.csv"
            if not path.is_file():
                fail(f"{path} is missing")
            first = path.read_text().split("\n", 1)[0]
            sources.append(first.removeprefix("# generated by scripts/power_breakdown.py from ").strip())
            frames.append(pd.read_csv(path, comment="#", keep_default_na=False))
        with open(out / f"{name}.csv", "w") as stream:
            stream.write(f"# generated by scripts/power_breakdown.py from {'; '.join(sources)}\n")
            pd.concat(frames).to_csv(stream, index=False, float_format="%.6g")
    print(f"tables of {len(args.folders)} levels in {out}")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "combine":
        combine(sys.argv[2:])
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--session", required=True, help="output folder of scripts/power_split.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off run folder of the same layout")
    parser.add_argument("--limits", required=True, help="locked limits with [power] macro_mw")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the level")
    parser.add_argument("--hard-macro", action="append", help="CELL=report.json of a hardened level counted at its own power")
    parser.add_argument("--min-bits", type=int, default=4, help="smallest register that the gating estimate gives a gate")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    result = analyse(args)
    write_outputs(result, Path(args.out), f"sign-off run {Path(args.signoff).resolve().name} ({args.level})")
    print(f"PASS power breakdown of {args.level}")


if __name__ == "__main__":
    main()
