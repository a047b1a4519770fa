#!/usr/bin/env python3
# Scan chain table for the shift simulation

import argparse
import re
import sys

from netlist import NetlistError, cell_pins, plain_name, read_netlist

SCAN_FLOP = re.compile(r"^SDFH")
PASSING = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINVDC)")
ROW = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+\.\.\s+(\S+)$")
HEADER = re.compile(r"^chain\s+domain\s+flops\s+first\s+\.\.\s+last$")


def read_report(path, chain_count):
    chains = {}
    with open(path) as report:
        lines = [line.rstrip("\n") for line in report]
    if not lines or not HEADER.match(lines[0].strip()):
        raise ValueError(f"{path}: no chain table header")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        match = ROW.match(line.strip())
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        chain = int(match.group(1))
        if chain in chains:
            raise ValueError(f"{path}:{number}: chain {chain} listed twice")
        chains[chain] = {
            "domain": match.group(2),
            "length": int(match.group(3)),
            "first": match.group(4).replace("\\", ""),
            "last": match.group(5).replace("\\", ""),
        }
    if sorted(chains) != list(range(chain_count)):
        raise ValueError(f"{path}: chains {sorted(chains)} listed, 0 to {chain_count - 1} wanted")
    return chains


def net_drivers(module, directions):
    drivers = {}
    for name, (master, pins) in module.instances.items():
        if master not in directions:
            raise ValueError(f"{master} of {plain_name(name)} is in no LEF")
        for pin, bits in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                for bit in bits:
                    drivers[bit] = (name, master, pin)
    for left, right in module.assigns:
        drivers[left] = ("assign", "assign", right)
    return drivers


def trace(module, directions, drivers, chain):
    """Follow a chain back from its scan output to its scan input."""
    net = f"scan_out[{chain}]"
    start = f"scan_in[{chain}]"
    flops = []
    inverters = 0
    for _ in range(10 * len(module.instances)):
        if net == start:
            flops.reverse()
            return flops, inverters
        if net not in drivers:
            raise ValueError(f"chain {chain}: net {net} has no driver")
        name, master, pin = drivers[net]
        if master == "assign":
            net = pin
            continue
        pins = module.instances[name][1]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(plain_name(name))
            net = pins["SI"][0]
        elif PASSING.match(master) or INVERTING.match(master):
            if INVERTING.match(master):
                inverters += 1
            inputs = [bits[0] for other, bits in pins.items()
                      if directions[master].get(other) == "INPUT"]
            if len(inputs) != 1:
                raise ValueError(f"chain {chain}: {master} {name} has {len(inputs)} inputs")
            net = inputs[0]
        else:
            raise ValueError(f"chain {chain}: {master} {plain_name(name)} drives {net} on pin {pin}")
    raise ValueError(f"chain {chain}: no way back to {start}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True)
    parser.add_argument("--verdict", help="the check's report, which takes the verdict when the chains disagree")
    options = parser.parse_args()

    def fail(text):
        print(f"scan chains: FAIL {text}")
        if options.verdict:
            with open(options.verdict, "w") as report:
                report.write(f"Scan chains against the netlist\n\nMISS scan_shift {text}\nFAIL scan-shift: {text}\n")
        return 1

    try:
        listed = read_report(options.report, options.chains)
        print(f"scan chains: {options.report} lists {len(listed)} chains")
        module = read_netlist(options.netlist, options.top)
        print(f"scan chains: {options.netlist} has {len(module.instances)} instances")
        directions = cell_pins(options.lef)
        drivers = net_drivers(module, directions)
    except (OSError, ValueError, NetlistError) as error:
        return fail(str(error))

    failures = []
    rows = []
    for chain in range(options.chains):
        want = listed[chain]
        try:
            flops, inverters = trace(module, directions, drivers, chain)
        except (ValueError, KeyError) as error:
            print(f"scan chains: chain {chain} FAIL {error}")
            failures.append(str(error))
            continue
        problems = []
        if len(flops) != want["length"]:
            problems.append(f"{len(flops)} flops traced, {want['length']} in the report")
        if flops and flops[0] != want["first"]:
            problems.append(f"first flop {flops[0]}, report {want['first']}")
        if flops and flops[-1] != want["last"]:
            problems.append(f"last flop {flops[-1]}, report {want['last']}")
        inversions = len(flops) + inverters
        state = "FAIL " + "; ".join(problems) if problems else "ok"
        print(f"scan chains: chain {chain:2d} {want['domain']:8s} {len(flops):5d} flops "
              f"{inverters} inverters, {inversions % 2 and 'inverting' or 'non-inverting'}: {state}")
        if problems:
            failures.append(f"chain {chain}: " + ", ".join(problems))
        rows.append(f"{chain} {want['length']} {inversions}")

    if failures:
        return fail(f"{len(failures)} of {options.chains} chains disagree with the netlist ({failures[0]})")
    with open(options.out, "w") as table:
        table.write("\n".join(rows) + "\n")
    print(f"scan chains: table written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
