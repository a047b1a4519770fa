#!/usr/bin/env python3
# Clock tree and lane targets from the corner tables

import argparse
import statistics
import sys
from pathlib import Path

SECTIONS = ("sinks", "receive", "transmit")
CORNERS = ("ss", "ff")
RECEIVE_LANES = 130
TRANSMIT_LANES = 130


class TableError(Exception):
    pass


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{path}:{line_number}: unparsed number {text!r}")


def read_table(path):
    """One corner's measurements, section by section."""
    path = Path(path)
    if not path.is_file():
        raise TableError(f"missing table {path}")
    table = {"header": {}, "sinks": [], "receive": [], "transmit": []}
    section = None
    ended = set()
    for line_number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split()
        if not words:
            continue
        if words[0] == "begin" and len(words) == 2 and words[1] in SECTIONS and section is None:
            section = words[1]
        elif words[0] == "end" and len(words) == 2 and words[1] == section:
            ended.add(section)
            section = None
        elif section is None and words[0] in ("corner", "database", "parasitics") and len(words) >= 2:
            table["header"][words[0]] = " ".join(words[1:])
        elif section == "sinks" and len(words) == 5 and words[1] in ("register", "macro"):
            table["sinks"].append({
                "clock": words[0], "kind": words[1], "pin": words[4],
                "early": number(words[2], path, line_number), "late": number(words[3], path, line_number)})
        elif section in ("receive", "transmit") and len(words) == 3 and words[2] == "none":
            table[section].append({"clock": words[0], "lane": words[1], "missing": True})
        elif section in ("receive", "transmit") and len(words) in (6, 7):
            values = [number(word, path, line_number) for word in words[2:6]]
            table[section].append({
                "clock": words[0], "lane": words[1], "missing": False,
                "data_early": values[0], "data_late": values[1],
                "clock_early": values[2], "clock_late": values[3],
                "end": words[6] if len(words) == 7 else ""})
        else:
            raise TableError(f"{path}:{line_number}: unparsed line: {line}")
    missing = [name for name in SECTIONS if name not in ended]
    if missing:
        raise TableError(f"{path}: no complete section {', '.join(missing)}")
    if section is not None:
        raise TableError(f"{path}: section {section} is not closed")
    for key in ("corner", "database", "parasitics"):
        if key not in table["header"]:
            raise TableError(f"{path}: no {key} line")
    return table


def read_corners(folder):
    tables = {}
    for corner in CORNERS:
        table = read_table(Path(folder) / f"timing_{corner}.txt")
        if table["header"]["corner"] != corner:
            raise TableError(f"timing_{corner}.txt is of corner {table['header']['corner']}")
        tables[corner] = table
    databases = {table["header"]["database"] for table in tables.values()}
    if len(databases) != 1:
        raise TableError(f"the corners come from different databases: {', '.join(sorted(databases))}")
    return tables


class Report:
    def __init__(self, path, title):
        self.path = Path(path)
        self.lines = [title, ""]
        self.misses = []

    def add(self, text=""):
        self.lines.append(text)
        print(text)

    def miss(self, key, text):
        self.misses.append(f"MISS {key} {text}")

    def close(self, name, passed, summary):
        verdict = f"{'PASS' if passed else 'FAIL'} {name}: {summary}"
        self.lines.append("")
        self.lines.extend(self.misses)
        self.lines.append(verdict)
        self.path.parent.mkdir(parents=True, exist_ok=True)
        self.path.write_text("\n".join(self.lines) + "\n")
        print(verdict)
        return 0 if passed else 1


def source_lines(report, tables):
    header = tables["ss"]["header"]
    report.add(f"Database: {header['database']}")
    report.add(f"Parasitics: {header['parasitics']}")
    report.add("Delays are nominal (the SDC's derates are removed). Each corner is timed twice, with the")
    report.add("early and the late bound of the parasitic estimate, and both analyses are judged.")
    report.add("")


def clock_tree(options):
    tables = read_corners(options.tables)
    report = Report(options.report, "core_clk tree skew and insertion delay")
    source_lines(report, tables)
    report.add(f"Limits: skew {options.skew_limit:.0f} ps, insertion {options.insertion_limit:.0f} ps, "
               "over every register and macro clock pin of core_clk")
    report.add("")
    report.add(f"{'corner':6s} {'analysis':8s} {'registers':>9s} {'macros':>6s} {'earliest':>9s} "
               f"{'latest':>8s} {'mean':>8s} {'skew':>7s} {'skew, registers only':>21s}")
    worst_skew = 0.0
    worst_insertion = 0.0
    failures = []
    for corner in CORNERS:
        sinks = [sink for sink in tables[corner]["sinks"] if sink["clock"] == "core_clk"]
        registers = [sink for sink in sinks if sink["kind"] == "register"]
        macros = [sink for sink in sinks if sink["kind"] == "macro"]
        if not registers:
            raise TableError(f"{corner}: core_clk reaches no register")
        for analysis in ("early", "late"):
            times = [sink[analysis] for sink in sinks]
            register_times = [sink[analysis] for sink in registers]
            skew = max(times) - min(times)
            register_skew = max(register_times) - min(register_times)
            report.add(f"{corner:6s} {analysis:8s} {len(registers):9d} {len(macros):6d} {min(times):9.1f} "
                       f"{max(times):8.1f} {statistics.fmean(times):8.1f} {skew:7.1f} {register_skew:21.1f}")
            worst_skew = max(worst_skew, skew)
            worst_insertion = max(worst_insertion, max(times))
            if skew > options.skew_limit:
                failures.append(f"skew {skew:.1f} ps at {corner.upper()} ({analysis})")
            if max(times) > options.insertion_limit:
                failures.append(f"insertion {max(times):.1f} ps at {corner.upper()} ({analysis})")

    # Name the extreme sinks of the slow corner
    sinks = sorted((sink for sink in tables["ss"]["sinks"] if sink["clock"] == "core_clk"), key=lambda sink: sink["late"])
    report.add("")
    report.add("Earliest and latest sinks at SS, late analysis:")
    for sink in sinks[:3] + sinks[-3:]:
        report.add(f"  {sink['late']:7.1f} ps  {sink['kind']:8s} {sink['pin']}")

    if worst_skew > options.skew_limit:
        report.miss("core_clock_skew", f"{worst_skew:.1f} ps against {options.skew_limit:.0f} ps "
                    f"({tables['ss']['header']['database']})")
    if worst_insertion > options.insertion_limit:
        report.miss("core_clock_insertion", f"{worst_insertion:.1f} ps against {options.insertion_limit:.0f} ps "
                    f"({tables['ss']['header']['database']})")
    summary = (f"core_clk skew at most {worst_skew:.1f} ps (limit {options.skew_limit:.0f}), "
               f"insertion at most {worst_insertion:.1f} ps (limit {options.insertion_limit:.0f}) at SS and FF")
    if failures:
        summary += "; over: " + ", ".join(failures)
    return report.close("clock-tree", not failures, summary)


def receive_clocks(options):
    tables = read_corners(options.tables)
    report = Report(options.report, "Receive clock insertion delay")
    source_lines(report, tables)
    low = options.target - options.tolerance
    high = options.target + options.tolerance
    report.add(f"Target: mean insertion {options.target:.0f} ps at SS, judged within {low:.0f} to {high:.0f} ps")
    report.add(f"(±{options.tolerance:.0f} ps). The tree reaches its insertion through delay cells at its root, in")
    report.add("steps of about 45 to 50 ps at SS, so half a step is the closest it can be brought. Each lane's")
    report.add("offset is judged against the insertion at its own capture register in the lane check, and")
    report.add("the 5% OCV on the insertion moves by less than 2 ps over this range. FF has no target and")
    report.add("is shown for the lane check.")
    report.add("")
    report.add(f"{'clock':8s} {'corner':6s} {'analysis':8s} {'registers':>9s} {'earliest':>9s} {'latest':>8s} "
               f"{'mean':>8s} {'spread':>7s} {'judged':>7s}")
    failures = []
    worst = {}
    for clock in ("rxa_clk", "rxb_clk"):
        for corner in CORNERS:
            sinks = [sink for sink in tables[corner]["sinks"] if sink["clock"] == clock]
            if not sinks:
                raise TableError(f"{corner}: {clock} reaches no register")
            for analysis in ("early", "late"):
                times = [sink[analysis] for sink in sinks]
                mean = statistics.fmean(times)
                judged = corner == "ss"
                verdict = ""
                if judged:
                    verdict = "ok" if low <= mean <= high else "miss"
                    if verdict == "miss":
                        failures.append(f"{clock} {mean:.1f} ps ({analysis})")
                        if abs(mean - options.target) > abs(worst.get(clock, options.target) - options.target):
                            worst[clock] = mean
                report.add(f"{clock:8s} {corner:6s} {analysis:8s} {len(times):9d} {min(times):9.1f} "
                           f"{max(times):8.1f} {mean:8.1f} {max(times) - min(times):7.1f} {verdict:>7s}")
    if failures:
        figures = ", ".join(f"{clock} {mean:.0f} ps" for clock, mean in sorted(worst.items()))
        report.miss("receive_clock_insertion", f"{figures} at SS against "
                    f"{options.target:.0f} ± {options.tolerance:.0f} ps ({tables['ss']['header']['database']})")
    summary = (f"rxa_clk and rxb_clk mean insertion at SS within {low:.0f} to {high:.0f} ps"
               if not failures else "outside " + f"{low:.0f} to {high:.0f} ps: " + ", ".join(failures))
    return report.close("receive-clocks", not failures, summary)


def lane_rows(tables, section, expected):
    rows = {}
    for corner in CORNERS:
        entries = tables[corner][section]
        lanes = {entry["lane"] for entry in entries}
        if len(lanes) != expected:
            raise TableError(f"{corner}: {len(lanes)} {section} lanes traced, {expected} wanted")
        for entry in entries:
            rows.setdefault((entry["lane"], entry.get("end", "")), {})[corner] = entry
    return rows


def lane_key(item):
    lane = item[0][0]
    base, _, index = lane.partition("[")
    return (base, int(index.rstrip("]")) if index else -1, item[0][1])


def lane_skew(options):
    tables = read_corners(options.tables)
    report = Report(options.report, "Per-lane skew of the die ports")
    report.add(f"Generated by scripts/judge_timing.py lane-skew from the tables of scripts/measure_timing.tcl")
    report.add(f"Layout of commit {options.commit}")
    source_lines(report, tables)
    failures = {"receive": 0, "transmit": 0}
    worst = {"receive": 0.0, "transmit": 0.0}

    # Offsets, margins and verdicts of every lane at each corner
    sections = (
        ("receive", RECEIVE_LANES, options.receive_window,
         "Receive lanes: offset = pin-to-capture-flop data delay - forwarded-clock insertion at that flop",
         "delay", "insertion"),
        ("transmit", TRANSMIT_LANES, options.transmit_window,
         "Transmit lanes: offset = data arrival at the pin - the forwarded clock's falling edge at its pin,\n"
         "which is its nominal half-period point",
         "arrival", "edge"),
    )
    lanes = {}
    for section, expected, window, title, data_name, clock_name in sections:
        rows = []
        for (lane, end), by_corner in sorted(lane_rows(tables, section, expected).items(), key=lane_key):
            row = {"lane": lane, "end": end, "ok": True, "corners": {}}
            for corner in CORNERS:
                entry = by_corner.get(corner)
                if entry is None or entry["missing"]:
                    row["corners"][corner] = None
                    row["ok"] = False
                    continue
                early = entry["data_early"] - entry["clock_early"]
                late = entry["data_late"] - entry["clock_late"]
                largest = max(abs(early), abs(late))
                margin = window - largest
                worst[section] = max(worst[section], largest)
                if margin < 0:
                    row["ok"] = False
                row["corners"][corner] = {"entry": entry, "early": early, "late": late,
                                          "offset": early if abs(early) >= abs(late) else late, "margin": margin}
            if not row["ok"]:
                failures[section] += 1
            rows.append(row)
        lanes[section] = rows

    # Worst lane of each port, direction and corner
    report.add("Worst lanes")
    report.add("")
    report.add(f"{'port':6s} {'direction':9s} {'corner':6s} {'lane':14s} {'offset':>8s} {'budget':>8s} {'margin':>8s}")
    for die in ("a", "b"):
        for section, prefix in (("receive", "rx"), ("transmit", "tx")):
            window = options.receive_window if section == "receive" else options.transmit_window
            port_rows = [row for row in lanes[section] if row["lane"].startswith(f"{prefix}{die}_")]
            for corner in CORNERS:
                measured = [row for row in port_rows if row["corners"][corner] is not None]
                if len(measured) != len(port_rows) or not measured:
                    report.add(f"{'die ' + die.upper():6s} {section:9s} {corner.upper():6s} lanes not traced")
                    continue
                row = min(measured, key=lambda row: row["corners"][corner]["margin"])
                figures = row["corners"][corner]
                report.add(f"{'die ' + die.upper():6s} {section:9s} {corner.upper():6s} {row['lane']:14s} "
                           f"{figures['offset']:8.1f} {'±' + format(window, '.0f'):>8s} {figures['margin']:8.1f}")
    report.add("")
    report.add("Offset and margin in ps. The offset shown is the larger of the early and the late analysis.")
    report.add("")

    # Every lane
    for section, expected, window, title, data_name, clock_name in sections:
        report.add(title)
        report.add(f"Budget: ±{window:.0f} ps at SS and FF. Data, clock and offset give the early and the late")
        report.add("analysis as early/late in ps, each against the clock of the same analysis. The margin is")
        report.add("the budget less the larger offset.")
        report.add("")
        heading = f"{'lane':14s}"
        for corner in CORNERS:
            label = corner.upper()
            heading += (f" {label + ' ' + data_name:>15s} {label + ' ' + clock_name:>15s} {label + ' offset':>15s}"
                        f" {label + ' margin':>10s}")
        heading += "  verdict"
        if section == "receive":
            heading += "  capture flop"
        report.add(heading)
        for row in lanes[section]:
            line = f"{row['lane']:14s}"
            for corner in CORNERS:
                figures = row["corners"][corner]
                if figures is None:
                    line += f" {'-':>15s} {'-':>15s} {'not traced':>15s} {'-':>10s}"
                    continue
                entry = figures["entry"]
                for pair in ((entry["data_early"], entry["data_late"]),
                             (entry["clock_early"], entry["clock_late"]), (figures["early"], figures["late"])):
                    line += " " + f"{pair[0]:.1f}/{pair[1]:.1f}".rjust(15)
                line += f" {figures['margin']:10.1f}"
            line += "  ok     " if row["ok"] else "  miss   "
            if section == "receive":
                line += f"  {row['end']}"
            report.add(line.rstrip())
        report.add("")
        report.add(f"{section}: {expected - failures[section]} of {expected} lanes within ±{window:.0f} ps, "
                   f"largest offset {worst[section]:.1f} ps")
        report.add("")

    database = tables["ss"]["header"]["database"]
    if failures["receive"]:
        report.miss("receive_lane_skew", f"{failures['receive']} of {RECEIVE_LANES} receive lanes beyond "
                    f"±{options.receive_window:.0f} ps, largest {worst['receive']:.0f} ps ({database})")
    if failures["transmit"]:
        report.miss("transmit_lane_skew", f"{failures['transmit']} of {TRANSMIT_LANES} transmit lanes beyond "
                    f"±{options.transmit_window:.0f} ps, largest {worst['transmit']:.0f} ps ({database})")
    passed = not failures["receive"] and not failures["transmit"]
    summary = (f"receive lanes within ±{options.receive_window:.0f} ps ({failures['receive']} over, largest "
               f"{worst['receive']:.1f}), transmit lanes within ±{options.transmit_window:.0f} ps "
               f"({failures['transmit']} over, largest {worst['transmit']:.1f}) at SS and FF")
    return report.close("lane-skew", passed, summary)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="check", required=True)
    tree = commands.add_parser("clock-tree")
    tree.add_argument("--skew-limit", type=float, default=60.0)
    tree.add_argument("--insertion-limit", type=float, default=380.0)
    receive = commands.add_parser("receive-clocks")
    receive.add_argument("--target", type=float, default=200.0)
    receive.add_argument("--tolerance", type=float, default=25.0)
    lanes = commands.add_parser("lane-skew")
    lanes.add_argument("--receive-window", type=float, default=70.0)
    lanes.add_argument("--transmit-window", type=float, default=60.0)
    lanes.add_argument("--commit", default="unknown", help="commit of the layout, for the report's header")
    for command in (tree, receive, lanes):
        command.add_argument("--tables", required=True, help="folder of timing_ss.txt and timing_ff.txt")
        command.add_argument("--report", required=True)
    options = parser.parse_args()

    checks = {"clock-tree": clock_tree, "receive-clocks": receive_clocks, "lane-skew": lane_skew}
    try:
        return checks[options.check](options)
    except TableError as error:
        print(f"{options.check}: FAIL {error}")
        Path(options.report).parent.mkdir(parents=True, exist_ok=True)
        Path(options.report).write_text(f"FAIL {options.check}: {error}\n")
        return 1


if __name__ == "__main__":
    sys.exit(main())
