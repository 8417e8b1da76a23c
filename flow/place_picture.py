"""Picture of a placed database: macros, halos and pins, with the cells by kind or by unit."""

import argparse
import collections
import json
import re
import sys

# kind, fill colour
KINDS = [
    ("halo", "#d8d8d8"),
    ("macro", "#5a5a5a"),
    ("logic", "#7fa7d9"),
    ("buffer", "#e0a030"),
    ("flop", "#c03030"),
    ("clock gate", "#20a020"),
    ("tap", "#b0b0b0"),
    ("pin", "#000000"),
]

# instance name pattern, unit
UNIT_NAMES = [
    (r"u_core\.g_lane\[(\d+)\]\.u_mac_lane\.", "MAC lane {}"),
    (r"u_core\.g_lane\[\d+\]\.u_lane_buffer\.", "lane buffers and crossbar muxes"),
    (r"u_core\.u_gather_xbar\.", "crossbar select"),
    (r"u_core\.u_bank_arbiter\.", "bank arbiter"),
    (r"u_core\.g_bank\[\d+\]\.u_bank\.", "feature banks"),
    (r"u_core\.u_weight_buffer\.", "weight buffers"),
    (r"u_core\.u_requant\.", "requantize"),
    (r"u_core\.u_writeback\.", "writeback"),
    (r"u_core\.u_sequencer\.", "tile sequencer"),
    (r"u_core\.u_index_(port|fifo)\.", "index port and FIFO"),
    (r"u_fill\.", "fill"),
    (r"u_(ring_node|reset_sync|ring_reset_sync)\.", "ring node and crossings"),
]

# unit or cell group, fill colour, in drawing order; the lanes take shades from dark to light
UNIT_COLOURS = [
    ("MAC lane", "#08306b #08519c #2171b5 #4292c6 #6baed6 #9ecae1"),
    ("lane buffers and crossbar muxes", "#9467bd"),
    ("crossbar select", "#ff7f0e"),
    ("bank arbiter", "#d62728"),
    ("feature banks", "#8c564b"),
    ("weight buffers", "#e377c2"),
    ("requantize", "#2ca02c"),
    ("writeback", "#bcbd22"),
    ("tile sequencer", "#ffd92f"),
    ("index port and FIFO", "#17becf"),
    ("fill", "#f4a582"),
    ("ring node and crossings", "#7f0000"),
    ("other unit", "#000000"),
    ("logic connected to no register", "#000000"),
    ("clock tree", "#3c3c3c"),
    ("hold buffers", "#8a8a8a"),
    ("port and repair buffers", "#c4c4c4"),
    ("taps", "#ececec"),
]

BUFFER = re.compile(r"^(BUF|INV|HB)")
SYNTHESIZED = re.compile(r"^_\d+_(_\d+)?$")
HOLD = re.compile(r"^hold\d+$")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clock_delay|delaybuf)")


def kind_of(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith("TAPCELL"):
        return "tap"
    if re.match(r"^(SDF|DFF)", name):
        return "flop"
    if name.startswith("ICG"):
        return "clock gate"
    if BUFFER.match(name):
        return "buffer"
    return "logic"


def unit_of_name(name):
    name = name.replace("\\", "")
    for pattern, unit in UNIT_NAMES:
        found = re.match(pattern, name)
        if found:
            return unit.format(*found.groups())
    if name.startswith("u_"):
        return "other unit"
    return None


def on_clock_net(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() == "CLOCK":
            return True
    return False


def group_of(inst):
    """Macro, filler, taps, a unit, a buffer group, or logic for a synthesized cell without a unit name."""
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith(("FILLER", "DECAP")):
        return "filler"
    if name.startswith("TAPCELL"):
        return "taps"
    unit = unit_of_name(inst.getName())
    if unit:
        return unit
    if HOLD.match(inst.getName()):
        return "hold buffers"
    if CLOCK_TREE.match(inst.getName()) or on_clock_net(inst):
        return "clock tree"
    if BUFFER.match(name) and not SYNTHESIZED.match(inst.getName()):
        return "port and repair buffers"
    return "logic"


def signal_nets(inst, output):
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if (iterm.isOutputSignal() if output else iterm.isInputSignal()) and iterm.getNet() is not None:
            yield iterm.getNet()


def attribute_units(block):
    """Unit of every instance that is named by a unit or connects to one.

    Synthesis flattens the design and keeps hierarchical names on registers, clock gates and macros only.
    A cell without one takes the unit of the nearest register or macro that its output reaches, through
    logic and buffers, and the few that reach none take the unit of the nearest one that drives them. Logic
    at a unit's outputs is therefore counted with the unit that it feeds, so the crossbar's multiplexers
    go with the lane buffers that they load.
    """
    groups = {}
    drivers = {}
    for inst in block.getInsts():
        groups[inst.getId()] = group_of(inst)
        for net in signal_nets(inst, True):
            drivers[net.getId()] = inst
    unit = {}
    queue = collections.deque()
    for inst in block.getInsts():
        if unit_of_name(inst.getName()):
            unit[inst.getId()] = unit_of_name(inst.getName())
            queue.append(inst)
    passable = ("logic", "hold buffers", "port and repair buffers")

    while queue:
        inst = queue.popleft()
        for net in signal_nets(inst, False):
            if net.getSigType() == "CLOCK":
                continue
            source = drivers.get(net.getId())
            if source is None or source.getId() in unit or groups[source.getId()] not in passable:
                continue
            unit[source.getId()] = unit[inst.getId()]
            queue.append(source)

    queue.extend(inst for inst in block.getInsts() if inst.getId() in unit)
    while queue:
        inst = queue.popleft()
        for net in signal_nets(inst, True):
            for iterm in net.getITerms():
                load = iterm.getInst()
                if load.getId() in unit or groups[load.getId()] not in passable:
                    continue
                unit[load.getId()] = unit[inst.getId()]
                queue.append(load)
    return groups, unit


def box_of(box):
    return [box.xMin(), box.yMin(), box.xMax(), box.yMax()]


def macro_label(name):
    name = name.replace("\\", "")
    found = re.search(r"g_bank\[(\d+)\]", name)
    if found:
        return f"bank {found.group(1)}"
    found = re.search(r"u_weight_buffer\.g_buffer\[(\d+)\]", name)
    if found:
        return f"weights\n{found.group(1)}"
    return name.split(".")[-2] if "." in name else name


def read_block(odb_path):
    from openroad import Design, Tech

    # the block lives only as long as its design and tech
    global session
    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    session = (tech, design)
    return design.getBlock()


def dump(odb_path, json_path):
    block = read_block(odb_path)
    units = block.getDbUnitsPerMicron()
    shapes = {kind: [] for kind, _ in KINDS}
    for inst in block.getInsts():
        box = inst.getBBox()
        kind = kind_of(inst.getMaster())
        shapes[kind].append(box_of(box))
        halo = inst.getHalo()
        if halo is not None:
            shapes["halo"].append(
                [box.xMin() - halo.xMin(), box.yMin() - halo.yMin(), box.xMax() + halo.xMax(), box.yMax() + halo.yMax()]
            )
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                grow = units // 2
                shapes["pin"].append([box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow])
    layers = [{"name": kind, "colour": colour, "boxes": shapes[kind]} for kind, colour in KINDS]
    with open(json_path, "w") as handle:
        json.dump({"units": units, "die": box_of(block.getDieArea()), "layers": layers, "size": [800, 1200]}, handle)


def shade(ramp, number, count):
    stops = [int(colour[1:], 16) for colour in ramp.split()]
    position = number / max(count - 1, 1) * (len(stops) - 1)
    index = min(int(position), len(stops) - 2)
    weight = position - index
    dark, light = stops[index], stops[index + 1]
    channels = [round(((dark >> bits) & 255) * (1 - weight) + ((light >> bits) & 255) * weight) for bits in (16, 8, 0)]
    return "#" + "".join(f"{channel:02x}" for channel in channels)


def dump_units(odb_path, json_path, title):
    block = read_block(odb_path)
    groups, unit = attribute_units(block)
    shapes = collections.defaultdict(list)
    labels = []
    counts = collections.Counter()
    for inst in block.getInsts():
        group = groups[inst.getId()]
        if group == "filler":
            continue
        if group == "macro":
            labels.append({"text": macro_label(inst.getName()), "box": box_of(inst.getBBox())})
            continue
        if group == "logic":
            group = unit.get(inst.getId(), "logic connected to no register")
        shapes[group].append(box_of(inst.getBBox()))
        counts[group] += 1
    lanes = sorted((name for name in shapes if name.startswith("MAC lane ")), key=lambda name: int(name.split()[-1]))
    colours = []
    for name, colour in UNIT_COLOURS:
        if name == "MAC lane":
            colours += [(lane, shade(colour, number, len(lanes))) for number, lane in enumerate(lanes)]
        else:
            colours.append((name, colour))
    unknown = sorted(set(shapes) - {name for name, _ in colours})
    if unknown:
        sys.exit(f"no colour for {', '.join(unknown)}")
    if counts["other unit"]:
        print(f"warning: {counts['other unit']} cells of a unit that the picture does not know", file=sys.stderr)
    for name, _ in colours:
        if counts[name]:
            print(f"{counts[name]:8d}  {name}")

    layers = [{"name": "macro", "colour": "#f6f6f6", "frame": "#000000", "boxes": [label["box"] for label in labels]}]
    legend = []
    for name, colour in colours:
        if counts[name]:
            layers.append({"name": name, "colour": colour, "boxes": shapes[name]})
            legend.append({"name": name, "colour": colour})
    data = {
        "units": block.getDbUnitsPerMicron(),
        "die": box_of(block.getDieArea()),
        "layers": layers,
        "labels": labels,
        "legend": legend,
        "title": title,
        "size": [800, 0],
    }
    with open(json_path, "w") as handle:
        json.dump(data, handle)


def text_at(string, point, align):
    import klayout.db as kdb

    text = kdb.Text(string, kdb.Trans(point.to_v()))
    text.halign = align
    text.valign = kdb.VAlign.VAlignCenter
    return text


def render(json_path, png_path):
    import klayout.db as kdb
    import klayout.lay as lay

    with open(json_path) as handle:
        data = json.load(handle)
    units = data["units"]
    layout = kdb.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("placed")
    die = kdb.Box(*data["die"])
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(die)
    for number, layer in enumerate(data["layers"]):
        shapes = top.shapes(layout.layer(number + 1, 0))
        for box in layer["boxes"]:
            shapes.insert(kdb.Box(*box))
    frame = die

    # macro names and legend
    text = top.shapes(layout.layer(101, 0))
    for label in data.get("labels", []):
        box = kdb.Box(*label["box"])
        text.insert(text_at(label["text"], box.center(), kdb.HAlign.HAlignCenter))
    if data.get("legend"):
        left = die.right + 4 * units
        line = die.top - 4 * units
        step = 5 * units
        text.insert(text_at(data["title"], kdb.Point(left, line), kdb.HAlign.HAlignLeft))
        names = [layer["name"] for layer in data["layers"]]
        for row, entry in enumerate(data["legend"]):
            middle = line - (row + 2) * step
            swatch = kdb.Box(left, middle - 3 * units // 2, left + 5 * units, middle + 3 * units // 2)
            top.shapes(layout.layer(names.index(entry["name"]) + 1, 0)).insert(swatch)
            top.shapes(outline).insert(swatch)
            text.insert(text_at(entry["name"], kdb.Point(left + 7 * units, middle), kdb.HAlign.HAlignLeft))
        frame = frame + kdb.Box(left, middle - step, left + 86 * units, die.top)
    frame = frame.enlarged(2 * units, 2 * units)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    sources = [(f"{number + 1}/0@1", layer) for number, layer in enumerate(data["layers"])]
    sources.append(("100/0@1", {"name": "outline", "frame": "#000000"}))
    # the view marks each text's origin in the frame colour
    sources.append(("101/0@1", {"name": "text", "colour": "#000000", "frame": "#ffffff"}))
    for source, layer in sources:
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.name = layer["name"]
        if "colour" in layer:
            properties.fill_color = int(layer["colour"][1:], 16)
            properties.dither_pattern = 0
        else:
            properties.dither_pattern = 1
        properties.frame_color = int(layer.get("frame", layer.get("colour", "#000000"))[1:], 16)
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    width, height = data["size"]
    if data.get("legend"):
        height = round(width * frame.height() / frame.width())
        view.save_image_with_options(png_path, width, height, 0, 1, 0, frame.to_dtype(layout.dbu), False)
    else:
        view.zoom_fit()
        view.save_image(png_path, width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", nargs=2, metavar=("ODB", "JSON"))
    parser.add_argument("--render", nargs=2, metavar=("JSON", "PNG"))
    parser.add_argument("--by-unit", action="store_true", help="colour the standard cells by unit")
    parser.add_argument("--title", help="legend title, by default the database's file name")
    args, _ = parser.parse_known_args()
    if args.dump and args.by_unit:
        dump_units(*args.dump, args.title or args.dump[0].split("/")[-1])
    elif args.dump:
        dump(*args.dump)
    if args.render:
        render(*args.render)


if __name__ == "__main__":
    main()
