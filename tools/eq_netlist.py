#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--remove-port", action="append", default=[])
    args = parser.parse_args()

    text = open(args.netlist).read()
    for port in args.remove_port:
        # the port leaves the module header and its declaration becomes a wire, so its driver stays
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        kept = [name for name in names if re.sub(r"^\\", "", name).split("[")[0] != port]
        if len(kept) == len(names):
            print(f"error: port {port} not found", file=sys.stderr)
            return 1
        text = text[: header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
        text, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?\\?{re.escape(port)}\s*;)", r"\1wire\2", text, flags=re.M)
        if count == 0:
            print(f"error: declaration of {port} not found", file=sys.stderr)
            return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
