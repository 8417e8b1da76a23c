"""Hold buffers of a database by what their chains drive, by unit, and on the scan hops between clock leaves."""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from place_picture import BUFFER, HOLD, attribute_units, read_block  # noqa: E402

FLOP = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
DELAY = re.compile(r"^clock_delay\d+$")
CLASSES = ["SRAM", "scan hop", "functional", "other"]


def is_repeater(inst):
    return BUFFER.match(inst.getMaster().getName()) is not None


def is_pin(pin):
    return isinstance(pin, odb.dbITerm)


def is_register_output(pin):
    return is_pin(pin) and FLOP.match(pin.getInst().getMaster().getName()) is not None


def signal_iterms(inst, output):
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        if iterm.isOutputSignal() if output else iterm.isInputSignal():
            yield iterm


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return bterm
    return None


def source(net):
    """First driver behind a net that is not a buffer or inverter: an output pin, a port or None."""
    for _ in range(256):
        pin = driver(net)
        if not is_pin(pin) or not is_repeater(pin.getInst()):
            return pin
        net = next(signal_iterms(pin.getInst(), False)).getNet()
    raise RuntimeError(f"repeater loop behind {net.getName()}")


def ends(net):
    """(end pin, hold buffers on the way) for every load behind a net, through buffers and inverters."""
    found = []
    stack = [(net, [])]
    while stack:
        net, holds = stack.pop()
        found.extend((bterm, holds) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if not is_repeater(inst):
                found.append((iterm, holds))
                continue
            path = holds + [inst.getName()] if HOLD.match(inst.getName()) else holds
            for output in signal_iterms(inst, True):
                stack.append((output.getNet(), path))
    return found


def cone(iterm, depth=16):
    """Register, macro, clock gate and port inputs that a logic input reaches within a number of cells."""
    kinds = set()
    seen = set()
    frontier = [iterm.getInst()]
    for _ in range(depth):
        following = []
        for inst in frontier:
            for output in signal_iterms(inst, True):
                net = output.getNet()
                if net.getBTerms():
                    kinds.add("port")
                for load in net.getITerms():
                    if not load.isInputSignal() or load.getInst().getId() in seen:
                        continue
                    cell = load.getInst()
                    seen.add(cell.getId())
                    master = cell.getMaster()
                    if master.isBlock():
                        kinds.add("SRAM")
                    elif FLOP.match(master.getName()):
                        kinds.add(load.getMTerm().getName())
                    elif CLOCK_GATE.match(master.getName()):
                        kinds.add("clock gate")
                    else:
                        following.append(cell)
        frontier = following
    return kinds


def classify(pin, origin):
    """Class and detail of a chain's end pin."""
    if not is_pin(pin):
        return "other", "output port"
    inst = pin.getInst()
    master = inst.getMaster()
    name = pin.getMTerm().getName()
    if master.isBlock():
        return "SRAM", re.sub(r"\[\d+\]$", "", name)
    if FLOP.match(master.getName()):
        if name == "SI":
            if is_register_output(origin):
                return "scan hop", "SI from a register"
            return "other", "SI from a port" if isinstance(origin, odb.dbBTerm) else "SI from logic"
        if name == "D":
            return "functional", "D pin"
        return "other", f"register {name}"
    if CLOCK_GATE.match(master.getName()):
        return "other", f"clock gate {name}"
    kinds = cone(pin)
    if "D" in kinds:
        return "functional", "logic before a D pin"
    if "SRAM" in kinds:
        return "SRAM", "logic before a macro pin"
    if "clock gate" in kinds:
        return "other", "logic before a clock gate"
    if "port" in kinds:
        return "other", "logic before an output port"
    return "other", "logic, " + (", ".join(sorted(kinds)) or "no register within 16 cells")


def clock_net(inst):
    pin = inst.findITerm("CLK")
    return pin.getNet() if pin is not None else None


def delay_depth(net):
    """Leaf balance delay buffers in series in front of a clock net."""
    depth = 0
    for _ in range(64):
        pin = driver(net)
        if not is_pin(pin):
            return depth
        inst = pin.getInst()
        if DELAY.match(inst.getName()):
            depth += 1
        elif not inst.getName().startswith("clkbuf"):
            return depth
        net = next(signal_iterms(inst, False)).getNet()
    return depth


INSERTION = """\
foreach lib {{{libraries}}} {{
  read_liberty $lib
}}
read_verilog {netlist}
link_design {design}
set ::clock_tree_built 1
read_sdc {sdc}
read_spef {spef}
report_clock_latency -digits 1
"""


def insertion(block, netlist, spef, kit, corner):
    """Register clock insertion, min, max and skew per clock, from one sta session on the extracted netlist."""
    names = [name for name in os.listdir(kit) if f"_{corner}_" in name and name.endswith(".lib")]
    libraries = sorted(os.path.join(kit, name) for name in names)
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    macros = {inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().isBlock()}
    libraries += sorted(os.path.join(platform, "lib", "NLDM", f"{name}.lib") for name in macros)
    missing = [path for path in libraries if not os.path.exists(path)]
    if not names or missing:
        sys.exit(f"no Liberty file {missing[0] if missing else f'{kit}/*_{corner}_*.lib'}")
    sdc = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "constraints", "func.sdc")
    sdc = os.environ.get("FUNC_SDC", sdc)
    script = INSERTION.format(
        libraries=" ".join(libraries), netlist=netlist, design=block.getName(), sdc=sdc, spef=spef
    )
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as handle:
        handle.write(script)
        handle.flush()
        threads = os.environ.get("THREADS", "2")
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", threads, "-exit", handle.name],
                                capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or "Error" in result.stdout:
        sys.exit(f"sta at {corner} failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    figures = {}
    clock = None
    edge = None
    for line in result.stdout.splitlines():
        found = re.match(r"^Clock (\S+)$", line)
        if found:
            clock = found.group(1)
        found = re.match(r"^(rise|fall) -> ", line)
        if found:
            edge = found.group(1)
        found = re.match(r"^\s+([-\d.]+)\s+([-\d.]+) latency$", line)
        if found and edge == "rise":
            figures[clock] = [float(found.group(1)), float(found.group(2))]
        found = re.match(r"^\s+([-\d.]+) skew$", line)
        if found and edge == "rise" and clock in figures and len(figures[clock]) == 2:
            figures[clock].append(float(found.group(1)))
    if not figures or any(len(values) != 3 for values in figures.values()):
        sys.exit(f"no clock latency report from sta at {corner}:\n{result.stdout[-2000:]}")
    return figures


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for number, row in enumerate([header] + rows):
        cells = [str(cell).rjust(width) for cell, width in zip(row, widths)]
        cells[0] = str(row[0]).ljust(widths[0])
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def report(odb_path, run, earlier_path, extracted):
    earlier = None
    if earlier_path:
        earlier_block = read_block(earlier_path)
        earlier = {inst.getName() for inst in earlier_block.getInsts() if HOLD.match(inst.getName())}
    block = read_block(odb_path)
    groups, units = attribute_units(block)
    holds = {inst.getName(): inst for inst in block.getInsts() if HOLD.match(inst.getName())}
    if not holds:
        sys.exit(f"no hold buffers (hold<N>) in {odb_path}")

    # chains, grouped by the driver in front of each hold buffer
    origins = {}
    for inst in holds.values():
        origin = source(next(signal_iterms(inst, False)).getNet())
        key = origin.getNet().getId() if origin is not None else ("undriven", inst.getName())
        origins.setdefault(key, (origin, inst))
    chains = []
    for origin, inst in origins.values():
        net = origin.getNet() if origin is not None else next(signal_iterms(inst, False)).getNet()
        for pin, path in ends(net):
            if path:
                chains.append((pin, path, origin) + classify(pin, origin))
    served = collections.defaultdict(set)
    for pin, path, origin, kind, detail in chains:
        for name in path:
            served[name].add(kind)
    missing = set(holds) - set(served)
    if missing:
        sys.exit(f"{len(missing)} hold buffers reach no end pin, first {sorted(missing)[0]}")

    def unit_of(pin):
        if not is_pin(pin):
            return "output ports"
        return units.get(pin.getInst().getId(), groups[pin.getInst().getId()])

    buffer_class = {name: " + ".join(sorted(kinds, key=CLASSES.index)) for name, kinds in served.items()}
    buffer_unit = collections.defaultdict(set)
    for pin, path, origin, kind, detail in chains:
        for name in path:
            buffer_unit[name].add(unit_of(pin))
    buffer_unit = {name: " + ".join(sorted(found)) for name, found in buffer_unit.items()}
    shared = collections.Counter(kind for kind in buffer_class.values() if kind not in CLASSES)
    classes = CLASSES + sorted(shared, key=lambda kind: -shared[kind])

    out = [
        f"Hold buffers of run {run} in {odb_path}, by what their chains drive. Written by flow/hold_buffers.py:",
        "openroad -python -threads 2 " + " ".join(sys.argv),
        "",
        f"hold buffers (hold<N>): {len(holds)}"
        + (f", {len(earlier & set(holds))} of them already in {earlier_path} (at CTS)" if earlier is not None else ""),
        f"chains (source to end pin through at least one hold buffer): {len(chains)}",
        "A chain runs from the first driver that is not a buffer or inverter to a load pin, and its length counts the",
        "hold buffers on it. A buffer that serves chains of two classes is counted under both (SRAM + scan hop).",
        "",
    ]

    # by class
    longest = max(len(path) for pin, path, origin, kind, detail in chains)
    rows = []
    for kind in classes:
        names = [name for name, found in buffer_class.items() if found == kind]
        row = [kind, len(names)]
        if earlier is not None:
            row.append(sum(name in earlier for name in names))
        lengths = collections.Counter(len(path) for pin, path, origin, found, detail in chains if found == kind)
        if kind in CLASSES:
            row += [sum(lengths.values())] + [lengths[length] for length in range(1, longest + 1)]
        else:
            row += ["-"] * (longest + 1)
        rows.append(row)
    header = ["class", "buffers"] + (["at CTS"] if earlier is not None else []) + ["chains"]
    header += [f"length {length}" for length in range(1, longest + 1)]
    out += ["By class", "", table(header, rows), ""]

    details = collections.Counter((kind, detail) for pin, path, origin, kind, detail in chains)
    order = sorted(details.items(), key=lambda item: (classes.index(item[0][0]), -item[1]))
    rows = [[kind, detail, count] for (kind, detail), count in order]
    out += ["End pins of the chains", "", table(["class", "end", "chains"], rows), ""]

    # by unit
    counts = collections.defaultdict(collections.Counter)
    for name, kind in buffer_class.items():
        counts[buffer_unit[name]][kind if kind in CLASSES else "shared"] += 1
    columns = CLASSES + ["shared"]
    order = sorted(counts, key=lambda unit: -sum(counts[unit].values()))
    rows = [[unit] + [counts[unit][kind] for kind in columns] + [sum(counts[unit].values())] for unit in order]
    rows.append(["total"] + [sum(counts[unit][kind] for unit in counts) for kind in columns] + [len(holds)])
    out += [
        "Buffers by unit of their end pins (units joined by + where a buffer serves several)",
        "",
        table(["unit"] + columns + ["total"], rows),
        "",
    ]

    # functional chains by their source: a port by its bus, else the unit of the driving cell
    def source_of(origin):
        if origin is None:
            return "undriven"
        if not is_pin(origin):
            return "port " + re.sub(r"\[\d+\]$", "", origin.getName())
        inst = origin.getInst()
        kind = "register" if FLOP.match(inst.getMaster().getName()) else "logic"
        return f"{kind} in {units.get(inst.getId(), groups[inst.getId()])}"

    sources = collections.defaultdict(lambda: {"chains": 0, "buffers": set(), "longer": 0})
    for pin, path, origin, kind, detail in chains:
        if kind != "functional":
            continue
        entry = sources[source_of(origin)]
        entry["chains"] += 1
        entry["buffers"].update(path)
        entry["longer"] += len(path) > 1
    order = sorted(sources, key=lambda name: (-len(sources[name]["buffers"]), name))
    rows = [[name, sources[name]["chains"], sources[name]["longer"], len(sources[name]["buffers"])] for name in order]
    out += [
        "Functional chains by their source (a port by its bus, else the unit of the driving cell); a buffer on",
        "chains from two sources counts under both",
        "",
        table(["source", "chains", "longer than 1", "hold buffers"], rows),
        "",
    ]

    # scan hops and clock leaves
    hops = collections.defaultdict(lambda: {"hops": 0, "buffered": 0, "buffers": 0, "distance": 0.0, "distinct": set()})
    paths = {}
    for pin, path, origin, kind, detail in chains:
        if kind == "scan hop":
            paths[pin.getInst().getId()] = path
    microns = block.getDbUnitsPerMicron()
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    for inst in flops:
        pin = inst.findITerm("SI")
        if pin is None or pin.getNet() is None:
            continue
        origin = source(pin.getNet())
        if not is_register_output(origin):
            continue
        if clock_net(inst) is None or clock_net(origin.getInst()) is None:
            sys.exit(f"no clock net at {inst.getName()} or {origin.getInst().getName()}")
        same = clock_net(inst).getId() == clock_net(origin.getInst()).getId()
        entry = hops["same leaf" if same else "cross leaf"]
        count = len(paths.get(inst.getId(), []))
        entry["distinct"].update(paths.get(inst.getId(), []))
        entry["hops"] += 1
        entry["buffered"] += count > 0
        entry["buffers"] += count
        first, second = inst.getLocation(), origin.getInst().getLocation()
        entry["distance"] += (abs(first[0] - second[0]) + abs(first[1] - second[1])) / microns
    rows = []
    for kind in ("same leaf", "cross leaf"):
        entry = hops[kind]
        rows.append([kind, entry["hops"], entry["buffered"], len(entry["distinct"]),
                     f"{entry['buffers'] / entry['buffered']:.2f}" if entry["buffered"] else "-",
                     f"{entry['distance'] / entry['hops']:.1f}" if entry["hops"] else "-"])
    out += [
        "Scan hops (SI fed from another register's output) by the clock nets at the two registers' CLK pins",
        "",
        table(["hop", "hops", "with hold buffers", "hold buffers", "per buffered hop", "mean distance (um)"], rows),
        "",
    ]

    # leaf balance
    leaves = {clock_net(inst).getId(): clock_net(inst) for inst in flops if clock_net(inst) is not None}
    depths = collections.Counter(delay_depth(net) for net in leaves.values())
    delays = sum(1 for inst in block.getInsts() if DELAY.match(inst.getName()))
    rows = [[depth, depths[depth]] for depth in sorted(depths)]
    out += [
        f"Leaf balance: {delays} delay buffers (clock_delay<N>) over {len(leaves)} register clock nets",
        "",
        table(["delay buffers in front", "clock nets"], rows),
    ]
    if extracted:
        rows = []
        for corner in ("SS", "FF"):
            for clock, (low, high, skew) in sorted(insertion(block, *extracted, corner).items()):
                rows.append([corner, clock, f"{low:.1f}", f"{high:.1f}", f"{skew:.1f}"])
        out += [
            "",
            f"Clock insertion at the clock sinks, rising edge, from sta on {extracted[0]} and {extracted[1]},",
            "one corner a session, without derates",
            "",
            table(["corner", "clock", "min (ps)", "max (ps)", "skew (ps)"], rows),
        ]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--run", required=True, help="run name for the header, e.g. r07")
    parser.add_argument("--earlier", help="database of the clock-tree stage, to count the buffers that it already had")
    parser.add_argument("--insertion", nargs=3, metavar=("NETLIST", "SPEF", "KIT"),
                        help="also report the clock insertion at SS and FF, with the Liberty files of the kit folder")
    parser.add_argument("--output")
    args, _ = parser.parse_known_args()
    text = report(args.odb, args.run, args.earlier, args.insertion)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
