#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def parse_track(text):
    layer, origin, pitch, width = text.split(":")
    return layer, float(origin), float(pitch), float(width)


def parse_group(text):
    side, low, high, patterns = text.split(":")
    return side, float(low), float(high), patterns.split(",")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ports", help="table of port names")
    parser.add_argument("--die", type=float, nargs=4, required=True)
    parser.add_argument("--group", action="append", required=True, help="side:low:high:pattern,... in um along the edge")
    parser.add_argument("--track", action="append", required=True, help="layer:origin:pitch:width")
    parser.add_argument("--side-layers", action="append", default=[], help="side=layer,layer")
    parser.add_argument("--length", type=float, default=0.4)
    args = parser.parse_args()

    ports = [line.split()[0] for line in open(args.ports) if line.strip()]
    tracks = {layer: (origin, pitch, width) for layer, origin, pitch, width in map(parse_track, args.track)}
    side_layers = {}
    for text in args.side_layers:
        side, layers = text.split("=")
        side_layers[side] = layers.split(",")
    x0, y0, x1, y1 = args.die

    taken = set()
    commands = []
    for side, low, high, patterns in map(parse_group, args.group):
        members = []
        for pattern in patterns:
            found = sorted((p for p in ports if fnmatch.fnmatch(p, pattern) and p not in taken), key=natural_key)
            taken.update(found)
            members.extend(found)
        if not members:
            raise SystemExit(f"error: no port matches {patterns}")
        layers = side_layers[side]
        step = (high - low) / len(members)
        # each layer keeps its own minimum spacing, so the slot pitch only has to clear the coarser track
        needed = max(tracks[layer][1] for layer in layers) * 2 / len(layers)
        if step < needed:
            raise SystemExit(f"error: {len(members)} ports need {needed * len(members):.1f} um, {high - low:.1f} given")
        for index, port in enumerate(members):
            layer = layers[index % len(layers)]
            origin, pitch, width = tracks[layer]
            along = low + (index + 0.5) * step
            along = origin + round((along - origin) / pitch) * pitch
            if side in ("east", "west"):
                x = x1 if side == "east" else x0
                location = f"{x:.3f} {along:.3f}"
                size = f"{args.length} {width:.3f}"
            else:
                y = y1 if side == "north" else y0
                location = f"{along:.3f} {y:.3f}"
                size = f"{width:.3f} {args.length}"
            commands.append(
                f"place_pin -pin_name {{{port}}} -layer {layer} -location {{{location}}} "
                f"-pin_size {{{size}}} -force_to_die_boundary"
            )

    left = [p for p in ports if p not in taken]
    if left:
        raise SystemExit(f"error: {len(left)} ports are in no group, such as {left[0]}")
    print("\n".join(commands))
    return 0


if __name__ == "__main__":
    sys.exit(main())
