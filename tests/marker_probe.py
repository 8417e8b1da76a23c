"""Routing markers, connectivity and wire shapes of a database, for tests/marker_repair.py (under openroad -python)."""

import argparse
import json
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


class ProbeError(Exception):
    """A database or file that the probe cannot read."""


def read_markers(path, units):
    text = Path(path).read_text()
    blocks = re.findall(r"^violation type: (.+)\n\s*srcs:(.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - "
                        r"\(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)", text, re.MULTILINE)
    if len(blocks) != text.count("violation type:"):
        raise ProbeError(f"unread marker lines in {path}")
    markers = []
    for kind, sources, x1, y1, x2, y2, layer in blocks:
        box = [round(float(value) * units) for value in (x1, y1, x2, y2)]
        markers.append({"kind": kind.strip(), "layer": layer, "box": box,
                        "nets": [name.replace("\\", "") for name in re.findall(r"net:(\S+)", sources)]})
    return markers


def via_boxes(block, name, x, y):
    via = block.getTech().findVia(name) or block.findVia(name)
    if via is None:
        raise ProbeError(f"via {name} is neither in the technology nor in the block")
    return [(box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            for box in via.getBoxes()]


def path_items(block, text, widths):
    """The shapes of one DEF path ("M2 ( x y ) ( * y ) VIA23 ..."): a list of items, each a list of boxes."""
    tokens = re.findall(r"\(\s*[^()]*\)|[^\s()]+", text)
    layer = tokens[0]
    items, last = [], None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token.startswith("("):
            match = POINT.fullmatch(token)
            if not match:
                raise ProbeError(f"unread point {token} in path {text}")
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            half = widths[layer] // 2
            point = (x, y, half if match.group(3) is None else int(match.group(3)))
            if last is not None and last[3] == layer:
                (ax, ay, aext), (bx, by, bext) = sorted([last[:3], point], key=lambda p: (p[0], p[1]))
                if ax == bx:
                    items.append([(layer, ax - half, ay - aext, ax + half, by + bext)])
                elif ay == by:
                    items.append([(layer, ax - aext, ay - half, bx + bext, ay + half)])
                else:
                    raise ProbeError(f"diagonal segment in path {text}")
            last = point + (layer,)
        elif token == "RECT":
            offsets = tokens[index + 1].strip("() ").split()
            if last is None or len(offsets) != 4:
                raise ProbeError(f"unread patch in path {text}")
            dx1, dy1, dx2, dy2 = map(int, offsets)
            items.append([(layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)])
            index += 1
        elif token in ("VIRTUAL", "MASK", "STYLE", "TAPER", "TAPERRULE", "SHAPE"):
            raise ProbeError(f"{token} in path {text} is not read")
        else:
            if last is None:
                raise ProbeError(f"via {token} before a point in path {text}")
            boxes = via_boxes(block, token, last[0], last[1])
            items.append(boxes)
            metals = [name for name, *_ in boxes if name in widths and name != layer]
            layer = metals[0] if metals else layer
            last = (last[0], last[1], widths[layer] // 2, layer)
        index += 1
    return items


# The wire shapes come from the DEF that OpenROAD writes, since the database's path iterator leaves out
# patches (RECT).
def def_wires(block, path, widths):
    """Regular nets' wire shapes: net name -> list of items."""
    text = Path(path).read_text()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise ProbeError(f"no NETS section in {path}")
    wires = {}
    for statement in section.group(1).split(";"):
        if not statement.strip():
            continue
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            raise ProbeError(f"unread net statement in {path}: {statement[:80]}")
        name = name.group(1).replace("\\", "")
        items = []
        routed = re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\s", statement, maxsplit=1)
        if len(routed) == 2:
            wiring = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY)\b", routed[1])[0]
            for piece in re.split(r"\bNEW\s", wiring):
                if piece.strip():
                    items += path_items(block, piece.strip(), widths)
        wires[name] = items
    return wires


def touch(first, second):
    return any(a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]
               for a in first for b in second)


def components(items):
    parent = list(range(len(items)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for i in range(len(items)):
        for j in range(i + 1, len(items)):
            if root(i) != root(j) and touch(items[i], items[j]):
                parent[root(i)] = root(j)
    return [root(i) for i in range(len(items))]


def net_figures(net, items):
    pins, names = [], []
    for iterm in net.getITerms():
        pins.append([(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                     for layer, rect in iterm.getGeometries()])
        names.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
    for bterm in net.getBTerms():
        pins.append([(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                     for bpin in bterm.getBPins() for box in bpin.getBoxes()])
        names.append(bterm.getName())
    roots = components(pins + items)
    groups = {}
    for index, name in enumerate(names):
        groups.setdefault(roots[index], []).append(name)
    floating = {roots[index] for index in range(len(names), len(roots))} - set(groups)
    shapes = sorted(" ".join(map(str, box)) for item in items for box in item)
    return {"pin_groups": sorted(sorted(group) for group in groups.values()), "floating": len(floating),
            "shapes": shapes}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    from openroad import Design, Tech

    if not Path(args.db).is_file():
        raise ProbeError(f"database {args.db} is missing")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report, written = work / "check.rpt", work / "wires.def"
    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    die = block.getDieArea()
    design.evalTclString(f"drt::check_drc -box {{{die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}}} "
                         f"-output_file {report} -marker_name probe")
    design.evalTclString(f"write_def {written}")
    widths = {layer.getName(): layer.getWidth() for layer in block.getTech().getLayers()
              if layer.getType() == "ROUTING"}
    wires = def_wires(block, written, widths)
    nets = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        nets[net.getName()] = net_figures(net, wires.get(net.getName(), []))
    result = {"markers": read_markers(report, block.getDbUnitsPerMicron()), "nets": nets}
    Path(args.out).write_text(json.dumps(result, indent=1, sort_keys=True))
    opens = [name for name, figures in nets.items() if len(figures["pin_groups"]) > 1]
    print(f"probe: {len(result['markers'])} markers, {len(nets)} nets, {len(opens)} open")


if __name__ == "__main__":
    try:
        main()
    except ProbeError as error:
        sys.exit(f"marker_probe: {error}")
