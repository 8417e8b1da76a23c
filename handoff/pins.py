"""Counts the routed database's pins by edge and layer, and lists its supply straps."""

import argparse
import sys
from collections import Counter

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("report")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()


def edge_of(box):
    gaps = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] == 0 else None


signals = Counter()
buses = {}
spans = {}
straps = {}
problems = []
for term in block.getBTerms():
    name = term.getName()
    pins = term.getBPins()
    if term.getSigType() in ("POWER", "GROUND"):
        for pin in pins:
            for box in pin.getBoxes():
                straps.setdefault((name, box.getTechLayer().getName()), []).append(box)
        continue
    if len(pins) != 1 or len(pins[0].getBoxes()) != 1:
        problems.append(f"{name} has {len(pins)} pins")
        continue
    box = pins[0].getBoxes()[0]
    edge = edge_of(box)
    if edge is None:
        problems.append(f"{name} does not touch an edge")
        continue
    layer = box.getTechLayer().getName()
    signals[(edge, layer)] += 1
    bus = name.split("[")[0]
    buses.setdefault(bus, Counter())[(edge, layer)] += 1
    along = (box.xMin() + box.xMax() if edge in ("north", "south") else box.yMin() + box.yMax()) / 2 / units
    low, high = spans.get(bus, (along, along))
    spans[bus] = (min(low, along), max(high, along))

lines = [f"# Pins of {block.getName()} in {args.odb}, written by handoff/pins.py"]
lines.append(f"die {die.dx() / units:.2f} x {die.dy() / units:.2f} um")
lines.append("")
lines.append("edge layer pins")
for (edge, layer), count in sorted(signals.items()):
    lines.append(f"{edge} {layer} {count}")
lines.append(f"total {sum(signals.values())}")
lines.append("")
lines.append("port edge layer pins from_um to_um")
for bus, counts in sorted(buses.items()):
    low, high = spans[bus]
    for (edge, layer), count in sorted(counts.items()):
        lines.append(f"{bus} {edge} {layer} {count} {low:.3f} {high:.3f}")
lines.append("")
lines.append("supply layer straps width_um pitch_um first_x_um last_x_um low_y_um high_y_um")
for (name, layer), boxes in sorted(straps.items()):
    boxes.sort(key=lambda box: box.xMin())
    centres = [(box.xMin() + box.xMax()) / 2 / units for box in boxes]
    pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
    widths = {round(box.getDX() / units, 3) for box in boxes}
    lows = {box.yMin() / units for box in boxes}
    highs = {box.yMax() / units for box in boxes}
    lines.append(
        f"{name} {layer} {len(boxes)} {'/'.join(map(str, sorted(widths)))} {'/'.join(map(str, sorted(pitches)))} "
        f"{centres[0]:.3f} {centres[-1]:.3f} {min(lows):.3f} {max(highs):.3f}"
    )

with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
if problems:
    print("\n".join(problems))
    sys.exit(f"{len(problems)} pins can't be placed on an edge")
if not straps:
    sys.exit("no supply pins")
