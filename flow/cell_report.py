"""Cell counts, area, threshold mix and the instances that the kit update bans."""

import argparse
import json
import re
import sys
from collections import Counter

SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
THRESHOLD = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
# drive strength below x1: xp33, xp5, xp67, x0p5 and the like
SMALL_DRIVE = re.compile(r"x0?p\d+")
# inverting AND-OR and OR-AND cells
INVERTING_FAMILY = re.compile(r"^(AOI|OAI)\d+$|^[AO\d]+I$")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_liberty(paths):
    """Area and input count of each cell."""
    cells = {}
    for path in paths:
        name = None
        pin_direction = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    name = match.group(1)
                    cells[name] = {"area": 0.0, "inputs": 0}
                    continue
                if name is None:
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if match and cells[name]["area"] == 0.0:
                    cells[name]["area"] = float(match.group(1))
                match = re.match(r"\s*pin\s*\(", line)
                if match:
                    pin_direction = "pending"
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin_direction == "pending":
                    pin_direction = match.group(1)
                    if pin_direction == "input":
                        cells[name]["inputs"] += 1
    return cells


def split_name(cell):
    """Family, drive and threshold of a cell name."""
    match = SUFFIX.search(cell)
    if not match:
        return cell, "", ""
    base = cell[: match.start()]
    family, _, drive = base.rpartition("x")
    return family, "x" + drive, THRESHOLD[match.group(1)]


def banned_reason(cell, liberty):
    family, drive, _ = split_name(cell)
    if not drive or PHYSICAL.match(cell):
        return None
    if SMALL_DRIVE.fullmatch(drive.rstrip("fDC")) or drive.startswith("xp"):
        return "below x1"
    if INVERTING_FAMILY.match(family) and liberty.get(cell, {}).get("inputs") == 4:
        return "four-input AOI/OAI"
    return None


def report(counts, liberty, macros):
    logic = Counter({cell: n for cell, n in counts.items() if cell not in macros})
    physical = Counter({cell: n for cell, n in logic.items() if PHYSICAL.match(cell)})
    logic -= physical
    missing = sorted(cell for cell in logic if cell not in liberty)
    if missing:
        sys.exit(f"cells without Liberty area: {' '.join(missing)}")

    flops = sum(n for cell, n in logic.items() if FLOP.match(cell))
    area = sum(n * liberty[cell]["area"] for cell, n in logic.items())
    scan_area = area
    for cell, n in logic.items():
        if cell.startswith("DFFHQNx"):
            twin = cell.replace("DFFHQNx", "SDFHx")
            scan_area += n * (liberty[twin]["area"] - liberty[cell]["area"])
    by_threshold = Counter()
    for cell, n in logic.items():
        by_threshold[split_name(cell)[2]] += n
    total = sum(logic.values())
    banned = Counter()
    for cell, n in logic.items():
        reason = banned_reason(cell, liberty)
        if reason:
            banned[(reason, cell)] += n

    rows = [
        ("cells", f"{total}"),
        ("flops", f"{flops}"),
        ("cell area um2", f"{area:.1f}"),
        ("cell area with scan flops um2", f"{scan_area:.1f}"),
        ("LVT share %", f"{100 * by_threshold['LVT'] / total:.1f}"),
        ("RVT share %", f"{100 * by_threshold['RVT'] / total:.1f}"),
        ("SLVT share %", f"{100 * by_threshold['SLVT'] / total:.1f}"),
        ("macros", f"{sum(n for cell, n in counts.items() if cell in macros)}"),
        ("physical cells", f"{sum(physical.values())}"),
        ("banned instances", f"{sum(banned.values())}"),
    ]
    width = max(len(label) for label, _ in rows)
    for label, value in rows:
        print(f"{label:<{width}}  {value}")
    for (reason, cell), n in sorted(banned.items()):
        print(f"  banned {reason:<20} {cell:<28} {n}")

    families = sorted({split_name(c)[0] for c in liberty if banned_reason(c, liberty) == "four-input AOI/OAI"})
    print(f"four-input AOI/OAI families counted: {' '.join(families)}")


def counts_from_stat(path, design):
    with open(path) as handle:
        text = handle.read()
    stat = json.loads(text[text.index("{"):])
    module = stat["modules"].get(f"\\{design}") or stat["modules"][design]
    cells = module.get("num_cells_by_type", {})
    return Counter({cell: int(n) for cell, n in cells.items()})


def local_density(block, bin_um=10.8):
    """Highest and 99th-percentile cell density over bins of the free core area."""
    units = block.getDbUnitsPerMicron()
    size = int(bin_um * units)
    core = block.getCoreArea()
    columns = core.dx() // size + 1
    rows = core.dy() // size + 1
    free = [[0.0] * columns for _ in range(rows)]
    used = [[0.0] * columns for _ in range(rows)]
    blocked = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box, halo = inst.getBBox(), inst.getHalo()
            grow = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) if halo else (0, 0, 0, 0)
            blocked.append((box.xMin() - grow[0], box.yMin() - grow[1], box.xMax() + grow[2], box.yMax() + grow[3]))
    for row in range(rows):
        for column in range(columns):
            x0, y0 = core.xMin() + column * size, core.yMin() + row * size
            x1, y1 = min(x0 + size, core.xMax()), min(y0 + size, core.yMax())
            area = (x1 - x0) * (y1 - y0)
            for bx0, by0, bx1, by1 in blocked:
                width, height = min(x1, bx1) - max(x0, bx0), min(y1, by1) - max(y0, by0)
                if width > 0 and height > 0:
                    area -= width * height
            free[row][column] = area
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        column = ((box.xMin() + box.xMax()) // 2 - core.xMin()) // size
        row = ((box.yMin() + box.yMax()) // 2 - core.yMin()) // size
        if 0 <= row < rows and 0 <= column < columns:
            used[row][column] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())
    densities = sorted(
        used[row][column] / free[row][column]
        for row in range(rows)
        for column in range(columns)
        if free[row][column] >= 0.5 * size * size
    )
    return densities[-1], densities[int(0.99 * (len(densities) - 1))]


def counts_from_odb(path):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    counts = Counter(inst.getMaster().getName() for inst in block.getInsts())
    highest, percentile = local_density(block)
    print(f"local density, 10.8 um bins  highest {100 * highest:.1f}%, 99th percentile {100 * percentile:.1f}%")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat")
    parser.add_argument("--odb")
    parser.add_argument("--design", default="sce")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=["fakeram_256x64", "fakeram7_2048x39"])
    args, _ = parser.parse_known_args()
    liberty = read_liberty(args.libs)
    counts = counts_from_stat(args.stat, args.design) if args.stat else counts_from_odb(args.odb)
    report(counts, liberty, set(args.macros))


if __name__ == "__main__":
    main()
