"""Picture of a placed database: macros, halos, cells by kind and pins."""

import argparse
import json
import re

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
    if re.match(r"^(BUF|INV|HB)", name):
        return "buffer"
    return "logic"


def dump(odb_path, json_path):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    shapes = {kind: [] for kind, _ in KINDS}
    for inst in block.getInsts():
        box = inst.getBBox()
        kind = kind_of(inst.getMaster())
        shapes[kind].append([box.xMin(), box.yMin(), box.xMax(), box.yMax()])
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
    die = block.getDieArea()
    with open(json_path, "w") as handle:
        json.dump({"units": units, "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()], "shapes": shapes}, handle)


def render(json_path, png_path):
    import klayout.db as kdb
    import klayout.lay as lay

    with open(json_path) as handle:
        data = json.load(handle)
    layout = kdb.Layout()
    layout.dbu = 1.0 / data["units"]
    top = layout.create_cell("placed")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(kdb.Box(*data["die"]))
    for number, (kind, _) in enumerate(KINDS):
        layer = layout.layer(number + 1, 0)
        for box in data["shapes"][kind]:
            top.shapes(layer).insert(kdb.Box(*box))
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    for number, (kind, colour) in enumerate(KINDS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        properties.name = kind
        view.insert_layer(view.end_layers(), properties)
    frame = lay.LayerPropertiesNode()
    frame.source = "100/0@1"
    frame.frame_color = 0
    frame.dither_pattern = 1
    view.insert_layer(view.end_layers(), frame)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 800, 1200)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", nargs=2, metavar=("ODB", "JSON"))
    parser.add_argument("--render", nargs=2, metavar=("JSON", "PNG"))
    args, _ = parser.parse_known_args()
    if args.dump:
        dump(*args.dump)
    if args.render:
        render(*args.render)


if __name__ == "__main__":
    main()
