"""Reorder the scan chains of sce by clock leaf once the clock tree is built.

Each chain keeps its flops and its ports. Its flops are grouped by the net at their clock pins, the groups
are visited in a short path from scan_in to scan_out, and each group in a short path of its own, so that
only the hops between groups cross leaves. A rewired hop becomes a direct QN to SI connection, and the
buffers that stood on the old hop alone are removed. The chains are traced back out of the written
database and checked, and their order goes to a file that the shift simulation reads.
"""

import argparse
import os
import sys
from collections import Counter
from pathlib import Path

import odb
from openroad import Design, Tech

from scan_common import (BUFFER, CHAINS, CORE_CLOCK, RING_CLOCK, chain_lines, chain_wire, check_chains,
                         connect_scan_out, distance, keep_first_stage_off_tail, missing_port, netlist_name,
                         output_net, past_port_buffer, port_load, port_point, remove_unloaded, replace_connection,
                         scan_flops, trace_chain, untangle)

# Hold and repair buffers that a hop may already pass through
HOP_DEPTH = 16

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("input", help="database after the clock tree")
parser.add_argument("output", help="database to write")
parser.add_argument("--chains-in", required=True, help="chain order file of the input database")
parser.add_argument("--chains-out", required=True, help="chain order file to write")
parser.add_argument("--report", required=True, help="report to write")
args = parser.parse_args()


def fail(errors, what):
    print("\n".join(errors[:50]))
    if len(errors) > 50:
        print(f"... and {len(errors) - 50} more")
    sys.exit(f"scan reorder failed: {len(errors)} errors {what}")


def read_chain_file(path, by_name):
    """Chains of (clock, flops) from a chain order file, with the errors that keep it from the design."""
    chains = {}
    errors = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            errors.append(f"{path}:{number}: unparsed line: {line}")
            continue
        index, position, clock, name = int(fields[0]), int(fields[1]), fields[2], fields[3]
        chain = chains.setdefault(index, (clock, []))
        flop = by_name.get(name)
        if position != len(chain[1]):
            errors.append(f"{path}:{number}: chain {index} position {position}, expected {len(chain[1])}")
        elif clock != chain[0]:
            errors.append(f"{path}:{number}: chain {index} changes clock from {chain[0]} to {clock}")
        elif flop is None:
            errors.append(f"{path}:{number}: {name} is no scan flop of the design")
        elif flop["clock"] != clock:
            errors.append(f"{path}:{number}: {name} is clocked from {flop['clock']}, not {clock}")
        else:
            chain[1].append(flop)
    if sorted(chains) != list(range(CHAINS)):
        errors.append(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return [chains.get(index, (None, [])) for index in range(CHAINS)], errors


def point(flop):
    return (flop["x"], flop["y"])


def short_path(points, start, end):
    """Indices of the points in a short path from start to end: nearest neighbour, then two-opt."""
    remaining = set(range(len(points)))
    order = []
    here = start
    while remaining:
        nearest = min(remaining, key=lambda index: (distance(here, points[index]), index))
        remaining.remove(nearest)
        order.append(nearest)
        here = points[nearest]
    positions = untangle([start] + [points[index] for index in order] + [end])
    return [order[position - 1] for position in positions[1:-1]]


def order_chain(flops, scan_in, scan_out):
    """Leaf groups in a short path from scan_in to scan_out, each group's flops in a short path."""
    groups = {}
    for flop in flops:
        groups.setdefault(flop["leaf"], []).append(flop)
    groups = list(groups.values())
    centroids = [(sum(flop["x"] for flop in group) / len(group), sum(flop["y"] for flop in group) / len(group))
                 for group in groups]
    sequence = short_path(centroids, scan_in, scan_out)
    order = []
    here = scan_in
    for step, group_index in enumerate(sequence):
        group = groups[group_index]
        target = centroids[sequence[step + 1]] if step + 1 < len(sequence) else scan_out
        order += [group[index] for index in short_path([point(flop) for flop in group], here, target)]
        here = point(order[-1])
    return shorten(order, scan_in, scan_out), len(groups)


def shorten(order, scan_in, scan_out):
    """Two-opt moves over the whole chain that shorten it and add no cross-leaf hop, the ports held in place."""
    points = [scan_in] + [point(flop) for flop in order] + [scan_out]
    leaves = [None] + [flop["leaf"] for flop in order] + [None]

    def crossing(a, b):
        return leaves[a] is not None and leaves[b] is not None and leaves[a] != leaves[b]

    sequence = list(range(len(points)))
    improved = True
    while improved:
        improved = False
        for first in range(len(sequence) - 2):
            head, head_next = sequence[first], sequence[first + 1]
            for last in range(first + 2, len(sequence) - 1):
                tail, tail_next = sequence[last], sequence[last + 1]
                crossings = crossing(head, tail) + crossing(head_next, tail_next) \
                    - crossing(head, head_next) - crossing(tail, tail_next)
                if crossings > 0:
                    continue
                change = distance(points[head], points[tail]) + distance(points[head_next], points[tail_next]) \
                    - distance(points[head], points[head_next]) - distance(points[tail], points[tail_next])
                if crossings < 0 or change < -1e-9:
                    sequence[first + 1:last + 1] = sequence[first + 1:last + 1][::-1]
                    head_next = sequence[first + 1]
                    improved = True
    return [order[position - 1] for position in sequence[1:-1]]


def cross_leaf_hops(order):
    return sum(1 for first, second in zip(order, order[1:]) if first["leaf"] != second["leaf"])


def connections(block):
    """Net of every instance pin, by instance and pin name."""
    pins = {}
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            net = iterm.getNet()
            pins[(inst.getName(), iterm.getMTerm().getName())] = net.getName() if net else None
    return pins


tech = Tech()
design = Design(tech)
design.readDb(args.input)
block = design.getBlock()

# flops, leaves and the chains as stitched
problem = missing_port(block)
if problem:
    sys.exit(problem)
flops, unscanned, errors = scan_flops(block)
if errors:
    fail(errors, "in the scan flops of the input")
by_name = {}
for flop in flops:
    flop["leaf"] = flop["inst"].findITerm("CLK").getNet().getName()
    by_name[netlist_name(flop["name"])] = flop
before, errors = read_chain_file(args.chains_in, by_name)
if errors:
    fail(errors, f"in {args.chains_in}")
for index, (clock, order) in enumerate(before):
    names, trace_errors = trace_chain(block, index, len(flops), HOP_DEPTH)
    errors += trace_errors
    planned = [flop["name"] for flop in order]
    if names != planned:
        position = next((p for p, (a, b) in enumerate(zip(names, planned)) if a != b), min(len(names), len(planned)))
        errors.append(f"chain {index}: the input database differs from {args.chains_in} at position {position} "
                      f"({len(names)} flops traced, {len(planned)} listed)")
errors += check_chains(block, before, flops, HOP_DEPTH)
if errors:
    fail(errors, f"between the input database and {args.chains_in}")

# order
after = []
groups = []
moved_tails = []
for index, (clock, order) in enumerate(before):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    new_order, count = order_chain(order, port_point(block, scan_in.getName()), port_point(block, scan_out.getName()))
    new_order, moved = keep_first_stage_off_tail(new_order)
    if moved:
        moved_tails.append((index, moved))
    after.append((clock, new_order))
    groups.append(count)

# rewiring
# Only hops whose ends change are rewired; a kept hop keeps its buffers.
pins_before = connections(block)
hop_nets = set()
port_nets = set()
rewired = 0
port_buffer_pins = set()
for index, ((_, old), (_, new)) in enumerate(zip(before, after)):
    start = past_port_buffer(block.findBTerm(f"scan_in[{index}]").getNet())
    old_source = {flop["name"]: previous["name"] for previous, flop in zip(old, old[1:])}
    previous = None
    for flop in new:
        if old_source.get(flop["name"]) != (previous["name"] if previous else None):
            net = output_net(block, previous["inst"]) if previous else start
            replace_connection(flop["inst"].findITerm("SI"), net, hop_nets)
            rewired += 1
        previous = flop
    if new[-1]["name"] != old[-1]["name"]:
        load = port_load(block.findBTerm(f"scan_out[{index}]"))
        if load is not None:
            port_buffer_pins.add((load.getInst().getName(), load.getMTerm().getName()))
        connect_scan_out(block, index, output_net(block, new[-1]["inst"]), port_nets)
        rewired += 1
hop_buffers = remove_unloaded(block, hop_nets, (BUFFER,))
port_buffers = remove_unloaded(block, port_nets, (BUFFER,))

# checks in memory, then on the written database
errors = check_chains(block, after, flops, HOP_DEPTH)
if errors:
    fail(errors, "in the reordered chains")
design.writeDb(args.output)

written = odb.dbDatabase.create()
odb.read_db(written, args.output)
written_block = written.getChip().getBlock()
written_flops, _, errors = scan_flops(written_block)
written_by_name = {flop["name"]: flop for flop in written_flops}
if sorted(written_by_name) != sorted(flop["name"] for flop in flops):
    errors.append("the written database has other scan flops than the input")
else:
    errors += check_chains(written_block, [(clock, [written_by_name[flop["name"]] for flop in order])
                                           for clock, order in after], written_flops, HOP_DEPTH)
for (_, old), (_, new) in zip(before, after):
    if sorted(flop["name"] for flop in old) != sorted(flop["name"] for flop in new):
        errors.append("a chain changed its flops")
scan_pins = {(flop["name"], "SI") for flop in flops}
removed = {name for name, _ in pins_before} - {inst.getName() for inst in written_block.getInsts()}
pins_after = connections(written_block)
changed = [pin for pin, net in pins_before.items()
           if pin[0] not in removed and pin not in scan_pins and pins_after.get(pin, "missing") != net]
functional = [pin for pin in changed if pin not in port_buffer_pins]
if functional:
    errors.append(f"{len(functional)} pins other than scan inputs changed their nets, first {functional[:5]}")
added = {inst.getName() for inst in written_block.getInsts()} - {name for name, _ in pins_before}
if added:
    errors.append(f"{len(added)} instances were added, first {sorted(added)[:5]}")
if len(removed) != sum(hop_buffers.values()) + sum(port_buffers.values()):
    errors.append(f"{len(removed)} instances are gone from the written database, "
                  f"{sum(hop_buffers.values()) + sum(port_buffers.values())} buffers were removed")
if errors:
    os.remove(args.output)
    fail(errors, f"in the written database {args.output}")

# report
lines = [f"Scan chains of {args.input} reordered by clock leaf into {args.output}", "",
         f"scan flops: {len(flops)} ({sum(f['clock'] == CORE_CLOCK for f in flops)} on {CORE_CLOCK}, "
         f"{sum(f['clock'] == RING_CLOCK for f in flops)} on {RING_CLOCK}), "
         f"{len({flop['leaf'] for flop in flops})} leaf nets", "",
         "Hops run from flop to flop; the cross-leaf floor is the chain's leaf groups less one. Wire is the "
         "Manhattan length from port to port.", "",
         f"{'chain':>5} {'clock':<8} {'hops':>5} {'groups':>6} {'cross before':>12} {'cross after':>11} "
         f"{'wire before um':>14} {'wire after um':>13}"]
totals = Counter()
for index, ((clock, old), (_, new)) in enumerate(zip(before, after)):
    row = {"hops": len(new) - 1, "groups": groups[index], "cross_before": cross_leaf_hops(old),
           "cross_after": cross_leaf_hops(new), "wire_before": chain_wire(block, index, old),
           "wire_after": chain_wire(block, index, new)}
    totals.update(row)
    lines.append(f"{index:>5} {clock:<8} {row['hops']:>5} {row['groups']:>6} {row['cross_before']:>12} "
                 f"{row['cross_after']:>11} {row['wire_before']:>14.0f} {row['wire_after']:>13.0f}")
lines.append(f"{'total':>5} {'':<8} {totals['hops']:>5} {totals['groups']:>6} {totals['cross_before']:>12} "
             f"{totals['cross_after']:>11} {totals['wire_before']:>14.0f} {totals['wire_after']:>13.0f}")
lines.append("")
for index, name in moved_tails:
    lines.append(f"chain {index}: {netlist_name(name)} moved to the tail, away from a synchronizer first stage")
lines += [f"connections rewired: {rewired} (scan inputs and scan_out port buffers)",
          f"buffers removed from rewired hops: {sum(hop_buffers.values())} {dict(hop_buffers)}",
          f"buffers removed before scan_out port buffers: {sum(port_buffers.values())} {dict(port_buffers)}",
          f"chains traced from the written database: {CHAINS} of {CHAINS} as planned",
          "pins that changed their nets: scan inputs and scan_out port buffer inputs only"]
for name, value in (("cross_leaf_hops_before", totals["cross_before"]),
                    ("cross_leaf_hops_after", totals["cross_after"]),
                    ("scan_wire_before_um", f"{totals['wire_before']:.0f}"),
                    ("scan_wire_after_um", f"{totals['wire_after']:.0f}"),
                    ("hop_buffers_removed", sum(hop_buffers.values()))):
    lines.append(f"FIGURE {name} {value}")
Path(args.chains_out).write_text("\n".join(chain_lines(after, "flow/scan_reorder.py")) + "\n")
Path(args.report).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"chain order: {args.chains_out}")
