#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Report, placed_box, read_def, read_lefs, tcl_list  # noqa: E402

SETTINGS = ["core_space", "scan_enable", "spare_pitch", "spare_min_share", "spare_reach", "spare_clock", "spare_ties",
            "spare_cells"]
SPARE_NAME = re.compile(r"^spare_r(\d+)_c(\d+)_([a-z]+)(\d+)$")
PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")


def read_settings(path):
    script = f"source {{{path}}}\n"
    for name in SETTINGS:
        script += "if {[info exists NAME]} { puts \"NAME\\t[string map {\\n { }} [set NAME]]\" }\n".replace("NAME", name)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise SystemExit(f"error: tclsh could not read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.strip()
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise SystemExit(f"error: {path} does not set {', '.join(missing)}")
    return settings


def group_mix(settings):
    mix = {}
    ties = tcl_list(settings["spare_ties"])
    for kind, master in zip(ties[0::2], ties[1::2]):
        mix[kind] = (master, 1, None)
    for entry in tcl_list(settings["spare_cells"]):
        kind, master, count, tie = entry.split()
        mix[kind] = (master, int(count), tie)
    return mix


# grid
def cut_spans(spans, low, high):
    kept = []
    for a, b in spans:
        if high <= a or low >= b:
            kept.append((a, b))
            continue
        if low > a:
            kept.append((a, low))
        if high < b:
            kept.append((high, b))
    return kept


def grid_regions(design, macros, settings):
    def scale(value):
        return round(value * design["units"])

    bottom, top, left, right = (float(value) for value in tcl_list(settings["core_space"]))
    die = [scale(value) for value in design["die"]]
    x0, y0 = die[0] + scale(left), die[1] + scale(bottom)
    x1, y1 = die[2] - scale(right), die[3] - scale(top)
    pitch = scale(float(settings["spare_pitch"]))
    columns = (x1 - x0 + pitch - 1) // pitch
    rows = (y1 - y0 + pitch - 1) // pitch

    blocked = [tuple(scale(v) for v in box) for kind, _, box in design["blockages"] if kind == "PLACEMENT"]
    for component in design["components"].values():
        master = macros.get(component["master"])
        if master and master["class"] == "BLOCK" and component["location"] is not None:
            blocked.append(tuple(scale(v) for v in placed_box(component, macros)))

    height = scale(min(m["size"][1] for m in macros.values() if m["class"] == "CORE"))
    row_spans = []
    for _, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        for index in range(max(1, count_y)):
            low = scale(y) + index * scale(step_y)
            spans = [(scale(x), scale(x) + count_x * scale(step_x))]
            for bx0, by0, bx1, by1 in blocked:
                if by0 < low + height and low < by1:
                    spans = cut_spans(spans, bx0, bx1)
            row_spans.append((low, low + height, spans))

    share = float(settings["spare_min_share"])
    regions = {}
    for row in range(rows):
        ry0 = y0 + row * (y1 - y0) // rows
        ry1 = y0 + (row + 1) * (y1 - y0) // rows
        for column in range(columns):
            rx0 = x0 + column * (x1 - x0) // columns
            rx1 = x0 + (column + 1) * (x1 - x0) // columns
            free = 0
            for low, high, spans in row_spans:
                if not ry0 <= (low + high) // 2 < ry1:
                    continue
                for a, b in spans:
                    if min(b, rx1) > max(a, rx0):
                        free += (min(b, rx1) - max(a, rx0)) * (high - low)
            regions[(row, column)] = ((rx0, ry0, rx1, ry1), free >= share * (rx1 - rx0) * (ry1 - ry0))
    return regions, (rows, columns)


# connectivity
class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net, connections in design["nets"].items():
            for component, pin in connections:
                self.net_of[(component, pin)] = net
                if self.direction(component, pin) in ("OUTPUT", "PORT_IN"):
                    self.driver[net] = (component, pin)
                else:
                    self.loads.setdefault(net, []).append((component, pin))

    def master(self, component):
        return self.design["components"].get(component, {}).get("master", "")

    def direction(self, component, pin):
        if component == "PIN":
            return "PORT_IN" if self.design["pins"].get(pin, {}).get("direction") == "INPUT" else "PORT_OUT"
        macro = self.macros.get(self.master(component))
        return macro["pins"].get(pin, {}).get("direction", "INPUT") if macro else "INPUT"

    def outputs(self, component):
        macro = self.macros[self.master(component)]
        return [pin for pin, data in macro["pins"].items() if data["direction"] == "OUTPUT" and data["use"] == "SIGNAL"]

    def inputs(self, component):
        macro = self.macros[self.master(component)]
        return [pin for pin, data in macro["pins"].items() if data["direction"] == "INPUT" and data["use"] in ("SIGNAL", "CLOCK")]

    def root(self, net):
        # back through buffers and inverters to the first other driver, with the count of inverters passed
        inverted = 0
        for _ in range(64):
            source = self.driver.get(net)
            if source is None or source[0] == "PIN" or not self.master(source[0]).startswith(PASS_THROUGH):
                return source, inverted
            if self.master(source[0]).startswith(("INV", "CKINV")):
                inverted += 1
            net = self.net_of.get((source[0], "A"))
        return None, inverted

    def scan_reach(self, net):
        # forward through buffers, inverters and lockup latches to what the net finally feeds
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in self.loads.get(current, []):
                master = self.master(component)
                if component != "PIN" and ((master.startswith(PASS_THROUGH) and pin == "A") or (master.startswith("DLL") and pin == "D")):
                    queue.extend(self.net_of[(component, out)] for out in self.outputs(component) if (component, out) in self.net_of)
                else:
                    found.append((component, pin))
        return found


def plain(name):
    return name.replace("\\", "")


def centre(component, macros, units):
    box = placed_box(component, macros)
    return round((box[0] + box[2]) / 2 * units), round((box[1] + box[3]) / 2 * units)


# checks
def check_groups(report, design, macros, regions, mix):
    units = design["units"]
    found = {}
    strays = []
    for name, component in design["components"].items():
        match = SPARE_NAME.match(name)
        if not name.startswith("spare_"):
            continue
        if not match:
            strays.append(f"{name} does not follow the spare names")
            continue
        row, column, kind, index = int(match[1]), int(match[2]), match[3], int(match[4])
        if (row, column) not in regions or not regions[(row, column)][1]:
            strays.append(f"{name} names a region that holds no group")
            continue
        if component["location"] is None:
            strays.append(f"{name} is not placed")
            continue
        x, y = centre(component, macros, units)
        rx0, ry0, rx1, ry1 = regions[(row, column)][0]
        if not (rx0 <= x <= rx1 and ry0 <= y <= ry1):
            strays.append(f"{name} lies outside its region")
        found.setdefault((row, column), {}).setdefault(kind, []).append((index, component["master"], name))

    wanted = sorted(key for key, (_, holds) in regions.items() if holds)
    missing = [key for key in wanted if key not in found]
    incomplete = []
    for key in wanted:
        if key not in found:
            continue
        for kind, (master, count, _) in mix.items():
            cells = found[key].get(kind, [])
            if sorted(index for index, _, _ in cells) != list(range(count)) or any(m != master for _, m, _ in cells):
                have = ", ".join(f"{m}" for _, m, _ in cells) or "none"
                incomplete.append(f"r{key[0]}_c{key[1]} has {have} as {kind}, wanted {count} {master}")
        for kind in found[key]:
            if kind not in mix:
                incomplete.append(f"r{key[0]}_c{key[1]} has a cell of unknown kind {kind}")
    complete = len(wanted) - len(missing) - len({line.split()[0] for line in incomplete})
    detail = f"{complete} of {len(wanted)} regions hold a whole group of {sum(c for _, c, _ in mix.values())} cells"
    if missing:
        detail += f", but {len(missing)} without one ({', '.join(f'r{r}_c{c}' for r, c in missing[:6])})"
    elif incomplete:
        detail += f", but {incomplete[0]}"
    report.check("groups", wanted and not missing and not incomplete, detail)
    report.check("names and places", not strays,
                 f"{sum(len(cells) for kinds in found.values() for cells in kinds.values())} spare cells"
                 + (f", but {len(strays)} wrong, such as: {strays[0]}" if strays else ", each in its region"))
    return found


def check_ties(report, netlist, found, mix):
    faults = []
    gates = 0
    for (row, column), kinds in found.items():
        prefix = f"spare_r{row}_c{column}_"
        for kind, cells in kinds.items():
            _, _, tie = mix.get(kind, (None, 0, None))
            if tie is None:
                continue
            for _, _, name in cells:
                gates += 1
                for pin in netlist.inputs(name):
                    if pin in ("CLK", "SE", "SI"):
                        continue
                    net = netlist.net_of.get((name, pin))
                    source = netlist.driver.get(net)
                    if net is None:
                        faults.append(f"{name}/{pin} is open")
                    elif source is None or source[0] != f"{prefix}{tie}0":
                        faults.append(f"{name}/{pin} is on {net}, driven by {'/'.join(source) if source else 'nothing'}, "
                                      f"not by {prefix}{tie}0")
        for kind in [k for k, (_, _, tie) in mix.items() if tie is None]:
            for _, _, name in kinds.get(kind, []):
                for pin in netlist.outputs(name):
                    net = netlist.net_of.get((name, pin))
                    strangers = [load for load in netlist.loads.get(net, []) if not load[0].startswith(prefix)]
                    if strangers:
                        faults.append(f"{name} also ties {'/'.join(strangers[0])}, which is no spare of its group")
    report.check("tied inputs", not faults,
                 f"the inputs of {gates} spare gates and flops are on their group's tie cells"
                 + (f", but {len(faults)} not, such as {faults[0]}" if faults else ""))


def check_outputs(report, netlist, found, mix):
    connected = []
    gates = 0
    for kinds in found.values():
        for kind, cells in kinds.items():
            if kind not in mix or mix[kind][2] is None:
                continue
            for _, master, name in cells:
                if master.startswith("SDF"):
                    continue
                gates += 1
                for pin in netlist.outputs(name):
                    if (name, pin) in netlist.net_of:
                        connected.append(f"{name}/{pin} drives {netlist.net_of[(name, pin)]}")
    report.check("open outputs", gates > 0 and not connected,
                 f"{gates} spare gates with open outputs" + (f", but {len(connected)} connected, such as {connected[0]}" if connected else ""))


def check_flops(report, netlist, found, settings):
    clock = plain(settings["spare_clock"])
    clock_source = ("PIN", clock) if "/" not in clock else tuple(clock.rsplit("/", 1))
    enable = settings["scan_enable"]
    faults = []
    flops = 0
    for kinds in found.values():
        for cells in kinds.values():
            for _, master, name in cells:
                if not master.startswith("SDF"):
                    continue
                flops += 1
                source, inverted = netlist.root(netlist.net_of.get((name, "CLK")))
                if source is None or (plain(source[0]), source[1]) != clock_source or inverted % 2:
                    faults.append(f"{name}/CLK is not on the tree of {clock}")
                source, inverted = netlist.root(netlist.net_of.get((name, "SE")))
                if source != ("PIN", enable) or inverted % 2:
                    faults.append(f"{name}/SE is not on {enable}")
                if netlist.driver.get(netlist.net_of.get((name, "SI"))) is None:
                    faults.append(f"{name}/SI is on no chain")
                ends = netlist.scan_reach(netlist.net_of.get((name, "QN")))
                scan = [end for end in ends if (netlist.master(end[0]).startswith("SDF") and end[1] == "SI") or end[0] == "PIN"
                        or (plain(end[0]).endswith("_scan_mux") and end[1] == "A2")]
                if not ends:
                    faults.append(f"{name}/QN feeds nothing")
                elif len(scan) != len(ends):
                    faults.append(f"{name}/QN feeds {len(ends) - len(scan)} pins that are no scan input")
    report.check("spare flops", flops > 0 and not faults,
                 f"{flops} spare flops clocked from {clock}, enabled by {enable} and on a chain"
                 + (f", but {faults[0]}" if faults else ""))


def check_reach(report, design, macros, found, settings):
    units = design["units"]
    limit = round(float(settings["spare_reach"]) * units)
    centres = []
    for kinds in found.values():
        points = [centre(design["components"][name], macros, units) for cells in kinds.values() for _, _, name in cells]
        centres.append((sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points)))
    if not centres:
        report.check("reach", False, "no spare group to measure from")
        return
    worst, worst_name, cells = 0, "", 0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if (master is None or master["class"] != "CORE" or name.startswith("spare_")
                or component["master"].startswith(NOT_LOGIC) or component["location"] is None):
            continue
        cells += 1
        x, y = centre(component, macros, units)
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        if distance > worst:
            worst, worst_name = distance, name
    report.check("reach", worst <= limit,
                 f"{cells} cells, the farthest {worst / units:.1f} um from a group ({plain(worst_name) or 'none'}), "
                 f"at most {limit / units:.1f} um, measured along x and y")


def check_eco(report, design, macros, netlist, start, start_found, mix, path):
    # every spare cell of the start layout either stands intact or took part of the change: used cells are those
    # renamed, with an input off their tie cell or with an output connected
    units = design["units"]
    by_place = {(c["master"], tuple(c["location"])): name for name, c in design["components"].items() if c["location"]}
    used, intact, lost = {}, {}, []
    for (row, column), kinds in start_found.items():
        prefix = f"spare_r{row}_c{column}_"
        for kind, cells in kinds.items():
            tie = mix.get(kind, (None, 0, None))[2]
            for _, master, name in cells:
                component = start["components"][name]
                now = name if name in design["components"] else by_place.get((master, tuple(component["location"])))
                if now is None:
                    lost.append(name)
                    continue
                if design["components"][now]["master"] != master or tuple(design["components"][now]["location"]) != tuple(component["location"]):
                    lost.append(f"{name} moved or changed")
                    continue
                nets = []
                if tie is not None:
                    for pin in netlist.inputs(now):
                        if pin in ("CLK", "SE", "SI"):
                            continue
                        net = netlist.net_of.get((now, pin))
                        source = netlist.driver.get(net)
                        if source is None or source[0] != f"{prefix}{tie}0":
                            nets.append(f"{pin}={net}")
                    if not master.startswith("SDF"):
                        nets += [f"{pin}={netlist.net_of[(now, pin)]}" for pin in netlist.outputs(now) if (now, pin) in netlist.net_of]
                if now != name or nets:
                    used.setdefault((row, column), []).append((name, now, master, nets))
                else:
                    intact.setdefault((row, column), {}).setdefault(kind, []).append((0, master, name))
    whole = sorted(key for key in start_found if key not in used)
    cells_used = sum(len(v) for v in used.values())
    report.check("start cells", not lost,
                 f"{sum(len(c) for k in start_found.values() for c in k.values())} spare cells of the start layout, "
                 f"{cells_used} used in {len(used)} groups" + (f", but {len(lost)} lost, such as {lost[0]}" if lost else ""))
    centres = []
    for key in whole:
        points = [centre(design["components"][name], macros, units) for cells in start_found[key].values() for _, _, name in cells]
        centres.append((sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points)))
    worst, worst_name = 0, ""
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if (master is None or master["class"] != "CORE" or name.startswith("spare_")
                or component["master"].startswith(NOT_LOGIC) or component["location"] is None):
            continue
        x, y = centre(component, macros, units)
        distance = min((abs(x - cx) + abs(y - cy) for cx, cy in centres), default=0)
        if distance > worst:
            worst, worst_name = distance, name
    print(f"whole groups left: {len(whole)} of {len(start_found)}; the farthest cell from one "
          f"{worst / units:.1f} um ({plain(worst_name) or 'none'})")
    if path:
        with open(path, "w") as file:
            file.write(f"spare cells used: {cells_used} in {len(used)} groups; whole groups left: {len(whole)} of "
                       f"{len(start_found)}; farthest cell from a whole group left: {worst / units:.1f} um\n")
            file.write("region cell now master nets\n")
            for key, cells in sorted(used.items()):
                for name, now, master, nets in sorted(cells):
                    file.write(f"r{key[0]}_c{key[1]} {name} {plain(now)} {master} {' '.join(nets)}\n")
            file.write("whole groups left: " + " ".join(f"r{r}_c{c}" for r, c in whole) + "\n")
    return intact


def write_report(path, design, found):
    with open(path, "w") as file:
        file.write("cell master x_um y_um orientation region\n")
        for (row, column), kinds in sorted(found.items()):
            for cells in kinds.values():
                for _, master, name in cells:
                    component = design["components"][name]
                    x, y = component["location"]
                    file.write(f"{name} {master} {x:.3f} {y:.3f} {component['orientation']} r{row}_c{column}\n")


def main():
    parser = argparse.ArgumentParser(description="counts the spare cells of a placed or final DEF against the grid of the settings")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="the flow's Tcl settings of the level")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--report", help="write every spare cell with its master and place here")
    parser.add_argument("--start-def", help="for an ECO: the layout that the spare cells were placed in")
    parser.add_argument("--eco-report", help="for an ECO: write the cells used and the whole groups left here")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    mix = group_mix(settings)
    _, macros = read_lefs(args.lef)
    design = read_def(args.def_file)
    if design["die"] is None or not design["rows"]:
        raise SystemExit(f"error: {args.def_file} has no DIEAREA or no rows")
    unknown = sorted({c["master"] for c in design["components"].values()} - set(macros))
    if unknown:
        raise SystemExit(f"error: {len(unknown)} masters without a LEF, such as {unknown[0]}")

    regions, (rows, columns) = grid_regions(design, macros, settings)
    netlist = Netlist(design, macros)
    report = Report()
    print(f"grid: {rows} by {columns} regions of at most {settings['spare_pitch']} um, "
          f"{sum(1 for _, holds in regions.values() if holds)} with enough free rows for a group")
    if args.start_def:
        start = read_def(args.start_def)
        start_report = Report()
        start_found = check_groups(start_report, start, macros, regions, mix)
        if start_report.failures:
            raise SystemExit(f"error: {args.start_def} does not hold whole spare groups")
        found = check_eco(report, design, macros, netlist, start, start_found, mix, args.eco_report)
    else:
        found = check_groups(report, design, macros, regions, mix)
    check_ties(report, netlist, found, mix)
    check_outputs(report, netlist, found, mix)
    check_flops(report, netlist, found, settings)
    if not args.start_def:
        check_reach(report, design, macros, found, settings)
    if args.report:
        write_report(args.report, design, found)
    print(f"spares: {len(report.passes)} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
