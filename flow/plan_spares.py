#!/usr/bin/env python3
# Spare cell groups planned from a routed layout

import argparse
import math
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="source", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--area-per-group", type=float, required=True, help="logic area in um2 that one group serves")
parser.add_argument("--least-area", type=float, required=True, help="least logic area in um2 of a tile that gets a group")
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
options = parser.parse_args()

# Read the cell sizes
sizes = {}
for path in options.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# Read the outline, regions and placed cells
text = open(options.source).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
core = None
regions = {}
for match in re.finditer(r"^\s*- (\S+) ((?:\( [-\d]+ [-\d]+ \) \( [-\d]+ [-\d]+ \) ?)+)", text.split("REGIONS")[1].split("END REGIONS")[0], re.M):
    numbers = [int(value) / dbu for value in re.findall(r"[-\d]+", match.group(2))]
    regions[match.group(1)] = numbers[:4]
cells = []
macros = []
component_text = text.split("\nCOMPONENTS")[1].split("END COMPONENTS")[0]
for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", component_text, re.M):
    name, master, x, y, orientation = match.groups()
    width, height = sizes[master]
    x = int(x) / dbu
    y = int(y) / dbu
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith("fakeram"):
        macros.append((x, y, x + width, y + height))
    elif not re.match(r"(FILLER|TAPCELL|DECAP|TIEHI|TIELO)", master):
        cells.append((name, x + width / 2, y + height / 2, width * height))
rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+)", text, re.M)
core_x0 = min(int(x) for x, y in rows) / dbu
core_y0 = min(int(y) for x, y in rows) / dbu
site_rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
core_x1 = max(int(x) + int(count) * int(step) for x, y, count, step in site_rows) / dbu
core_y1 = (max(int(y) for x, y in rows) / dbu) + 0.27
print(f"plan: core {core_x0:.2f} {core_y0:.2f} {core_x1:.2f} {core_y1:.2f}, {len(cells)} logic cells, {len(macros)} macros")

# Cut the core into tiles along the floorplan's own lines
# Columns: the west strip, the two slots of each macro array, and the east logic in two halves.
# Rows: the south and north adapter strips, each macro array in two rows of macros, and the band
# between the arrays. The west strip takes the four die port regions as its rows instead.
macro_x = sorted({round(box[0], 3) for box in macros})
macro_right = sorted({round(box[2], 3) for box in macros})
macro_y = sorted({round(box[1], 3) for box in macros})
macro_top = sorted({round(box[3], 3) for box in macros})
array_left = macro_x[0]
array_right = macro_right[-1]
slot_line = (macro_right[1] + macro_x[2]) / 2
east_line = (array_right + core_x1) / 2
x_lines = [core_x0, array_left, slot_line, array_right, east_line, core_x1]
south_top = macro_y[0]
b_middle = (macro_top[0] + macro_y[1]) / 2
b_top = macro_top[1]
a_bottom = macro_y[2]
a_middle = (macro_top[2] + macro_y[3]) / 2
north_bottom = macro_top[3]
y_lines = [core_y0, south_top, b_middle, b_top, a_bottom, a_middle, north_bottom, core_y1]
strip_lines = [core_y0, regions["transmit_b"][1], regions["receive_b"][1], regions["receive_a"][1],
               regions["transmit_a"][1], regions["transmit_a"][3], core_y1]
print("plan: columns at " + " ".join(f"{x:.2f}" for x in x_lines))
print("plan: rows at " + " ".join(f"{y:.2f}" for y in y_lines))

tiles = []
for column in range(len(x_lines) - 1):
    lines = strip_lines if column == 0 else y_lines
    for row in range(len(lines) - 1):
        tiles.append((column, row, x_lines[column], lines[row], x_lines[column + 1], lines[row + 1]))

# Name each tile by what it holds
def tile_name(column, row, y0, y1):
    if column == 0:
        return ["west_south", "txb", "rxb", "rxa", "txa", "west_north"][row]
    if row == 0:
        return f"adpb_{column}"
    if row == len(y_lines) - 2:
        return f"adpa_{column}"
    if column in (1, 2):
        return {1: "frame_b0", 2: "frame_b1", 3: "middle", 4: "frame_a0", 5: "frame_a1"}[row] + f"_{column}"
    return f"core_{column}_{row}"

# Keep a point off the macros and their halos, and inside the core
halo_x = 1.08
halo_y = 0.54
def legal(x, y):
    x = min(max(x, core_x0 + 1.0), core_x1 - 1.0)
    y = min(max(y, core_y0 + 1.0), core_y1 - 1.0)
    for x0, y0, x1, y1 in macros:
        if x0 - halo_x - 1.0 < x < x1 + halo_x + 1.0 and y0 - halo_y - 1.0 < y < y1 + halo_y + 1.0:
            choices = [(abs(x - (x0 - halo_x - 1.0)), x0 - halo_x - 1.0, y), (abs(x1 + halo_x + 1.0 - x), x1 + halo_x + 1.0, y)]
            x, y = min(choices)[1:]
    return x, y

# Give each tile groups in proportion to its logic area, at the logic's centre of area
# A tile with two or more groups is cut along its longer side into parts of equal logic area. Each
# part of a die port's strip gets a group whatever its area, since the receive fronts' fixes need them.
groups = []
report = open(options.report, "w")
report.write("tile  x0 y0 x1 y1  logic_um2  groups\n")
for column, row, x0, y0, x1, y1 in tiles:
    inside = [cell for cell in cells if x0 <= cell[1] < x1 and y0 <= cell[2] < y1]
    area = sum(cell[3] for cell in inside)
    name = tile_name(column, row, y0, y1)
    count = 0 if area < options.least_area else max(1, round(area / options.area_per_group))
    if name in ("rxa", "rxb", "txa", "txb"):
        count = 1
    report.write(f"{name:12s} {x0:7.2f} {y0:7.2f} {x1:7.2f} {y1:7.2f} {area:8.1f} {count}\n")
    if not count:
        continue
    axis = 1 if (x1 - x0) >= (y1 - y0) else 2
    inside.sort(key=lambda cell: cell[axis])
    share = area / count
    part = []
    total = 0.0
    parts = []
    for cell in inside:
        part.append(cell)
        total += cell[3]
        if total >= share * (len(parts) + 1) - 1e-9 and len(parts) < count - 1:
            parts.append(part)
            part = []
    parts.append(part)
    for index, part in enumerate(parts):
        weight = sum(cell[3] for cell in part)
        x = sum(cell[1] * cell[3] for cell in part) / weight
        y = sum(cell[2] * cell[3] for cell in part) / weight
        group = name if count == 1 else f"{name}_{index}"
        groups.append([group, x, y, name])

# Hold the die port groups clear of the lanes
# Every die port group goes to the strip's east side, away from the capture and transmit flops at
# the pins. The receive group of each port sits at the inner end of its receive region, between the
# two ports' lanes and away from the receive clock tree.
strip_x = array_left - 2.5
for group in groups:
    if group[3] in ("txa", "txb"):
        group[1] = strip_x
    elif group[3] == "rxa":
        group[1], group[2] = strip_x, regions["receive_a"][1] + 1.0
    elif group[3] == "rxb":
        group[1], group[2] = strip_x, regions["receive_b"][3] - 1.0
    group[1], group[2] = legal(group[1], group[2])

# Farthest logic cell from its nearest planned group
farthest = 0.0
farthest_cell = ""
for name, x, y, area in cells:
    distance = min(abs(x - gx) + abs(y - gy) for group, gx, gy, tile in groups)
    if distance > farthest:
        farthest, farthest_cell = distance, name
report.write(f"\n{len(groups)} groups, farthest logic cell {farthest:.1f} um from its nearest group ({farthest_cell})\n")
report.close()
print(f"plan: {len(groups)} groups, farthest logic cell {farthest:.1f} um from its nearest group ({farthest_cell})")

with open(options.out, "w") as out:
    out.write("# Spare cell groups: name, planned point in um, tile\n")
    out.write("# Generated by flow/plan_spares.py from the routed layout before the spares (make spares-plan).\n\n")
    out.write("set spare_groups {\n")
    for name, x, y, tile in groups:
        out.write(f"  {{{name} {x:.2f} {y:.2f} {tile}}}\n")
    out.write("}\n")
