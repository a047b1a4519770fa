#!/usr/bin/env python3
"""Routed flow results against the list of open items"""

import argparse
import re
import sys
from pathlib import Path

SLACK_LINE = re.compile(r"^(\w+) (slow|fast)\s+(setup|hold):\s+worst\s+(-?[\d.]+) ps, total\s+(-?[\d.]+) ps, (\d+) ends failing$")
VIOLATION_LINE = re.compile(r"^(\w+) router violations (\d+)$")


def pending_keys(path):
    keys = []
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, check, kind=None):
    # A row names the check itself, or an item of the same kind (setup or hold, not output_hold)
    for key in keys:
        parts = key.split(":")
        if len(parts) < 2 or parts[0] not in ("skardu_elf", "*") or parts[1] != check:
            continue
        if len(parts) == 2 or kind is None or parts[2].startswith(kind + "/"):
            return key
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", help="stage report with the slack, by default the last stage's")
    parser.add_argument("--route-report", default="build/route/timing.rpt")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--own-key", help="a key without a colon in the pending list that covers this flow's slack")
    args = parser.parse_args()

    # Take slack from the last stage that ran and violations from routing
    if args.report:
        report = Path(args.report)
    else:
        stages = [Path(f"build/{stage}/timing.rpt") for stage in ("final", "eco", "route")]
        report = next((path for path in stages if path.exists()), stages[-1])
    route_report = Path(args.route_report)
    for path in (report, route_report):
        if not path.exists():
            print(f"flow results: FAIL, {path} does not exist")
            return 1
    print(f"flow results: slack from {report}, router violations from {route_report}")

    slacks = {}
    violations = None
    for line in report.read_text().splitlines():
        match = SLACK_LINE.match(line.strip())
        if match:
            slacks[(match.group(2), match.group(3))] = (float(match.group(4)), int(match.group(6)))
    for line in route_report.read_text().splitlines():
        match = VIOLATION_LINE.match(line.strip())
        if match:
            violations = int(match.group(2))

    # Every figure must be in the report
    missing = [f"{scene} {side}" for scene in ("slow", "fast") for side in ("setup", "hold") if (scene, side) not in slacks]
    if missing:
        print(f"flow results: FAIL, {report} lacks the slack of " + ", ".join(missing))
        return 1
    if violations is None:
        print(f"flow results: FAIL, {route_report} lacks the router violations")
        return 1

    keys = pending_keys(Path(args.pending))
    failed = False

    # Judge negative slack at each corner
    # The report rounds to 0.1 ps, so a miss of a few hundredths shows as -0.0 and only the count of
    # failing ends gives it away.
    for (scene, side), (worst, failing) in sorted(slacks.items()):
        if worst >= 0 and failing == 0:
            print(f"flow results: {scene} {side} worst slack {worst:.1f} ps")
        elif listed(keys, "slack", side):
            print(f"flow results: {scene} {side} worst slack {worst:.1f} ps, listed as {listed(keys, 'slack', side)}")
        elif args.own_key and args.own_key in keys:
            print(f"flow results: {scene} {side} worst slack {worst:.1f} ps ({failing} ends), listed as {args.own_key}")
        else:
            print(f"flow results: FAIL, {scene} {side} worst slack {worst:.1f} ps ({failing} ends) and no open item lists it")
            failed = True

    # Judge the router's own violations
    if violations == 0:
        print("flow results: no router violations")
    elif listed(keys, "routing"):
        print(f"flow results: {violations} router violations, listed as {listed(keys, 'routing')}")
    else:
        print(f"flow results: FAIL, {violations} router violations and no open item lists them")
        failed = True

    print("flow results: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
