"""Layout figures of sce that sign-off does not measure, held to their limits (run under openroad -python)."""

import argparse
import contextlib
import io
import os
import re
import statistics
import sys
import traceback
from collections import Counter

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "flow"))

import cell_report
import check_floorplan
import liberty_tables

CHECKS = ("slvt", "floorplan", "banned", "penalty")
SLVT_LIMIT_PCT = 32.0
# The kit update raises capacitance per unit length by 12% on M1 to M7.
WIRE_CAPACITANCE_RISE = 0.12
# A replaced cell without a Liberty estimate counts the top of the design review's 14 to 46 ps band.
BAND_TOP_PS = 46.0
EDGES = {"^": "rise", "v": "fall"}
FLIP = {"rise": "fall", "fall": "rise"}
LARGER_DRIVES = ("x1", "x1p5", "x2", "x3", "x4")
# non-inverting twin of an inverting family, which an inverter follows
TWINS = [(re.compile(r"^(AOI|OAI)(\d+)$"), lambda match: match.group(1)[:2] + match.group(2)),
         (re.compile(r"^NAND(\d)$"), lambda match: "AND" + match.group(1)),
         (re.compile(r"^NOR(\d)$"), lambda match: "OR" + match.group(1)),
         (re.compile(r"^MAJI$"), lambda match: "MAJ")]


class CheckError(Exception):
    """An input that the check cannot read."""


def figure(name, value):
    print(f"FIGURE {name} {value}")


def tcl(design, command):
    status = design.evalTclString(f"catch {{{command}}} ::layout_result")
    result = design.evalTclString("set ::layout_result")
    if status != "0":
        raise CheckError(f"'{command}' failed: {result}")
    return result


def standard_cells(block):
    counts = Counter(inst.getMaster().getName() for inst in block.getInsts() if not inst.getMaster().isBlock())
    return Counter({cell: n for cell, n in counts.items() if not cell_report.PHYSICAL.match(cell)})


# SLVT share

def check_slvt(block, **_):
    counts = standard_cells(block)
    total = sum(counts.values())
    if total == 0:
        raise CheckError("the database holds no standard cell")
    unknown = sorted(cell for cell in counts if not cell_report.split_name(cell)[2])
    if unknown:
        raise CheckError(f"cells of no known threshold: {' '.join(unknown[:10])}")
    slvt = sum(n for cell, n in counts.items() if cell_report.split_name(cell)[2] == "SLVT")
    share = 100.0 * slvt / total
    figure("standard_cells", total)
    figure("slvt_cells", slvt)
    figure("slvt_share_pct", f"{share:.2f}")
    if share > SLVT_LIMIT_PCT:
        return [f"SLVT share {share:.2f}% is above {SLVT_LIMIT_PCT:.0f}%"]
    return []


# outline and starting utilization

def check_outline_and_utilization(block, options, **_):
    units = block.getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()
    if die.dx() <= 0 or die.dy() <= 0 or core.dx() <= 0 or core.dy() <= 0:
        raise CheckError("the database has no die or core area")
    figure("die_width_um", f"{die.dx() / units:.3f}")
    figure("die_height_um", f"{die.dy() / units:.3f}")
    figure("core_width_um", f"{core.dx() / units:.3f}")
    figure("core_height_um", f"{core.dy() / units:.3f}")
    figure("outline_height_over_width", f"{die.dy() / die.dx():.4f}")
    failures = check_floorplan.check_outline(block)
    if not os.path.isfile(options.synth_report):
        raise CheckError(f"synthesis report {options.synth_report} is missing")
    printed = io.StringIO()
    with contextlib.redirect_stdout(printed):
        failures += check_floorplan.check_utilization(block, options.synth_report, options.utilization)
    match = re.search(r"starting utilization ([\d.]+)%", printed.getvalue())
    if not match:
        raise CheckError(" ".join(failures) or "no starting utilization was computed")
    figure("starting_utilization_pct", match.group(1))
    figure("starting_utilization_target_pct", f"{100 * options.utilization:.1f}")
    return failures


# instances that the kit update bans

def banned_instances(block, liberty):
    counts = standard_cells(block)
    missing = sorted(cell for cell in counts if cell not in liberty)
    if missing:
        raise CheckError(f"cells without Liberty: {' '.join(missing[:10])}")
    banned = Counter()
    for cell, n in counts.items():
        reason = cell_report.banned_reason(cell, liberty)
        if reason:
            banned[(reason, cell)] += n
    return banned


def check_banned(block, liberty, **_):
    banned = banned_instances(block, liberty)
    by_reason = Counter()
    for (reason, _cell), n in banned.items():
        by_reason[reason] += n
    figure("banned_instances", sum(banned.values()))
    figure("banned_below_x1", by_reason["below x1"])
    figure("banned_four_input_aoi_oai", by_reason["four-input AOI/OAI"])
    for (reason, cell), n in sorted(banned.items()):
        print(f"  {reason:<20} {cell:<28} {n}")
    return []


# ECO penalty against setup slack

class Point:
    def __init__(self, fields):
        self.pin = fields[1]
        self.edge = EDGES[fields[2]]
        self.arrival = float(fields[3])
        self.slew = float(fields[4])
        self.direction = fields[5]
        self.is_port = fields[6] == "1"
        self.cell = fields[7]
        self.lib_pin = fields[8]
        self.load = None if fields[9] == "-" else float(fields[9])
        self.wire = None if fields[10] == "-" else float(fields[10])
        self.instance = None if self.is_port else self.pin.rsplit("/", 1)[0]

    def drives(self):
        if self.is_port:
            return self.direction == "input"
        return self.direction == "output"


class Path:
    def __init__(self, endpoint, slack, length):
        self.endpoint = endpoint
        self.slack = slack
        self.length = length
        self.points = []
        self.launch = {}


def read_paths(file):
    paths = []
    with open(file) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "E" and len(fields) == 4:
                    paths.append(Path(fields[1], float(fields[2]), int(fields[3])))
                elif fields[0] == "P" and len(fields) == 11 and paths:
                    paths[-1].points.append(Point(fields))
                elif fields[0] == "L" and len(fields) == 4 and paths:
                    paths[-1].launch[fields[1]] = max(float(fields[2]), float(fields[3]))
                else:
                    raise ValueError
            except (ValueError, KeyError):
                raise CheckError(f"{file} line {number} is not understood: {line.strip()}")
    for path in paths:
        if len(path.points) != path.length or not path.points:
            raise CheckError(f"path to {path.endpoint} lists {len(path.points)} of {path.length} points")
    return paths


class Estimator:
    """Delay that the kit update adds to a path, from the Liberty tables at each stage's slew and load."""

    def __init__(self, library, liberty, options):
        self.library = library
        self.liberty = liberty
        self.derate = options.derate
        self.port_driver = options.port_driver
        self.replacements = {}
        self.band_arcs = 0
        self.liberty_arcs = 0
        self.deviations = []
        self.explain = False

    def driver_stage(self, path, index):
        """Cell, input pin and input slew that drive the point at index."""
        point = path.points[index]
        if point.is_port:
            return self.port_driver, "A", "Y", 0.0
        cell = self.library.cell(point.cell)
        if index > 0 and path.points[index - 1].instance == point.instance:
            before = path.points[index - 1]
            return point.cell, before.lib_pin, point.lib_pin, before.slew
        clocks = [pin for pin in cell.clock_pins(point.lib_pin) if pin in path.launch]
        if index == 0 and clocks:
            return point.cell, clocks[0], point.lib_pin, path.launch[clocks[0]]
        raise CheckError(f"no input arc found for {point.pin} on the path to {path.endpoint}")

    def stage(self, cell, related, output, edge, slew, load):
        return self.library.cell(cell).stage(related, output, edge, slew, load)

    def load_change(self, path, index, added):
        """Delay and slew change of the stage that drives point index when its load grows by added fF."""
        point = path.points[index]
        cell, related, output, slew = self.driver_stage(path, index)
        delay_before, slew_before = self.stage(cell, related, output, point.edge, slew, point.load)
        delay_after, slew_after = self.stage(cell, related, output, point.edge, slew, point.load + added)
        return delay_after - delay_before, slew_after - slew_before

    def replacement(self, cell):
        """Cells that replace a banned cell, in order from input to output, or None."""
        if cell in self.replacements:
            return self.replacements[cell]
        family, _drive, _threshold = cell_report.split_name(cell)
        suffix = cell_report.SUFFIX.search(cell).group(0)
        inverter = "INVx1" + suffix
        reason = cell_report.banned_reason(cell, self.liberty)
        chain = None
        if reason == "below x1":
            chain = self.smallest(family, suffix)
            chain = [chain] if chain else None
        if chain is None:
            for pattern, twin in TWINS:
                match = pattern.match(family)
                if match:
                    found = self.smallest(twin(match), suffix)
                    if found and inverter in self.library:
                        chain = [found, inverter]
                    break
        self.replacements[cell] = chain
        return chain

    def smallest(self, family, suffix):
        for drive in LARGER_DRIVES:
            name = f"{family}{drive}{suffix}"
            if name in self.library and not cell_report.banned_reason(name, self.liberty):
                return name
        return None

    def banned_arc(self, path, index):
        """Added delay where the cell between points index and index + 1 is replaced."""
        entry, exit_ = path.points[index], path.points[index + 1]
        old_cell = self.library.cell(entry.cell)
        chain = self.replacement(entry.cell)
        try:
            if chain is None:
                raise liberty_tables.LibertyError(f"no replacement for {entry.cell}")
            old_delay, old_slew = old_cell.stage(entry.lib_pin, exit_.lib_pin, exit_.edge, entry.slew, exit_.load)
            seen = exit_.arrival - entry.arrival
            if old_delay > 0:
                self.deviations.append(seen / (self.derate * old_delay) - 1.0)
            first = self.library.cell(chain[0])

            # stage before, with the new input capacitance
            added = 0.0
            slew = entry.slew
            pin_change = first.pin_capacitance(entry.lib_pin) - old_cell.pin_capacitance(entry.lib_pin)
            if index > 0 and path.points[index - 1].drives():
                delay_change, slew_change = self.load_change(path, index - 1, pin_change)
                added += delay_change
                slew = max(slew + slew_change, 0.0)

            # replacement cells
            if len(chain) == 1:
                new_delay, new_slew = first.stage(entry.lib_pin, exit_.lib_pin, exit_.edge, slew, exit_.load)
            else:
                inverter = self.library.cell(chain[1])
                middle, middle_slew = first.stage(entry.lib_pin, exit_.lib_pin, FLIP[exit_.edge], slew,
                                                  inverter.pin_capacitance("A"))
                last, new_slew = inverter.stage("A", "Y", exit_.edge, middle_slew, exit_.load)
                new_delay = middle + last
            added += new_delay - old_delay

            # stage after, with the new slew
            if index + 3 < len(path.points):
                load_point, out_point = path.points[index + 2], path.points[index + 3]
                if not load_point.is_port and load_point.instance == out_point.instance:
                    cell = self.library.cell(load_point.cell)
                    before, _ = cell.stage(load_point.lib_pin, out_point.lib_pin, out_point.edge, load_point.slew,
                                           out_point.load)
                    after, _ = cell.stage(load_point.lib_pin, out_point.lib_pin, out_point.edge,
                                          max(load_point.slew + new_slew - old_slew, 0.0), out_point.load)
                    added += after - before
            self.liberty_arcs += 1
            if self.explain:
                print(f"  {entry.pin} {entry.cell} -> {' + '.join(chain)}: {exit_.edge} at the output, "
                      f"{old_delay:.1f} ps becomes {new_delay:.1f} ps, {added:.1f} ps added with its neighbours")
            return self.derate * added
        except liberty_tables.LibertyError as error:
            self.band_arcs += 1
            print(f"note: {entry.pin} ({entry.cell}) takes {BAND_TOP_PS:.0f} ps from the band: {error}")
            return BAND_TOP_PS

    def path_penalty(self, path):
        """Added delay of the replacements and of the wires on one path, and the banned arcs on it."""
        replaced = 0.0
        wires = 0.0
        banned = 0
        points = path.points
        for index in range(len(points) - 1):
            here, there = points[index], points[index + 1]
            if here.drives():
                wires += WIRE_CAPACITANCE_RISE * max(there.arrival - here.arrival, 0.0)
                if here.wire:
                    wires += self.derate * self.load_change(path, index, WIRE_CAPACITANCE_RISE * here.wire)[0]
            elif not here.is_port and here.instance == there.instance:
                if cell_report.banned_reason(here.cell, self.liberty):
                    banned += 1
                    replaced += self.banned_arc(path, index)
        return replaced, wires, banned


def read_slacks(file):
    slacks = {}
    with open(file) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                endpoint, slack = fields[0], float(fields[1])
            except (IndexError, ValueError):
                raise CheckError(f"{file} line {number} is not understood: {line.strip()}")
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    return slacks


def estimated_slacks(design, options, name):
    tcl(design, "estimate_parasitics -placement")
    file = os.path.join(options.work, f"{name}.txt")
    tcl(design, f"write_endpoint_slacks {{{file}}}")
    return read_slacks(file)


def scale_wire_capacitance(design, rc_script):
    """Repeat the kit's RC set-up with 12% more capacitance on M1 to M7 and in the wire RC."""
    with open(rc_script) as handle:
        text = handle.read()
    commands = 0
    layer = r"set_layer_rc\s+-layer\s+(M[1-7])\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)"
    for name, resistance, capacitance in re.findall(layer, text):
        scaled = float(capacitance) * (1 + WIRE_CAPACITANCE_RISE)
        tcl(design, f"set_layer_rc -layer {name} -resistance {resistance} -capacitance {scaled}")
        commands += 1
    wire = r"set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)"
    for kind, resistance, capacitance in re.findall(wire, text):
        scaled = float(capacitance) * (1 + WIRE_CAPACITANCE_RISE)
        tcl(design, f"set_wire_rc -{kind} -resistance {resistance} -capacitance {scaled}")
        commands += 1
    if commands < 9:
        raise CheckError(f"{rc_script} gives the RC of fewer than M1 to M7 and the signal and clock wires")


def replace_banned(block, estimator):
    """Replace every banned instance in place by its replacement cells, in memory only."""
    import odb

    db = block.getDb()
    replaced = kept = 0
    for inst in list(block.getInsts()):
        cell = inst.getMaster().getName()
        if inst.getMaster().isBlock() or not cell_report.banned_reason(cell, estimator.liberty):
            continue
        chain = estimator.replacement(cell)
        if chain is None:
            kept += 1
            continue
        name = inst.getName()
        x, y = inst.getLocation()
        cells = []
        for position, master in enumerate(chain):
            new = odb.dbInst_create(block, db.findMaster(master), f"{name}_eco_{position}")
            if new is None:
                raise CheckError(f"cannot create {master} beside {name}")
            new.setLocation(x, y)
            new.setPlacementStatus("PLACED")
            cells.append(new)
        output = None
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if iterm.isOutputSignal():
                output = (iterm.getMTerm().getName(), net)
            else:
                cells[0].findITerm(iterm.getMTerm().getName()).connect(net)
        if output is None:
            raise CheckError(f"banned instance {name} drives no net")
        pin, net = output
        inst_output = inst.findITerm(pin)
        inst_output.disconnect()
        if len(cells) == 2:
            middle = odb.dbNet_create(block, f"{name}_eco_net")
            cells[0].findITerm(pin).connect(middle)
            cells[1].findITerm("A").connect(middle)
            cells[1].findITerm("Y").connect(net)
        else:
            cells[0].findITerm(pin).connect(net)
        odb.dbInst_destroy(inst)
        replaced += 1
    return replaced, kept


def drivers_without_parasitics(design):
    text = tcl(design, "sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end")
    drivers = set()
    sections = 0
    for line in text.splitlines():
        if re.fullmatch(r"Found \d+ (partially )?unannotated drivers\.", line.strip()):
            sections += 1
        elif line.startswith(" ") and line.strip() and sections:
            drivers.add(line.strip())
        elif line.strip():
            raise CheckError(f"report_parasitic_annotation line not understood: {line}")
    if sections != 2:
        raise CheckError("report_parasitic_annotation gave no driver counts")
    return drivers


def check_penalty(design, block, liberty, options, **_):
    for lib in options.libs:
        if not os.path.isfile(lib):
            raise CheckError(f"Liberty file {lib} is missing")
    for file in (options.sdc, options.rc):
        if not os.path.isfile(file):
            raise CheckError(f"{file} is missing")
    tcl(design, f"source {{{options.rc}}}")
    # the functional constraints propagate the clocks once this is set
    if options.clock_tree:
        tcl(design, "set ::clock_tree_built 1")
    figure("clocks", "propagated" if options.clock_tree else "ideal")
    tcl(design, f"read_sdc {{{options.sdc}}}")
    if options.spef:
        if not os.path.isfile(options.spef):
            raise CheckError(f"SPEF {options.spef} is missing")
        tcl(design, f"read_spef {{{options.spef}}}")
        figure("parasitics", "spef")
        unannotated = drivers_without_parasitics(design)
        figure("drivers_without_parasitics", len(unannotated))
    else:
        print("note: no SPEF given, so wire parasitics are estimated from placement (estimate_parasitics -placement)")
        tcl(design, "estimate_parasitics -placement")
        figure("parasitics", "placement_estimate")
    tcl(design, f"source {{{os.path.join(HERE, 'endpoint_paths.tcl')}}}")
    os.makedirs(options.work, exist_ok=True)
    dump = os.path.join(options.work, "endpoint_paths.txt")
    tcl(design, f"write_endpoint_paths {{{dump}}} {options.paths_per_endpoint}")
    paths = read_paths(dump)
    if not paths:
        raise CheckError("STA found no constrained setup path")
    if options.spef:
        missing = sorted({point.pin for path in paths for point in path.points if point.drives() and point.pin in unannotated})
        if missing:
            raise CheckError(f"{len(missing)} drivers on the paths have no parasitics in the SPEF: {' '.join(missing[:5])}")

    library = liberty_tables.Library(options.libs)
    estimator = Estimator(library, liberty, options)
    worst = {}
    largest = {"replaced": 0.0, "wires": 0.0, "total": 0.0}
    for path in paths:
        estimator.explain = path.endpoint in options.explain
        if estimator.explain:
            print(f"path to {path.endpoint}, slack {path.slack:.1f} ps")
        replaced, wires, banned = estimator.path_penalty(path)
        if estimator.explain:
            print(f"  replacements {replaced:.1f} ps, wires {wires:.1f} ps")
        largest["replaced"] = max(largest["replaced"], replaced)
        largest["wires"] = max(largest["wires"], wires)
        largest["total"] = max(largest["total"], replaced + wires)
        margin = path.slack - replaced - wires
        entry = worst.setdefault(path.endpoint, {"path": (margin, replaced, wires, banned), "slack": path.slack,
                                                 "worst_path_banned": banned > 0})
        if margin < entry["path"][0]:
            entry["path"] = (margin, replaced, wires, banned)
        if path.slack < entry["slack"]:
            entry["slack"] = path.slack
            entry["worst_path_banned"] = banned > 0

    # trial replacement, every path to every endpoint on placement estimates
    before = estimated_slacks(design, options, "slacks_before")
    replaced_instances, kept_instances = replace_banned(block, estimator)
    scale_wire_capacitance(design, options.rc)
    after = estimated_slacks(design, options, "slacks_after")
    missing = sorted(endpoint for endpoint in worst if endpoint not in before or endpoint not in after)
    if missing:
        raise CheckError(f"{len(missing)} endpoints lack a slack in the trial, first {missing[0]}")
    for endpoint, entry in worst.items():
        entry["trial"] = before[endpoint] - after[endpoint]
        entry["margin"] = min(entry["path"][0], entry["slack"] - entry["trial"])

    rows = sorted((entry["margin"], entry["slack"], *entry["path"][1:], entry["trial"], endpoint)
                  for endpoint, entry in worst.items())
    short = [row for row in rows if row[0] < 0]
    path_margins = [entry["path"][0] for entry in worst.values()]
    trial_margins = [entry["slack"] - entry["trial"] for entry in worst.values()]
    with_banned = [entry for entry in worst.values() if entry["worst_path_banned"]]

    figure("endpoints", len(worst))
    figure("paths", len(paths))
    figure("endpoints_worst_path_banned", len(with_banned))
    figure("banned_arcs_from_liberty", estimator.liberty_arcs)
    figure("banned_arcs_from_band", estimator.band_arcs)
    figure("path_penalty_max_ps", f"{largest['total']:.1f}")
    figure("path_replacement_penalty_max_ps", f"{largest['replaced']:.1f}")
    figure("path_wire_penalty_max_ps", f"{largest['wires']:.1f}")
    figure("path_margin_worst_ps", f"{min(path_margins):.1f}")
    figure("path_endpoints_short", sum(1 for margin in path_margins if margin < 0))
    figure("trial_instances_replaced", replaced_instances)
    figure("trial_instances_not_replaced", kept_instances)
    figure("trial_penalty_max_ps", f"{max(entry['trial'] for entry in worst.values()):.1f}")
    figure("trial_margin_worst_ps", f"{min(trial_margins):.1f}")
    figure("trial_endpoints_short", sum(1 for margin in trial_margins if margin < 0))
    figure("eco_margin_worst_ps", f"{rows[0][0]:.1f}")
    figure("endpoints_short_of_penalty", len(short))
    figure("endpoints_short_with_banned_worst_path",
           sum(1 for entry in with_banned if entry["margin"] < 0))
    figure("endpoints_negative_before_penalty", sum(1 for entry in worst.values() if entry["slack"] < 0))
    if kept_instances:
        print(f"note: {kept_instances} banned instances have no replacement cells and stay in the trial")
    if estimator.deviations:
        deviations = sorted(estimator.deviations)
        print(f"note: STA over Liberty delay of the replaced cells, median {1 + statistics.median(deviations):.3f}, "
              f"range {1 + deviations[0]:.3f} to {1 + deviations[-1]:.3f}")

    header = (f"{'margin ps':>10} {'slack ps':>9} {'cells ps':>9} {'wires ps':>9} {'banned':>6} {'trial ps':>9}"
              "  endpoint")
    lines = [f"{row[0]:10.1f} {row[1]:9.1f} {row[2]:9.1f} {row[3]:9.1f} {row[4]:6d} {row[5]:9.1f}  {row[6]}"
             for row in rows]
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(header + "\n" + "\n".join(lines) + "\n")
        print(f"every endpoint is listed in {options.report}")
    print(header)
    for line in lines[: options.show]:
        print(line)
    if short:
        return [f"{len(short)} endpoints have less setup slack than their ECO penalty, worst margin {rows[0][0]:.1f} ps"]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("checks", nargs="*", default=[], choices=CHECKS + ("all",))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--libs", nargs="+", default=(os.environ.get("SS_LIBS", "") + " " + os.environ.get("MACRO_LIBS", "")).split())
    parser.add_argument("--synth-report", default=os.path.join(os.environ.get("REPORTS", "build/flow/reports"), "1_synth.txt"))
    parser.add_argument("--utilization", type=float, default=float(os.environ.get("UTILIZATION", "0.53")))
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--spef")
    parser.add_argument("--clock-tree", action="store_true", help="propagated clocks, for a database after clock tree synthesis")
    parser.add_argument("--rc", default=os.path.join(os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")), "setRC.tcl"))
    parser.add_argument("--paths-per-endpoint", type=int, default=5)
    # late cell derate of the functional constraints
    parser.add_argument("--derate", type=float, default=1.05)
    # driving cell of every input in the functional constraints
    parser.add_argument("--port-driver", default="BUFx4_ASAP7_75t_R")
    parser.add_argument("--work", default="build/checks")
    parser.add_argument("--report")
    parser.add_argument("--show", type=int, default=20)
    parser.add_argument("--explain", nargs="*", default=[], help="endpoints whose penalty is itemized")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    # The penalty check edits the netlist in memory, so it runs last.
    checks = [name for name in CHECKS if name in options.checks or "all" in options.checks or not options.checks]

    failed = []
    design = block = None
    liberty = None
    try:
        from openroad import Design, Tech

        tech = Tech()
        design = Design(tech)
        tcl(design, f"set_thread_count {options.threads}")
        if set(checks) & {"banned", "penalty"}:
            if not options.libs:
                raise CheckError("no Liberty files given (--libs, or SS_LIBS and MACRO_LIBS from make)")
            missing = [lib for lib in options.libs if not os.path.isfile(lib)]
            if missing:
                raise CheckError(f"Liberty files missing: {' '.join(missing)}")
            liberty = cell_report.read_liberty(options.libs)
        if "penalty" in checks:
            for lib in options.libs:
                tech.readLiberty(lib)
        if not os.path.isfile(options.odb):
            raise CheckError(f"database {options.odb} is missing")
        design.readDb(options.odb)
        block = design.getBlock()
        if block is None:
            raise CheckError(f"database {options.odb} holds no block")
    except Exception as error:
        print(f"FAIL input: {error}")
        print("layout figures: FAILED, the inputs cannot be read")
        sys.exit(1)

    runners = {"slvt": check_slvt, "floorplan": check_outline_and_utilization, "banned": check_banned, "penalty": check_penalty}
    for name in checks:
        print(f"== {name}")
        try:
            failures = runners[name](design=design, block=block, liberty=liberty, options=options)
        except CheckError as error:
            failures = [f"cannot run: {error}"]
        except Exception as error:
            traceback.print_exc()
            failures = [f"cannot run: {type(error).__name__} {error}"]
        for failure in failures:
            print(f"FAIL {name}: {failure}")
        if failures:
            failed.append(name)
        else:
            print(f"PASS {name}")
    print(f"layout figures: {'FAILED ' + ' '.join(failed) if failed else 'passed'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
