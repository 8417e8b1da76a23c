"""Stitch the scan flops of sce into 16 chains by location after global placement.

Chains 0 to 14 take every flop clocked from clk, cut into vertical strips of equal count from west to east,
and chain 15 takes the ring_clk flops. Each chain climbs one half of its strip and comes back down the other
in bands of alternating direction, so that both ends sit near the scan ports on the south edge, and two-opt
moves then shorten it. The chains are traced back out of the database and checked before it is written,
and their order goes to a file that the shift simulation reads.
"""

import argparse
import os
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

from scan_common import (BUFFER, CHAINS, CORE_CHAINS, CORE_CLOCK, INVERTER, RING_CLOCK, TIE, chain_lines, chain_wire,
                         check_chains, connect_scan_out, driver, keep_first_stage_off_tail, missing_port,
                         netlist_name, output_net, past_port_buffer, path_length, port_point, remove_unloaded,
                         replace_connection, scan_flops, untangle)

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
errors = []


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


# flops and their clocks
problem = missing_port(block)
if problem:
    sys.exit(problem)
flops, unscanned, errors = scan_flops(block)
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
    scan_in = port_point(block, f"scan_in[{index}]")
    scan_out = port_point(block, f"scan_out[{index}]")
    order = order_strip(members, scan_in, scan_out)
    points = [scan_in] + [(flop["x"], flop["y"]) for flop in order] + [scan_out]
    order = [order[position - 1] for position in untangle(points)[1:-1]]
    order, moved = keep_first_stage_off_tail(order)
    if moved:
        moved_tails.append((index, moved))
    ordered.append((clock, order))

# stitching
touched = set()
tie_loads_removed = 0
for index, (clock, order) in enumerate(ordered):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    net = scan_in.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_in[{index}]")
        scan_in.connect(net)
    net = past_port_buffer(net)
    for flop in order:
        replace_connection(flop["inst"].findITerm("SI"), net, touched)
        net = output_net(block, flop["inst"])
    old = connect_scan_out(block, index, net, touched)
    if old is not None and driver(old) is not None and isinstance(driver(old), odb.dbITerm) \
            and TIE.match(driver(old).getInst().getMaster().getName()):
        tie_loads_removed += 1

# cells left without loads: ties, and buffers of the old scan_en and scan_out nets
removed = remove_unloaded(block, touched, (TIE, BUFFER, INVERTER))

errors += check_chains(block, ordered, flops)

# report
print(f"scan flops: {len(flops)} ({len(core)} on {CORE_CLOCK}, {len(ring)} on {RING_CLOCK})")
print(f"flops outside scan: {len(unscanned)}")
for inst in unscanned:
    print(f"  {inst.getName()} {inst.getMaster().getName()}")
print()
print(f"{'chain':>5} {'clock':<8} {'length':>6} {'wire um':>8}  first / last")
total_wire = 0.0
for index, (clock, order) in enumerate(ordered):
    wire = chain_wire(block, index, order)
    total_wire += wire
    print(f"{index:>5} {clock:<8} {len(order):>6} {wire:>8.0f}  {netlist_name(order[0]['name'])} / "
          f"{netlist_name(order[-1]['name'])}")
print(f"total {sum(len(order) for _, order in ordered)} flops, {total_wire:.0f} um of scan wire (Manhattan, "
      "from port to port)")
for index, name in moved_tails:
    print(f"chain {index}: {name} moved to the tail, away from a synchronizer first stage")
print(f"scan_out inputs taken from the tie cell: {tie_loads_removed}")
print(f"cells removed without loads: {sum(removed.values())} {dict(removed)}")

if errors:
    print("\n".join(errors))
    sys.exit(f"scan stitching failed with {len(errors)} errors")
chain_file.write_text("\n".join(chain_lines(ordered, "flow/scan_stitch.py")) + "\n")
print(f"chain order: {chain_file}")
design.writeDb(str(results / args.output))
