"""Write the layout on which tests/marker_repair.py builds its routing markers, and the ECO wires that make them."""

import argparse
from pathlib import Path

HEADER = "Written by tests/cases/patch/make_patch_cases.py"
DIE = 8640
ROW = 270
SITE = 54

# the kit's tracks (openRoad/make_tracks.tcl of the platform), in database units
M2_IN_ROW = (45, 81, 117, 153, 189, 225)
PITCH = {"M2": 36, "M3": 36, "M4": 48, "M5": 48}
HALF_WIDTH = {"M2": 9, "M3": 9, "M4": 12, "M5": 12}
VERTICAL = {"M2": False, "M3": True, "M4": False, "M5": True}


def track_m2(row):
    return row * ROW + M2_IN_ROW[2]


def track_m3(index):
    return 9 + 36 * index


def track_m4_m5(index):
    return 12 + 48 * index


CELLS = [("u_buf0", "BUFx2", 1080, 1080), ("u_inv0", "INVx1", 2160, 1620), ("u_nand0", "NAND2xp5", 3240, 1080),
         ("u_nor0", "NOR2xp33", 3780, 2160), ("u_buf1", "BUFx2", 4320, 1620), ("u_inv1", "INVx1", 1620, 3240),
         ("u_and0", "AND2x2", 2700, 3780), ("u_buf2", "BUFx2", 3780, 3510)]
CELL_NETS = [("in0", ["in0", "u_buf0/A"]), ("in1", ["in1", "u_nand0/B", "u_inv1/A"]),
             ("n0", ["u_buf0/Y", "u_inv0/A", "u_and0/A"]), ("n1", ["u_inv0/Y", "u_nand0/A"]),
             ("n2", ["u_nand0/Y", "u_nor0/A"]), ("n3", ["u_inv1/Y", "u_nor0/B", "u_and0/B"]),
             ("n4", ["u_nor0/Y", "u_buf1/A"]), ("n5", ["u_and0/Y", "u_buf2/A"]),
             ("out0", ["u_buf1/Y", "out0"]), ("out1", ["u_buf2/Y", "out1"])]
# port, direction, layer, edge, position along the edge
CELL_PORTS = [("in0", "INPUT", "M5", "south", track_m4_m5(31)), ("in1", "INPUT", "M5", "south", track_m4_m5(62)),
              ("out0", "OUTPUT", "M4", "west", track_m4_m5(50)), ("out1", "OUTPUT", "M4", "west", track_m4_m5(90))]

# Each place has a held net and an ECO net, each a straight wire between two ports across the die, and a stub
# from each that ends beside the other's. The stubs of the corner places end level on adjacent tracks; those
# of the end-of-line places face each other on one track, the ECO stub's end a patch (RECT) reaching towards
# the held one, as the router's minimum-area patches do; those of the plain place face each other with no
# patch, which the line-end patches cannot move. At corner_m3 the ECO net has a second stub on the held stub's
# track, its end 36 nm ahead of the held end (the end-of-line keep-out is 31 nm), so that the first candidate
# patch, the held end extended by 10 nm, makes a new marker there and a later pass has to take the next.
# place, carrier layer, carrier positions (held, ECO), stub layer, via, the held stub's track
PLACES = [("corner_m3", "M2", (track_m2(21), track_m2(22)), "M3", "VIA23", track_m3(60)),
          ("plain_m3", "M2", (track_m2(24), track_m2(25)), "M3", "VIA23", track_m3(70)),
          ("end_m5", "M4", (track_m4_m5(150), track_m4_m5(158)), "M5", "VIA45", track_m4_m5(60)),
          ("end_m2", "M3", (track_m3(170), track_m3(178)), "M2", "VIA23", track_m2(6)),
          ("corner_m4", "M5", (track_m4_m5(140), track_m4_m5(148)), "M4", "VIA45", track_m4_m5(60))]


def stubs(place, layer, held, eco, track):
    """The stubs of a place: net, via point, stub end point, and the patch (RECT offsets from the end point) or
    None. A path end reaches half a width past its point."""
    half = HALF_WIDTH[layer]
    middle = (held + eco) // 2
    patch = None
    if place.startswith("corner"):
        ends = [(track, middle - half), (track + PITCH[layer], middle + half)]
    elif place.startswith("plain"):
        # line ends 24 nm apart
        ends = [(track, middle - 12 - half), (track, middle + 12 + half)]
    else:
        # The ECO stub's end stands just beyond the held one's end-of-line keep-out (31 nm on M2, 48 nm on M5),
        # and its patch reaches 12 nm closer.
        gap = {"M2": 36, "M5": 52}[layer]
        ends = [(track, middle - gap // 2 - half), (track, middle + gap // 2 + half)]
        patch = (-half, -half - 12, half, 0) if VERTICAL[layer] else (-half - 12, -half, 0, half)
    wires = [("held_" + place, held, ends[0], None), ("eco_" + place, eco, ends[1], patch)]
    if place == "corner_m3":
        wires.append(("eco_" + place, eco, (track, middle + 36 + half), None))
    rows = []
    for net, carrier, (along, end), rect in wires:
        if VERTICAL[layer]:
            rows.append((net, (along, carrier), (along, end), rect))
        else:
            rows.append((net, (carrier, along), (end, along), rect))
    return rows


def def_text():
    lines = [f"# {HEADER}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN patch_case ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE} {DIE} ) ;"]
    for row in range(DIE // ROW):
        lines.append(f"ROW row_{row} asap7sc7p5t 0 {row * ROW} {'N' if row % 2 == 0 else 'FS'} "
                     f"DO {DIE // SITE} BY 1 STEP {SITE} 0 ;")
    lines.append(f"COMPONENTS {len(CELLS)} ;")
    for name, cell, x, y in CELLS:
        lines.append(f"- {name} {cell}_ASAP7_75t_R + FIXED ( {x} {y} ) {'N' if (y // ROW) % 2 == 0 else 'FS'} ;")
    lines.append("END COMPONENTS")
    ports = [(name, name, direction, layer, edge, at) for name, direction, layer, edge, at in CELL_PORTS]
    for place, layer, positions, *_ in PLACES:
        for role, at in zip(("held", "eco"), positions):
            net = f"{role}_{place}"
            edges = ("south", "north") if VERTICAL[layer] else ("west", "east")
            ports += [(f"{net}_{edge}", net, direction, layer, edge, at)
                      for edge, direction in zip(edges, ("INPUT", "OUTPUT"))]
    lines.append(f"PINS {len(ports)} ;")
    for name, net, direction, layer, edge, at in ports:
        half = HALF_WIDTH[layer]
        depth = 4 * half
        x, y, rect = {"south": (at, 0, f"( -{half} 0 ) ( {half} {depth} )"),
                      "north": (at, DIE, f"( -{half} -{depth} ) ( {half} 0 )"),
                      "west": (0, at, f"( 0 -{half} ) ( {depth} {half} )"),
                      "east": (DIE, at, f"( -{depth} -{half} ) ( 0 {half} )")}[edge]
        lines.append(f"- {name} + NET {net} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"  + LAYER {layer} {rect} + PLACED ( {x} {y} ) N ;")
    lines.append("END PINS")
    nets = [(net, [("PIN", pin) if "/" not in pin else tuple(pin.split("/")) for pin in pins]) for net, pins in CELL_NETS]
    for place, layer, *_ in PLACES:
        edges = ("south", "north") if VERTICAL[layer] else ("west", "east")
        nets += [(f"{role}_{place}", [("PIN", f"{role}_{place}_{edge}") for edge in edges]) for role in ("held", "eco")]
    lines.append(f"NETS {len(nets)} ;")
    for net, pins in nets:
        lines.append(f"- {net} " + " ".join(f"( {owner} {pin} )" for owner, pin in pins) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def wires_text():
    lines = [f"# {HEADER}",
             "# ECO wires: net, via, via point x y, stub end x y, and the end's patch (RECT offsets) where it has one"]
    for place, _, (held, eco), layer, via, track in PLACES:
        for net, start, end, rect in stubs(place, layer, held, eco, track):
            patch = "".join(f" {value}" for value in rect or ())
            lines.append(f"{net} {via} {start[0]} {start[1]} {end[0]} {end[1]}{patch}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", nargs="?", default=str(Path(__file__).parent))
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "design.def").write_text(def_text())
    (out / "wires.txt").write_text(wires_text())


if __name__ == "__main__":
    main()
