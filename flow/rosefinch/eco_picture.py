import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def stop(text):
    print("FAIL eco picture: " + text)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="the ECO's final DEF")
parser.add_argument("--report", required=True, help="the metal-only stage's report")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--png", required=True)
arguments = parser.parse_args()

# STAGE REPORT
nets = []
cells = set()
for line in open(arguments.report):
    found = re.match(r"nets rerouted: [0-9]+ (.*)$", line)
    if found:
        nets = found.group(1).split()
    found = re.match(r"edit (?:connect|disconnect) (\S+)/", line)
    if found:
        cells.add(found.group(1).replace("\\", ""))
if not nets:
    stop("no rerouted nets in %s" % arguments.report)

# CELLS
sizes = {}
for path in arguments.lef:
    macro = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            macro = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and macro:
            sizes[macro] = (float(found.group(1)), float(found.group(2)))

text = open(arguments.def_file).read()
units = float(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)", text, re.M).group(1))
components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S).group(0)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
cell_layer = layout.layer(1, 0)
spare_layer = layout.layer(2, 0)
wire_layer = layout.layer(3, 0)
for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     components, re.M):
    if master.startswith("sg13g2_fill") or master not in sizes:
        continue
    width, height = sizes[master]
    left, bottom = int(x) / units, int(y) / units
    box = db.DBox(left, bottom, left + width, bottom + height)
    if name.replace("\\", "") in cells:
        # A spare is a few um wide, so it is drawn with a margin to be seen at this scale.
        top.shapes(spare_layer).insert(box.enlarged(4.0, 4.0))
    else:
        top.shapes(cell_layer).insert(box)

# WIRES OF THE REROUTED NETS
nets_section = re.search(r"^NETS.*?^END NETS", text, re.M | re.S).group(0)
wanted = set(nets)
window = None
segments = 0
for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", nets_section, re.M | re.S):
    if name not in wanted:
        continue
    for route in re.split(r"\+\s*ROUTED|\bNEW\b", body)[1:]:
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route):
            last = points[-1] if points else (None, None)
            px = last[0] if x == "*" else int(x) / units
            py = last[1] if y == "*" else int(y) / units
            points.append((px, py))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            box = db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)).enlarged(1.0, 1.0)
            top.shapes(wire_layer).insert(box)
            window = box if window is None else window + box
            segments += 1
if window is None:
    stop("none of the %d rerouted nets has a wire in %s" % (len(nets), arguments.def_file))
window = window.enlarged(20.0, 20.0)

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for layer, color in ((cell_layer, 0xc8c8c8), (wire_layer, 0x2040d0), (spare_layer, 0xd02020)):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layout.get_info(layer).layer, index + 1)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(window)
width = 1200
height = max(200, int(width * window.height() / window.width()))
view.save_image(arguments.png, width, height)
print("eco picture: %d nets (%d wire segments), %d cells, window %.0f x %.0f um at (%.0f, %.0f)" %
      (len(nets), segments, len(cells), window.width(), window.height(), window.left, window.bottom))
