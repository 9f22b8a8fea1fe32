#!/usr/bin/env python3
"""Copy of a timing model with one arc of a pin shifted or taken out, for the bad cases of the model check."""

import argparse
import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def edit(lines, pin, timing_type, late_only, shift_ps, remove):
    out = []
    changed = 0
    index = 0
    in_pin = False
    depth = 0
    while index < len(lines):
        line = lines[index]
        if not in_pin and re.match(r'\s*pin\("?%s"?\)\s*\{' % re.escape(pin), line):
            in_pin = True
            depth = 0
        if in_pin and re.match(r"\s*timing\(\)\s*\{", line):
            block = [line]
            level = line.count("{") - line.count("}")
            index += 1
            while level > 0:
                block.append(lines[index])
                level += lines[index].count("{") - lines[index].count("}")
                index += 1
            text = "".join(block)
            selected = re.search(r"timing_type\s*:\s*%s\s*;" % timing_type, text) and not (late_only and "sdf_cond" in text)
            if not selected:
                out.extend(block)
                continue
            changed += 1
            if remove:
                continue
            table = None
            for entry in block:
                opened = re.match(r"\s*(\w+)\(", entry)
                if opened and "{" in entry:
                    table = opened.group(1)
                if table in DELAY_TABLES and re.match(r'\s*(values\()?"', entry):
                    entry = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda m: "%g" % (float(m.group(0)) + shift_ps), entry)
                out.append(entry)
            continue
        if in_pin:
            depth += line.count("{") - line.count("}")
            if depth <= 0:
                in_pin = False
        out.append(line)
        index += 1
    return out, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model")
    parser.add_argument("pin")
    parser.add_argument("timing_type", help="setup_rising, hold_rising, rising_edge, ...")
    parser.add_argument("--late-only", action="store_true", help="only the groups without an sdf_cond (late times)")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--shift", type=float, help="ps added to every delay or constraint value of the arc")
    group.add_argument("--remove", action="store_true")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.model) as handle:
        lines = handle.readlines()
    out, changed = edit(lines, args.pin, args.timing_type, args.late_only, args.shift or 0.0, args.remove)
    if not changed:
        sys.exit("model_arc: no %s arc of %s in %s" % (args.timing_type, args.pin, args.model))
    with open(args.output, "w") as handle:
        handle.writelines(out)
    print("%s: %d %s group(s) of %s %s" % (args.output, changed, args.timing_type, args.pin,
                                           "removed" if args.remove else "shifted by %+g ps" % args.shift))


if __name__ == "__main__":
    main()
