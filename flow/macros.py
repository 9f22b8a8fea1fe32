#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def snap(value, origin, step):
    return origin + math.floor((value - origin) / step + 1e-6) * step


def snap_up(value, origin, step):
    return origin + math.ceil((value - origin) / step - 1e-6) * step


def read_macros(path):
    macros = []
    with open(path) as table:
        for line in table:
            name, master, width, height = line.split()
            macros.append({"name": name, "master": master, "width": float(width), "height": float(height)})
    return macros


def parse_band(text):
    label, _, selectors = text.partition(":")
    pairs = []
    for selector in selectors.split(","):
        instance, _, master = selector.partition("=")
        pairs.append((instance, master))
    return label, pairs


def select(macros, pairs):
    chosen = []
    for instance, master in pairs:
        group = [m for m in macros if fnmatch.fnmatch(m["name"], instance) and fnmatch.fnmatch(m["master"], master)]
        chosen.extend(sorted(group, key=lambda m: natural_key(m["name"])))
    return chosen


def clear_pin_column(left, width, orientation, site_width, origin, pitch, pin_width):
    # the router drops a via straight onto an edge pin that a vertical track crosses, and pads it for minimum area
    # into the memory's own supply stripes beside the pin, so macros move east by whole sites until no track
    # crosses the column of their pin edge
    for step in range(int(round(pitch / site_width)) * 4 + 1):
        candidate = left + step * site_width
        column = candidate if orientation == "R0" else candidate + width - pin_width
        offset = (column - origin) % pitch
        if pin_width + 1e-6 < (pitch - offset) % pitch and offset > 1e-6:
            return candidate
    raise SystemExit("error: no site clears the pin column of a macro")


def place_bands(args, macros):
    # bands stack from the north edge down; in each band the macros pair up across a shared pin channel,
    # the west one of a pair mirrored so that its pin edge faces east
    x0, y0, x1, y1 = args.core
    site_width, row_height = args.site
    placed = []
    commands = []
    top = y1
    bands = [parse_band(text) for text in args.band]
    for index, (label, pairs) in enumerate(bands):
        members = select(macros, pairs)
        if not members:
            raise SystemExit(f"error: band {label} matches no macro")
        band_height = max(m["height"] for m in members)
        if index == len(bands) - 1:
            band_bottom = y0
            if y0 + band_height > top + 1e-6:
                raise SystemExit(f"error: the bands need {y0 + band_height - top:.2f} um more height")
        else:
            band_bottom = snap(top - band_height, y0, args.y_grid)
        x = x0
        for position, macro in enumerate(members):
            orientation = "MY" if position % 2 == 0 else "R0"
            if position % 2 == 1:
                x += args.channel
            elif position > 0:
                x += args.back_gap
            left = snap_up(x, x0, site_width)
            if args.pin_column:
                left = clear_pin_column(left, macro["width"], orientation, site_width, *args.pin_column)
            bottom = snap(band_bottom + (band_height - macro["height"]) / 2.0, y0, args.y_grid)
            commands.append(
                f"place_macro -macro_name {{{macro['name']}}} -location {{{left:.3f} {bottom:.3f}}} "
                f"-orientation {orientation} -exact"
            )
            placed.append((macro, left, bottom, orientation, label))
            x = left + macro["width"]
        top = band_bottom - args.gap

    missing = [m["name"] for m in macros if m["name"] not in {p[0]["name"] for p in placed}]
    if missing:
        raise SystemExit(f"error: {len(missing)} macros fall in no band, such as {missing[0]}")

    # the whole band is blocked for cells, channels aside
    for label in dict.fromkeys(p[4] for p in placed):
        members = [p for p in placed if p[4] == label]
        low = min(p[2] for p in members)
        high = max(p[2] + p[0]["height"] for p in members)
        for macro, left, bottom, orientation, _ in members:
            commands.append(
                f"create_blockage -region {{{left:.3f} {max(low - args.gap, y0):.3f} "
                f"{left + macro['width']:.3f} {min(high + args.gap, y1):.3f}}}"
            )
    east = max(p[1] + p[0]["width"] for p in placed)
    commands.append(f"set macro_east_edge {east:.3f}")
    return commands


def place_spine(args, macros):
    # four slices in the corners of the core, the east pair mirrored so that every slice faces the spine;
    # the remaining macro (the PLL) sits at the centre
    x0, y0, x1, y1 = args.core
    site_width, row_height = args.site
    blocks = sorted(
        [m for m in macros if fnmatch.fnmatch(m["master"], args.block_master)], key=lambda m: natural_key(m["name"])
    )
    others = [m for m in macros if m not in blocks]
    if len(blocks) != 4:
        raise SystemExit(f"error: expected four {args.block_master} instances, found {len(blocks)}")
    width = blocks[0]["width"]
    height = blocks[0]["height"]
    column_gap = (y1 - y0) - 2 * height
    if column_gap < 0:
        raise SystemExit(f"error: two slices need {-column_gap:.2f} um more core height")
    if column_gap > args.gap + 1e-6:
        raise SystemExit(f"error: {column_gap:.2f} um between the slices of a column, at most {args.gap} allowed")
    # the slices stand on the die's own grid, where the top's tracks start as the slice's do
    south = snap_up(y0, 0.0, args.y_grid)
    north = snap(y1 - height, 0.0, args.y_grid)
    west = x0
    east = snap(x1 - width, x0, site_width)
    corners = [(west, south, "R0"), (west, north, "R0"), (east, south, "MY"), (east, north, "MY")]
    commands = []
    for macro, (left, bottom, orientation) in zip(blocks, corners):
        commands.append(
            f"place_macro -macro_name {{{macro['name']}}} -location {{{left:.3f} {bottom:.3f}}} "
            f"-orientation {orientation} -exact"
        )
    for macro in others:
        left = snap((x0 + x1 - macro["width"]) / 2.0, x0, site_width)
        bottom = snap((y0 + y1 - macro["height"]) / 2.0, y0, args.y_grid)
        commands.append(
            f"place_macro -macro_name {{{macro['name']}}} -location {{{left:.3f} {bottom:.3f}}} -orientation R0 -exact"
        )
        halo = args.keepout
        commands.append(
            f"create_blockage -region {{{left - halo:.3f} {bottom - halo:.3f} "
            f"{left + macro['width'] + halo:.3f} {bottom + macro['height'] + halo:.3f}}}"
        )
    commands.append(f"set spine_west_edge {west + width:.3f}")
    commands.append(f"set spine_east_edge {east:.3f}")
    return commands


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("macros", help="table of name, master, width and height")
    parser.add_argument("--arrangement", choices=["bands", "spine"], required=True)
    parser.add_argument("--core", type=float, nargs=4, required=True)
    parser.add_argument("--site", type=float, nargs=2, required=True)
    parser.add_argument("--y-grid", type=float, required=True, help="vertical step of macro origins")
    parser.add_argument("--band", action="append", default=[], help="label:instance=master,...")
    parser.add_argument("--channel", type=float, default=7.0)
    parser.add_argument("--back-gap", type=float, default=0.0)
    parser.add_argument("--pin-column", type=float, nargs=3, metavar=("ORIGIN", "PITCH", "PIN_WIDTH"),
                        help="vertical tracks that must miss the pin edge of each macro")
    parser.add_argument("--gap", type=float, default=0.54)
    parser.add_argument("--block-master", default="pcr_slice")
    parser.add_argument("--keepout", type=float, default=6.0)
    args = parser.parse_args()

    macros = read_macros(args.macros)
    if args.arrangement == "bands":
        commands = place_bands(args, macros)
    else:
        commands = place_spine(args, macros)
    print("\n".join(commands))
    return 0


if __name__ == "__main__":
    sys.exit(main())
