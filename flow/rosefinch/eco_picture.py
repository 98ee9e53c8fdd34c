"""Draws the changed area of the ECO: release 1.0's cells in grey, the ECO's new cells in red."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_components(path):
    components = {}
    units = 1000.0
    inside = False
    for line in open(path):
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = float(found.group(1))
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
        if inside and found:
            name, master, x, y = found.groups()
            components[name] = (master, int(x) / units, int(y) / units)
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="release 1.0's final DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--top-limit", type=float, default=None, help="draw only cells below this y (um)")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    start = read_components(arguments.start)
    final = read_components(arguments.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    old_layer = layout.layer(1, 0)
    new_layer = layout.layer(2, 0)
    new_boxes = []
    for name, (master, x, y) in final.items():
        if master.startswith("sg13g2_fill") or master not in sizes:
            continue
        width, height = sizes[master]
        box = db.DBox(x, y, x + width, y + height)
        is_new = name not in start
        if is_new and (arguments.top_limit is None or y < arguments.top_limit):
            new_boxes.append(box)
        top.shapes(new_layer if is_new else old_layer).insert(box)
    if not new_boxes:
        raise SystemExit("eco_picture: no new cells in the window")
    window = new_boxes[0]
    for box in new_boxes[1:]:
        window = window + box
    window = window.enlarged(20.0, 20.0)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for layer, color in ((old_layer, 0xb0b0b0), (new_layer, 0xd02020)):
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (layout.get_info(layer).layer, index + 1)
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(window)
    width = 900
    height = max(200, int(width * window.height() / window.width()))
    view.save_image(arguments.png, width, height)
    print("eco_picture: %d new cells drawn, window %.0f x %.0f um at (%.0f, %.0f)" %
          (len(new_boxes), window.width(), window.height(), window.left, window.bottom))


if __name__ == "__main__":
    main()
