#!/usr/bin/env python3
# Hand-off views check

import argparse
import math
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}

# Pin edges and layers of the floorplan, the first match binding
# The receive resets sit on the east edge with the core clock, reset and test pins.
EDGES = (
    (re.compile(r"^(core_|scan_|rx[ab]_rst_n$)"), "east", {"M4", "M6"}),
    (re.compile(r"^(rx|tx)[ab]_"), "west", {"M4", "M6"}),
    (re.compile(r"^adpa_"), "north", {"M5", "M7"}),
    (re.compile(r"^adpb_"), "south", {"M5", "M7"}),
)
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"

# Warnings that the kit's own Liberty files give on every read
KIT_WARNINGS = re.compile(r"\[WARNING STA-1212\] \S+/lib/NLDM/asap7sc7p5t_\S+ line \d+, timing group from output port\.")
TOOL_MESSAGE = re.compile(r"\[(WARNING|ERROR) [A-Z]+-\d+\]|^Error\b|^Warning\b")


class CheckError(Exception):
    pass


def say(text):
    print(f"handoff: {text}", flush=True)


def readable(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"missing or empty view {path}")
    return path


# Views

def read_manifest(views):
    """The hand-off SDC of each mode and corner."""
    files = {}
    for number, line in enumerate(readable(views / "constraints.txt").read_text().splitlines(), start=1):
        words = line.split()
        if len(words) != 3 or words[0] not in MODES or words[1] not in CORNERS:
            raise CheckError(f"constraints.txt:{number}: unparsed line: {line}")
        files[(words[0], words[1])] = readable(views / words[2])
    missing = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in files]
    if missing:
        raise CheckError(f"constraints.txt names no SDC for {', '.join(missing)}")
    return files


def read_lef(path, top):
    """The outline and each pin's direction, use and shapes of the block's abstract."""
    pins = {}
    size = None
    macro = None
    pin = None
    layer = None
    block = []
    skip = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "SHAPE",
            "DATABASE"}
    for number, line in enumerate(readable(path).read_text().splitlines(), start=1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        where = f"{path.name}:{number}"
        if keyword == "END" and words[1:2] == ["LIBRARY"] and not block:
            continue
        elif keyword == "END":
            if not block:
                raise CheckError(f"{where}: END outside any block")
            name = words[1] if len(words) > 1 else None
            opened = block.pop()
            if opened[0] in ("MACRO", "PIN", "UNITS") and name != opened[1]:
                raise CheckError(f"{where}: END {name} closes {opened[0]} {opened[1]}")
            if opened[0] == "PIN":
                pin = None
            layer = None
        elif keyword == "UNITS" or keyword == "PORT" or keyword == "OBS":
            block.append((keyword, "UNITS" if keyword == "UNITS" else None))
        elif keyword == "MACRO":
            macro = words[1]
            block.append(("MACRO", macro))
        elif keyword == "SIZE" and len(words) >= 4 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = words[1]
            if pin in pins:
                raise CheckError(f"{where}: pin {pin} given twice")
            pins[pin] = {"direction": None, "use": None, "shapes": []}
            block.append(("PIN", pin))
        elif keyword in ("DIRECTION", "USE") and pin:
            pins[pin][keyword.lower()] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            try:
                box = tuple(float(word) for word in words[1:5])
            except ValueError:
                raise CheckError(f"{where}: unparsed rectangle: {line.strip()}")
            if pin and block and block[-1][0] == "PORT":
                pins[pin]["shapes"].append((layer, box))
        elif keyword in skip:
            continue
        else:
            raise CheckError(f"{where}: unparsed line: {line.strip()}")
    if macro != top:
        raise CheckError(f"{path.name} holds macro {macro}, not {top}")
    if size is None:
        raise CheckError(f"{path.name} gives no SIZE")
    if block:
        raise CheckError(f"{path.name} ends inside {block[-1][0]}")
    return size, pins


def expand(name, low, high):
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def read_netlist_ports(path, top):
    """The top module's ports, bit by bit, with their directions."""
    text = readable(path).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        raise CheckError(f"{path.name} holds no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for kind, low_high, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                           body, re.M):
        for name in (word.strip() for word in names.split(",")):
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
                raise CheckError(f"{path.name}: unparsed port name {name!r}")
            if low_high:
                high, low = (int(value) for value in re.findall(r"\d+", low_high))
                for bit in expand(name, high, low):
                    ports[bit] = kind
            else:
                ports[name] = kind
    if not ports:
        raise CheckError(f"{path.name}: no port declarations in {top}")
    return ports


def liberty_groups(text, path):
    """Tokens of a Liberty file: group heads, attributes, closes."""
    position = 0
    pattern = re.compile(r"""
        \s+ | /\*.*?\*/ | \\\n
        | (?P<group>[A-Za-z_][\w.]*)\s*\((?P<args>[^()]*)\)\s*\{
        | (?P<close>\})\s*;?
        | (?P<simple>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n]+?)\s*;
        | (?P<complex>[A-Za-z_][\w.]*)\s*\((?P<values>(?:[^()"]|"[^"]*")*)\)\s*;
        """, re.S | re.X)
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            snippet = text[position:position + 60].splitlines()[0]
            raise CheckError(f"{path.name}:{line}: unparsed text: {snippet}")
        position = match.end()
        if match.group("group"):
            yield "group", match.group("group"), match.group("args").strip().strip('"')
        elif match.group("close"):
            yield "close", None, None
        elif match.group("simple"):
            yield "simple", match.group("simple"), match.group("value").strip().strip('"')
        elif match.group("complex"):
            yield "complex", match.group("complex"), match.group("values")


def read_liberty(path, top):
    """The model cell's pins and directions, and its clock tree path tables."""
    stack = []
    pins = {}
    trees = {}
    buses = {}
    cells = []
    timing = {}
    tables = {}
    for kind, name, value in liberty_groups(readable(path).read_text(), path):
        if kind == "group":
            stack.append((name, value))
            if name == "cell":
                cells.append(value)
            elif name == "timing":
                timing = {}
            elif name in ("cell_rise", "cell_fall"):
                tables[name] = {"template": value}
        elif kind == "close":
            if not stack:
                raise CheckError(f"{path.name}: unbalanced braces")
            group, argument = stack.pop()
            pin_groups = [item for item in stack if item[0] == "pin"]
            if group == "timing" and timing.get("timing_type", "").endswith("clock_tree_path") and pin_groups:
                side = "early" if timing["timing_type"].startswith("min") else "late"
                trees[(pin_groups[-1][1], side)] = dict(tables)
            if group == "timing":
                tables = {}
        elif kind == "simple":
            inside = [item[0] for item in stack]
            if inside[-1:] == ["pin"] and name == "direction" and "cell" in inside:
                pins[stack[-1][1]] = value
            elif inside[-1:] == ["bus"] and name == "direction":
                buses[stack[-1][1]] = value
            elif inside[-1:] == ["timing"]:
                timing[name] = value
        elif kind == "complex" and stack and stack[-1][0] in ("cell_rise", "cell_fall") and name == "values":
            numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", value)]
            tables[stack[-1][0]]["values"] = numbers
    if stack:
        raise CheckError(f"{path.name}: ends inside group {stack[-1][0]}")
    if cells != [top]:
        raise CheckError(f"{path.name} holds cells {cells}, not {top} alone")
    for bus, direction in buses.items():
        for pin, pin_direction in pins.items():
            if pin.startswith(bus + "[") and pin_direction != direction:
                raise CheckError(f"{path.name}: {pin} is {pin_direction} in bus {bus} of direction {direction}")
    return pins, trees


def read_templates(path):
    """The index_1 of each table template of a Liberty file."""
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", readable(path).read_text(), re.S):
        index = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        variable = re.search(r"variable_1\s*:\s*(\w+)", body)
        if index and variable:
            templates[name] = (variable.group(1), [float(value) for value in index.group(1).split(",")])
    return templates


def check_pins(size, lef_pins, netlist_ports):
    """Edge and layer of every pin, and the supplies."""
    width, height = size
    wrong = []
    for name, pin in sorted(lef_pins.items()):
        if name in SUPPLIES:
            layers = {layer for layer, box in pin["shapes"]}
            if pin["use"] != SUPPLIES[name] or layers != {SUPPLY_LAYER}:
                wrong.append(f"{name}: use {pin['use']} on {sorted(layers)}, {SUPPLIES[name]} on {SUPPLY_LAYER} expected")
            continue
        rule = next(((edge, layers) for pattern, edge, layers in EDGES if pattern.search(name)), None)
        if rule is None:
            wrong.append(f"{name}: no edge rule")
            continue
        edge, layers = rule
        if not pin["shapes"]:
            wrong.append(f"{name}: no shapes")
            continue
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            touches = {"west": abs(x1) < 1e-3, "east": abs(x2 - width) < 1e-3,
                       "south": abs(y1) < 1e-3, "north": abs(y2 - height) < 1e-3}
            if layer not in layers or not touches[edge]:
                wrong.append(f"{name}: {layer} at ({x1}, {y1}) to ({x2}, {y2}), {edge} edge on "
                             f"{'/'.join(sorted(layers))} expected")
        direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}.get(netlist_ports.get(name))
        if direction and pin["direction"] != direction:
            wrong.append(f"{name}: {pin['direction']} in the LEF, {direction} in the netlist")
    return wrong


def compare_sets(label_a, set_a, label_b, set_b):
    lines = []
    for name in sorted(set_a - set_b):
        lines.append(f"{name} in {label_a}, not in {label_b}")
    for name in sorted(set_b - set_a):
        lines.append(f"{name} in {label_b}, not in {label_a}")
    return lines


def structure(args):
    views = Path(args.views)
    report = []
    problems = []

    say(f"views in {views}")
    for name in (f"{args.top}.gds", f"{args.top}.lef", f"{args.top}.v", "lane_skew.rpt") + \
            tuple(f"{args.top}_{corner}.spef" for corner in CORNERS) + \
            tuple(f"{args.top}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS):
        readable(views / name)
    with open(views / f"{args.top}.gds", "rb") as stream:
        if stream.read(4) != b"\x00\x06\x00\x02":
            raise CheckError(f"{args.top}.gds does not begin with a GDSII header")
    for corner in CORNERS:
        with open(views / f"{args.top}_{corner}.spef") as stream:
            if not stream.readline().startswith("*SPEF"):
                raise CheckError(f"{args.top}_{corner}.spef does not begin with *SPEF")
    lane_lines = [line for line in (views / "lane_skew.rpt").read_text().splitlines() if line.strip()]
    if not lane_lines or not lane_lines[-1].startswith("PASS lane-skew:"):
        problems.append(f"lane_skew.rpt ends in {lane_lines[-1] if lane_lines else 'nothing'}")
    sdc_files = read_manifest(views)
    say("every view is present and readable")

    size, lef_pins = read_lef(views / f"{args.top}.lef", args.top)
    ports = read_netlist_ports(views / f"{args.top}.v", args.top)
    say(f"abstract {size[0]} x {size[1]} um with {len(lef_pins)} pins, netlist with {len(ports)} ports")
    signal_pins = set(lef_pins) - set(SUPPLIES)
    problems += compare_sets("the LEF", signal_pins, "the netlist", set(ports))
    missing_supplies = sorted(set(SUPPLIES) - set(lef_pins))
    problems += [f"{name} missing from the LEF" for name in missing_supplies]

    for mode in MODES:
        for corner in CORNERS:
            path = views / f"{args.top}_{mode}_{corner}.lib"
            lib_pins, trees = read_liberty(path, args.top)
            say(f"{path.name}: {len(lib_pins)} pins, clock tree paths on {len({pin for pin, side in trees})} clocks")
            problems += compare_sets(path.name, set(lib_pins), "the netlist", set(ports))
            for name, direction in lib_pins.items():
                if name in ports and ports[name] != direction:
                    problems.append(f"{name} is {direction} in {path.name}, {ports[name]} in the netlist")

    placement = check_pins(size, lef_pins, ports)
    say(f"{len(lef_pins) - len(placement)} of {len(lef_pins)} pins on their edge and layers")
    problems += placement

    for (mode, corner), path in sorted(sdc_files.items()):
        text = path.read_text()
        for word in ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival"):
            if word in text:
                problems.append(f"{path.name} still uses {word}")
    report.append(f"views {views}: {len(ports)} ports, {len(lef_pins)} LEF pins, {len(MODES) * len(CORNERS)} models")
    report.append("constraints: " + ", ".join(f"{mode} {corner} {path.name}" for (mode, corner), path in sorted(sdc_files.items())))
    return report, problems


# Wrapper around the timing model

def interpolate(axis, values, point):
    if len(axis) != len(values):
        raise CheckError("a clock tree table's values do not match its index")
    if point <= axis[0]:
        return values[0]
    for index in range(1, len(axis)):
        if point <= axis[index]:
            share = (point - axis[index - 1]) / (axis[index] - axis[index - 1])
            return values[index - 1] + share * (values[index] - values[index - 1])
    return values[-1]


def wrapper(args):
    """The wrapper netlist, and the tables of the model's clock tree paths for the budgets."""
    views = Path(args.views)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    ports = read_netlist_ports(views / f"{args.top}.v", args.top)
    buses = {}
    for name, kind in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"kind": kind, "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    declarations = []
    for base, entry in sorted(buses.items()):
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        declarations.append(f"  {entry['kind']} {width}{base};")
    connections = ",\n".join(f"    .{base}({base})" for base in sorted(buses))
    module = f"{args.top}_wrapper"
    (out / "wrapper.v").write_text(
        f"module {module} ({', '.join(sorted(buses))});\n" + "\n".join(declarations) +
        f"\n\n  {args.top} u_block (\n{connections}\n  );\nendmodule\n")
    say(f"wrapper {module} around the model, {len(buses)} ports")

    # Tables of the clock tree paths, read by the wrapper session at the clock pin's slew
    lines = []
    for mode in MODES:
        for corner in CORNERS:
            path = views / f"{args.top}_{mode}_{corner}.lib"
            pins, trees = read_liberty(path, args.top)
            templates = read_templates(path)
            for (pin, side), tables in sorted(trees.items()):
                table = tables.get("cell_rise")
                if not table or "values" not in table or table["template"] not in templates:
                    raise CheckError(f"{path.name}: {pin} has no rising clock tree table")
                variable, axis = templates[table["template"]]
                if variable != "input_net_transition" or len(axis) != len(table["values"]):
                    raise CheckError(f"{path.name}: {pin}'s clock tree table is not indexed by input transition")
                lines.append(f"{mode} {corner} {pin} {side} " + " ".join(f"{a}:{v}" for a, v in zip(axis, table["values"])))
    (out / "clock_tree.txt").write_text("\n".join(lines) + "\n")
    say(f"clock tree paths of {len(lines)} clock sides written")

    # The hand-off SDC of each mode and corner on the wrapper
    for (mode, corner), path in sorted(read_manifest(views).items()):
        text, budgets, dropped = wrapper_sdc(path.read_text(), path.name)
        (out / f"wrapper_{mode}_{corner}.sdc").write_text(text)
        say(f"wrapper constraints {mode} {corner}: {budgets} budgets from the model, {dropped} lines on inner objects left out")
    return [], []


# Budgets against a reference register, as offsets from the model's clock insertion
# An input arrives after the register's late clock for setup and its early clock for hold, and an
# output is required before the register's early clock for setup and its late clock for hold. The
# model gives the earliest and latest insertion of the tree, so each offset errs on the safe side.
REFERENCE = re.compile(r"^(?P<command>set_input_delay|set_output_delay)\s+-clock\s+(?P<clock>\w+)\s+"
                       r"-reference_pin\s+\[get_pins\s+\{[^}]*\}\]\s+-(?P<side>max|min)\s+(?P<value>[-\d.]+)\s+(?P<rest>.*)$")
OFFSETS = {("set_input_delay", "max"): ("+", "late"), ("set_input_delay", "min"): ("+", "early"),
           ("set_output_delay", "max"): ("-", "early"), ("set_output_delay", "min"): ("-", "late")}
INNER = re.compile(r"get_pins|get_cells|get_lib_cells|set_timing_derate")

# A bound that ignores clock latency on ports
# The model's check arcs count from its clock pin and so hold the capturing register's insertion.
# The bound is shortened by the late insertion of the clock that checks each port, which keeps it on
# the safe side.
PORT_BOUND = re.compile(r"^set_max_delay\s+(?P<value>\S+)\s+-ignore_clock_latency\s+-from\s+(?P<ports>\$\w+|\[get_ports\s+[^\]]*\])$")


def wrapper_sdc(text, name):
    """The hand-off SDC for the wrapper: numeric budgets, and nothing on the block's inner objects.

    The model carries the block's derates and inner exceptions in its arcs, so lines that name inner
    pins, cells or library cells, and the derates, are left out."""
    kept = []
    budgets = 0
    dropped = 0
    for number, line in enumerate(text.splitlines(), start=1):
        match = REFERENCE.match(line.strip())
        bound = PORT_BOUND.match(line.strip())
        if bound:
            kept.append(f"foreach model_port {bound['ports']} {{\n"
                        f"  set_max_delay [expr {{{bound['value']} - [model_port_latency $model_port late]}}] "
                        f"-ignore_clock_latency -from $model_port\n}}")
            budgets += 1
        elif match:
            sign, side = OFFSETS[(match["command"], match["side"])]
            kept.append(f"{match['command']} -clock {match['clock']} -{match['side']} "
                        f"[expr {{{match['value']} {sign} [model_tree_latency {match['clock']} {side}]}}] {match['rest']}")
            budgets += 1
        elif "-reference_pin" in line:
            raise CheckError(f"{name}:{number}: unparsed budget: {line.strip()}")
        elif INNER.search(line) and not line.lstrip().startswith("#"):
            if line.rstrip().endswith("\\") or line.count("[") != line.count("]") or line.count("{") != line.count("}"):
                raise CheckError(f"{name}:{number}: an inner-object line runs on: {line.strip()}")
            dropped += 1
        else:
            kept.append(line)
    return "\n".join(kept) + "\n", budgets, dropped


# Slack tables

def read_log(path):
    """Tool messages of a session's log that are not the kit's own."""
    messages = []
    for line in readable(path).read_text(errors="replace").splitlines():
        if TOOL_MESSAGE.search(line) and not KIT_WARNINGS.search(line):
            messages.append(line.strip())
    return messages


def read_slacks(path):
    """Each port's direction and worst setup and hold slack, and the model insertions used."""
    slacks = {}
    header = {}
    insertions = {}
    for number, line in enumerate(readable(path).read_text().splitlines(), start=1):
        words = line.split()
        if len(words) >= 2 and words[0] in ("design", "sdc", "corner"):
            header[words[0]] = " ".join(words[1:])
        elif len(words) == 4 and words[0] == "insertion" and words[2] in ("early", "late"):
            insertions.setdefault(words[1], {})[words[2]] = float(words[3])
        elif len(words) == 5 and words[0] == "port":
            values = []
            for word in words[3:5]:
                try:
                    value = float(word)
                except ValueError:
                    raise CheckError(f"{path}:{number}: unparsed slack {word!r}")
                values.append(value if math.isfinite(value) and abs(value) < 1e9 else None)
            slacks[words[1]] = {"direction": words[2], "setup": values[0], "hold": values[1]}
        elif words == ["end"]:
            header["end"] = True
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if not header.get("end"):
        raise CheckError(f"{path}: the table is cut short")
    return slacks, insertions


def pairs(reference, other):
    """Per port and side, both slacks, where either is timed."""
    for port in sorted(set(reference) | set(other)):
        for side in ("setup", "hold"):
            first = reference.get(port, {}).get(side)
            second = other.get(port, {}).get(side)
            if first is not None or second is not None:
                yield port, side, first, second


def fmt(value):
    return "untimed" if value is None else f"{value:.2f}"


def clock_ports(path):
    """Ports that the constraints make clocks; the model holds them as clock pins, not as data."""
    return set(re.findall(r"create_(?:generated_)?clock\b[^\n]*\[get_ports\s+\{?(\w+)\}?\]\s*$",
                          path.read_text(), re.M))


def group(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def judge(args):
    folder = Path(args.tables)
    views = Path(args.views)
    sdc_files = read_manifest(views)
    report = [
        f"hand-off SDC: every port's worst setup and hold slack within {args.sdc_tolerance} ps of the project's SDC",
        f"model wrapper: the model may be optimistic by {args.model_tolerance} ps, the error of its tables'",
        "  interpolation, and pessimistic by the spread of its budget clock's insertion: each budget that counts",
        "  from a reference register counts from the model's earliest or latest insertion instead, which",
        "  bracket that register, and the flat block's pessimism removal credits no more than that spread.",
        "  Clock ports are not compared, since the model holds them as clock pins.",
    ]
    problems = []
    listing = ["mode corner port side flat model difference"]
    for mode in MODES:
        for corner in CORNERS:
            label = f"{mode} {CORNER_NAMES[corner]}"
            stems = {kind: folder / f"{kind}_{mode}_{corner}" for kind in ("project", "handoff", "wrapper")}
            for kind, stem in stems.items():
                for message in read_log(stem.with_suffix(".log")):
                    problems.append(f"{kind} {mode} {corner}: {message}")
            project, _ = read_slacks(stems["project"].with_suffix(".txt"))
            handoff, _ = read_slacks(stems["handoff"].with_suffix(".txt"))
            model, insertions = read_slacks(stems["wrapper"].with_suffix(".txt"))

            # Hand-off SDC against the project's, on the flat block
            worst = {"setup": (0.0, "none"), "hold": (0.0, "none")}
            compared = 0
            for port, side, first, second in pairs(project, handoff):
                if first is None or second is None:
                    problems.append(f"hand-off SDC, {label}: {port} {side} {fmt(second)}, project {fmt(first)}")
                    continue
                compared += 1
                gap = abs(second - first)
                if gap > worst[side][0]:
                    worst[side] = (gap, port)
                if gap > args.sdc_tolerance:
                    problems.append(f"hand-off SDC, {label}: {port} {side} {second:.2f} ps, project {first:.2f} ps")
            if compared == 0:
                problems.append(f"hand-off SDC, {label}: no port is timed")
            report.append(f"hand-off SDC {label}: {compared} slacks, largest difference setup "
                          f"{worst['setup'][0]:.3f} ps ({worst['setup'][1]}), hold {worst['hold'][0]:.3f} ps "
                          f"({worst['hold'][1]}), within {args.sdc_tolerance} ps")
            say(report[-1])

            # Wrapper around the model against the flat block
            # The model may be pessimistic by at most the spread of its budget clock's insertion, and
            # optimistic by at most the tolerance.
            if not insertions:
                problems.append(f"model wrapper, {label}: no budget counted from the model's insertion")
                continue
            spread = max((sides["late"] - sides["early"] for sides in insertions.values() if len(sides) == 2), default=0.0)
            clocks = clock_ports(sdc_files[(mode, corner)])
            groups = {}
            model_only = 0
            false_misses = []
            worst_optimism = (-math.inf, "none")
            worst_pessimism = (-math.inf, "none")
            for port, side, first, second in pairs(project, model):
                if port in clocks:
                    listing.append(f"{mode} {corner} {port} {side} {fmt(first)} {fmt(second)} clock-port")
                    continue
                if first is None:
                    model_only += 1
                    listing.append(f"{mode} {corner} {port} {side} untimed {second:.2f} model-only")
                    continue
                if second is None:
                    problems.append(f"model wrapper, {label}: {port} {side} untimed by the model, flat {first:.2f} ps")
                    continue
                difference = second - first
                if second < 0 <= first:
                    false_misses.append(f"{port} {side}")
                listing.append(f"{mode} {corner} {port} {side} {first:.2f} {second:.2f} {difference:.2f}")
                entry = groups.setdefault((group(port), side), [math.inf, -math.inf, 0])
                entry[0] = min(entry[0], difference)
                entry[1] = max(entry[1], difference)
                entry[2] += 1
                worst_optimism = max(worst_optimism, (difference, port + " " + side))
                worst_pessimism = max(worst_pessimism, (-difference, port + " " + side))
                if difference > args.model_tolerance:
                    problems.append(f"model wrapper, {label}: {port} {side} {second:.2f} ps, flat {first:.2f} ps, "
                                    f"optimistic by {difference:.2f} ps")
                elif -difference > spread:
                    problems.append(f"model wrapper, {label}: {port} {side} {second:.2f} ps, flat {first:.2f} ps, "
                                    f"pessimistic by {-difference:.2f} ps, over the {spread:.2f} ps insertion spread")
            if not groups:
                problems.append(f"model wrapper, {label}: no port is timed")
                continue
            budget = ", ".join(f"{clock} " + " to ".join(f"{sides[side]:.2f}" for side in ("early", "late") if side in sides)
                               + " ps" for clock, sides in sorted(insertions.items()))
            report.append(f"model wrapper {label}: insertion {budget}; model minus flat from "
                          f"{-worst_pessimism[0]:.2f} ps ({worst_pessimism[1]}) to {worst_optimism[0]:.2f} ps "
                          f"({worst_optimism[1]}), allowed {-spread:.2f} to {args.model_tolerance:.2f}; "
                          f"{model_only} slacks timed by the model alone")
            say(report[-1])
            if false_misses:
                report.append(f"  {len(false_misses)} slacks negative through the model and met on the flat block, "
                              f"such as {', '.join(false_misses[:4])}")
            report.append(f"  {'ports':<20} {'side':<6} {'count':>5} {'model minus flat, ps':>22}")
            for (name, side), (low, high, count) in sorted(groups.items()):
                report.append(f"  {name:<20} {side:<6} {count:5d} {low:10.2f} to {high:8.2f}")
    listing_path = folder / "model_differences.txt"
    listing_path.write_text("\n".join(listing) + "\n")
    report.append(f"every port's model and flat slack in {listing_path}")
    return report, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("structure", "wrapper", "judge"))
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--top", default="skardu_elf")
    parser.add_argument("--out", help="wrapper folder")
    parser.add_argument("--tables", help="folder of the slack tables and session logs")
    parser.add_argument("--sdc-tolerance", type=float, default=0.5)
    parser.add_argument("--model-tolerance", type=float, default=2.0, help="largest optimism of the model, ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    step = {"structure": structure, "wrapper": wrapper, "judge": judge}[args.step]
    try:
        lines, problems = step(args)
    except (OSError, CheckError, ValueError) as error:
        lines, problems = [], [f"could not run: {error}"]
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    with open(report, "a") as stream:
        for line in lines:
            stream.write(line + "\n")
        for problem in problems[:200]:
            stream.write(f"MISS handoff {problem}\n")
        if len(problems) > 200:
            stream.write(f"MISS handoff and {len(problems) - 200} more\n")
        if problems:
            stream.write(f"FAIL handoff: {args.step}: {problems[0]}" +
                         (f" and {len(problems) - 1} more" if len(problems) > 1 else "") + "\n")
        elif args.step == "judge":
            stream.write("PASS handoff: every view agrees with the netlist and the flat block's port slacks\n")
    for problem in problems[:20]:
        say(f"FAIL {problem}")
    if problems:
        return 1
    say(f"{args.step} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
