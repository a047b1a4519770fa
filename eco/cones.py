#!/usr/bin/env python3
# Register fan-in cones for a functional ECO

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from netlist import NetlistError, cell_pins, plain_name, read_netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG)")
PLAIN_FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_R$")
MACRO = re.compile(r"^fakeram")
TIE = {"TIEHIx1_ASAP7_75t_R": "1'b1", "TIELOx1_ASAP7_75t_R": "1'b0"}


def database_name(name):
    """An instance name as the layout database keeps it, with its brackets escaped."""
    return plain_name(name).replace("[", "\\[").replace("]", "\\]")


def drivers_of(module, directions):
    drivers = {}
    for name, (master, pins) in module.instances.items():
        if master not in directions:
            raise NetlistError(f"{master} of {plain_name(name)} is in no LEF")
        for pin, bits in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                for bit in bits:
                    drivers[bit] = (name, master, pin)
    for port, kind in module.ports.items():
        if kind == "input":
            for bit in port_bits(module, port):
                drivers[bit] = ("port", None, bit)
    if module.assigns:
        raise NetlistError("assign statements are not expected in a mapped netlist")
    return drivers


def port_bits(module, port):
    if port not in module.widths:
        return [port]
    high, low = module.widths[port]
    step = -1 if high >= low else 1
    return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", required=True,
                        help="file of regular expressions for the changed registers' names, one a line")
    parser.add_argument("--scan-flop", default="SDFHx{size}_ASAP7_75t_R")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--out", required=True, help="Tcl lists for the layout script")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    directions = cell_pins(options.lef)
    print(f"cones: reading {options.netlist}")
    new = read_netlist(options.netlist, options.top)
    print(f"cones: reading {options.layout}")
    layout = read_netlist(options.layout, options.top)
    layout_names = {plain_name(name) for name in layout.instances}
    layout_ports = set(layout.ports)

    # Find the changed and the new registers
    patterns = [re.compile(line.strip()) for line in Path(options.registers).read_text().splitlines()
                if line.strip() and not line.startswith("#")]
    flops = {plain_name(name): name for name, (master, _) in new.instances.items() if SEQUENTIAL.match(master)}
    added = sorted(name for name in flops if name not in layout_names)
    changed = sorted(name for name in flops if name in layout_names
                     and any(pattern.fullmatch(name) for pattern in patterns))
    for pattern in patterns:
        if not any(pattern.fullmatch(name) for name in flops):
            raise NetlistError(f"pattern {pattern.pattern} matches no register of {options.netlist}")
    for name in added:
        master = new.instances[flops[name]][0]
        if not PLAIN_FLOP.match(master):
            raise NetlistError(f"new register {name} is a {master}, which has no scan twin")
    print(f"cones: {len(changed)} changed registers, {len(added)} new registers")

    # Walk each register's D input back to registers, ports, macros and constants
    drivers = drivers_of(new, directions)
    cells = {}
    boundaries = {}
    stack = [new.instances[flops[name]][1]["D"][0] for name in changed + added]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'b0", "1'b1"):
            boundaries[net] = ("constant", net)
            continue
        if net not in drivers:
            raise NetlistError(f"net {net} has no driver in {options.netlist}")
        name, master, pin = drivers[net]
        if name == "port":
            if pin.split("[")[0] not in layout_ports:
                raise NetlistError(f"port {pin} is not in the layout")
            boundaries[net] = ("port", pin)
        elif master in TIE:
            boundaries[net] = ("constant", TIE[master])
        elif SEQUENTIAL.match(master) or MACRO.match(master):
            plain = plain_name(name)
            if plain in added:
                boundaries[net] = ("new", plain, pin)
            elif plain in layout_names:
                boundaries[net] = ("pin", plain, pin)
            else:
                raise NetlistError(f"{plain} drives a cone but is not in the layout")
        else:
            cells[name] = master
            for input_pin, bits in new.instances[name][1].items():
                if directions[master].get(input_pin) == "INPUT":
                    stack.extend(bits)

    # Number the new nets and cells
    net_names = {}

    def net_of(bit):
        if bit in boundaries:
            kind = boundaries[bit]
            if kind[0] == "constant":
                return f"constant {kind[1][-1]}"
            if kind[0] == "port":
                return f"port {{{kind[1]}}}"
            if kind[0] == "pin":
                return f"pin {{{database_name(kind[1])}}} {kind[2]}"
        if bit not in net_names:
            net_names[bit] = f"{options.prefix}_net_{len(net_names)}"
        return f"net {net_names[bit]}"

    out = [f"# Generated by eco/cones.py from {options.netlist} and {options.layout}",
           "# Each connection is: pin, then net NAME (new), pin INSTANCE PIN (existing driver),",
           "# port NAME or constant 0/1.",
           ""]
    out.append("set eco_cells {")
    for index, name in enumerate(sorted(cells, key=plain_name)):
        master = cells[name]
        links = []
        for pin, bits in sorted(new.instances[name][1].items()):
            if pin not in directions[master] or not bits:
                continue
            links.append(f"{{{pin} {net_of(bits[0])}}}")
        out.append(f"  {{{options.prefix}_cell_{index} {master} {{{' '.join(links)}}}}}")
    out.append("}")
    out.append("set eco_changed_registers {")
    for name in changed:
        d_net = new.instances[flops[name]][1]["D"][0]
        out.append(f"  {{{{{database_name(name)}}} {{{net_of(d_net)}}}}}")
    out.append("}")
    out.append("set eco_new_registers {")
    for name in added:
        master, pins = new.instances[flops[name]]
        size = PLAIN_FLOP.match(master).group(1)
        scan = options.scan_flop.format(size=size)
        d_net = pins["D"][0]
        q_net = pins["QN"][0] if pins.get("QN") else None
        q_link = f"{{{net_of(q_net)}}}" if q_net else "{}"
        out.append(f"  {{{{{database_name(name)}}} {scan} {{{net_of(d_net)}}} {q_link}}}")
    out.append("}")
    Path(options.out).write_text("\n".join(out) + "\n")

    # Report what the patch holds
    by_master = {}
    for master in cells.values():
        by_master[master] = by_master.get(master, 0) + 1
    kinds = {}
    for kind in boundaries.values():
        kinds[kind[0]] = kinds.get(kind[0], 0) + 1
    lines = [f"ECO cones from {options.netlist}",
             "",
             f"changed registers   {len(changed)}",
             f"new registers       {len(added)}",
             f"new gates           {len(cells)}",
             f"new nets            {len(net_names)}",
             f"cone inputs         {len(boundaries)} ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})",
             "",
             "gates by cell"]
    lines += [f"  {master:32s} {count}" for master, count in sorted(by_master.items())]
    lines += ["", "changed registers"] + [f"  {name}" for name in changed]
    lines += ["", "new registers"] + [f"  {name}" for name in added]
    Path(options.report).write_text("\n".join(lines) + "\n")
    print(f"cones: {len(cells)} gates and {len(net_names)} nets, {len(boundaries)} cone inputs; see {options.report}")


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError, ValueError) as error:
        print(f"cones: FAIL {error}")
        sys.exit(1)
