#!/usr/bin/env python3
# Layout of the ECO's new cells and the macros, for a picture

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="source", required=True)
parser.add_argument("--keep", required=True, help="regular expression of the instance names to keep")
parser.add_argument("--out", required=True)
parser.add_argument("--no-supply-pins", action="store_true", help="leave out the supply pins, whose straps cover small cells")
parser.add_argument("--nets", nargs="*", default=[], help="nets whose wires to keep, without their pins")
options = parser.parse_args()
keep = re.compile(options.keep)

# Keep the header, the macros and the matching cells; leave out every net and group
kept = []
lines = open(options.source).read().splitlines()
out = []
section = None
component = []
for line in lines:
    words = line.split()
    if words[:1] == ["COMPONENTS"]:
        section = "components"
        continue
    if words[:2] == ["END", "COMPONENTS"]:
        section = None
        out.append(f"COMPONENTS {len(kept)} ;")
        out.extend(line for item in kept for line in item)
        out.append("END COMPONENTS")
        continue
    if words[:1] == ["NETS"] and options.nets:
        section = "wires"
        wires = []
        net = None
        continue
    if section == "wires":
        if words[:2] == ["END", "NETS"]:
            section = None
            out.append(f"NETS {len(wires)} ;")
            out.extend(line for item in wires for line in item)
            out.append("END NETS")
        elif line.startswith("    - "):
            net = words[1] if words[1].replace("\\", "") in options.nets else None
            if net:
                wires.append([f"    - {net} + USE SIGNAL"])
        elif net and line.lstrip().startswith(("+ ROUTED", "NEW")):
            wires[-1].append(line)
        if net and line.rstrip().endswith(";") and not wires[-1][-1].rstrip().endswith(";"):
            wires[-1][-1] += " ;"
        continue
    if words[:1] in (["NETS"], ["SPECIALNETS"], ["GROUPS"]):
        section = "nets"
        continue
    if words[:2] in (["END", "NETS"], ["END", "SPECIALNETS"], ["END", "GROUPS"]):
        section = None
        continue
    if section == "nets":
        continue
    if words[:1] == ["PINS"] and options.no_supply_pins:
        section = "pins"
        pins = []
        continue
    if section == "pins":
        if words[:2] == ["END", "PINS"]:
            section = None
            signal_pins = [pin for pin in pins if not re.search(r"\+ USE (POWER|GROUND)", " ".join(pin))]
            out.append(f"PINS {len(signal_pins)} ;")
            out.extend(line for pin in signal_pins for line in pin)
            out.append("END PINS")
        elif line.lstrip().startswith("- "):
            pins.append([line])
        else:
            pins[-1].append(line)
        continue
    if section == "components":
        if line.lstrip().startswith("- "):
            component = [line]
        else:
            component.append(line)
        if line.rstrip().endswith(";"):
            name, master = component[0].split()[1:3]
            if master.startswith("fakeram") or keep.search(name.replace("\\", "")):
                kept.append(component)
        continue
    out.append(line)
open(options.out, "w").write("\n".join(out) + "\n")
print(f"picture: {len(kept)} instances kept" + (f", wires of {len(wires)} nets" if options.nets else ""))
sys.exit(0 if kept else 1)
