"""Hold a database and the flow settings to the floorplan targets of sce."""

import argparse
import os
import re
import sys

import odb

UTILIZATION_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.001
ORIENTATIONS = {"R0", "MX", "MY", "R180"}
TOP_SIGNAL_LAYER = 7
TOP_SUPPLY_LAYER = 7
# interface, edge and the layers allowed there
PIN_SIDES = [
    (r"idx_.*", "north", {"M5", "M7"}),
    (r"fill_.*", "west", {"M4", "M6"}),
    (r"wb_.*", "east", {"M4", "M6"}),
    (r"ring_.*|scan_.*|clk|rst_n", "south", {"M5", "M7"}),
]
CLOCK_PIN_OFFSET_UM = 2.0


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def edge_of(box, die):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def check_outline(block):
    die = block.getDieArea()
    ratio = die.dy() / die.dx()
    if abs(ratio - 1.5) > ASPECT_TOLERANCE:
        return [f"outline is {die.dx()} x {die.dy()} dbu, height over width {ratio:.4f}, not 3:2 upright"]
    return []


def check_macros(block):
    failures = []
    core = block.getCoreArea()
    tech = block.getDb().getTech()
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    m4 = block.findTrackGrid(tech.findLayer("M4"))
    m4_tracks = set(m4.getGridY()) if m4 else set()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        failures.append("no macro found")
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        if not inst.isPlaced():
            failures.append(f"macro {name} is not placed")
        if inst.getOrient() not in ORIENTATIONS:
            failures.append(f"macro {name} has orientation {inst.getOrient()}")
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            failures.append(f"macro {name} lies outside the core")
        if box.xMin() % grid or box.yMin() % grid:
            failures.append(f"macro {name} is off the manufacturing grid")
        if inst.getHalo() is None:
            failures.append(f"macro {name} has no halo")
        off_track = 0
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in iterm.getMTerm().getMPins():
                for shape in mpin.getGeometry():
                    if shape.getTechLayer().getName() != "M4":
                        continue
                    centre = (shape.yMin() + shape.yMax()) // 2
                    if inst.getOrient() in ("MX", "R180"):
                        centre = inst.getMaster().getHeight() - centre
                    if m4_tracks and centre + box.yMin() not in m4_tracks:
                        off_track += 1
        if off_track:
            failures.append(f"macro {name} has {off_track} pin shapes off the M4 tracks")
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            a, b = macros[first].getBBox(), macros[second].getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                failures.append(f"macros {macros[first].getName()} and {macros[second].getName()} overlap")
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in macros:
            halo = macro.getHalo()
            keep = macro.getBBox()
            if halo is None:
                continue
            left, bottom = keep.xMin() - halo.xMin(), keep.yMin() - halo.yMin()
            right, top = keep.xMax() + halo.xMax(), keep.yMax() + halo.yMax()
            if box.xMin() < right and left < box.xMax() and box.yMin() < top and bottom < box.yMax():
                failures.append(f"cell {inst.getName()} lies in the keep-out of {macro.getName()}")
    return failures


def check_pins(block):
    failures = []
    die = block.getDieArea()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        rule = next((rule for rule in PIN_SIDES if re.fullmatch(rule[0], name)), None)
        if rule is None:
            failures.append(f"port {name} belongs to no interface")
            continue
        _, side, layers = rule
        pins = bterm.getBPins()
        if not pins:
            failures.append(f"port {name} has no pin")
        for bpin in pins:
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                edge = edge_of(box, die)
                if edge != side:
                    failures.append(f"port {name} is on the {edge} edge, not {side}")
                if layer not in layers:
                    failures.append(f"port {name} is on {layer}, not {' or '.join(sorted(layers))}")
                if name == "clk":
                    middle = (die.xMin() + die.xMax()) / 2
                    offset = abs((box.xMin() + box.xMax()) / 2 - middle) / block.getDbUnitsPerMicron()
                    if offset > CLOCK_PIN_OFFSET_UM:
                        failures.append(f"clk is {offset:.1f} um from the middle of the south edge")
    return failures


def check_layers(block, env):
    failures = []
    signal_top = layer_number(env.get("SIGNAL_LAYERS", "").split("-")[-1])
    clock_top = layer_number(env.get("CLOCK_LAYERS", "").split("-")[-1])
    if not 0 < signal_top <= TOP_SIGNAL_LAYER:
        failures.append(f"signal routing layers {env.get('SIGNAL_LAYERS')} reach above M{TOP_SIGNAL_LAYER}")
    if not 0 < clock_top <= TOP_SIGNAL_LAYER:
        failures.append(f"clock routing layers {env.get('CLOCK_LAYERS')} reach above M{TOP_SIGNAL_LAYER}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        continue
                    layer = box.getTechLayer()
                    if layer_number(layer.getName()) > TOP_SUPPLY_LAYER:
                        failures.append(f"supply net {net.getName()} has a shape on {layer.getName()}")
                        break
            continue
        wire = net.getWire()
        if wire is None:
            continue
        shapes = odb.dbWireShapeItr()
        shapes.begin(wire)
        shape = odb.dbShape()
        while shapes.next(shape):
            layer = shape.getTechLayer()
            if layer is not None and layer_number(layer.getName()) > TOP_SIGNAL_LAYER:
                failures.append(f"signal net {net.getName()} is routed on {layer.getName()}")
                break
    return failures


def check_utilization(block, synth_report, target):
    with open(synth_report) as handle:
        match = re.search(r"cell area with scan flops um2\s+([\d.]+)", handle.read())
    if not match:
        return [f"{synth_report} gives no cell area with scan flops"]
    cells = float(match.group(1))
    units = block.getDbUnitsPerMicron()
    macros = sum(
        inst.getMaster().getWidth() * inst.getMaster().getHeight() / units**2
        for inst in block.getInsts()
        if inst.getMaster().isBlock()
    )
    core = block.getCoreArea()
    utilization = (cells + macros) / (core.dx() * core.dy() / units**2)
    print(f"starting utilization {100 * utilization:.2f}%, target {100 * target:.0f}%")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        return [f"starting utilization {100 * utilization:.2f}% is not within 0.5 points of {100 * target:.0f}%"]
    return []


def check_block(block, env):
    return check_outline(block) + check_macros(block) + check_pins(block) + check_layers(block, env)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--synth-report", default=os.path.join(os.environ.get("REPORTS", "build/flow/reports"), "1_synth.txt"))
    args, _ = parser.parse_known_args()
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    failures = check_block(block, os.environ)
    failures += check_utilization(block, args.synth_report, float(os.environ.get("UTILIZATION", "0.53")))
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"floorplan check: {'FAILED' if failures else 'passed'}, {len(failures)} findings")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
