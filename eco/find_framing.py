"""Receive front framing ECO: find the gates on release 1.2's routed netlist"""

import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from netlist import read_netlist, plain_name  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def cell_functions(paths):
    """Output pin functions of every cell, from the Liberty files."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            cell = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body):
                functions.setdefault(cell, {})[pin.group(1)] = pin.group(2)
    return functions


def python_expression(function):
    expression = function.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    return compile(expression.strip(), function, "eval")


class Logic:
    def __init__(self, module, functions):
        self.module = module
        self.functions = functions
        self.compiled = {}
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                for bit in bits:
                    if pin in OUTPUT_PINS:
                        self.driver[bit] = (name, master, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, master, pin))

    def is_register(self, net):
        driver = self.driver.get(net)
        return driver is None or "DFF" in driver[1] or "SDFH" in driver[1]

    def cone(self, net, stop=()):
        """Nets and leaf nets (register outputs and ports) behind a net."""
        nets, leaves, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in nets or current in stop:
                continue
            nets.add(current)
            if self.is_register(current):
                leaves.add(current)
                continue
            name, master, _ = self.driver[current]
            for pin, bits in self.module.instances[name][1].items():
                if pin not in OUTPUT_PINS:
                    stack.extend(bits)
        return nets, leaves

    def value(self, net, leaf_values, cache):
        if net in leaf_values:
            return leaf_values[net]
        if net in cache:
            return cache[net]
        name, master, pin = self.driver[net]
        key = (master, pin)
        if key not in self.compiled:
            if master not in self.functions or pin not in self.functions[master]:
                raise SystemExit(f"find_framing: no function for {master}/{pin}")
            self.compiled[key] = python_expression(self.functions[master][pin])
        inputs = {p: self.value(bits[0], leaf_values, cache)
                  for p, bits in self.module.instances[name][1].items() if p not in OUTPUT_PINS and bits}
        result = bool(eval(self.compiled[key], {}, inputs))
        cache[net] = result
        return result


def register_output(module, prefix):
    """QN net of the register whose name starts with prefix."""
    for name, (master, pins) in module.instances.items():
        if plain_name(name).startswith(prefix + "$") and "QN" in pins:
            return pins["QN"][0]
    raise SystemExit(f"find_framing: no register {prefix}")


def find_front(logic, module, front, reset, report):
    qn = {
        "frame": register_output(module, f"{front}.capture_frame"),
        "closed": register_output(module, f"{front}.write_closed"),
        "reset": register_output(module, f"{reset}.rst"),
    }
    for bit in (60, 61, 62, 63):
        qn[f"d{bit}"] = register_output(module, f"{front}.capture_data[{bit}]")
    for bit in (0, 1, 2):
        qn[f"left{bit}"] = register_output(module, f"{front}.payload_left[{bit}]")
    meaning = {net: name for name, net in qn.items()}

    # Framing counters and the nets that all their next states share
    counters = [pins["D"][0] for name, (master, pins) in module.instances.items()
                if re.match(rf"{re.escape(front)}\.framing_(binary|gray)\[\d\]\$", plain_name(name))]
    if len(counters) != 8:
        raise SystemExit(f"find_framing: {front} has {len(counters)} framing counter bits, not 8")
    shared = None
    for d in counters:
        nets, _ = logic.cone(d)
        shared = nets if shared is None else shared & nets

    # The framing decision: the shared net nearest the capture registers that cuts them off
    capture = {qn["frame"], qn["d61"], qn["d62"], qn["d63"], qn["left0"], qn["left1"], qn["left2"]}
    candidates = []
    for net in shared - set(qn.values()):
        if all(not (logic.cone(d, stop={net})[1] & capture) for d in counters):
            candidates.append((len(logic.cone(net)[0]), net))
    if not candidates:
        raise SystemExit(f"find_framing: {front} has no single framing decision net")
    decision = min(candidates)[1]
    decision_leaves = logic.cone(decision)[1]
    if not decision_leaves <= set(qn.values()):
        raise SystemExit(f"find_framing: {front} decision {decision} reads "
                         f"{sorted(meaning.get(n, n) for n in decision_leaves)}")

    # The known-kind term (top bits zero, with or without the frame lane) and the true data bit 60
    top_zero = None
    for net in sorted(logic.cone(decision)[0]):
        leaves = logic.cone(net)[1]
        if net in qn.values() or not {qn["d61"], qn["d62"], qn["d63"]} <= leaves:
            continue
        if not leaves <= {qn["frame"], qn["d61"], qn["d62"], qn["d63"]}:
            continue
        ok_plain, ok_framed = True, True
        for values in itertools.product((False, True), repeat=4):
            frame, d61, d62, d63 = values
            leaf_values = {qn["frame"]: not frame, qn["d61"]: not d61, qn["d62"]: not d62, qn["d63"]: not d63}
            result = logic.value(net, leaf_values, {})
            ok_plain &= result == (not d61 and not d62 and not d63)
            ok_framed &= result == (frame and not d61 and not d62 and not d63)
        if ok_plain or ok_framed:
            top_zero = net
            break
    if top_zero is None:
        raise SystemExit(f"find_framing: {front} has no net for the top kind bits being zero")
    data60 = None
    for name, master, pin in logic.loads.get(qn["d60"], []):
        if master.startswith("INV"):
            data60 = module.instances[name][1]["Y"][0]
            break
    if data60 is None:
        raise SystemExit(f"find_framing: {front} has no inverter on capture_data[60]")

    # Prove both the old decision and the patched one against the RTL, over every input
    mismatches = 0
    for values in itertools.product((False, True), repeat=len(qn)):
        state = dict(zip(qn.keys(), values))
        leaf_values = {qn[key]: not value for key, value in state.items()}
        write_open = not state["closed"] and not state["reset"]
        frame = state["frame"]
        inside = state["left0"] or state["left1"] or state["left2"]
        kind = (state["d63"], state["d62"], state["d61"], state["d60"])
        flit_header = frame and kind == (False, False, False, False)
        link_ack = frame and kind == (False, False, False, True)
        reserved = frame and not flit_header and not link_ack
        old_error = write_open and ((frame and inside) or reserved)
        new_error = write_open and ((frame and inside and not link_ack) or reserved)
        cache = {}
        old_open = logic.value(decision, leaf_values, cache)
        patched = old_open or (logic.value(top_zero, leaf_values, cache) and logic.value(data60, leaf_values, cache))
        if old_open != (not old_error) or patched != (not new_error):
            mismatches += 1
    if mismatches:
        raise SystemExit(f"find_framing: {front} patch differs from the RTL in {mismatches} input states")

    loads = [(plain_name(name), pin) for name, master, pin in logic.loads.get(decision, [])]
    report.write(f"{front}: decision net {decision} from {plain_name(logic.driver[decision][0])} "
                 f"{logic.driver[decision][1]}, {len(loads)} loads\n")
    report.write(f"{front}: top kind bits zero {top_zero} from {logic.driver[top_zero][1]}, "
                 f"data bit 60 {data60} from {logic.driver[data60][1]}\n")
    report.write(f"{front}: old and patched decision equal the RTL in all {2 ** len(qn)} states of "
                 f"{len(qn)} inputs\n")
    return decision, top_zero, data60, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    print("find_framing: reading the netlist and the cell functions")
    module = read_netlist(args.netlist, args.top)
    logic = Logic(module, cell_functions(args.liberty))
    with open(args.report, "w") as report, open(args.out, "w") as out:
        out.write("# Nets of the receive fronts' framing decision\n")
        out.write("# Generated by eco/find_framing.py from release 1.2's routed netlist.\n\n")
        out.write("set framing_fronts {\n")
        for front, reset, group in (("u_die_rx_a", "u_rxa_reset", "rxa"), ("u_die_rx_b", "u_rxb_reset", "rxb")):
            print(f"find_framing: {front}")
            decision, top_zero, data60, loads = find_front(logic, module, front, reset, report)
            load_list = " ".join("{" + f"{name} {pin}" + "}" for name, pin in loads)
            out.write(f"  {{{front} {group} {decision} {top_zero} {data60} {{{load_list}}}}}\n")
        out.write("}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
