#!/usr/bin/env python3
"""Port budgets of a level, from the constraints that sign-off wrote out as it timed the layout."""
import argparse
import re
import sys

CLOCK = re.compile(r"^create_clock -name (\S+) -period ([\d.]+)")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty -setup ([\d.]+) (\S+)")
DELAY = re.compile(r"^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{(\S+)\}\]\s*$")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{(\S+)\}\]")
BOUND = re.compile(r"^set_max_delay (.*) ([\d.]+)\s*$")


def read(path):
    periods, uncertainty, ports, bounds = {}, {}, {}, {}
    with open(path) as f:
        lines = f.read().replace("\\\n", " ").splitlines()
    for line in lines:
        if (m := BOUND.match(line)) and "-to" not in m[1]:
            for port in re.findall(r"\[get_ports \{(\S+)\}\]", m[1]):
                bounds[port] = float(m[2])
        elif m := CLOCK.match(line):
            periods[m[1]] = float(m[2])
        elif m := UNCERTAINTY.match(line):
            uncertainty[m[2]] = float(m[1])
        elif m := DELAY.match(line):
            direction, value, clock, options, port = m[1], float(m[2]), m[3], m[4].split(), m[5]
            edge = "rise" if "-rise" in options else "fall" if "-fall" in options else "both"
            reference = REFERENCE.search(m[4])
            entry = ports.setdefault((port, direction, clock, edge), {"reference": None})
            entry["reference"] = reference[1] if reference else None
            for side in ("min", "max"):
                if f"-{side}" in options or not {"-min", "-max"} & set(options):
                    entry[side] = value
    if not periods or not ports:
        raise SystemExit(f"FAIL {path}: no clock or no port delay")
    return periods, uncertainty, ports, bounds


def bits(names):
    """ingress_data[0] .. ingress_data[63] as ingress_data[63:0]; gaps are listed."""
    plain = sorted(n for n in names if "[" not in n)
    buses = {}
    for name in names:
        if m := re.match(r"(\w+)\[(\d+)\]$", name):
            buses.setdefault(m[1], []).append(int(m[2]))
    labels = list(plain)
    for base, indices in sorted(buses.items()):
        indices.sort()
        runs, start = [], indices[0]
        for previous, index in zip(indices, indices[1:] + [None]):
            if index != previous + 1:
                runs.append((start, previous))
                start = index
        for low, high in runs:
            labels.append(f"{base}[{high}:{low}]" if high > low else f"{base}[{low}]")
    return " ".join(labels)


def table(path, mode):
    periods, uncertainty, ports, bounds = read(path)
    groups = {}
    for (port, direction, clock, edge), entry in ports.items():
        key = (direction, clock, edge, entry.get("min"), entry.get("max"), entry["reference"], bounds.get(port))
        groups.setdefault(key, []).append(port)
    rows = []
    for (direction, clock, edge, low, high, reference, bound), names in groups.items():
        inside = "-"
        if bound is not None:
            inside = f"{bound:.3f} max delay"
        elif edge == "both" and high is not None and clock in periods:
            inside = f"{periods[clock] - high - uncertainty.get(clock, 0.0):.3f}"
        rows.append((bits(names), direction, clock, edge, "-" if low is None else f"{low:.3f}",
                     "-" if high is None else f"{high:.3f}", inside, reference or "clock source"))
    rows.sort(key=lambda r: (r[2], r[1], r[0], r[3]))
    lines = [f"mode {mode}, from {path}",
             "clocks: " + ", ".join(f"{c} {p:.3f} ns (setup uncertainty {uncertainty.get(c, 0.0):.3f})"
                                    for c, p in sorted(periods.items()))]
    header = ("ports", "dir", "clock", "edge", "min ns", "max ns", "inside ns", "reference register clock pin")
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip())
    return "\n".join(lines) + "\n"


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("sdc", nargs="+", help="MODE=FILE, a mode's constraints as written by sign-off")
    args = ap.parse_args()
    out = []
    for item in args.sdc:
        mode, _, path = item.partition("=")
        if not path:
            raise SystemExit(f"FAIL {item}: give MODE=FILE")
        out.append(table(path, mode))
    sys.stdout.write("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
