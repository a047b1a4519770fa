#!/usr/bin/env python3
# Hand-off constraints in plain SDC

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}

SOURCE_LINE = re.compile(r"^\s*source\s+\S*/opt/signoff/sdc\.tcl\s*$")
BUDGET_LINE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
LEFTOVERS = ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival")


class ViewError(Exception):
    pass


def read_arrivals(path):
    """The reference pin and the register arrivals of each budget clock at one corner."""
    references = {}
    arrivals = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.split()
        if len(words) == 3 and words[0] == "reference":
            references[words[1]] = words[2]
        elif len(words) == 5 and words[0] == "arrival":
            try:
                early, late = float(words[3]), float(words[4])
            except ValueError:
                raise ViewError(f"{path}:{number}: unparsed arrival: {line}")
            arrivals.setdefault(words[1], {})[words[2]] = (early, late)
        else:
            raise ViewError(f"{path}:{number}: unparsed line: {line}")
    for clock, pin in references.items():
        if pin not in arrivals.get(clock, {}):
            raise ViewError(f"{path}: reference {pin} of {clock} has no arrival")
    return references, arrivals


def choose_pin(clock, tables):
    """The register whose early and late arrivals stay nearest each corner's own reference."""
    picks = {corner: tables[corner][0][clock] for corner in CORNERS}
    targets = {corner: tables[corner][1][clock][picks[corner]] for corner in CORNERS}
    common = set(tables[CORNERS[0]][1][clock]).intersection(*(tables[c][1][clock] for c in CORNERS[1:]))
    best = None
    for pin in sorted(common):
        gap = max(abs(time - target)
                  for corner in CORNERS
                  for time, target in zip(tables[corner][1][clock][pin], targets[corner]))
        if best is None or gap < best[0]:
            best = (gap, pin)
    if best is None:
        raise ViewError(f"{clock}: no register is timed at both corners")
    return picks, best


def rewrite(text, title, pins, comments):
    """The project's SDC with each budget's reference pin written out."""
    lines = text.splitlines()
    if not lines or not lines[0].startswith("# "):
        raise ViewError("the SDC does not begin with a title line")
    budgets = {}
    kept = [f"{lines[0]}, {title}"]
    for line in lines[1:]:
        if SOURCE_LINE.match(line):
            continue
        match = BUDGET_LINE.match(line)
        if match:
            variable, clock = match.groups()
            if clock not in pins:
                raise ViewError(f"no reference pin for {clock}")
            budgets[variable] = clock
            kept.extend(f"# {comment}" for comment in comments[clock])
            continue
        for variable, clock in budgets.items():
            line = line.replace("{*}$" + variable, f"-clock {clock} -reference_pin [get_pins {{{pins[clock]}}}]")
        kept.append(line)
    if set(budgets.values()) != set(pins):
        raise ViewError(f"budget clocks {sorted(budgets.values())} differ from the measured {sorted(pins)}")
    result = "\n".join(kept) + "\n"
    for word in LEFTOVERS + tuple("$" + variable for variable in budgets):
        if word in result:
            raise ViewError(f"the hand-off SDC still holds {word}")
    return result


def wrap(text, width=100):
    """Break a sentence into comment lines."""
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width - 2:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--work", required=True, help="folder of the arrival tables")
    parser.add_argument("--out", required=True, help="views folder")
    # Half of the 0.5 ps by which the views check lets port slacks differ, leaving the rest for
    # pessimism removal on the other register's clock path
    parser.add_argument("--limit", type=float, default=0.25, help="largest arrival gap of one pin, ps")
    args = parser.parse_args()

    out = Path(args.out)
    listing = []

    # Take away the files of an earlier choice
    for mode in args.modes:
        for old in out.glob(f"{args.top}_{mode}*.sdc"):
            old.unlink()
    try:
        for mode in args.modes:
            sdc_text = Path(f"constraints/{mode}.sdc").read_text()
            tables = {corner: read_arrivals(Path(args.work) / f"{mode}_{corner}_arrivals.txt") for corner in CORNERS}
            clocks = set(tables[CORNERS[0]][0])
            if any(set(tables[corner][0]) != clocks for corner in CORNERS):
                raise ViewError(f"{mode}: the corners name different budget clocks")

            choices = {clock: choose_pin(clock, tables) for clock in sorted(clocks)}
            single = all(gap <= args.limit for picks, (gap, pin) in choices.values())
            for clock, (picks, (gap, pin)) in choices.items():
                print(f"views: {mode} {clock}: slow {picks['slow']}, fast {picks['fast']}, "
                      f"one pin {pin} within {gap:.2f} ps")

            if single:
                pins = {clock: pin for clock, (picks, (gap, pin)) in choices.items()}
                comments = {clock: wrap(
                    f"The budgets count from {pin}, whose clock arrival, early and late, is within {gap:.2f} ps "
                    f"of that of the register nearest the mean {clock} arrival at SS and at FF.")
                    for clock, (picks, (gap, pin)) in choices.items()}
                name = f"{args.top}_{mode}.sdc"
                (out / name).write_text(rewrite(sdc_text, "hand-off for SS and FF", pins, comments))
                listing += [(mode, corner, name) for corner in CORNERS]
            else:
                for corner in CORNERS:
                    pins = {clock: picks[corner] for clock, (picks, best) in choices.items()}
                    comments = {clock: wrap(
                        f"The budgets count from the register nearest the mean {clock} arrival at "
                        f"{CORNER_NAMES[corner]}. No one register comes within {args.limit} ps of that choice at both "
                        f"corners (the nearest is {gap:.2f} ps off), so each corner has a file of its own.")
                        for clock, (picks, (gap, pin)) in choices.items()}
                    name = f"{args.top}_{mode}_{corner}.sdc"
                    (out / name).write_text(rewrite(sdc_text, f"hand-off for {CORNER_NAMES[corner]}", pins, comments))
                    listing.append((mode, corner, name))
    except (OSError, ViewError) as error:
        print(f"views: FAIL {error}")
        return 1

    with open(out / "constraints.txt", "w") as manifest:
        for mode, corner, name in listing:
            manifest.write(f"{mode} {corner} {name}\n")
            print(f"views: {mode} {corner} constraints {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
