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


# Slack lists and penalty estimates of four endpoints, for checks/penalty_compare.py: endpoint, frozen
# slack, ECO slack, cells, wires, banned, trial (ps)
PENALTY_ENDPOINTS = [
    ("u_core.u_gather_xbar.lane_q[3]$_DFF_P_/D", 100.0, 70.0, 20.0, 5.0, 1, 28.0),
    ("u_core.u_bank_arbiter.grant_q[0]$_SDFF_PN0_/D", 50.0, 45.0, 0.0, 8.0, 0, 6.0),
    ("u_core.g_lane[2].u_mac_lane.product[3][10]$_DFF_P_/D", 200.0, 188.0, 0.0, 2.0, 0, 15.0),
    ("wb_tvalid", 11.6, 11.2, 0.0, 0.5, 0, 0.3),
]
ECO_ONLY_ENDPOINT = ("u_core.u_writeback.output_data[2]$_DFFE_PP_/D", 30.0)


def slack_list(rows):
    return "endpoint\tslack_ps\n" + "".join(f"{name}\t{slack:.3f}\n" for name, slack in rows)


def detail(rows, columns="margin slack cells wires banned trial"):
    """The table of checks/layout_figures.py penalty, in its own format."""
    titles = {"margin": "margin ps", "slack": "slack ps", "cells": "cells ps", "wires": "wires ps", "banned": "banned",
              "trial": "trial ps"}
    widths = {"margin": 10, "slack": 9, "cells": 9, "wires": 9, "banned": 6, "trial": 9}
    names = columns.split()
    lines = [" ".join(f"{titles[name]:>{widths[name]}}" for name in names) + "  endpoint"]
    for endpoint, slack, _eco, cells, wires, banned, trial in rows:
        values = {"margin": min(slack - cells - wires, slack - trial), "slack": slack, "cells": cells,
                  "wires": wires, "banned": banned, "trial": trial}
        lines.append(" ".join(f"{values[name]:{widths[name]}{'d' if name == 'banned' else '.1f'}}" for name in names)
                     + f"  {endpoint}")
    return "\n".join(lines) + "\n"


def penalty_cases():
    frozen = [(row[0], row[1]) for row in PENALTY_ENDPOINTS]
    eco = [(row[0], row[2]) for row in PENALTY_ENDPOINTS] + [ECO_ONLY_ENDPOINT]
    shifted = [(row[0], row[1] + (2.0 if index == 0 else 0.0), *row[2:]) for index, row in enumerate(PENALTY_ENDPOINTS)]
    unparsed = slack_list(frozen).replace(f"{frozen[1][0]}\t", f"{frozen[1][0]} ")
    return {
        "penalty/frozen_slacks.tsv": slack_list(frozen),
        "penalty/eco_slacks.tsv": slack_list(eco),
        "penalty/detail.txt": detail(PENALTY_ENDPOINTS),
        "penalty/detail_no_trial.txt": detail(PENALTY_ENDPOINTS, "margin slack cells wires banned"),
        "penalty/detail_other_database.txt": detail(shifted),
        "penalty/frozen_unparsed.tsv": unparsed,
        "penalty/eco_empty.tsv": slack_list([]),
        "penalty/session.log": "[INFO ORD-0030] Using 4 thread(s).\n4 setup endpoints written to eco_slacks.tsv\n",
        "penalty/session_error.log": "[ERROR STA-0164] eco_1_replace.spef line 12, syntax error\n",
        "penalty/session_unmatched.log": "[WARNING STA-0366] port 'idx_valid' not found.\n",
    }


# A small placed design for checks/eco_endpoint_slacks.tcl, a buffer and two flops between din and dout, and
# its parasitics, with the flops named as in the flat netlist
PENALTY_FLOPS = ["u_core.u_gather_xbar.lane_q[3]$_DFF_P_", "u_core.u_bank_arbiter.grant_q[0]$_DFF_P_"]


def escaped(name, characters):
    return "".join(f"\\{character}" if character in characters else character for character in name)


def penalty_design():
    lane, grant = (escaped(name, "[]") for name in PENALTY_FLOPS)
    cells = [("buffer_0", "BUFx2", 1080), (lane, "DFFHQNx1", 3240), (grant, "DFFHQNx1", 6480)]
    nets = {"clk": ["( PIN clk )", f"( {lane} CLK )", f"( {grant} CLK )"],
            "din": ["( PIN din )", "( buffer_0 A )"],
            "net_0": ["( buffer_0 Y )", f"( {lane} D )"],
            "net_1": [f"( {lane} QN )", f"( {grant} D )"],
            "dout": [f"( {grant} QN )", "( PIN dout )"]}
    pins = {"clk": ("INPUT", 0, 5000), "din": ("INPUT", 0, 10000), "dout": ("OUTPUT", 20000, 10000)}
    lines = [f"# {HEADER}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN penalty ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 20000 20000 ) ;"]
    # tracks, which the routing layer set-up asks for
    lines += [f"TRACKS {axis} 0 DO 250 STEP 80 LAYER M{layer} ;" for layer in range(1, 10) for axis in "XY"]
    lines += [f"COMPONENTS {len(cells)} ;"]
    lines += [f"- {name} {family}_ASAP7_75t_R + PLACED ( {x} 1080 ) N ;" for name, family, x in cells]
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    for pin, (direction, x, y) in pins.items():
        lines.append(f"- {pin} + NET {pin} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( {x} {y} ) N ;")
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    lines += [f"- {net} {' '.join(ends)} ;" for net, ends in nets.items()]
    lines += ["END NETS", "END DESIGN"]
    spef = ['*SPEF "IEEE 1481-1998"', '*DESIGN "penalty"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
            '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF",
            "*R_UNIT 1 KOHM", "*L_UNIT 1 UH", ""]
    for net, ends in nets.items():
        # SPEF escapes the hierarchy divider and the bus and dollar characters of a name
        nodes = [escaped(end.strip("( )").replace("\\", ""), ".[]$").replace(" ", ":").replace("PIN:", "")
                 for end in ends]
        spef += [f"*D_NET {net} {0.5 * len(nodes):.1f}", "*CONN"]
        # the first node drives: an input port or an output pin
        for index, node in enumerate(nodes):
            port = ":" not in node
            spef.append(f"*{'P' if port else 'I'} {node} {'I' if (index == 0) == port else 'O'}")
        spef += ["*CAP"] + [f"{index + 1} {node} 0.5" for index, node in enumerate(nodes)]
        spef += ["*RES"] + [f"{index} {nodes[0]} {node} 0.1" for index, node in enumerate(nodes[1:], 1)]
        spef += ["*END", ""]
    sdc = [f"# {HEADER}", "create_clock -name clk -period 938 [get_ports clk]",
           "if {[info exists ::clock_tree_built] && $::clock_tree_built} {", "  set_propagated_clock [all_clocks]", "}",
           "set_input_delay -clock clk 100 [get_ports din]", "set_output_delay -clock clk 100 [get_ports dout]"]
    return {"penalty/design.def": "\n".join(lines) + "\n", "penalty/design.spef": "\n".join(spef) + "\n",
            "penalty/design.sdc": "\n".join(sdc) + "\n",
            "penalty/unclocked.sdc": f"# {HEADER}\nset_input_delay 100 [get_ports din]\n"}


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
    written.update(penalty_cases())
    written.update(penalty_design())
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
