#!/usr/bin/env python3
"""Content stamps for the make stages.

make decides by dates; a stage here reruns only when the content of its
inputs or its settings changed. 'check' exits 0 and refreshes the outputs'
dates when the stored digest still matches; 'write' stores the digest after
a stage has run.
"""
import argparse
import hashlib
import os
import sys


def digest(inputs, settings):
    total = hashlib.sha256()
    for path in inputs:
        total.update(path.encode() + b"\0")
        part = hashlib.sha256()
        with open(path, "rb") as f:
            for block in iter(lambda: f.read(1 << 20), b""):
                part.update(block)
        total.update(part.digest())
    total.update(settings.encode())
    return total.hexdigest()


def stamp_path(target):
    folder, name = os.path.split(target)
    return os.path.join(folder or ".", "stamps", name + ".inputs")


def main():
    ap = argparse.ArgumentParser(description="content stamps for make stages")
    ap.add_argument("action", choices=["check", "write"])
    ap.add_argument("target")
    ap.add_argument("--settings", default="", help="text of the settings the stage runs with")
    ap.add_argument("--outputs", nargs="*", default=[], help="other outputs whose dates follow the target")
    ap.add_argument("--inputs", nargs="*", default=[], help="files the stage reads")
    args = ap.parse_args()

    missing = [p for p in args.inputs if not os.path.isfile(p)]
    if missing:
        sys.exit("stamp: missing input %s" % missing[0])
    value = digest(sorted(set(args.inputs)), args.settings)
    stamp = stamp_path(args.target)

    if args.action == "write":
        os.makedirs(os.path.dirname(stamp), exist_ok=True)
        with open(stamp, "w") as f:
            f.write(value + "\n")
        return 0

    outputs = [args.target] + args.outputs
    if not all(os.path.exists(p) for p in outputs) or not os.path.isfile(stamp):
        return 1
    with open(stamp) as f:
        if f.read().strip() != value:
            return 1
    for path in outputs:
        os.utime(path)
    print("stamp: %s unchanged, its inputs are the same" % args.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
