#!/usr/bin/env python3
"""Compare points that eqcheck found to differ between the ECO's cut netlists, one a line."""
import json
import sys


def main():
    report = json.load(open(sys.argv[1]))
    verdict = report.get("verdict")
    if verdict == "EQUIVALENT":
        return 0
    reasons = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
    if verdict != "INCONCLUSIVE" or len(reasons) != 1 or "0 are not decided" not in reasons[0].get("detail", ""):
        print(f"eco_points: no full list of points: {verdict}, {report.get('why', '')}", file=sys.stderr)
        return 1
    objects = reasons[0].get("objects", [])
    if len(objects) != reasons[0].get("objects_count"):
        print("eco_points: the list of points is cut short", file=sys.stderr)
        return 1
    for entry in objects:
        state, point = entry.split(" ", 1)
        if state != "differs":
            print(f"eco_points: point {point} is {state}", file=sys.stderr)
            return 1
        print(point)
    return 0


if __name__ == "__main__":
    sys.exit(main())
