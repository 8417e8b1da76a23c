"""Write the small placed designs on which checks/selftest.sh runs checks/layout_figures.py."""

import argparse
import os

SITE_WIDTH = 54
ROW_HEIGHT = 270
MARGIN = 1080
# four launch flops feed one AOI22, whose inverted output a capture flop takes
CELLS = [
    ("launch0", "DFFHQNx1", 0, 0),
    ("launch1", "DFFHQNx1", 0, 1),
    ("launch2", "DFFHQNx1", 0, 2),
    ("launch3", "DFFHQNx1", 0, 3),
    ("gate", "AOI22x1", 30, 1),
    ("inverter", "INVx1", 42, 1),
    ("capture", "DFFHQNx1", 50, 1),
]
NETS = [
    ("clk", ["PIN clk", "launch0 CLK", "launch1 CLK", "launch2 CLK", "launch3 CLK", "capture CLK"]),
    ("din", ["PIN din", "launch0 D", "launch1 D", "launch2 D", "launch3 D"]),
    ("q0", ["launch0 QN", "gate A1"]),
    ("q1", ["launch1 QN", "gate A2"]),
    ("q2", ["launch2 QN", "gate B1"]),
    ("q3", ["launch3 QN", "gate B2"]),
    ("sum", ["gate Y", "inverter A"]),
    ("sum_n", ["inverter Y", "capture D"]),
    ("dout", ["capture QN", "PIN dout"]),
]
# name, die width and height in um, cells that use SLVT
DESIGNS = [
    ("layout", 10.8, 16.2, set()),
    ("layout_slvt", 10.8, 16.2, {"launch0", "launch1", "gate"}),
    ("layout_square", 16.2, 16.2, set()),
]
# period and output delay in ps
# The tight period leaves the AOI22 path about 10 ps of slack, less than its replacement adds, and the
# negative output delay keeps the output path clear of the limit.
TIMING = {"layout": (1000, 0), "layout_tight": (155, -50)}


def core_area_um2(width, height):
    sites = (int(width * 1000) - 2 * MARGIN) // SITE_WIDTH
    rows = (int(height * 1000) - 2 * MARGIN) // ROW_HEIGHT
    return sites * SITE_WIDTH * rows * ROW_HEIGHT / 1e6


def write_def(name, width, height, slvt):
    die_x, die_y = int(width * 1000), int(height * 1000)
    sites = (die_x - 2 * MARGIN) // SITE_WIDTH
    rows = (die_y - 2 * MARGIN) // ROW_HEIGHT
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {name} ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {die_x} {die_y} ) ;",
    ]
    for row in range(rows):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} asap7sc7p5t {MARGIN} {MARGIN + row * ROW_HEIGHT} {orient} DO {sites} BY 1 STEP {SITE_WIDTH} 0 ;")
    lines.append(f"COMPONENTS {len(CELLS)} ;")
    for instance, family, site, row in CELLS:
        threshold = "SL" if instance in slvt else "R"
        orient = "N" if row % 2 == 0 else "FS"
        x, y = MARGIN + site * SITE_WIDTH, MARGIN + row * ROW_HEIGHT
        lines.append(f"- {instance} {family}_ASAP7_75t_{threshold} + PLACED ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")
    pins = [("clk", "INPUT", die_x // 2, 0), ("din", "INPUT", 0, die_y // 2), ("dout", "OUTPUT", die_x, die_y // 2)]
    lines.append(f"PINS {len(pins)} ;")
    for pin, direction, x, y in pins:
        lines.append(f"- {pin} + NET {pin} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( {x} {y} ) N ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(NETS)} ;")
    for net, connections in NETS:
        lines.append(f"- {net} " + " ".join(f"( {item} )" for item in connections) + " ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def write_report(area):
    return f"cell area with scan flops um2  {area:.1f}\n"


def write_sdc(period, output_delay):
    return "\n".join([
        f"create_clock -name clk -period {period} [get_ports clk]",
        "set_input_delay 0 -clock clk [get_ports din]",
        f"set_output_delay {output_delay} -clock clk [get_ports dout]",
        "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]",
        "set_load 10 [all_outputs]",
        "set_timing_derate -early -cell_delay 0.95",
        "set_timing_derate -late -cell_delay 1.05",
        "set_timing_derate -early -net_delay 0.95",
        "set_timing_derate -late -net_delay 1.05",
    ]) + "\n"


def files():
    written = {}
    for name, width, height, slvt in DESIGNS:
        written[f"{name}.def"] = write_def(name, width, height, slvt)
    written["layout_synth.txt"] = write_report(0.53 * core_area_um2(10.8, 16.2))
    written["layout_synth_low.txt"] = write_report(0.40 * core_area_um2(10.8, 16.2))
    written["layout_square_synth.txt"] = write_report(0.53 * core_area_um2(16.2, 16.2))
    for name, (period, output_delay) in TIMING.items():
        written[f"{name}.sdc"] = write_sdc(period, output_delay)
    return written


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", nargs="?", default=os.path.dirname(os.path.abspath(__file__)))
    directory = parser.parse_args().directory
    os.makedirs(directory, exist_ok=True)
    for name, text in files().items():
        with open(os.path.join(directory, name), "w") as handle:
            handle.write("# Written by tests/cases/checks/make_layout_cases.py\n")
            handle.write(text)


if __name__ == "__main__":
    main()
