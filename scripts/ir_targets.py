#!/usr/bin/env python3
"""Supply drop targets that sign-off does not judge: the PLL's own supply pins,
and the drop of the top and a slice added together on each rail."""
import argparse
import csv
import os
import sys


def read_drops(path, volts, ground):
    """Drop in percent of the supply at every pin row of a voltage file."""
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL  missing voltage file {path}")
    rows = []
    with open(path, newline="") as f:
        reader = csv.reader(f)
        header = next(reader, None)
        if header is None or header[0] != "Instance" or header[-1] != "Voltage":
            raise SystemExit(f"FAIL  {path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise SystemExit(f"FAIL  {path} line {number}: {len(row)} fields")
            try:
                value = float(row[-1])
            except ValueError:
                raise SystemExit(f"FAIL  {path} line {number}: voltage '{row[-1]}'")
            drop = value if ground else volts - value
            rows.append((row[0].replace("\\", ""), 100.0 * drop / volts))
    if not rows:
        raise SystemExit(f"FAIL  {path}: no pins")
    return rows


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--top", required=True, help="sign-off folder of the top")
    ap.add_argument("--slice", required=True, help="sign-off folder of the slice")
    ap.add_argument("--volts", type=float, required=True)
    ap.add_argument("--pll", default="u_clocking/u_pll")
    ap.add_argument("--slices", default="u_slice0,u_slice1,u_slice2,u_slice3")
    ap.add_argument("--power-net", default="VDD")
    ap.add_argument("--ground-net", default="VSS")
    ap.add_argument("--pll-max", type=float, default=1.0)
    ap.add_argument("--sum-max", type=float, default=3.0)
    args = ap.parse_args()

    failed = False
    print(f"{'rail':5} {'figure':34} {'drop %':>8} {'limit %':>8}  verdict")
    for net, ground in ((args.power_net, False), (args.ground_net, True)):
        top = read_drops(os.path.join(args.top, "ir", f"{net}.voltage.csv"), args.volts, ground)
        block = read_drops(os.path.join(args.slice, "ir", f"{net}.voltage.csv"), args.volts, ground)

        pll = [drop for name, drop in top if name == args.pll]
        if not pll:
            raise SystemExit(f"FAIL  no pin of {args.pll} on {net} in the top's drop")
        figures = [("PLL supply pins", max(pll), args.pll_max)]

        slice_drop = max(drop for _, drop in block)
        for instance in args.slices.split(","):
            at_slice = [drop for name, drop in top if name == instance]
            if not at_slice:
                raise SystemExit(f"FAIL  no pin of {instance} on {net} in the top's drop")
            figures.append((f"top at {instance} + slice", max(at_slice) + slice_drop, args.sum_max))

        for figure, drop, limit in figures:
            verdict = "pass" if drop <= limit else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{net:5} {figure:34} {drop:8.3f} {limit:8.3f}  {verdict}")
        print(f"{net:5} {'(slice alone, worst pin)':34} {slice_drop:8.3f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
