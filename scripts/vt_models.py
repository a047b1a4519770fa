#!/usr/bin/env python3
# Simulation models of the LVT and SLVT cells

import argparse
import re
import sys
from pathlib import Path

MASTER = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s", re.MULTILINE)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.MULTILINE | re.DOTALL)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--kit", nargs="+", required=True, help="the kit's RVT cell models")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Read the RVT cells' ports
    ports = {}
    for path in options.kit:
        for match in MODULE.finditer(Path(path).read_text()):
            order = [name.strip() for name in match.group(2).split(",") if name.strip()]
            kinds = {}
            for direction in DIRECTION.finditer(match.group(3)):
                for name in direction.group(2).split(","):
                    kinds[name.strip()] = direction.group(1)
            ports[match.group(1)] = [(name, kinds.get(name, "input")) for name in order]

    # Find the LVT and SLVT masters
    wanted = set()
    for path in options.netlist:
        wanted.update(MASTER.findall(Path(path).read_text()))
    missing = sorted(f"{base}_ASAP7_75t_{tag}" for base, tag in wanted if base not in ports)
    if missing:
        print(f"vt models: FAIL no RVT model for {' '.join(missing)}")
        return 1

    # Write each one as its RVT twin
    # The simulation has no delays, so a threshold variant behaves exactly as its RVT cell.
    lines = ["// LVT and SLVT cells as their RVT models", ""]
    for base, tag in sorted(wanted):
        names = [name for name, _ in ports[base]]
        lines.append(f"module {base}_ASAP7_75t_{tag} ({', '.join(names)});")
        for name, kind in ports[base]:
            lines.append(f"  {kind} {name};")
        connections = ", ".join(f".{name}({name})" for name in names)
        lines.append(f"  {base}_ASAP7_75t_R rvt ({connections});")
        lines.append("endmodule")
        lines.append("")
    Path(options.out).write_text("\n".join(lines))
    print(f"vt models: {len(wanted)} cells written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
