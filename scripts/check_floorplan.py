#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math
import re
import subprocess
import sys
import tomllib

# floorplan targets of each level, from the plan's floorplan and scan sections
TARGETS = {
    "pcr_slice": {
        "utilization_start": (0.53, 0.55),
        "utilization_max": 0.62,
        "sides": [("*", "east")],
        "orientations": [("*", ["N", "FN"])],
        "pins_face": "channel",
        "balanced_chains": True,
    },
    "pcr_top": {
        "utilization_start": None,
        "utilization_max": None,
        "sides": [("egress_*", "north"), ("*", "south")],
        "orientations": [("u_slice0", ["N"]), ("u_slice1", ["N"]), ("u_slice2", ["FN"]), ("u_slice3", ["FN"]), ("u_pll", ["N"])],
        "pins_face": "spine",
        "slices": ["u_slice0", "u_slice1", "u_slice2", "u_slice3"],
        "slice_chains": 4,
        "column_gap_max": 12.0,
        "balanced_chains": False,
    },
}

SETTINGS = [
    "die_width", "die_height", "signal_layers", "clock_layers", "pin_layers", "pin_groups", "supply_pin_layers",
    "core_space", "macro_channel", "macro_row_halo", "macro_keepout", "scan_chains", "scan_in_port", "scan_out_port",
    "scan_first_bit", "scan_enable",
]

PASS_THROUGH = ("BUF", "HB", "INV")

# the kit's sequential masters, from its SEQ liberty files
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG")


class Report:
    def __init__(self):
        self.failures = []
        self.passes = []

    def check(self, name, ok, detail):
        (self.passes if ok else self.failures).append((name, detail))
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")


# settings
def read_settings(path):
    script = f"source {{{path}}}\n"
    for name in SETTINGS:
        script += f"if {{[info exists {name}]}} {{ puts \"{name}\\t[set {name}]\" }}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise SystemExit(f"error: tclsh could not read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.strip()
    return settings


def tcl_list(text):
    return [item.strip("{}") for item in re.findall(r"\{[^}]*\}|\S+", text)]


def layer_span(text, order):
    low, _, high = text.partition("-")
    high = high or low
    return order.index(low), order.index(high)


# lef
def read_lefs(paths):
    layers = []
    macros = {}
    for path in paths:
        tokens = strip_comments(open(path).read()).split()
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word == "PROPERTYDEFINITIONS":
                while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == "PROPERTYDEFINITIONS"):
                    index += 1
                index += 2
                continue
            if word == "LAYER" and index + 3 < len(tokens) and tokens[index + 2] == "TYPE" and tokens[index + 3] == "ROUTING":
                if tokens[index + 1] not in layers:
                    layers.append(tokens[index + 1])
            if word == "MACRO":
                index = read_macro(tokens, index, macros)
                continue
            index += 1
    return layers, macros


def read_macro(tokens, index, macros):
    name = tokens[index + 1]
    macro = {"name": name, "class": "", "size": (0.0, 0.0), "pins": {}, "obs": []}
    index += 2
    pin = None
    layer = None
    in_obs = False
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and tokens[index + 1] == name:
            macros[name] = macro
            return index + 2
        if word == "CLASS" and pin is None and not in_obs and not macro["class"]:
            macro["class"] = tokens[index + 1]
        elif word == "SIZE" and pin is None:
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
        elif word == "PIN":
            pin = tokens[index + 1]
            macro["pins"][pin] = {"direction": "", "use": "SIGNAL", "rects": []}
            index += 2
            continue
        elif word == "OBS":
            in_obs = True
        elif word == "END" and pin is not None and tokens[index + 1] == pin:
            pin = None
            index += 2
            continue
        elif word == "END" and in_obs and pin is None:
            in_obs = False
        elif word == "DIRECTION" and pin is not None:
            macro["pins"][pin]["direction"] = tokens[index + 1]
        elif word == "USE" and pin is not None:
            macro["pins"][pin]["use"] = tokens[index + 1]
        elif word == "LAYER":
            layer = tokens[index + 1]
        elif word == "RECT":
            rect = tuple(float(value) for value in tokens[index + 1:index + 5])
            if pin is not None:
                macro["pins"][pin]["rects"].append((layer, rect))
            elif in_obs:
                macro["obs"].append((layer, rect))
            index += 5
            continue
        index += 1
    raise SystemExit(f"error: LEF macro {name} has no end")


def strip_comments(text):
    return re.sub(r"#[^\n]*", "", text)


# def
def read_def(path):
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "routed_layers": set(), "blockages": []}
    text = strip_comments(open(path).read())
    section = None
    for statement in text.split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        while len(tokens) >= 2 and tokens[0] == "END":
            section = None
            tokens = tokens[2:]
        if not tokens:
            continue
        if tokens[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and len(tokens) == 2:
            section = tokens[0]
            continue
        if section is None:
            read_header(tokens, design)
        elif section == "COMPONENTS":
            read_component(tokens, design)
        elif section == "PINS":
            read_pin(tokens, design)
        elif section == "NETS":
            read_net(tokens, design, special=False)
        elif section == "SPECIALNETS":
            read_net(tokens, design, special=True)
        elif section == "BLOCKAGES":
            read_blockage(tokens, design)
    return design


def read_header(tokens, design):
    if tokens[0] == "UNITS":
        design["units"] = float(tokens[3])
    elif tokens[0] == "DIEAREA":
        values = [float(value) / design["units"] for value in tokens if re.fullmatch(r"-?\d+(\.\d+)?", value)]
        xs, ys = values[0::2], values[1::2]
        design["die"] = (min(xs), min(ys), max(xs), max(ys))
    elif tokens[0] == "ROW":
        scale = design["units"]
        x, y = float(tokens[3]) / scale, float(tokens[4]) / scale
        count_x, count_y = int(tokens[7]), int(tokens[9])
        step_x = float(tokens[11]) / scale if len(tokens) > 11 else 0.0
        step_y = float(tokens[12]) / scale if len(tokens) > 12 else 0.0
        design["rows"].append((tokens[2], x, y, count_x, count_y, step_x, step_y))


def read_component(tokens, design):
    if tokens[0] != "-":
        return
    component = {"master": tokens[2], "status": None, "location": None, "orientation": "N"}
    for index, word in enumerate(tokens):
        if word in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
            scale = design["units"]
            component["status"] = word
            component["location"] = (float(tokens[index + 2]) / scale, float(tokens[index + 3]) / scale)
            component["orientation"] = tokens[index + 5]
    design["components"][tokens[1]] = component


def read_pin(tokens, design):
    if tokens[0] != "-":
        return
    pin = {"net": None, "direction": "", "use": "SIGNAL", "layers": [], "location": None, "orientation": "N"}
    for index, word in enumerate(tokens):
        if word == "NET":
            pin["net"] = tokens[index + 1]
        elif word == "DIRECTION":
            pin["direction"] = tokens[index + 1]
        elif word == "USE":
            pin["use"] = tokens[index + 1]
        elif word == "LAYER":
            pin["layers"].append(tokens[index + 1])
        elif word in ("PLACED", "FIXED") and tokens[index + 1] == "(":
            scale = design["units"]
            pin["location"] = (float(tokens[index + 2]) / scale, float(tokens[index + 3]) / scale)
            pin["orientation"] = tokens[index + 5]
    design["pins"][tokens[1]] = pin


def read_net(tokens, design, special):
    if tokens[0] != "-":
        return
    name = tokens[1]
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        connections.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    layers = set()
    for position, word in enumerate(tokens):
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(tokens):
            following = tokens[position + 1]
            if special and following.replace(".", "").isdigit() and position + 2 < len(tokens):
                following = tokens[position + 2]
            layers.add(following)
        if word == "+" and position + 1 < len(tokens) and tokens[position + 1] == "POLYGON":
            layers.add(tokens[position + 2])
        if word == "+" and position + 1 < len(tokens) and tokens[position + 1] == "RECT":
            layers.add(tokens[position + 2])
    if special:
        design["special_layers"].update(layers)
    else:
        design["nets"][name] = connections
        design["routed_layers"].update(layers)


def read_blockage(tokens, design):
    if tokens[0] != "-":
        return
    kind = tokens[1]
    layer = tokens[2] if kind == "LAYER" else None
    values = []
    for index, word in enumerate(tokens):
        if word == "RECT":
            values = [float(value) / design["units"] for value in tokens[index + 1:] if re.fullmatch(r"-?\d+(\.\d+)?", value)][:4]
    if values:
        design["blockages"].append((kind, layer, tuple(values)))


# geometry
def placed_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def clip(box, bound):
    return (max(box[0], bound[0]), max(box[1], bound[1]), min(box[2], bound[2]), min(box[3], bound[3]))


def pin_edge(macro):
    width, height = macro["size"]
    gaps = {"W": [], "E": [], "S": [], "N": []}
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, rect in pin["rects"]:
            gaps["W"].append(rect[0])
            gaps["E"].append(width - rect[2])
            gaps["S"].append(rect[1])
            gaps["N"].append(height - rect[3])
    if not gaps["W"]:
        return None
    return min(gaps, key=lambda side: sum(gaps[side]) / len(gaps[side]))


def turned_edge(edge, orientation):
    flips = {
        "N": {}, "FN": {"W": "E", "E": "W"}, "S": {"W": "E", "E": "W", "S": "N", "N": "S"}, "FS": {"S": "N", "N": "S"},
    }
    return flips.get(orientation, {}).get(edge, edge) if orientation in flips else None


def first_match(rules, name):
    for pattern, value in rules:
        if fnmatch.fnmatchcase(name, pattern):
            return value
    return None


# checks
def check_outline(report, design, settings):
    die = design["die"]
    want = (float(settings["die_width"]), float(settings["die_height"]))
    have = (die[2] - die[0], die[3] - die[1])
    report.check("outline", all(abs(a - b) < 0.01 for a, b in zip(want, have)),
                 f"die {have[0]:.2f} x {have[1]:.2f} um, settings {want[0]:.2f} x {want[1]:.2f} um")


def core_box(design, macros):
    heights = [macro["size"][1] for macro in macros.values() if macro["class"] == "CORE"]
    height = min(heights) if heights else 0.27
    boxes = []
    for _, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        width = count_x * step_x if step_x else 0.0
        tall = count_y * step_y if count_y > 1 and step_y else height
        boxes.append((x, y, x + width, y + tall))
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def cell_utilization(design, macros, settings, count_unplaced):
    # the rows stop at the macros, so the core is the die less the settings' margins where they are given
    core = core_box(design, macros)
    if "core_space" in settings:
        bottom, top, left, right = (float(value) for value in tcl_list(settings["core_space"]))
        die = design["die"]
        core = (die[0] + left, die[1] + bottom, die[2] - right, die[3] - top)
    if core is None:
        return None
    cell_area = 0.0
    macro_area = 0.0
    unplaced = 0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            continue
        if master["class"] == "BLOCK":
            if component["location"] is not None:
                macro_area += area(clip(placed_box(component, macros), core))
            continue
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        if component["location"] is None:
            unplaced += 1
            if not count_unplaced:
                continue
            width, height = master["size"]
            cell_area += width * height
        else:
            cell_area += area(placed_box(component, macros))
    free = area(core) - macro_area
    utilization = cell_area / free if free > 0 else math.inf
    detail = f"{utilization:.3f} ({cell_area:.0f} um2 of cells in {free:.0f} um2 beside {macro_area:.0f} um2 of macros)"
    return utilization, unplaced, detail


def check_utilization(report, design, macros, settings, targets, start_design):
    measured = cell_utilization(design, macros, settings, False)
    if measured is None:
        report.check("utilization", False, "the DEF has no rows")
        return
    utilization, unplaced, detail = measured
    report.check("placed", unplaced == 0, f"{unplaced} components without a location")
    limit = targets["utilization_max"]
    if limit is None:
        report.check("utilization", True, detail + ", no target at this level")
    else:
        report.check("utilization", utilization <= limit, detail + f", at most {limit:.2f}")
    window = targets["utilization_start"]
    if window is None or start_design is None:
        return
    measured = cell_utilization(start_design, macros, settings, True)
    if measured is None:
        report.check("start utilization", False, "the floorplan DEF has no rows")
        return
    utilization, _, detail = measured
    low, high = window
    report.check("start utilization", low <= utilization <= high, detail + f", from {low:.2f} to {high:.2f}")


def check_keepouts(report, design, macros, settings):
    halo = float(settings.get("macro_row_halo", "0") or 0)
    keepout = float(settings.get("macro_keepout", "0") or 0)
    blocks = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master and master["class"] == "BLOCK" and component["location"] is not None:
            # the pll alone carries the wide placement keep-out
            margin = keepout if component["master"] == "pcr_pll" else halo
            blocks.append((name, grow(placed_box(component, macros), margin - 0.001), margin))
    intruders = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component["location"] is None:
            continue
        box = placed_box(component, macros)
        for block, zone, margin in blocks:
            if overlap(box, zone):
                intruders.append(f"{name} within {margin} um of {block}")
    report.check("keepouts", not intruders,
                 f"{len(intruders)} cells inside a macro keep-out" + (f", such as {intruders[0]}" if intruders else ""))


def check_pins(report, design, settings, targets, layer_order, top_layer):
    die = design["die"]
    side_layers = {}
    for item in tcl_list(settings.get("pin_layers", "")):
        side, _, layers = item.partition("=")
        side_layers[side] = layers.split(",")
    groups = []
    for item in tcl_list(settings.get("pin_groups", "")):
        side, low, high, patterns = item.split(":")
        groups.append((side, float(low), float(high), patterns.split(",")))
    wrong = []
    count = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        if pin["location"] is None:
            wrong.append(f"{name} is not placed")
            continue
        x, y = pin["location"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        if distances[side] > 1.0:
            wrong.append(f"{name} lies {distances[side]:.2f} um inside the edge")
            continue
        wanted = first_match(targets["sides"], name)
        if wanted and side != wanted:
            wrong.append(f"{name} on the {side} edge, planned {wanted}")
        allowed = side_layers.get(side)
        if allowed is None:
            wrong.append(f"{name} on the {side} edge, which the settings give no layers")
        for layer in pin["layers"]:
            if allowed is not None and layer not in allowed:
                wrong.append(f"{name} on {layer}, the {side} edge takes {','.join(allowed)}")
            if layer in layer_order and layer_order.index(layer) > layer_order.index(top_layer):
                wrong.append(f"{name} on {layer}, above {top_layer}")
        along = y if side in ("east", "west") else x
        for group_side, low, high, patterns in groups:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                if group_side != side or not low - 0.01 <= along <= high + 0.01:
                    wrong.append(f"{name} at {along:.2f} um on the {side} edge, its group is {group_side} {low:g} to {high:g}")
                break
    report.check("pins", not wrong and count > 0,
                 f"{count} signal pins, {len(wrong)} out of place" + (f", such as {wrong[0]}" if wrong else ""))


def check_macros(report, design, macros, settings, targets):
    blocks = {}
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master and master["class"] == "BLOCK":
            blocks[name] = component
    wrong = []
    for name, component in blocks.items():
        if component["status"] not in ("FIXED", "PLACED"):
            wrong.append(f"{name} is not placed")
            continue
        wanted = first_match(targets["orientations"], name)
        if wanted is None:
            continue
        if component["orientation"] not in wanted:
            wrong.append(f"{name} is {component['orientation']}, planned {'/'.join(wanted)}")
    report.check("macro orientation", not wrong and bool(blocks),
                 f"{len(blocks)} macros, {len(wrong)} wrong" + (f", such as {wrong[0]}" if wrong else ""))

    facing = []
    channel = float(settings.get("macro_channel", "0") or 0)
    die = design["die"]
    boxes = {name: placed_box(component, macros) for name, component in blocks.items() if component["location"]}
    for name, component in blocks.items():
        master = macros[component["master"]]
        edge = pin_edge(master)
        if edge is None or name not in boxes:
            continue
        edge = turned_edge(edge, component["orientation"])
        if targets["pins_face"] == "spine" and master["name"] == "pcr_pll":
            continue
        if edge not in ("W", "E"):
            facing.append(f"{name} has its pins on the {edge} edge")
            continue
        box = boxes[name]
        if targets["pins_face"] == "spine":
            centre = (die[0] + die[2]) / 2
            towards = "E" if (box[0] + box[2]) / 2 < centre else "W"
            if edge != towards:
                facing.append(f"{name} has its pins on the {edge} edge, away from the spine")
            continue
        gap = math.inf
        for other, other_box in boxes.items():
            if other == name or not (other_box[1] < box[3] and box[1] < other_box[3]):
                continue
            if edge == "W" and other_box[2] <= box[0] + 0.001:
                gap = min(gap, box[0] - other_box[2])
            if edge == "E" and other_box[0] >= box[2] - 0.001:
                gap = min(gap, other_box[0] - box[2])
        if gap < channel - 0.01:
            facing.append(f"{name} faces a {gap:.2f} um channel with its pins, {channel} planned")
    report.check("macro pin channels", not facing,
                 f"{len(facing)} macros with no channel at their pins" + (f", such as {facing[0]}" if facing else ""))

    if "slices" in targets:
        missing = [name for name in targets["slices"] if name not in boxes]
        if missing:
            report.check("slice columns", False, f"{', '.join(missing)} not found")
            return
        gaps = []
        for lower, upper in (("u_slice0", "u_slice1"), ("u_slice2", "u_slice3")):
            gaps.append(boxes[upper][1] - boxes[lower][3])
        limit = targets["column_gap_max"]
        report.check("slice columns", all(0 <= gap <= limit + 0.01 for gap in gaps),
                     f"gaps {', '.join(f'{gap:.2f}' for gap in gaps)} um between the slices of a column, at most {limit}")


def check_layers(report, design, settings, layer_order, limits):
    top_layer = limits["top_layer"]
    supply_layer = limits["top_supply_layer"]
    wrong = []
    for key in ("signal_layers", "clock_layers"):
        if key in settings:
            low, high = layer_span(settings[key], layer_order)
            if high > layer_order.index(top_layer):
                wrong.append(f"{key} {settings[key]} reaches above {top_layer}")
        else:
            wrong.append(f"the settings have no {key}")
    supply = tcl_list(settings.get("supply_pin_layers", ""))
    if supply != [supply_layer]:
        wrong.append(f"supply pins on {' '.join(supply) or 'nothing'}, planned {supply_layer}")
    for layer in design["routed_layers"]:
        if layer in layer_order and layer_order.index(layer) > layer_order.index(top_layer):
            wrong.append(f"signal wires on {layer}, above {top_layer}")
    for layer in design["special_layers"]:
        if layer in layer_order and layer_order.index(layer) > layer_order.index(supply_layer):
            wrong.append(f"supply wires on {layer}, above {supply_layer}")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") and pin["layers"] and set(pin["layers"]) != {supply_layer}:
            wrong.append(f"supply pin {name} on {','.join(pin['layers'])}, planned {supply_layer}")
    report.check("routing layers", not wrong,
                 f"signals to {top_layer}, supplies to {supply_layer}" + (f", but {wrong[0]}" if wrong else ""))


def build_fanout(design, macros):
    loads = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                direction = design["pins"].get(pin, {}).get("direction", "")
                if direction == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            master = macros.get(design["components"].get(component, {}).get("master"))
            direction = master["pins"].get(pin, {}).get("direction", "INPUT") if master else "INPUT"
            if direction == "OUTPUT":
                drivers[net] = (component, pin)
            else:
                loads.setdefault(net, []).append((component, pin))
    outputs = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component != "PIN" and drivers.get(net) == (component, pin):
                outputs.setdefault(component, []).append(net)
    return loads, outputs


def reach(net, design, loads, outputs, wanted, latches=None):
    # follow buffers and inverters from a net to the scan inputs and block pins that it reaches
    found = []
    seen = set()
    queue = [net]
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for component, pin in loads.get(current, []):
            if component == "PIN":
                found.append(("PIN", pin))
                continue
            if component not in design["components"]:
                continue
            master = design["components"][component]["master"]
            if wanted(component, master, pin):
                found.append((component, pin))
            elif master.startswith(PASS_THROUGH) and pin == "A":
                queue.extend(outputs.get(component, []))
            elif master.startswith("DLL") and pin == "D":
                if latches is not None:
                    latches.add(component)
                queue.extend(outputs.get(component, []))
    return found


def scan_muxes(design, loads, outputs):
    # an AO22 in front of a DFFASR flop's D, through any buffers that repair added, takes the chain on its A2
    muxes = {}
    for name, component in design["components"].items():
        if not component["master"].startswith("AO22"):
            continue
        queue = list(outputs.get(name, []))
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                master = design["components"].get(load, {}).get("master", "")
                if master.startswith("DFFASR") and pin == "D":
                    muxes[name] = load
                elif master.startswith(("BUF", "HB")) and pin == "A":
                    queue.extend(outputs.get(load, []))
    return muxes


def check_scan(report, design, macros, settings, targets):
    chains = int(settings.get("scan_chains", "0") or 0)
    first = int(settings.get("scan_first_bit", "0") or 0)
    scan_in = settings.get("scan_in_port", "scan_in")
    scan_out = settings.get("scan_out_port", "scan_out")
    loads, outputs = build_fanout(design, macros)
    port_nets = {name: pin["net"] for name, pin in design["pins"].items()}
    flops = {name for name, component in design["components"].items() if component["master"].startswith("SDF")}
    sequential = {name: component["master"] for name, component in design["components"].items()
                  if component["master"].startswith(SEQUENTIAL)}
    gates = sorted(name for name, master in sequential.items() if master.startswith("ICG"))
    muxes = scan_muxes(design, loads, outputs)

    def scan_input(component, master, pin):
        return ((master.startswith("SDF") and pin == "SI") or (component in muxes and pin == "A2")
                or (master == "pcr_slice" and pin.startswith("scan_in")))

    wrong = []
    lengths = []
    on_chain = set()
    latches = set()
    for chain in range(chains):
        bit = first + chain
        net = port_nets.get(f"{scan_in}[{bit}]")
        end = f"{scan_out}[{bit}]"
        length = 0
        while True:
            if net is None:
                wrong.append(f"chain {bit} breaks after {length} flops")
                break
            found = reach(net, design, loads, outputs, scan_input, latches)
            nexts = [item for item in found if item[0] != "PIN"]
            ends = [item for item in found if item == ("PIN", end)]
            if len(nexts) == 1 and not ends:
                flop = muxes.get(nexts[0][0], nexts[0][0])
                if flop in on_chain:
                    wrong.append(f"chain {bit} loops at {flop}")
                    break
                on_chain.add(flop)
                length += 1
                qn = [n for n in outputs.get(flop, [])]
                net = qn[0] if qn else None
                continue
            if ends and not nexts:
                lengths.append(length)
                break
            wrong.append(f"chain {bit} forks or stops after {length} flops ({len(nexts)} scan inputs, {len(ends)} ends)")
            break
    missed = sorted(flops - on_chain)
    if missed:
        wrong.append(f"{len(missed)} scan flops on no chain, such as {missed[0]}")
    plain = sorted(set(sequential) - flops - on_chain - latches - set(gates))
    if plain:
        wrong.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    # the top's chains follow its clock domains, so only the slice's are held to one length
    if targets["balanced_chains"] and lengths and max(lengths) - min(lengths) > max(1, 0.05 * max(lengths)):
        wrong.append(f"chains of {min(lengths)} to {max(lengths)} flops")
    report.check("scan chains", not wrong and len(lengths) == chains and chains > 0,
                 f"{len(lengths)} of {chains} chains complete, {len(on_chain)} flops, lengths {lengths}"
                 + (f", {len(gates)} clock gates exempt" if gates else "")
                 + (f", but {wrong[0]}" if wrong else ""))

    if "slices" in targets:
        broken = []
        for index, slice_name in enumerate(targets["slices"]):
            for lane in range(targets["slice_chains"]):
                bit = index * targets["slice_chains"] + lane
                found = reach(port_nets.get(f"{scan_in}[{bit}]"), design, loads, outputs, scan_input)
                if found != [(slice_name, f"scan_in[{lane}]")]:
                    broken.append(f"{scan_in}[{bit}] does not reach {slice_name}/scan_in[{lane}] alone")
                source = [net for net, connections in design["nets"].items() if (slice_name, f"scan_out[{lane}]") in connections]
                found = reach(source[0], design, loads, outputs, scan_input) if source else []
                if found != [("PIN", f"{scan_out}[{bit}]")]:
                    broken.append(f"{slice_name}/scan_out[{lane}] does not reach {scan_out}[{bit}] alone")
        report.check("slice scan ports", not broken,
                     f"{len(targets['slices']) * targets['slice_chains']} chains through the slices"
                     + (f", but {broken[0]}" if broken else ""))


def main():
    parser = argparse.ArgumentParser(description="holds a placed DEF and the flow settings to the floorplan and scan targets")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="the flow's Tcl settings of the level")
    parser.add_argument("--limits", required=True, help="the level's limits, for the routing layers")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--start-def", help="the floorplan DEF, for the starting utilization")
    parser.add_argument("--json", help="write the results here")
    args = parser.parse_args()

    targets = TARGETS[args.level]
    settings = read_settings(args.settings)
    with open(args.limits, "rb") as file:
        limits = tomllib.load(file)["routing"]
    layer_order, macros = read_lefs(args.lef)
    design = read_def(args.def_file)
    if design["die"] is None:
        raise SystemExit(f"error: {args.def_file} has no DIEAREA")
    unknown = sorted({c["master"] for c in design["components"].values()} - set(macros))
    report = Report()
    report.check("views", not unknown, f"{len(unknown)} masters without a LEF" + (f", such as {unknown[0]}" if unknown else ""))

    start_design = read_def(args.start_def) if args.start_def else None
    check_outline(report, design, settings)
    check_utilization(report, design, macros, settings, targets, start_design)
    check_keepouts(report, design, macros, settings)
    check_pins(report, design, settings, targets, layer_order, limits["top_layer"])
    check_macros(report, design, macros, settings, targets)
    check_layers(report, design, settings, layer_order, limits)
    check_scan(report, design, macros, settings, targets)

    if args.json:
        with open(args.json, "w") as file:
            json.dump({"passed": [n for n, _ in report.passes], "failed": [n for n, _ in report.failures]}, file, indent=2)
    print(f"{args.level}: {len(report.passes)} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
