"""Simulation models of the ASAP7 cells and SRAM macros, patched for zero-delay Icarus runs.

The kit ships RVT models only, with timing checks that drive the function through delayed_* nets. We drop
the timing sections, drive each delayed_* net from its pin, give every flop and latch output a delay of
20 ps so that a flop behind a longer clock path never sees its neighbour's new value, and copy each cell
for the L and SL thresholds. The clock gate output stays without delay, as the clock tree does.
"""

import argparse
import re
import sys
from pathlib import Path

STDCELL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
)
THRESHOLDS = ("R", "L", "SL")
PHYSICAL_CELLS = ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5",
                  "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")
OUTPUT_DELAY = "0.02"

TIMING = re.compile(r"\n\s*// Timing\n.*?endspecify\n", re.DOTALL)
SPECIFY = re.compile(r"\n\s*specify\n.*?endspecify\n", re.DOTALL)
DELAYED = re.compile(r"^(\s*)wire ((?:delayed_\w+(?:, )?)+);$", re.MULTILINE)
STORAGE_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);$", re.MULTILINE)
MODULE = re.compile(r"^module (\w+)_ASAP7_75t_R\b", re.MULTILINE)


def drive_delayed(match):
    indent, names = match.group(1), match.group(2).split(", ")
    lines = [f"{indent}wire {', '.join(names)};"]
    for name in names:
        pin = name[len("delayed_"):]
        if "__" not in pin:
            lines.append(f"{indent}assign {name} = {pin};")
    return "\n".join(lines)


def patch_cells(text):
    text, timing = TIMING.subn("\n", text)
    text, delayed = DELAYED.subn(drive_delayed, text)
    text, outputs = STORAGE_OUTPUT.subn(rf"\1buf #{OUTPUT_DELAY} (\2, \3);", text)
    return text, timing, delayed, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--macros", nargs="+", required=True, help="SRAM macro names")
    parser.add_argument("--out", required=True, help="model file to write")
    args = parser.parse_args()

    verilog = Path(args.platform) / "verilog"
    parts = [f"// ASAP7 cell and macro models for zero-delay simulation, written by checks/cell_models.py\n"]
    modules = 0
    for name in STDCELL_FILES:
        text, timing, delayed, outputs = patch_cells((verilog / "stdcell" / name).read_text())
        count = len(MODULE.findall(text))
        if timing != count:
            sys.exit(f"{name}: {count} modules but {timing} timing sections")
        if "SEQ" in name and outputs == 0:
            sys.exit(f"{name}: no flop output found to delay")
        if "delayed_" in TIMING.sub("", text) and delayed == 0:
            sys.exit(f"{name}: delayed_ nets left undriven")
        for threshold in THRESHOLDS:
            parts.append(MODULE.sub(rf"module \1_ASAP7_75t_{threshold}", text))
            modules += count
    for threshold in THRESHOLDS:
        for cell in PHYSICAL_CELLS:
            parts.append(f"module {cell}_ASAP7_75t_{threshold};\nendmodule\n")
    for macro in args.macros:
        text = (verilog / f"{macro}.v").read_text()
        text, count = SPECIFY.subn("\n", text)
        parts.append(text)
        modules += 1
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(parts))
    print(f"{modules} cell and macro models in {out}")


if __name__ == "__main__":
    main()
