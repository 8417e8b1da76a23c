"""The kit-update ECO's database against the frozen one, held to the ECO's limits (run under openroad -python)."""

import argparse
import os
import re
import sys
from collections import Counter, namedtuple

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "flow"))

import cell_report
import check_runner
import kit_update

CHECKS = ("banned", "macros", "pins", "changes", "causes")
CHANGE_LIMIT_PCT = 10.0
# A replacement cell counts as in place within this distance of the banned instance's origin.
NEAR_UM = 5.0
REPLACEMENT = re.compile(r"^eco_ban_(.+)_[a-z]$")
PREFIX_CAUSES = {"eco_ban_": "ban", "eco_setup_": "setup", "eco_hold_": "hold", "eco_slew_": "slew"}
CAUSES = ("ban", "setup", "hold", "slew", "displaced")

Place = namedtuple("Place", "master x y orient")


class CheckError(Exception):
    """An input that the check cannot read."""


def figure(name, value):
    print(f"FIGURE {name} {value}")


def read_block(path):
    import odb

    if not os.path.isfile(path):
        raise CheckError(f"database {path} is missing")
    # OpenDB aborts the process on a file of another kind.
    with open(path, "rb") as handle:
        if handle.read(8) != b"EHTABDAN":
            raise CheckError(f"{path} is not an OpenDB database")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"database {path} holds no block")
    return chip.getBlock()


def places(block):
    """Standard cells and macros by name, filler, tap and decap left out."""
    cells, macros = {}, {}
    for inst in block.getInsts():
        master = inst.getMaster()
        x, y = inst.getLocation()
        place = Place(master.getName(), x, y, inst.getOrient())
        if master.isBlock():
            macros[inst.getName()] = (place, inst.getPlacementStatus())
        elif not cell_report.PHYSICAL.match(master.getName()):
            cells[inst.getName()] = place
    return cells, macros


def pin_shapes(block):
    shapes = {}
    for term in block.getBTerms():
        boxes = []
        for pin in term.getBPins():
            for box in pin.getBoxes():
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                              pin.getPlacementStatus()))
        shapes[term.getName()] = sorted(boxes)
    return shapes


def read_causes(path):
    causes = {}
    if not path:
        return causes
    if not os.path.isfile(path):
        raise CheckError(f"cause file {path} is missing")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or fields[1] not in CAUSES:
                raise CheckError(f"{path}:{number}: expected an instance and one of {' '.join(CAUSES)}: {line.strip()}")
            causes[fields[0]] = fields[1]
    return causes


# banned instances

def check_banned(eco, **_):
    counts = Counter(place.master for place in eco.cells.values() if kit_update.banned_reason(place.master))
    figure("eco_banned_instances", sum(counts.values()))
    for master, count in sorted(counts.items()):
        print(f"  {kit_update.banned_reason(master):<20} {master:<28} {count}")
    if counts:
        return [f"{sum(counts.values())} banned instances remain"]
    return []


# macro placement and pins

def differences(kind, before, after):
    return [f"{kind} {name} is {after.get(name) or 'missing'}, frozen {before.get(name) or 'absent'}"
            for name in sorted(before.keys() | after.keys()) if before.get(name) != after.get(name)]


def check_macros(frozen, eco, **_):
    failures = differences("macro", frozen.macros, eco.macros)
    figure("eco_macros", len(eco.macros))
    figure("eco_macros_changed", len(failures))
    return failures


def check_pins(frozen, eco, **_):
    failures = differences("pin", frozen.pins, eco.pins)
    figure("eco_pins", len(eco.pins))
    figure("eco_pins_changed", len(failures))
    return failures


# changed instances

def distance_um(first, second, units):
    return (abs(first.x - second.x) + abs(first.y - second.y)) / units


def report_order(item):
    """Replacement cells right after the banned instance that they replace."""
    match = REPLACEMENT.match(item[0])
    return (match.group(1), 1, item[0]) if match else (item[0], 0, "")


def changed_instances(frozen, eco, causes, near_um):
    """Each changed instance with its kinds of change, its cause and whether it replaces a banned instance in place."""
    before, after = frozen.cells, eco.cells
    units = frozen.units
    removed = before.keys() - after.keys()
    added = after.keys() - before.keys()
    kinds = {name: ["removed"] for name in removed}
    kinds.update({name: ["added"] for name in added})
    for name in before.keys() & after.keys():
        old, new = before[name], after[name]
        change = []
        if old.master != new.master:
            change.append("resized")
        if (old.x, old.y, old.orient) != (new.x, new.y, new.orient):
            change.append("moved")
        if change:
            kinds[name] = change
    banned = {name for name, place in before.items() if kit_update.banned_reason(place.master)}

    in_place = set()
    for name in added:
        match = REPLACEMENT.match(name)
        original = match and match.group(1)
        if original in removed and original in banned and distance_um(after[name], before[original], units) <= near_um:
            in_place.update((name, original))
    for name, change in kinds.items():
        if "resized" in change and name in banned and not kit_update.banned_reason(after[name].master) \
                and distance_um(after[name], before[name], units) <= near_um:
            in_place.add(name)

    rows = []
    for name, change in sorted(kinds.items(), key=report_order):
        prefix = next((cause for start, cause in PREFIX_CAUSES.items() if name.startswith(start)), None)
        if name in in_place:
            cause = "ban"
        elif prefix:
            cause = prefix
        elif name in causes:
            cause = causes[name]
        elif name in banned:
            cause = "ban"
        elif change == ["moved"]:
            cause = "displaced"
        else:
            cause = None
        rows.append((name, change, cause, name in in_place))
    return rows, banned


def write_report(path, rows, frozen, eco, options):
    units = frozen.units
    totals = Counter()
    for _name, change, cause, in_place in rows:
        for kind in change:
            totals[(kind, "in place" if in_place else "other")] += 1
        totals[(cause or "none", "cause")] += 1
    with open(path, "w") as handle:
        handle.write(f"Changed instances of {options.eco} against {options.frozen}\n\n")
        handle.write(f"{'change':<10} {'ban, in place':>14} {'other':>8}\n")
        for kind in ("added", "removed", "resized", "moved"):
            handle.write(f"{kind:<10} {totals[(kind, 'in place')]:>14} {totals[(kind, 'other')]:>8}\n")
        handle.write(f"\n{'cause':<10} {'instances':>10}\n")
        for cause in CAUSES + ("none",):
            handle.write(f"{cause:<10} {totals[(cause, 'cause')]:>10}\n")
        handle.write("\ninstance\tchange\tcause\tin place\tfrozen master\teco master\tfrozen x y um\teco x y um\n")
        for name, change, cause, in_place in rows:
            old, new = frozen.cells.get(name), eco.cells.get(name)
            where = [f"{place.x / units:.3f} {place.y / units:.3f} {place.orient}" if place else "-" for place in (old, new)]
            handle.write("\t".join([name, "+".join(change), cause or "none", "yes" if in_place else "no",
                                    old.master if old else "-", new.master if new else "-", *where]) + "\n")


def check_changes(frozen, eco, changes, options, **_):
    rows, banned = changes
    other = [row for row in rows if not row[3]]
    kept = len(frozen.cells) - len(banned)
    if kept <= 0:
        raise CheckError("the frozen database holds no standard cell outside the ban")
    share = 100.0 * len(other) / kept
    for kind in ("added", "removed", "resized", "moved"):
        figure(f"eco_cells_{kind}", sum(1 for row in rows if kind in row[1]))
    figure("eco_frozen_banned", len(banned))
    figure("eco_banned_replaced_in_place", sum(1 for row in rows if row[3] and row[0] in banned))
    figure("eco_replacement_cells_in_place", sum(1 for row in rows if row[3] and row[0] not in banned))
    figure("eco_frozen_cells_outside_ban", kept)
    figure("eco_other_changes", len(other))
    figure("eco_other_change_pct", f"{share:.2f}")
    if options.report:
        write_report(options.report, rows, frozen, eco, options)
        print(f"report {options.report}")
    if share > options.limit:
        return [f"{len(other)} other changed instances are {share:.2f}% of {kept}, above {options.limit:.0f}%"]
    return []


def check_causes(changes, causes, **_):
    rows, _banned = changes
    by_cause = Counter(row[2] or "none" for row in rows)
    for cause in CAUSES + ("none",):
        figure(f"eco_cause_{cause}", by_cause[cause])
    changed = {row[0] for row in rows}
    for name in sorted(set(causes) - changed):
        print(f"note: the cause file names {name}, which did not change")
    unexplained = [row[0] for row in rows if row[2] is None]
    if unexplained:
        return [f"{len(unexplained)} changed instances have no cause, first {' '.join(unexplained[:10])}"]
    return []


class Layout:
    def __init__(self, path):
        self.block = read_block(path)
        self.units = self.block.getDbUnitsPerMicron()
        self.cells, self.macros = places(self.block)
        self.pins = pin_shapes(self.block)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("checks", nargs="*", help=f"any of {' '.join(CHECKS)}, or all")
    parser.add_argument("--frozen", default="build/flow/results/11_final.odb")
    parser.add_argument("--eco", default="build/eco/results/eco_final.odb")
    parser.add_argument("--causes", help="instance and cause on each line, for changes that no name prefix explains")
    parser.add_argument("--report", help="the changed-instance report")
    parser.add_argument("--limit", type=float, default=CHANGE_LIMIT_PCT)
    parser.add_argument("--near", type=float, default=NEAR_UM)
    options = parser.parse_args()
    unknown = set(options.checks) - set(CHECKS) - {"all"}
    if unknown:
        parser.error(f"no check named {' '.join(sorted(unknown))}")
    checks = [name for name in CHECKS if name in options.checks or "all" in options.checks or not options.checks]

    try:
        frozen = Layout(options.frozen)
        eco = Layout(options.eco)
        if eco.units != frozen.units:
            raise CheckError(f"the databases have {eco.units} and {frozen.units} units per micron")
        causes = read_causes(options.causes)
        changes = changed_instances(frozen, eco, causes, options.near)
    except Exception as error:
        print(f"FAIL input: {error}")
        print("ECO figures: FAILED, the inputs cannot be read")
        sys.exit(1)

    runners = {"banned": check_banned, "macros": check_macros, "pins": check_pins, "changes": check_changes,
               "causes": check_causes}
    failed = check_runner.run(runners, checks, "ECO figures", CheckError,
                              frozen=frozen, eco=eco, changes=changes, causes=causes, options=options)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
