"""Netlist queries and chain checks shared by the scan stitching and the scan reorder."""

import re
from collections import Counter

import odb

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


def centre(inst, units):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units)


def port_point(block, name):
    box = block.findBTerm(name).getBPins()[0].getBBox()
    units = block.getDbUnitsPerMicron()
    return ((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def path_length(points):
    return sum(distance(a, b) for a, b in zip(points, points[1:]))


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


def missing_port(block):
    """The first scan port that the design lacks or has not placed, or None."""
    scan_enable = block.findBTerm("scan_en")
    if scan_enable is None or scan_enable.getNet() is None:
        return "the design has no scan_en net"
    for index in range(CHAINS):
        for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
            if block.findBTerm(port) is None or not block.findBTerm(port).getBPins():
                return f"the design has no placed port {port}"
    return None


def scan_flops(block):
    """Scan flops with their clocks and places, the flops outside scan, and what keeps them from a chain."""
    units = block.getDbUnitsPerMicron()
    flops = []
    unscanned = []
    errors = []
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
        x, y = centre(inst, units)
        flops.append({"inst": inst, "name": inst.getName(), "clock": clock, "x": x, "y": y})
    for inst in unscanned:
        if RESET_SYNCHRONIZER not in inst.getName():
            errors.append(f"{inst.getName()} ({inst.getMaster().getName()}) is a flop outside scan")
    return flops, unscanned, errors


def chain_wire(block, index, order):
    """Manhattan length of a chain from its scan_in port over its flops to its scan_out port."""
    points = [port_point(block, f"scan_in[{index}]")] + [(flop["x"], flop["y"]) for flop in order] \
        + [port_point(block, f"scan_out[{index}]")]
    return path_length(points)


def replace_connection(iterm, net, touched):
    old = iterm.getNet()
    if old is not None:
        iterm.disconnect()
        touched.add(old.getName())
    iterm.connect(net)


def output_net(block, inst):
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


def connect_scan_out(block, index, net, touched):
    """Connect a chain's last output to its scan_out port, at the port buffer's input if it has one.

    Returns the net that the port buffer's input leaves.
    """
    scan_out = block.findBTerm(f"scan_out[{index}]")
    buffer_input = port_load(scan_out)
    if buffer_input is not None:
        old = buffer_input.getNet()
        replace_connection(buffer_input, net, touched)
        return old
    old = scan_out.getNet()
    if old is not None:
        scan_out.disconnect()
        touched.add(old.getName())
    scan_out.connect(net)
    return None


def remove_unloaded(block, touched, kinds):
    """Remove the cells of the given kinds that drive touched nets left without loads, and those behind them.

    The nets are taken in name order. Taken in the set's order, which Python's string hashing changes from
    one process to the next, the cells and nets were destroyed in another order in each build, the later
    stages gave the freed database ids to their new nets and cells in another order, and detailed routing,
    which takes the nets in id order, gave a new layout each build from the same global routing."""
    removed = Counter()
    pending = sorted(touched, reverse=True)
    while pending:
        net = block.findNet(pending.pop())
        if net is None or net.getBTerms() or [i for i in signal_iterms(net) if i.isInputSignal()]:
            continue
        source = driver(net)
        if not isinstance(source, odb.dbITerm):
            continue
        inst = source.getInst()
        master = inst.getMaster().getName()
        if not any(kind.match(master) for kind in kinds):
            continue
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
        removed[master] += 1
        pending += [input_net.getName() for input_net in inputs]
    return removed


def buffered(net, depth):
    """The nets behind buffers on a net, up to `depth` buffers deep."""
    nets = []
    frontier = [net]
    for _ in range(depth):
        frontier = [inst.findITerm("Y").getNet() for inst in
                    (iterm.getInst() for n in frontier for iterm in signal_iterms(n) if iterm.isInputSignal())
                    if BUFFER.match(inst.getMaster().getName()) and inst.findITerm("Y").getNet() is not None]
        nets += frontier
    return nets


def reaches_port(net, port, depth=1):
    """The net drives the port, straight or through buffers."""
    if net.getBTerms():
        return [bterm.getName() for bterm in net.getBTerms()] == [port]
    return any([bterm.getName() for bterm in output.getBTerms()] == [port] for output in buffered(net, depth))


def trace_chain(block, index, limit, depth=0):
    """Flop names from scan_in to scan_out of one chain, following hops through up to `depth` buffers."""
    net = past_port_buffer(block.findBTerm(f"scan_in[{index}]").getNet())
    names = []
    errors = []
    while net is not None and len(names) <= limit:
        loads = [i for n in [net] + buffered(net, depth) for i in signal_iterms(n)
                 if i.getMTerm().getName() == "SI" and SCAN_FLOP.match(i.getInst().getMaster().getName())]
        if len(loads) != 1:
            if loads:
                errors.append(f"chain {index}: net {net.getName()} feeds {len(loads)} scan inputs")
            break
        inst = loads[0].getInst()
        names.append(inst.getName())
        net = inst.findITerm("QN").getNet()
    port = f"scan_out[{index}]"
    if net is None or not reaches_port(net, port, max(depth, 1)):
        errors.append(f"chain {index}: does not end at {port}")
    return names, errors


def check_chains(block, planned, flops, depth=0):
    """Trace every chain back out of the database and compare it with the plan of (clock, flops) per chain."""
    errors = []
    stitched = set()
    clock_roots = {}
    for index, (clock, order) in enumerate(planned):
        names, trace_errors = trace_chain(block, index, len(flops), depth)
        errors += trace_errors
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
    core_lengths = [len(order) for clock, order in planned[:CORE_CHAINS]]
    if max(core_lengths) - min(core_lengths) > 1:
        errors.append(f"core chains differ in length by {max(core_lengths) - min(core_lengths)}")
    return errors


def netlist_name(name):
    """An instance name as the Verilog netlist and the chain order file write it."""
    return name.replace("\\", "")


def chain_lines(planned, writer):
    """The chain order file, one line a flop."""
    lines = [f"# Scan chain order of sce, written by {writer}",
             "# chain position clock instance (position 0 takes scan_in, names as in the Verilog netlist)"]
    for index, (clock, order) in enumerate(planned):
        lines += [f"{index} {position} {clock} {netlist_name(flop['name'])}" for position, flop in enumerate(order)]
    return lines
