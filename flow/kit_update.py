"""Updated kit of the ECO: the installed ASAP7 kit with its cell ban and raised wire capacitance."""

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cell_report

# four-input AOI and OAI families, with the drives that the kit has of each
FOUR_INPUT_FAMILIES = {
    "AOI22": ("x1", "xp33", "xp5"),
    "AOI211": ("x1", "xp5"),
    "AOI31": ("xp33", "xp67"),
    "OAI22": ("x1", "xp33", "xp5"),
    "OAI211": ("xp5",),
    "OAI31": ("xp33", "xp67"),
    "A2O1A1I": ("xp33",),
    "O2A1O1I": ("xp33", "xp5"),
}
CAPACITANCE_RISE = 1.12
RAISED_LAYERS = [f"M{number}" for number in range(1, 8)]
SUFFIX = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
LIBERTY_NAME = re.compile(r"_(LVT|RVT|SLVT)_(SS|TT|FF)_")
CELL = re.compile(r"^(\s*)cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")


class KitError(Exception):
    """A kit that lacks a cell or layer that the update names."""


def banned_reason(cell):
    """Why the updated kit bans a cell, or None."""
    family, drive, _ = cell_report.split_name(cell)
    if not drive or cell_report.PHYSICAL.match(cell):
        return None
    if drive.startswith("xp"):
        return "below x1"
    if family in FOUR_INPUT_FAMILIES:
        return "four-input AOI/OAI"
    return None


def named_cells(threshold):
    """The four-input cells that a library of one threshold must hold."""
    return {f"{family}{drive}_ASAP7_75t_{SUFFIX[threshold]}"
            for family, drives in FOUR_INPUT_FAMILIES.items() for drive in drives}


# Liberty

def read_text(source):
    plain, packed = source, source.with_name(source.name + ".gz")
    if plain.exists():
        return plain.read_text()
    if packed.exists():
        with gzip.open(packed, "rt") as handle:
            return handle.read()
    raise KitError(f"Liberty file {plain} (or .gz) is missing")


def ban_cells(text):
    """The Liberty text with dont_use on every banned cell, and the cells of the file."""
    lines = []
    cells = []
    for line in text.splitlines(keepends=True):
        lines.append(line)
        match = CELL.match(line)
        if match:
            indent, name = match.groups()
            cells.append(name)
            if banned_reason(name):
                lines.append(f"{indent}  dont_use : true;\n")
    return "".join(lines), cells


def update_liberty(source_folder, target_folder, names):
    groups = defaultdict(set)
    banned = defaultdict(set)
    for name in names:
        match = LIBERTY_NAME.search(name)
        if not match:
            raise KitError(f"{name} names no threshold and corner")
        threshold, corner = match.groups()
        text, cells = ban_cells(read_text(source_folder / name))
        (target_folder / f"{name}.partial").write_text(text)
        groups[(threshold, corner)].update(cells)
        banned[(threshold, corner)].update(cell for cell in cells if banned_reason(cell))

    problems = []
    for (threshold, corner), cells in sorted(groups.items()):
        missing = sorted(named_cells(threshold) - cells)
        if missing:
            problems.append(f"{threshold} {corner} lacks the named cells {' '.join(missing)}")
    inputs = cell_report.read_liberty([target_folder / f"{name}.partial" for name in names])
    for cell, figures in sorted(inputs.items()):
        family = cell_report.split_name(cell)[0]
        four_input = figures["inputs"] == 4 and cell_report.INVERTING_FAMILY.match(family)
        if family in FOUR_INPUT_FAMILIES and figures["inputs"] != 4:
            problems.append(f"{cell} is named as a four-input cell but has {figures['inputs']} inputs")
        elif four_input and family not in FOUR_INPUT_FAMILIES:
            problems.append(f"{cell} is a four-input AOI/OAI cell of no named family")
    if problems:
        raise KitError("; ".join(problems))
    return banned


def print_ban(banned):
    print("cells banned, by threshold and corner")
    print(f"{'threshold':<10} {'corner':<7} {'below x1':>9} {'four-input':>11} {'total':>6}")
    for (threshold, corner), cells in sorted(banned.items()):
        small = sum(1 for cell in cells if banned_reason(cell) == "below x1")
        print(f"{threshold:<10} {corner:<7} {small:>9} {len(cells) - small:>11} {len(cells):>6}")
    for threshold in sorted({key[0] for key in banned}):
        sets = {corner: cells for (vt, corner), cells in banned.items() if vt == threshold}
        union = set().union(*sets.values())
        for reason in ("below x1", "four-input AOI/OAI"):
            names = sorted(cell for cell in union if banned_reason(cell) == reason)
            print(f"{threshold} {reason} ({len(names)}): {' '.join(names)}")
        for corner, cells in sorted(sets.items()):
            if cells != union:
                print(f"{threshold} {corner} lacks {' '.join(sorted(union - cells))}")


# layer RC set-up

def update_layer_rc(source):
    layer = re.compile(r"^(set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(.*)$")
    wire = re.compile(r"^(set_wire_rc\s+-(signal|clock)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(.*)$")
    if not source.exists():
        raise KitError(f"layer RC set-up {source} is missing")
    changes = {}
    lines = []
    for line in source.read_text().splitlines():
        match = layer.match(line) or wire.match(line)
        name = match and (match.group(2) if match.re is layer else f"wire {match.group(2)}")
        if match and (name in RAISED_LAYERS or name.startswith("wire")):
            before = float(match.group(3))
            after = before * CAPACITANCE_RISE
            changes[name] = (before, after)
            line = f"{match.group(1)}{after:.5E}{match.group(4)}"
        lines.append(line)
    missing = [name for name in RAISED_LAYERS if name not in changes]
    if missing:
        raise KitError(f"{source} sets no capacitance on {' '.join(missing)}")
    return "\n".join(lines) + "\n", changes


# extraction rules

def update_rules(source):
    """Raise the coupling and fringe columns of every M1 to M7 table, and keep the resistance column."""
    if not source.exists():
        raise KitError(f"extraction rules {source} are missing")
    header = re.compile(r"^Metal\s+(\d+)\s+(\w+)")
    row = re.compile(r"^\s*-?[\d.]+(e[-+]?\d+)?(\s+-?[\d.]+(e[-+]?\d+)?){3}\s*$", re.IGNORECASE)
    layer = pattern = None
    first_over = False
    tables = defaultdict(set)
    values = defaultdict(lambda: [0, 0.0, 0.0])
    sample = {}
    lines = []
    for line in source.read_text().splitlines():
        match = header.match(line)
        if match:
            layer, pattern = f"M{match.group(1)}", match.group(2)
            tables[layer].add(pattern)
            first_over = line.split()[2:] == ["OVER", "0"] and layer not in sample
        elif layer in RAISED_LAYERS and pattern != "RESOVER" and row.match(line):
            fields = line.split()
            capacitances = [float(fields[1]), float(fields[2])]
            raised = [float(f"{value * CAPACITANCE_RISE:g}") for value in capacitances]
            figures = values[layer]
            figures[0] += sum(1 for value in capacitances if value)
            figures[1] += sum(capacitances)
            figures[2] += sum(raised)
            if first_over:
                sample[layer] = (fields[0], capacitances, raised)
                first_over = False
            line = " ".join([fields[0], f"{raised[0]:g}", f"{raised[1]:g}", fields[3]])
        lines.append(line)
    missing = [name for name in RAISED_LAYERS if not {"OVER", "RESOVER"} <= tables[name]]
    if missing:
        raise KitError(f"{source} has no capacitance or resistance tables for {' '.join(missing)}")
    return "\n".join(lines) + "\n", values, sample


def print_rc(layer_rc, rules_values, rules_sample):
    print(f"layer RC set-up, capacitance in fF/um, raised by {100 * (CAPACITANCE_RISE - 1):.0f}%")
    print(f"{'layer':<12} {'before':>12} {'after':>12}")
    for name, (before, after) in layer_rc.items():
        print(f"{name:<12} {before:>12.5E} {after:>12.5E}")
    print("extraction rules, coupling and fringe columns of the M1 to M7 tables in the rules' units, resistance kept")
    print("(sums over every nonzero value, and the first row of each layer's OVER 0 table)")
    print(f"{'layer':<6} {'values':>7} {'sum before':>12} {'sum after':>12} {'ratio':>7} {'spacing':>8} "
          f"{'coupling before, after':>24} {'fringe before, after':>24}")
    for name in RAISED_LAYERS:
        count, before, after = rules_values[name]
        spacing, old, new = rules_sample.get(name, ("-", [0, 0], [0, 0]))
        ratio = after / before if before else 0.0
        print(f"{name:<6} {count:>7} {before:>12.5e} {after:>12.5e} {ratio:>7.4f} {spacing:>8} "
              f"{old[0]:>12.4e}{new[0]:>12.4e} {old[1]:>12.4e}{new[1]:>12.4e}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"), help="the installed ASAP7 platform")
    parser.add_argument("--liberty-folder", help="default: the platform's lib/NLDM")
    parser.add_argument("--layer-rc", help="default: the platform's setRC.tcl")
    parser.add_argument("--rules", help="default: the platform's rcx_patterns.rules")
    parser.add_argument("--out", default="build/eco/kit")
    parser.add_argument("liberty", nargs="+", help="Liberty file names, each read plain or gzipped")
    args = parser.parse_args()
    if not args.platform and not (args.liberty_folder and args.layer_rc and args.rules):
        parser.error("give --platform or set PLATFORM_DIR")
    platform = Path(args.platform or ".")
    target = Path(args.out)
    target.mkdir(parents=True, exist_ok=True)
    # A failed update writes nothing under the final names, where the ECO would read it.
    try:
        banned = update_liberty(Path(args.liberty_folder or platform / "lib" / "NLDM"), target, args.liberty)
        layer_rc_text, layer_rc = update_layer_rc(Path(args.layer_rc or platform / "setRC.tcl"))
        rules_text, rules_values, rules_sample = update_rules(Path(args.rules or platform / "rcx_patterns.rules"))
    except KitError as error:
        for name in args.liberty:
            (target / f"{name}.partial").unlink(missing_ok=True)
        print(f"kit update FAILED: {error}")
        return 1
    for name in args.liberty:
        (target / f"{name}.partial").replace(target / name)
    (target / "setRC.tcl").write_text(layer_rc_text)
    (target / "rcx_patterns.rules").write_text(rules_text)
    print_ban(banned)
    print()
    print_rc(layer_rc, rules_values, rules_sample)
    print(f"kit update: {len(args.liberty)} Liberty files, setRC.tcl and rcx_patterns.rules written to {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
