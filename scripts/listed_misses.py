#!/usr/bin/env python3
import argparse
import sys


def read_list(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split("|")]
            if len(fields) != 3 or not all(fields):
                sys.exit(f"{path}:{number}: not 'step | start of the failing line | reason'")
            entries.append(fields)
    return entries


def main():
    parser = argparse.ArgumentParser(description="judge a failed or passed test step against the listed misses")
    parser.add_argument("step")
    parser.add_argument("log")
    parser.add_argument("--status", type=int, required=True, help="the step's exit status")
    parser.add_argument("--list", default="tests/listed_misses.txt")
    args = parser.parse_args()

    listed = [(start, reason) for step, start, reason in read_list(args.list) if step == args.step]
    with open(args.log, errors="replace") as handle:
        failing = [line.rstrip("\n") for line in handle if line.startswith("FAIL")]

    # a listed step must still fail, and only on its listed lines
    if not listed:
        print(f"FAIL  {args.step}: no listed miss")
        return 1
    if args.status == 0:
        print(f"FAIL  {args.step} passes, so its listed miss must come off {args.list}")
        return 1
    if not failing:
        print(f"FAIL  {args.step} exits {args.status} with no FAIL line")
        return 1
    unlisted = [line for line in failing if not any(line.startswith(start) for start, _ in listed)]
    if unlisted:
        for line in unlisted:
            print(f"FAIL  {args.step}, not listed: {line}")
        return 1
    for line in failing:
        reason = next(reason for start, reason in listed if line.startswith(start))
        print(f"miss  {args.step}: {line[len('FAIL'):].strip()} (listed: {reason})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
