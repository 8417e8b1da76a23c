"""Stitch the scan flops of sce into 16 chains by location after global placement.

Chains 0 to 14 take every flop clocked from clk, cut into vertical strips of equal count from west to east,
and chain 15 takes the ring_clk flops. Each chain climbs one half of its strip and comes back down the other
in bands of alternating direction, so that both ends sit near the scan ports on the south edge, and two-opt
moves then shorten it. The chains are traced back out of the database and checked before it is written,
and their order goes to a file that the shift simulation reads.
"""

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

import odb
from openroad import Design, Tech

CHAINS = 16
CORE_CHAINS = 15
CORE_CLOCK = "clk"
RING_CLOCK = "ring_clk"
SCAN_FLOP = re.compile(r"^SDFH")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
TIE = re.compile(r"^TIE")
FIRST_STAGE = "stage1_q"
RESET_SYNCHRONIZER = "reset_sync"
BAND_HEIGHTS = (0.54, 0.81, 1.08, 1.62, 2.16, 3.24, 4.32, 6.48, 8.64)

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("input", help="database in $RESULTS, e.g. 6_global_place.odb")
parser.add_argument("output", help="database to write in $RESULTS")
parser.add_argument("--chains", help="chain order file, default $REPORTS/scan_chains.txt")
args = parser.parse_args()

results = Path(os.environ["RESULTS"])
chain_file = Path(args.chains) if args.chains else Path(os.environ["REPORTS"]) / "scan_chains.txt"

tech = Tech()
design = Design(tech)
design.readDb(str(results / args.input))
block = design.getBlock()
units = block.getDbUnitsPerMicron()
errors = []


def signal_iterms(net):
    return [iterm for iterm in net.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def driver(net):
    """The output pin or input port that drives a net."""
    drivers = [iterm for iterm in signal_iterms(net) if iterm.isOutputSignal()]
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    if len(drivers) + len(ports) != 1:
        return None
    return drivers[0] if drivers else ports[0]


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def trace_to_port(net, through):
    """Port name and inversion count behind a net, through the cells that `through` accepts."""
    inversions = 0
    for _ in range(64):
        source = driver(net)
        if source is None:
            return None, inversions
        if isinstance(source, odb.dbBTerm):
            return source.getName(), inversions
        inst = source.getInst()
        master = inst.getMaster().getName()
        upstream = through(inst, master)
        if upstream is None:
            return None, inversions
        if INVERTER.match(master):
            inversions += 1
        net = upstream.getNet()
        if net is None:
            return None, inversions
    return None, inversions


def clock_path(inst, master):
    if CLOCK_GATE.match(master):
        return inst.findITerm("CLK")
    if BUFFER.match(master) or INVERTER.match(master):
        return single_input(inst)
    return None


def buffer_path(inst, master):
    if BUFFER.match(master) or INVERTER.match(master):
        return single_input(inst)
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units)


def port_point(name):
    box = block.findBTerm(name).getBPins()[0].getBBox()
    return ((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def path_length(points):
    return sum(distance(a, b) for a, b in zip(points, points[1:]))


def split_counts(total, parts):
    size, extra = divmod(total, parts)
    return [size + 1 if index < extra else size for index in range(parts)]


def serpentine(flops, height, upward, westward):
    """Bands of the given height, up or down, each swept in the opposite x direction of the last."""
    low = min(flop["y"] for flop in flops)
    bands = {}
    for flop in flops:
        bands.setdefault(int((flop["y"] - low) // height), []).append(flop)
    order = []
    for count, band in enumerate(sorted(bands, reverse=not upward)):
        order += sorted(bands[band], key=lambda flop: flop["x"], reverse=(count % 2 == 1) != westward)
    return order


def best_serpentine(flops, upward, start):
    best = None
    for height in BAND_HEIGHTS:
        for westward in (False, True):
            order = serpentine(flops, height, upward, westward)
            length = path_length([start] + [(flop["x"], flop["y"]) for flop in order])
            if best is None or length < best[0]:
                best = (length, order)
    return best[1]


def order_strip(flops, scan_in, scan_out):
    """Up the west half and down the east half, or the mirror image, whichever is shorter."""
    by_x = sorted(flops, key=lambda flop: (flop["x"], flop["y"]))
    half = (len(by_x) + 1) // 2
    west, east = by_x[:half], by_x[half:]
    candidates = []
    for first, second in ((west, east), (east, west)):
        climb = best_serpentine(first, True, scan_in)
        descent = best_serpentine(second, False, (climb[-1]["x"], climb[-1]["y"])) if second else []
        order = climb + descent
        points = [scan_in] + [(flop["x"], flop["y"]) for flop in order] + [scan_out]
        candidates.append((path_length(points), order))
    return min(candidates, key=lambda candidate: candidate[0])[1]


def untangle(points, window=60):
    """Two-opt moves within a window of positions, the ends held in place."""
    order = list(range(len(points)))
    improved = True
    while improved:
        improved = False
        for first in range(len(order) - 2):
            head, head_next = points[order[first]], points[order[first + 1]]
            for last in range(first + 2, min(first + window, len(order) - 1)):
                tail, tail_next = points[order[last]], points[order[last + 1]]
                change = distance(head, tail) + distance(head_next, tail_next) \
                    - distance(head, head_next) - distance(tail, tail_next)
                if change < -1e-9:
                    order[first + 1:last + 1] = order[first + 1:last + 1][::-1]
                    head_next = points[order[first + 1]]
                    improved = True
    return order


def keep_first_stage_off_tail(order):
    """Move the last flop that is no synchronizer first stage to the end of the chain."""
    if FIRST_STAGE not in order[-1]["name"]:
        return order, None
    for index in range(len(order) - 1, -1, -1):
        if FIRST_STAGE not in order[index]["name"]:
            moved = order.pop(index)
            return order + [moved], moved["name"]
    return order, None


# flops and their clocks
scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    sys.exit("the design has no scan_en net")
for index in range(CHAINS):
    for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
        if block.findBTerm(port) is None or not block.findBTerm(port).getBPins():
            sys.exit(f"the design has no placed port {port}")
flops = []
unscanned = []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if not SEQUENTIAL.match(master):
        continue
    if not SCAN_FLOP.match(master):
        unscanned.append(inst)
        continue
    clock_net = inst.findITerm("CLK").getNet()
    clock, inversions = trace_to_port(clock_net, clock_path) if clock_net else (None, 0)
    if clock not in (CORE_CLOCK, RING_CLOCK):
        errors.append(f"{inst.getName()}: clock traces to {clock}, not to {CORE_CLOCK} or {RING_CLOCK}")
    elif inversions % 2:
        errors.append(f"{inst.getName()}: clock {clock} arrives inverted")
    enable_net = inst.findITerm("SE").getNet()
    enable, inversions = trace_to_port(enable_net, buffer_path) if enable_net else (None, 0)
    if enable != "scan_en" or inversions % 2:
        errors.append(f"{inst.getName()}: SE traces to {enable} with {inversions} inversions, not to scan_en")
    x, y = centre(inst)
    flops.append({"inst": inst, "name": inst.getName(), "clock": clock, "x": x, "y": y})

for inst in unscanned:
    if RESET_SYNCHRONIZER not in inst.getName():
        errors.append(f"{inst.getName()} ({inst.getMaster().getName()}) is a flop outside scan")
if errors:
    print("\n".join(errors[:50]))
    sys.exit(f"{len(errors)} flops cannot be stitched")

core = [flop for flop in flops if flop["clock"] == CORE_CLOCK]
ring = [flop for flop in flops if flop["clock"] == RING_CLOCK]
if len(core) < CORE_CHAINS or not ring:
    sys.exit(f"too few flops to stitch: {len(core)} on {CORE_CLOCK}, {len(ring)} on {RING_CLOCK}")

# chain order
core.sort(key=lambda flop: (flop["x"], flop["y"]))
chains = []
start = 0
for count in split_counts(len(core), CORE_CHAINS):
    chains.append((CORE_CLOCK, core[start:start + count]))
    start += count
chains.append((RING_CLOCK, ring))
assert len(chains) == CHAINS

ordered = []
moved_tails = []
for index, (clock, members) in enumerate(chains):
    scan_in = port_point(f"scan_in[{index}]")
    scan_out = port_point(f"scan_out[{index}]")
    order = order_strip(members, scan_in, scan_out)
    points = [scan_in] + [(flop["x"], flop["y"]) for flop in order] + [scan_out]
    order = [order[position - 1] for position in untangle(points)[1:-1]]
    order, moved = keep_first_stage_off_tail(order)
    if moved:
        moved_tails.append((index, moved))
    ordered.append((clock, order))

# stitching
touched = set()


def replace_connection(iterm, net):
    old = iterm.getNet()
    if old is not None:
        iterm.disconnect()
        touched.add(old.getName())
    iterm.connect(net)


def output_net(inst):
    qn = inst.findITerm("QN")
    net = qn.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_{inst.getName()}")
        qn.connect(net)
    return net


def port_load(bterm):
    """The input pin that should take the chain's last output: the port buffer's, or none."""
    net = bterm.getNet()
    if net is None:
        return None
    source = driver(net)
    if isinstance(source, odb.dbITerm) and BUFFER.match(source.getInst().getMaster().getName()):
        if len([iterm for iterm in signal_iterms(net) if iterm.isInputSignal()]) == 0:
            return single_input(source.getInst())
    return None


def past_port_buffer(net):
    """The port buffer's output net where buffer_ports has put one on a scan input, else the net."""
    loads = [iterm for iterm in signal_iterms(net) if iterm.isInputSignal()]
    if len(loads) == 1 and BUFFER.match(loads[0].getInst().getMaster().getName()):
        output = loads[0].getInst().findITerm("Y").getNet()
        if output is not None:
            return output
    return net


tie_loads_removed = 0
for index, (clock, order) in enumerate(ordered):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    net = scan_in.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_in[{index}]")
        scan_in.connect(net)
    net = past_port_buffer(net)
    for flop in order:
        replace_connection(flop["inst"].findITerm("SI"), net)
        net = output_net(flop["inst"])
    scan_out = block.findBTerm(f"scan_out[{index}]")
    buffer_input = port_load(scan_out)
    if buffer_input is not None:
        old = buffer_input.getNet()
        if old is not None and driver(old) is not None and isinstance(driver(old), odb.dbITerm) \
                and TIE.match(driver(old).getInst().getMaster().getName()):
            tie_loads_removed += 1
        replace_connection(buffer_input, net)
    else:
        old = scan_out.getNet()
        if old is not None:
            scan_out.disconnect()
            touched.add(old.getName())
        scan_out.connect(net)

# cells left without loads: ties, and buffers of the old scan_en and scan_out nets
removed = Counter()
pending = list(touched)
while pending:
    net = block.findNet(pending.pop())
    if net is None or net.getBTerms() or [i for i in signal_iterms(net) if i.isInputSignal()]:
        continue
    source = driver(net)
    if not isinstance(source, odb.dbITerm):
        continue
    inst = source.getInst()
    master = inst.getMaster().getName()
    if not (TIE.match(master) or BUFFER.match(master) or INVERTER.match(master)):
        continue
    inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
    odb.dbInst_destroy(inst)
    odb.dbNet_destroy(net)
    removed[master] += 1
    pending += [input_net.getName() for input_net in inputs]

def reaches_port(net, port):
    """The net drives the port, straight or through the port buffer alone."""
    if net.getBTerms():
        return [bterm.getName() for bterm in net.getBTerms()] == [port]
    for iterm in signal_iterms(net):
        inst = iterm.getInst()
        if iterm.isInputSignal() and BUFFER.match(inst.getMaster().getName()):
            output = inst.findITerm("Y").getNet()
            if output is not None and [bterm.getName() for bterm in output.getBTerms()] == [port]:
                return True
    return False


# Trace every chain back out of the database and compare it with the plan.
stitched = set()
clock_roots = {}
for index, (clock, order) in enumerate(ordered):
    net = past_port_buffer(block.findBTerm(f"scan_in[{index}]").getNet())
    names = []
    while net is not None and len(names) <= len(flops):
        loads = [i for i in signal_iterms(net) if i.getMTerm().getName() == "SI"
                 and SCAN_FLOP.match(i.getInst().getMaster().getName())]
        if len(loads) != 1:
            if loads:
                errors.append(f"chain {index}: net {net.getName()} feeds {len(loads)} scan inputs")
            break
        inst = loads[0].getInst()
        names.append(inst.getName())
        net = inst.findITerm("QN").getNet()
    port = f"scan_out[{index}]"
    if net is None or not reaches_port(net, port):
        errors.append(f"chain {index}: does not end at {port}")
    if names != [flop["name"] for flop in order]:
        errors.append(f"chain {index}: traced order differs from the plan")
    clocks = set()
    for name in names:
        clock_net = block.findInst(name).findITerm("CLK").getNet()
        if clock_net.getName() not in clock_roots:
            clock_roots[clock_net.getName()] = trace_to_port(clock_net, clock_path)
        clocks.add(clock_roots[clock_net.getName()])
    if clocks != {(clock, 0)}:
        errors.append(f"chain {index}: clocks {sorted(clocks, key=str)}, not {clock} alone")
    if names and FIRST_STAGE in names[-1]:
        errors.append(f"chain {index}: ends on synchronizer first stage {names[-1]}")
    stitched.update(names)

missing = [flop["name"] for flop in flops if flop["name"] not in stitched]
if missing:
    errors.append(f"{len(missing)} scan flops are on no chain, first {missing[:5]}")
core_lengths = [len(order) for clock, order in ordered[:CORE_CHAINS]]
if max(core_lengths) - min(core_lengths) > 1:
    errors.append(f"core chains differ in length by {max(core_lengths) - min(core_lengths)}")

# report
print(f"scan flops: {len(flops)} ({len(core)} on {CORE_CLOCK}, {len(ring)} on {RING_CLOCK})")
print(f"flops outside scan: {len(unscanned)}")
for inst in unscanned:
    print(f"  {inst.getName()} {inst.getMaster().getName()}")
print()
print(f"{'chain':>5} {'clock':<8} {'length':>6} {'wire um':>8}  first / last")
total_wire = 0.0
lines = ["# Scan chain order of sce, written by flow/scan_stitch.py",
         "# chain position clock instance (position 0 takes scan_in, names as in the Verilog netlist)"]
for index, (clock, order) in enumerate(ordered):
    points = [port_point(f"scan_in[{index}]")] + [(flop["x"], flop["y"]) for flop in order] \
        + [port_point(f"scan_out[{index}]")]
    wire = path_length(points)
    total_wire += wire
    names = [flop["name"].replace("\\", "") for flop in order]
    print(f"{index:>5} {clock:<8} {len(order):>6} {wire:>8.0f}  {names[0]} / {names[-1]}")
    lines += [f"{index} {position} {clock} {name}" for position, name in enumerate(names)]
print(f"total {sum(len(order) for _, order in ordered)} flops, {total_wire:.0f} um of scan wire (Manhattan, "
      "from port to port)")
for index, name in moved_tails:
    print(f"chain {index}: {name} moved to the tail, away from a synchronizer first stage")
print(f"scan_out inputs taken from the tie cell: {tie_loads_removed}")
print(f"cells removed without loads: {sum(removed.values())} {dict(removed)}")

if errors:
    print("\n".join(errors))
    sys.exit(f"scan stitching failed with {len(errors)} errors")
chain_file.write_text("\n".join(lines) + "\n")
print(f"chain order: {chain_file}")
design.writeDb(str(results / args.output))
