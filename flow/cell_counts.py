#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
VT_SUFFIX = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}
SKIP = ("module", "input", "output", "inout", "wire", "assign", "reg")


def threshold(master):
    match = re.search(r"_ASAP7_75t(_[A-Z]+)$", master)
    return VT_SUFFIX.get(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--macros", type=int, help="the number of macro instances the netlist must hold")
    args = parser.parse_args()

    masters = collections.Counter()
    with open(args.netlist) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match and match.group(1) not in SKIP:
                masters[match.group(1)] += 1

    cells = {m: n for m, n in masters.items() if threshold(m)}
    physical = {m: n for m, n in cells.items() if re.match(r"(TAPCELL|FILLER|DECAP)", m)}
    logic = {m: n for m, n in cells.items() if m not in physical}
    macros = {m: n for m, n in masters.items() if not threshold(m)}
    total = sum(logic.values())
    flops = sum(n for m, n in logic.items() if re.match(r"(S?DFF|SDF|DFF)", m))
    scan = sum(n for m, n in logic.items() if m.startswith("SDF"))
    gates = sum(n for m, n in logic.items() if m.startswith("ICG"))
    by_vt = collections.Counter()
    for master, count in logic.items():
        by_vt[threshold(master)] += count

    print(f"cells {total}")
    print(f"flops {flops}")
    print(f"scan_flops {scan}")
    print(f"clock_gates {gates}")
    print(f"taps_and_fill {sum(physical.values())}")
    for vt in ("LVT", "RVT", "SLVT"):
        share = 100.0 * by_vt[vt] / total if total else 0.0
        print(f"{vt.lower()} {by_vt[vt]} {share:.1f}%")
    for master, count in sorted(macros.items()):
        print(f"macro {master} {count}")

    status = 0
    slvt_share = 100.0 * by_vt["SLVT"] / total if total else 0.0
    if slvt_share > args.max_slvt:
        print(f"error: SLVT share {slvt_share:.1f}% is over {args.max_slvt}%", file=sys.stderr)
        status = 1
    macro_count = sum(macros.values())
    if args.macros is not None and macro_count != args.macros:
        print(f"error: {macro_count} macro instances, expected {args.macros}", file=sys.stderr)
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
