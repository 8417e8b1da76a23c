"""Writes a mode's constraints for integration, with every port delay as a number."""

import argparse
import re
import sys
from pathlib import Path

MODE_TITLE = {"func": "Functional mode", "shift": "Scan shift mode"}
CORNER_TITLE = {"ss": "SS", "tt": "TT", "ff": "FF"}

# commands that are copied once their variables are substituted
KEPT = (
    "create_clock",
    "set_clock_uncertainty",
    "set_case_analysis",
    "set_driving_cell",
    "set_load",
    "set_timing_derate",
    "set_max_delay",
    "set_false_path",
    "set_propagated_clock",
)

ARRIVAL_SET = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")
NUMBER_SET = re.compile(r"^set (\w+) (-?[\d.]+)$")
OBJECT_SET = re.compile(r"^set (\w+) (\[(?:get_ports|all_registers) .*\])$")
PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay) \{\*\}\$(\w+) (-max|-min) (\S+) (.+)$")
TREE_OPEN = "if {[info exists ::clock_tree_built] && $::clock_tree_built} {"
VARIABLE = re.compile(r"\$(\w+)")
DERATE_NOTE = "# no derates, which write_timing_model leaves out and the top applies to the views"
BUDGET_NOTE = "Port delays count from the mean clock arrival at the registers."


class Arrival:
    """A clock's mean arrival at its registers, and the early and late arrival at the register that the mode's
    own SDC names as -reference_pin, in ps."""

    def __init__(self, mean, early, late, reference):
        self.mean = mean
        self.early = early
        self.late = late
        self.reference = reference


def read_arrivals(path):
    arrivals = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"{path} line {number}: wanted clock, mean, early, late and reference register: {line}")
        clock, mean, early, late, reference = fields
        try:
            arrivals[clock] = Arrival(float(mean), float(early), float(late), reference)
        except ValueError:
            sys.exit(f"{path} line {number}: not a number: {line}")
    if not arrivals:
        sys.exit(f"{path} holds no arrival")
    return arrivals


def substitute(text, objects, line_number):
    def replace(match):
        name = match.group(1)
        if name not in objects:
            sys.exit(f"line {line_number}: ${name} is not resolved")
        return objects[name]

    return VARIABLE.sub(replace, text)


def convert(source, arrivals, view):
    objects = {}
    clocks = {}
    lines = []
    in_tree_block = False
    for number, raw in enumerate(source.read_text().splitlines(), 1):
        line = raw.strip()

        if in_tree_block:
            if line == "}":
                in_tree_block = False
            elif line == "set_propagated_clock [all_clocks]":
                lines.append(line)
            else:
                sys.exit(f"line {number}: unexpected inside the clock tree condition: {line}")
            continue

        if not line or line.startswith("#"):
            # The header states where the budgets count from.
            if BUDGET_NOTE in line:
                raw = raw.replace(BUDGET_NOTE, "").rstrip().replace("#  ", "# ")
                if raw.strip() == "#":
                    continue
            if raw or (lines and lines[-1]):
                lines.append(raw)
            continue

        # The routed design has its tree, so its clocks are propagated.
        if line == TREE_OPEN:
            in_tree_block = True
            continue

        if line == "source /opt/signoff/sdc.tcl":
            continue

        match = ARRIVAL_SET.match(line)
        if match:
            name, clock = match.groups()
            if clock not in arrivals:
                sys.exit(f"line {number}: no arrival measured for {clock}")
            clocks[name] = clock
            continue

        match = NUMBER_SET.match(line)
        if match:
            objects[match.group(1)] = match.group(2)
            continue

        match = OBJECT_SET.match(line)
        if match:
            objects[match.group(1)] = match.group(2)
            continue

        match = PORT_DELAY.match(line)
        if match:
            command, name, side, value, ports = match.groups()
            if name not in clocks:
                sys.exit(f"line {number}: ${name} is not a clock arrival")
            clock = clocks[name]
            budget = float(substitute(value, objects, number))
            # An input's data leaves after the reference arrival, and an output's is captured after it. The mode's
            # own SDC counts a -max delay from the reference register's late arrival and a -min delay from its
            # early one, as OpenSTA does with -reference_pin; the timing views, which carry no derate, count
            # from the mean.
            arrival = arrivals[clock]
            if view:
                reference = arrival.mean
            else:
                reference = arrival.late if side == "-max" else arrival.early
            sign = 1 if command == "set_input_delay" else -1
            delay = budget + sign * reference
            lines.append(f"{command} -clock {clock} {side} {delay:.1f} {substitute(ports, objects, number)}")
            continue

        command = line.split()[0]
        if command not in KEPT:
            sys.exit(f"line {number}: no rule for: {line}")
        if view and command == "set_driving_cell":
            lines.append("# no driving cell, since write_timing_model counts it into every arc")
            continue
        if view and command == "set_timing_derate":
            while lines and lines[-1].startswith("#") and lines[-1] != DERATE_NOTE:
                lines.pop()
            if DERATE_NOTE not in lines:
                lines.append(DERATE_NOTE)
            continue
        lines.append(substitute(line, objects, number))

    if in_tree_block:
        sys.exit("the clock tree condition is not closed")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="the mode's constraints in constraints/")
    parser.add_argument("--mode", required=True, choices=sorted(MODE_TITLE))
    parser.add_argument("--corner", required=True, choices=sorted(CORNER_TITLE))
    parser.add_argument("--arrival", required=True, help="clock arrivals of arrival.tcl, in ps")
    parser.add_argument("--database", required=True, help="the routed database that the arrivals come from")
    parser.add_argument("--view", action="store_true", help="for the timing views: no driving cell, no derates")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    source = Path(args.source)
    arrivals = read_arrivals(args.arrival)
    body = convert(source, arrivals, args.view)

    corner = CORNER_TITLE[args.corner]
    purpose = "timing views" if args.view else "integration"
    if args.view:
        measured = " and ".join(f"{clock} {arrival.mean:.1f} ps" for clock, arrival in arrivals.items())
        counting = [
            "# Port budgets count from the mean clock arrival at the registers, which is added to each input delay",
            f"# and taken from each output delay: {measured} at {corner}, read with {source}",
        ]
    else:
        measured = [
            f"# {clock}: {arrival.reference}, early {arrival.early:.1f} ps, late {arrival.late:.1f} ps"
            f" (mean of the registers {arrival.mean:.1f} ps)"
            for clock, arrival in arrivals.items()
        ]
        counting = [
            "# Port budgets count from the clock arrival at the register nearest the mean, which is added to each",
            "# input delay and taken from each output delay: its late arrival for -max, its early one for -min, as",
            f"# the mode's own SDC counts them. Read at {corner} with {source}:",
            *measured,
        ]
    header = [
        f"# {MODE_TITLE[args.mode]} of sce at {corner}, for {purpose}, in ps and fF",
        f"# Generated by handoff/sdc.py from {source}, do not edit.",
        *counting,
        f"# The arrivals come from a timing session of {args.database} and its extraction.",
    ]
    # The source's own title line gives way to the header.
    if body and body[0].startswith("# "):
        body = body[1:]
    Path(args.output).write_text("\n".join(header + body).rstrip() + "\n")


if __name__ == "__main__":
    main()
