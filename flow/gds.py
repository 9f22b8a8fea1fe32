#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts merged in."""
import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="pattern of cells that may stay empty because the kit has no layout for them")
    parser.add_argument("--via-layer", action="append", default=[], help="layer/datatype of a via layer")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # the reader takes relative paths from the DEF's folder, so every file is named by its full path
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # every cell under the top needs its layout, except those named as empty on purpose
    empty = []
    faults = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if not cell.bbox().empty():
            continue
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
            empty.append(cell.name)
        else:
            faults.append(cell.name)
    if faults:
        print(f"gds: {len(faults)} cells have no layout: {' '.join(sorted(faults)[:20])}", file=sys.stderr)
        return 1

    # vias come from the technology LEF; a LEF that is not found only warns in the reader, so missing vias stop here
    via_shapes = 0
    for spec in args.via_layer:
        number, datatype = (int(part) for part in spec.split("/"))
        index = layout.find_layer(number, datatype)
        if index is not None:
            via_shapes += sum(1 for _ in top.begin_shapes_rec(index).each())
    if via_shapes == 0:
        print("gds: no via shapes in the routed design", file=sys.stderr)
        return 1

    # no time stamps, so that the same layout streams to the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"gds: {top.name}, {len(list(top.each_inst()))} instances, {via_shapes} via shapes, "
          f"empty on purpose: {' '.join(sorted(empty)) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
