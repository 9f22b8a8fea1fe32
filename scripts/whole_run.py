import argparse
import json
import os
import re
import subprocess
import sys


def block_checks():
    try:
        text = subprocess.run(["signoff", "help", "checks"], capture_output=True, text=True, timeout=120,
                              check=True).stdout
    except (OSError, subprocess.SubprocessError) as error:
        return None, f"'signoff help checks' did not run ({error})"
    checks = []
    section = None
    for line in text.splitlines():
        heading = re.match(r"^(\w+):\s*$", line)
        if heading:
            section = heading.group(1)
            continue
        entry = re.match(r"^\s+(\w+)\s+\((\w+)\)\s", line)
        if section == "block" and entry:
            checks.append(entry.group(1))
    if not checks:
        return None, "'signoff help checks' lists no check of a block"
    return checks, None


def refusals(run, files):
    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path) or os.path.getsize(report_path) == 0:
        return [f"no sign-off run in {run} (make signoff)"]
    try:
        with open(report_path) as f:
            report = json.load(f)
        verdict = report["verdict"]
        not_run = report["not_run"]
        held = report["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return [f"{report_path} cannot be read as a sign-off report ({error})"]

    # both end PARTIAL, an early run says so and a run made with --only names the checks it left out
    found = []
    if report.get("early"):
        databases = [name for name in report.get("inputs", {}) if name.endswith((".def", ".odb", ".v"))]
        found.append(f"{run} holds an early run (--early {', '.join(databases) or 'on an unnamed database'}, "
                     f"SIGNOFF {verdict}), not a whole sign-off run")
    elif verdict == "PARTIAL" or not_run:
        left_out = ", ".join(not_run) if not_run else "none named"
        found.append(f"{run} holds a partial run (--only, SIGNOFF {verdict}), {len(not_run)} checks not run: "
                     f"{left_out}")
    elif verdict != "PASS":
        failed = [name for name, entry in held.items()
                  if isinstance(entry, dict) and entry.get("status") not in ("pass", "n/a")]
        found.append(f"{run} ends SIGNOFF {verdict}, and only SIGNOFF PASS is handed off"
                     + (f" (not passed: {', '.join(failed)})" if failed else ""))

    checks, error = block_checks()
    if error:
        return found + [error]
    missing = [check for check in checks if check not in held and check not in not_run]
    if missing:
        found.append(f"the sign-off run in {run} has no report of {', '.join(missing)} "
                     f"({len(held)} checks reported, a whole run reports {len(checks)})")
    for name, entry in held.items():
        if not isinstance(entry, dict) or not entry.get("status"):
            found.append(f"the sign-off run in {run} reports check {name} without a verdict")

    absent = [name for name in files
              if not os.path.isfile(os.path.join(run, name)) or os.path.getsize(os.path.join(run, name)) == 0]
    if absent:
        found.append(f"the sign-off run in {run} lacks {', '.join(absent)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("target")
    parser.add_argument("run")
    parser.add_argument("files", nargs="*", help="reports that the hand-off takes, relative to the run folder")
    args = parser.parse_args()
    found = refusals(args.run, args.files)
    for line in found:
        print(f"FAIL {args.target}: {line}")
    if not found:
        print(f"pass {args.target}: whole sign-off run in {args.run}, SIGNOFF PASS, with every report the hand-off takes")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
