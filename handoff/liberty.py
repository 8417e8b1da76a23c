"""Completes a timing model from write_timing_model with the block's area, corner and supply pins."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True, help="write_timing_model's output")
parser.add_argument("--kit", required=True, help="a cell library of the same corner")
parser.add_argument("--outline", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--output", required=True)
args = parser.parse_args()

model = Path(args.model).read_text()
kit = Path(args.kit).read_text()


def replace_once(pattern, replacement, text, what):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"{args.model}: no {what} to replace")
    return result


# The model states the cells' area, without its semicolon; the top places the outline.
area = args.outline[0] * args.outline[1]
model = replace_once(r"^(\s*)area : [\d.]+;?\s*$", rf"\g<1>area : {area:.3f};", model, "area")

# corner of the cell library
for name in ("nom_process", "nom_temperature", "nom_voltage"):
    found = re.search(rf"^\s*{name}\s*:\s*([\d.]+)\s*;", kit, re.MULTILINE)
    if not found:
        sys.exit(f"{args.kit}: no {name}")
    model = replace_once(rf"^(\s*){name}\s*:\s*[\d.]+\s*;", rf"\g<1>{name} : {found.group(1)};", model, name)

# supply pins
# write_timing_model writes the supply ports as signal inputs. They become pg_pins on the kit's voltage map.
maps = []
for supply in args.supplies:
    found = re.search(rf"^\s*voltage_map\s*\(\s*{supply}\s*,\s*([\d.]+)\s*\)\s*;", kit, re.MULTILINE)
    if not found:
        sys.exit(f"{args.kit}: no voltage_map for {supply}")
    maps.append(f"  voltage_map ({supply}, {found.group(1)});")
    kind = "primary_power" if float(found.group(1)) > 0 else "primary_ground"
    model = replace_once(
        rf'^(\s*)pin\("{supply}"\) \{{\s*direction : input;\s*capacitance : [\d.]+;\s*\}}',
        rf'\g<1>pg_pin("{supply}") {{\n\g<1>  voltage_name : {supply};\n\g<1>  pg_type : {kind};\n\g<1>}}',
        model,
        f"supply pin {supply}",
    )
model = replace_once(r"^(\s*nom_process\s*:.*)$", "\n".join(maps) + "\n\\1", model, "library header")

Path(args.output).write_text(model)
