"""Floorplan of sce: outline, macro placement, tracks and pins."""

import os
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

env = os.environ
results = Path(env["RESULTS"])

tech = Tech()
for lef in [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
for lib in env["SS_LIBS"].split() + env["MACRO_LIBS"].split():
    tech.readLiberty(lib)
design = Design(tech)
design.readVerilog(str(results / "1_synth.v"))
design.link(env["DESIGN"])
block = design.getBlock()
db = tech.getDB()
tcl = design.evalTclString
units = block.getDbUnitsPerMicron()


def microns(value):
    return value / units


def dbu(value):
    return int(round(value * units))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# area by query, flops counted as their scan twins
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macro_area += microns(master.getWidth()) * microns(master.getHeight())
        continue
    if master.getName().startswith("DFFHQNx"):
        master = db.findMaster(master.getName().replace("DFFHQNx", "SDFHx"))
    cell_area += microns(master.getWidth()) * microns(master.getHeight())
target = float(env["UTILIZATION"])
aspect = float(env["ASPECT"])

# outline
# The die is 2 wide and 3 tall. We step the core by whole rows and keep the rows whose core width falls on the
# site grid, then take the one nearest the starting utilization.
site = next(s for lib in db.getLibs() for s in lib.getSites() if s.getName() == env["SITE"])
site_width, row_height = site.getWidth(), site.getHeight()
margin = dbu(float(env["DIE_MARGIN"]))
best = None
for rows in range(200, 2000):
    core_height = rows * row_height
    die_height = core_height + 2 * margin
    if die_height % 3:
        continue
    die_width = die_height * 2 // 3
    core_width = die_width - 2 * margin
    if core_width % site_width:
        continue
    utilization = (cell_area + macro_area) / (microns(core_width) * microns(core_height))
    if best is None or abs(utilization - target) < abs(best[0] - target):
        best = (utilization, die_width, die_height)
utilization, die_width, die_height = best
assert abs(die_height / die_width - aspect) < 1e-9
tcl(
    f"initialize_floorplan -site {env['SITE']}"
    f" -die_area {{0 0 {microns(die_width)} {microns(die_height)}}}"
    f" -core_area {{{microns(margin)} {microns(margin)} {microns(die_width - margin)} {microns(die_height - margin)}}}"
)
tcl(f"source {env['PLATFORM_DIR']}/openRoad/make_tracks.tcl")
core = block.getCoreArea()
print(f"cell area with scan flops {cell_area:.1f} um2, macro area {macro_area:.1f} um2")
print(f"die {microns(die_width):.3f} x {microns(die_height):.3f} um, starting utilization {100 * utilization:.2f}%")

# macros
# Macro origins sit on a 0.432 um grid in x (sites, M3 and M5 tracks) and on M4 tracks in y, so the pins,
# which lie on M4 along one long edge, stay on track in R0 and MY.
grid_x = dbu(0.432)
grid_y = dbu(0.048)
halo = dbu(float(env["MACRO_HALO"]))


def down(value, grid):
    return value // grid * grid


def up(value, grid):
    return -(-value // grid) * grid


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    box = inst.getBBox()
    inst.setLocation(2 * x - box.xMin(), 2 * y - box.yMin())
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, halo, halo, halo, halo)


def macros(name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == name]
    return sorted(found, key=lambda inst: natural(inst.getName()))


banks = macros("fakeram_256x64")
weights = macros("fakeram7_2048x39")
if len(banks) != 8 or len(weights) != 2:
    sys.exit(f"expected 8 feature banks and 2 weight buffers, found {len(banks)} and {len(weights)}")

# Feature banks stand in two columns of four from the north edge, column A on the west edge with its pins
# facing east (MY), column B with its pins facing west (R0), across one shared channel.
# Banks in a column stand one halo apart. A bank's first read-data pin lies 24 nm above its lower edge, and
# abutted banks left M4 spacing markers between that pin's wire and the bank below (run r05).
bank_width = banks[0].getMaster().getWidth()
bank_height = banks[0].getMaster().getHeight()
bank_pitch = bank_height + up(halo, grid_y)
top = down(core.yMax() - bank_height, grid_y)
column_a = core.xMin()
column_b = up(column_a + bank_width + dbu(float(env["BANK_CHANNEL"])), grid_x)
for row, inst in enumerate(banks[:4]):
    place(inst, column_a, top - row * bank_pitch, "MY")
for row, inst in enumerate(banks[4:]):
    place(inst, column_b, top - row * bank_pitch, "R0")

# Weight buffers stand in the east band from the north edge, pins facing west, so their read data, in the
# lower 68 um of the pin edge, lies near the mid height of the lanes. The strip east of them holds the
# writeback output flops.
weight_width = weights[0].getMaster().getWidth()
weight_height = weights[0].getMaster().getHeight()
weight_top = down(core.yMax() - weight_height, grid_y)
east = down(core.xMax() - dbu(float(env["EAST_STRIP"])) - weight_width, grid_x)
west = down(east - dbu(float(env["WEIGHT_CHANNEL"])) - weight_width, grid_x)
place(weights[0], west, weight_top, "R0")
place(weights[1], east, weight_top, "R0")
tcl(f"cut_rows -halo_width_x {env['MACRO_HALO']} -halo_width_y {env['MACRO_HALO']}")

# pins
die = block.getDieArea()
centre_west = column_b + bank_width + halo
centre_east = west - halo
tracks = {layer: block.findTrackGrid(db.getTech().findLayer(layer)) for layer in ("M4", "M5", "M6")}


def track_positions(layer, vertical):
    grid = tracks[layer]
    return grid.getGridX() if vertical else grid.getGridY()


def spread(names, layer, edge, low, high):
    vertical = edge in ("north", "south")
    positions = [p for p in track_positions(layer, vertical) if low <= p <= high]
    step = len(positions) / len(names)
    width = db.getTech().findLayer(layer).getWidth()
    depth = dbu(0.5)
    for index, name in enumerate(names):
        position = positions[int((index + 0.5) * step)]
        if edge == "west":
            x, y, size = die.xMin() + depth // 2, position, (depth, width)
        elif edge == "east":
            x, y, size = die.xMax() - depth // 2, position, (depth, width)
        elif edge == "south":
            x, y, size = position, die.yMin() + depth // 2, (width, depth)
        else:
            x, y, size = position, die.yMax() - depth // 2, (width, depth)
        tcl(
            f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{microns(x)} {microns(y)}}}"
            f" -pin_size {{{microns(size[0])} {microns(size[1])}}} -placed_status"
        )


ports = sorted((bterm.getName() for bterm in block.getBTerms()), key=natural)


def group(*patterns):
    return [name for name in ports if any(re.fullmatch(pattern, name) for pattern in patterns)]


def stream(prefix):
    """A stream's pins from the bottom up, with valid, ready and last between the two halves of its data."""
    data = group(rf"{prefix}_tdata\[\d+\]")
    control = [name for name in group(rf"{prefix}_.*") if name not in data]
    return data[: len(data) // 2] + control + data[len(data) // 2 :]


# The ready of each stream enables every data register of its interface, so the handshake pins sit at
# the middle of their edge, nearest to all of them.
corner = dbu(5.0)
# west edge, fill stream
spread(stream("fill"), env["WEST_PIN_LAYER"], "west", core.yMin(), core.yMax())
# east edge, writeback stream
spread(stream("wb"), env["EAST_PIN_LAYER"], "east", core.yMin(), core.yMax())
# north edge over the centre band
spread(group(r"idx_.*"), env["NORTH_PIN_LAYER"], "north", centre_west, centre_east)
# south edge, clock at the middle, core reset and scan to the west of it, the ring to the east
middle = (die.xMin() + die.xMax()) // 2
spread(["clk"], env["SOUTH_PIN_LAYER"], "south", middle - dbu(0.1), middle + dbu(0.1))
spread(group(r"rst_n", r"scan_.*"), env["SOUTH_PIN_LAYER"], "south", die.xMin() + corner, middle - dbu(2.0))
spread(group(r"ring_.*"), env["SOUTH_PIN_LAYER"], "south", middle + dbu(2.0), die.xMax() - corner)

unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    sys.exit(f"ports without a pin: {' '.join(unplaced)}")

failures = check_floorplan.check_block(block, env)
if failures:
    sys.exit("illegal floorplan:\n  " + "\n  ".join(failures))

design.writeDb(str(results / "2_floorplan.odb"))
