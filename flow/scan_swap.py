"""Swap every DFFHQN flop of sce for its scan twin SDFH of the same drive."""

import os
import re
import sys
from collections import Counter
from pathlib import Path

import odb
from openroad import Design, Tech

env = os.environ
results = Path(env["RESULTS"])
PLAIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")
# flops with an asynchronous clear, which no scan flop of the kit has
RESET_SYNCHRONIZER_FLOPS = 4

tech = Tech()
design = Design(tech)
design.readDb(str(results / "2_floorplan.odb"))
block = design.getBlock()
db = tech.getDB()


def tie_scan_pins(flop, net):
    """Hold SE and SI on scan_en until the chains are stitched after global placement."""
    flop.findITerm("SE").connect(net)
    flop.findITerm("SI").connect(net)


scan_enable = block.findBTerm("scan_en")
if scan_enable is None:
    sys.exit("the design has no scan_en port")
scan_net = scan_enable.getNet()
if scan_net is None:
    scan_net = odb.dbNet_create(block, "scan_en")
    scan_enable.connect(scan_net)

swapped = Counter()
kept = []
for inst in list(block.getInsts()):
    master = inst.getMaster()
    match = PLAIN.match(master.getName())
    if not match:
        if re.match(r"^(DFF|DHL|DLL|SDF)", master.getName()):
            kept.append(inst)
        continue
    twin = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    name = inst.getName()
    connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    odb.dbInst_destroy(inst)
    flop = odb.dbInst_create(block, twin, name)
    for pin, net in connections.items():
        flop.findITerm(pin).connect(net)
    tie_scan_pins(flop, scan_net)
    swapped[twin.getName()] += 1

print(f"scan flops: {sum(swapped.values())}")
for name, count in sorted(swapped.items()):
    print(f"  {name} {count}")
print(f"flops left out of scan: {len(kept)}")
for inst in kept:
    print(f"  {inst.getName()} {inst.getMaster().getName()}")
if len(kept) != RESET_SYNCHRONIZER_FLOPS:
    sys.exit(f"expected {RESET_SYNCHRONIZER_FLOPS} reset synchronizer flops outside scan, found {len(kept)}")

design.writeDb(str(results / "3_scan.odb"))
