#!/usr/bin/env python3
"""Lane windows against the list of open items"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

from flow_gate import pending_keys

CORNERS = ("slow", "fast")
CLOCKS = ("txa_clk", "txb_clk", "rxa_clk", "rxb_clk")
CHECKS = ("setup", "hold")
ROW_LINE = re.compile(r"^(slow|fast)\s+(\w+)\s+lanes\s+(setup|hold)\s*:\s+worst slack\s+(\S+) ps at (\S+)$")
COUNT_LINE = re.compile(r"^lanes: (\d+) of (\d+) lane windows missed at the (slow|fast) corner$")
ERROR_LINE = re.compile(r"^(\[ERROR |Error)")


def listed(keys, clock, check, corner):
    # The lane windows are the project's own check, so their open items have keys without a colon:
    # lanes for every window, or lanes/CLOCK/CHECK/CORNER for some, where any field may be *, such as
    # lanes/txa_clk/hold/slow or lanes/tx*/hold/*
    for key in keys:
        if key == "lanes":
            return key
        if key.startswith("lanes/") and fnmatch.fnmatchcase(f"{clock}/{check}/{corner}", key[len("lanes/"):]):
            return key
    return None


def read_corner(log, corner):
    """Return the rows of one corner's log, or the reason it cannot be judged"""
    rows = {}
    count = None
    error = None
    for line in log.read_text(errors="replace").splitlines():
        line = line.strip()
        row = ROW_LINE.match(line)
        end = COUNT_LINE.match(line)
        if row and row.group(1) == corner:
            window = (row.group(2), row.group(3))
            if window in rows:
                return None, f"{log} gives {' '.join(window)} twice"
            if not re.fullmatch(r"-?\d+\.\d", row.group(4)):
                return None, f"{log} gives no slack for {' '.join(window)}: {row.group(4)}"
            rows[window] = (row.group(4), row.group(5))
        elif end and end.group(3) == corner:
            count = end
        elif error is None and ERROR_LINE.match(line):
            error = line

    # The count is the session's last line, so a session that stopped has none
    if error:
        return None, f"{log}: {error}"
    if count is None:
        return None, f"{log} does not end with the count of missed windows, the timer stopped"
    absent = [f"{clock} {check}" for clock in CLOCKS for check in CHECKS if (clock, check) not in rows]
    if absent:
        return None, f"{log} lacks the slack of " + ", ".join(absent)
    if len(rows) != int(count.group(2)):
        return None, f"{log} counts {count.group(2)} windows where it gives {len(rows)}"

    # The report rounds to 0.1 ps, so a window missed by a few hundredths shows as -0.0
    missed = sum(1 for text, _ in rows.values() if text.startswith("-"))
    if missed != int(count.group(1)):
        return None, f"{log} counts {count.group(1)} missed windows where its rows give {missed}"
    return rows, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", default="build/views", help="folder of lanes_slow.log and lanes_fast.log")
    parser.add_argument("--layout", help="layout that the logs must be newer than")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    keys = pending_keys(Path(args.pending))
    failed = False
    for corner in CORNERS:
        log = Path(args.logs) / f"lanes_{corner}.log"
        print(f"lanes: {corner} corner from {log}")

        # Take only a log that the layout's own timing run wrote
        if not log.exists():
            print(f"lanes: FAIL, {log} does not exist")
            failed = True
            continue
        if args.layout:
            layout = Path(args.layout)
            if not layout.exists():
                print(f"lanes: FAIL, {layout} does not exist")
                failed = True
                continue
            if log.stat().st_mtime < layout.stat().st_mtime:
                print(f"lanes: FAIL, {log} is older than {layout}")
                failed = True
                continue

        rows, reason = read_corner(log, corner)
        if reason:
            print(f"lanes: FAIL, {reason}")
            failed = True
            continue

        # Judge each window
        for clock in CLOCKS:
            for check in CHECKS:
                text, lane = rows[(clock, check)]
                line = f"lanes: {corner} {clock} {check} worst slack {text} ps at {lane}"
                if not text.startswith("-"):
                    print(line)
                elif listed(keys, clock, check, corner):
                    print(f"{line}, listed as {listed(keys, clock, check, corner)}")
                else:
                    print(f"lanes: FAIL, {corner} {clock} {check} worst slack {text} ps at {lane} and no open item lists it")
                    failed = True

    print("lanes: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
