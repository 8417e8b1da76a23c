"""Write the small kits and layouts on which checks/eco_selftest.sh runs the kit update and the ECO checks."""

import argparse
from pathlib import Path

HEADER = "Written by tests/cases/eco/make_eco_cases.py"
LIBERTY = "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib"

# cell, input count
KIT_CELLS = [(f"{family}{drive}", 4) for family, drives in [
    ("AOI22", ["x1", "xp33", "xp5"]), ("AOI211", ["x1", "xp5"]), ("AOI31", ["xp33", "xp67"]),
    ("OAI22", ["x1", "xp33", "xp5"]), ("OAI211", ["xp5"]), ("OAI31", ["xp33", "xp67"]),
    ("A2O1A1I", ["xp33"]), ("O2A1O1I", ["xp33", "xp5"])] for drive in drives]
KIT_CELLS += [("AOI221x1", 5), ("AO22x1", 4), ("INVx1", 1), ("INVxp33", 1)]


def liberty(cells):
    lines = [f"/* {HEADER} */", "library (eco_case) {"]
    for name, inputs in cells:
        lines += [f"  cell ({name}_ASAP7_75t_R) {{", "    area : 0.1;"]
        for pin in "ABCDE"[:inputs]:
            lines += [f"    pin ({pin}) {{", "      direction : input;", "    }"]
        lines += ["    pin (Y) {", "      direction : output;", "    }", "  }"]
    lines.append("}")
    return "\n".join(lines) + "\n"


def layer_rc(layers):
    lines = [f"# {HEADER}"]
    lines += [f"set_layer_rc -layer M{layer} -resistance 2.00000E-02 -capacitance 1.{layer}0000E-01" for layer in layers]
    lines += ["set_wire_rc -signal -resistance 3.00000E-02 -capacitance 1.70000E-01",
              "set_layer_rc -via V1 -resistance 1.72E-02"]
    return "\n".join(lines) + "\n"


def rules(layers):
    lines = [f"# {HEADER}", "Extraction Rules for OpenRCX", "", f"LayerCount {max(layers)}", ""]
    for layer in layers:
        lines += [f"Metal {layer} RESOVER", "WIDTH Table 1 entries:  0.018", "",
                  f"Metal {layer} RESOVER 0", "DIST count 1 width 0.018", "0 0.018 0 0.03", "END DIST", "",
                  f"Metal {layer} OVER", "WIDTH Table 1 entries:  0.018", "",
                  f"Metal {layer} OVER 0", "DIST count 2 width 0.018",
                  f"0.018 1.{layer}e-04 2e-05 0.015", "0.036 5e-05 0 0.015", "END DIST", ""]
    return "\n".join(lines) + "\n"


# Routed nets on M2 to M7, two neighbours a layer, for extraction with both sets of rules
WIRE_LAYERS = {"M2": ("H", 18, 36), "M3": ("V", 18, 36), "M4": ("H", 24, 48), "M5": ("V", 24, 48),
               "M6": ("H", 32, 64), "M7": ("V", 32, 64)}


def wires_def():
    pins, nets = [], []
    for index, (layer, (direction, width, pitch)) in enumerate(WIRE_LAYERS.items()):
        for track in range(2):
            name = f"{layer.lower()}_{track}"
            offset = 5000 + index * 5000 + track * pitch
            start, end = ((2000, offset), (32000, offset)) if direction == "H" else ((offset, 2000), (offset, 32000))
            half = width // 2
            for pin, where, kind in ((f"{name}_in", start, "INPUT"), (f"{name}_out", end, "OUTPUT")):
                pins.append(f"- {pin} + NET {name} + DIRECTION {kind} + USE SIGNAL")
                pins.append(f"  + LAYER {layer} ( -{half} -{half} ) ( {half} {half} ) + PLACED ( {where[0]} {where[1]} ) N ;")
            finish = f"( {end[0]} * )" if direction == "H" else f"( * {end[1]} )"
            nets.append(f"- {name} ( PIN {name}_in ) ( PIN {name}_out )")
            nets.append(f"  + ROUTED {layer} ( {start[0]} {start[1]} ) {finish} ;")
    lines = [f"# {HEADER}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN wires ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 40000 ) ;",
             f"PINS {len(pins) // 2} ;", *pins, "END PINS", f"NETS {len(nets) // 2} ;", *nets, "END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


# The frozen layout: 48 buffers, two banned gates, a macro and physical cells. Its ECO replaces each gate
# by a pair at its place, moves one buffer, resizes another and adds a hold buffer: 3 of 48 other changes.
def frozen_layout():
    cells = {f"buffer_{index}": ("BUFx2", 1080 + (index % 6) * 2160, 1080 + (index // 6) * 540) for index in range(48)}
    cells.update({"gate_0": ("AOI22x1", 1080, 6480), "gate_1": ("OAI22x1", 5400, 6480),
                  "tap_0": ("TAPCELL", 1080, 7020), "fill_0": ("FILLER", 3240, 7020), "decap_0": ("DECAPx1", 5400, 7020)})
    macro = ("bank", "fakeram_256x64", 20000, 4000, "N")
    pins = {"clk": ("M5", 10000, 0), "din": ("M4", 0, 20000), "dout": ("M4", 40000, 20000)}
    return cells, macro, pins


def good_layout():
    cells, macro, pins = frozen_layout()
    del cells["gate_0"], cells["gate_1"], cells["fill_0"]
    cells.update({"eco_ban_gate_0_a": ("AO22x1", 1080, 6480), "eco_ban_gate_0_b": ("INVx1", 1728, 6480),
                  "eco_ban_gate_1_a": ("OA22x2", 5400, 6480), "eco_ban_gate_1_b": ("INVx1", 6480, 6480),
                  "eco_hold_0": ("BUFx2", 9720, 6480), "fill_1": ("FILLER", 3780, 7020)})
    cells["buffer_3"] = ("BUFx2", cells["buffer_3"][1] + 216, cells["buffer_3"][2])
    cells["buffer_5"] = ("BUFx4",) + cells["buffer_5"][1:]
    return cells, macro, pins


def variants():
    layouts = {"eco_frozen": frozen_layout(), "eco_good": good_layout()}
    cells, macro, pins = good_layout()
    for name in ("buffer_10", "buffer_11"):
        cells[name] = ("BUFx2", cells[name][1] + 54, cells[name][2])
    layouts["eco_spread"] = (cells, macro, pins)
    cells, macro, pins = good_layout()
    cells["hold_buffer_0"] = cells.pop("eco_hold_0")
    layouts["eco_unexplained"] = (cells, macro, pins)
    cells, _, pins = good_layout()
    layouts["eco_macro"] = (cells, ("bank", "fakeram_256x64", 20000, 4270, "N"), pins)
    cells, macro, pins = good_layout()
    pins["din"] = ("M6", 0, 20000)
    layouts["eco_pin"] = (cells, macro, pins)
    cells, macro, pins = good_layout()
    cells["eco_ban_gate_1_a"] = ("OA22x2", 25400, 1080)
    layouts["eco_far"] = (cells, macro, pins)
    return layouts


def layout_def(name, layout):
    cells, (macro, master, macro_x, macro_y, orient), pins = layout
    lines = [f"# {HEADER}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {name} ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 50000 ) ;", f"COMPONENTS {len(cells) + 1} ;"]
    for instance, (family, x, y) in sorted(cells.items()):
        lines.append(f"- {instance} {family}_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
    lines += [f"- {macro} {master} + FIXED ( {macro_x} {macro_y} ) {orient} ;", "END COMPONENTS", f"PINS {len(pins)} ;"]
    for pin, (layer, x, y) in sorted(pins.items()):
        lines.append(f"- {pin} + NET {pin} + DIRECTION {'OUTPUT' if pin == 'dout' else 'INPUT'} + USE SIGNAL")
        lines.append(f"  + LAYER {layer} ( -36 -36 ) ( 36 36 ) + PLACED ( {x} {y} ) N ;")
    lines += ["END PINS", f"NETS {len(pins)} ;"]
    lines += [f"- {pin} ( PIN {pin} ) ( buffer_{index} A ) ;" for index, pin in enumerate(sorted(pins))]
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def files():
    named = [cell for cell in KIT_CELLS if cell[0] != "OAI31xp67"]
    wrong = [(name, 5 if name == "AOI31xp33" else inputs) for name, inputs in KIT_CELLS]
    written = {
        f"kit/lib/NLDM/{LIBERTY}": liberty(KIT_CELLS),
        "kit/setRC.tcl": layer_rc(range(1, 9)),
        "kit/rcx_patterns.rules": rules(range(1, 9)),
        f"kit_missing_cell/{LIBERTY}": liberty(named),
        f"kit_wrong_inputs/{LIBERTY}": liberty(wrong),
        "setRC_missing_layer.tcl": layer_rc([1, 2, 3, 4, 6, 7, 8]),
        "rcx_missing_layer.rules": rules([1, 2, 3, 4, 5, 7, 8]),
        "wires.def": wires_def(),
        "eco_causes.tsv": f"# {HEADER}\nbuffer_5 setup\n",
    }
    for name, layout in variants().items():
        written[f"{name}.def"] = layout_def(name, layout)
    return written


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", nargs="?", default=Path(__file__).resolve().parent, type=Path)
    directory = parser.parse_args().directory
    for name, text in files().items():
        (directory / name).parent.mkdir(parents=True, exist_ok=True)
        (directory / name).write_text(text)

if __name__ == "__main__":
    main()
