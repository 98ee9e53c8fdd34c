import argparse
import csv
import glob
import os
import re
import shutil
import sys


def read(path):
    with open(path) as source:
        return source.read()


def write(path, text):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as target:
        target.write(text)


def stop(text):
    print("damage_layout: " + text)
    sys.exit(2)


def spef_capacitance(source, target, pin, factor):
    # THE ISRAM READ NET WITH ITS CAPACITANCE MULTIPLIED
    # The net that a macro pin drives, found through the name map, gets its total and every ground capacitance
    # multiplied. Coupling capacitances stay as they are.
    text = read(source)
    instance, pin_name = pin.rsplit(":", 1)
    names = dict((name, index) for index, name in re.findall(r"^(\*\d+) (\S+)$", text, re.M))
    reference = "%s:%s" % (names.get(instance, instance), pin_name)
    pattern = re.compile(r"^\*D_NET (\S+) (\S+)\n(?:(?!\*END).*\n)*?\*I " + re.escape(reference) + r" O", re.M)
    match = pattern.search(text)
    if not match:
        stop("no net driven by %s in %s" % (pin, source))
    start = match.start()
    end = text.index("*END", start)
    net = text[start:end]
    total = float(match.group(2))
    lines = net.split("\n")
    lines[0] = "*D_NET %s %g" % (match.group(1), total * factor)
    in_caps = False
    for number, line in enumerate(lines):
        if line.startswith("*CAP"):
            in_caps = True
            continue
        if line.startswith("*RES") or line.startswith("*END"):
            in_caps = False
        fields = line.split()
        if in_caps and len(fields) == 3:
            lines[number] = "%s %s %g" % (fields[0], fields[1], float(fields[2]) * factor)
    write(target, text[:start] + "\n".join(lines) + text[end:])
    print("damaged SPEF %s: the net driven by %s (%s) has its capacitance multiplied by %g, %g to %g" % (
        target, pin, match.group(1), factor, total, total * factor))


def gds_topmetal2(source, target):
    # TOPMETAL2 LINES TOO CLOSE
    # An 8 um line and a 2 um line run 70 um side by side 3 um apart, which breaks TM2.bR. Two pairs that keep the
    # rule stand beside them: the same 8 um line 5 um from another, and two 2 um lines 3 um apart.
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    layer = layout.layer(134, 0)
    existing = db.Region(top.begin_shapes_rec(layer))
    unit = int(round(1 / layout.dbu))
    area = top.bbox()
    group = [
        ("wide", 0, 0, 8, 80),
        ("too close", 11, 5, 13, 75),
        ("far enough", -7, 5, -5, 75),
        ("narrow", 30, 0, 32, 80),
        ("narrow neighbour", 35, 0, 37, 80),
    ]
    # The lines go where no TopMetal2 lies within 30 um, or else just east of the layout.
    places = [(x, y) for y in range(area.bottom + 100 * unit, area.top - 200 * unit, 50 * unit)
              for x in range(area.left + 100 * unit, area.right - 200 * unit, 50 * unit)]
    places.append((area.right + 50 * unit, area.bottom))
    for x, y in places:
        window = db.Region(db.Box(x - 30 * unit, y - 30 * unit, x + 70 * unit, y + 110 * unit))
        if (window & existing).is_empty():
            break
    for name, x0, y0, x1, y1 in group:
        top.shapes(layer).insert(db.Box(x + x0 * unit, y + y0 * unit, x + x1 * unit, y + y1 * unit))
    layout.write(target)
    print("damaged GDS %s: an 8 um TopMetal2 line at (%.2f %.2f) has a 2 um line 3 um east of it over 70 um" % (
        target, x * layout.dbu, y * layout.dbu))


def current_files(source, target, layer, factor):
    # A GRID SEGMENT CARRYING TOO MUCH CURRENT
    # The segment on the layer with the highest current gets its current multiplied. Every other file is copied.
    os.makedirs(target, exist_ok=True)
    best = None
    for path in sorted(glob.glob(os.path.join(source, "*.current.csv"))):
        with open(path, newline="") as table:
            rows = list(csv.reader(table))
        for number, row in enumerate(rows[1:], start=1):
            if row[0] == layer and row[3] == layer and (best is None or abs(float(row[6])) > best[0]):
                best = (abs(float(row[6])), path, number)
    if best is None:
        stop("no %s segment in %s" % (layer, source))
    for path in glob.glob(os.path.join(source, "*.current.csv")):
        shutil.copy(path, target)
    current, path, number = best
    with open(path, newline="") as table:
        rows = list(csv.reader(table))
    rows[number][6] = "%.4e" % (float(rows[number][6]) * factor)
    with open(os.path.join(target, os.path.basename(path)), "w", newline="") as table:
        csv.writer(table, lineterminator="\n").writerows(rows)
    print("damaged currents %s: the %s segment %s of %s carries %g times its %.4g A" % (
        target, layer, ",".join(rows[number][:6]), os.path.basename(path), factor, current))


def current_shifted(source, target, layer, shift_um):
    # A VIA SEGMENT IN ANOTHER FRAME
    # The via segment from the layer with the highest current has both nodes moved east. Every other file is copied.
    os.makedirs(target, exist_ok=True)
    best = None
    for path in sorted(glob.glob(os.path.join(source, "*.current.csv"))):
        with open(path, newline="") as table:
            rows = list(csv.reader(table))
        for number, row in enumerate(rows[1:], start=1):
            if row[0] == layer and row[3] != layer and (best is None or abs(float(row[6])) > best[0]):
                best = (abs(float(row[6])), path, number)
    if best is None:
        stop("no via segment from %s in %s" % (layer, source))
    for path in glob.glob(os.path.join(source, "*.current.csv")):
        shutil.copy(path, target)
    current, path, number = best
    with open(path, newline="") as table:
        rows = list(csv.reader(table))
    original = ",".join(rows[number][:6])
    for column in (1, 4):
        rows[number][column] = "%.4f" % (float(rows[number][column]) + shift_um)
    with open(os.path.join(target, os.path.basename(path)), "w", newline="") as table:
        csv.writer(table, lineterminator="\n").writerows(rows)
    print("damaged currents %s: the via segment %s of %s moved %+.1f um east" % (
        target, original, os.path.basename(path), shift_um))


def def_replica_moved(source, target, instance, dx_um):
    # REPLICA TOO CLOSE TO ITS NEIGHBOUR
    text = read(source)
    pattern = re.compile(r"(-\s+" + re.escape(instance) + r"\s+\S+\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))")
    match = pattern.search(text)
    if not match:
        stop("no placed %s in %s" % (instance, source))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    dbu = int(units.group(1)) if units else 1000
    x = int(match.group(2)) + int(round(dx_um * dbu))
    write(target, text[:match.start()] + match.group(1) + str(x) + match.group(3) + text[match.end():])
    print("damaged DEF %s: %s moved %+.1f um" % (target, instance, dx_um))


def def_replica_flipped(source, target, instance):
    # REPLICA IN ANOTHER ORIENTATION
    text = read(source)
    pattern = re.compile(r"(-\s+" + re.escape(instance) + r"\s+\S+\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\w+)(\s*;)")
    match = pattern.search(text)
    if not match:
        stop("no placed %s in %s" % (instance, source))
    flipped = "FN" if match.group(2) == "N" else "N"
    write(target, text[:match.start()] + match.group(1) + flipped + match.group(3) + text[match.end():])
    print("damaged DEF %s: %s turned from %s to %s" % (target, instance, match.group(2), flipped))


def def_rows_added(source, target, count):
    # DIE TOO TALL FOR ITS CONTENT
    # Rows are added above the top row, as a die whose height was not set from the utilisation would have.
    text = read(source)
    rows = re.findall(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;$", text, re.M)
    if not rows:
        stop("no rows in %s" % source)
    last = max(rows, key=lambda row: int(row[3]))
    first = min(rows, key=lambda row: int(row[3]))
    pitch = sorted({int(row[3]) for row in rows})
    height = pitch[1] - pitch[0] if len(pitch) > 1 else 3780
    added = []
    for number in range(1, count + 1):
        orient = "FS" if (len(rows) + number) % 2 else "N"
        added.append("ROW ROW_ADDED_%d %s %s %d %s DO %s BY 1 STEP %s 0 ;" % (
            number, last[1], first[2], int(last[3]) + number * height, orient, first[5], first[6]))
    position = text.index("\n", text.index("ROW " + last[0] + " ")) + 1
    write(target, text[:position] + "\n".join(added) + "\n" + text[position:])
    print("damaged DEF %s: %d rows of %.2f um added above the core" % (target, count, height / 1000.0))


def sdc_clock_slew(source, target, limit):
    # CLOCK SLEW LIMIT THAT THE TREE CANNOT MEET
    text = read(source)
    text += "\n# CLOCK SLEW\nset_max_transition %g -clock_path [all_clocks]\n" % limit
    write(target, text)
    print("damaged SDC %s: clock-path transitions limited to %g ns" % (target, limit))


def sdc_load(source, target, factor):
    # BOARD LOAD TOO LARGE
    # Every set_load value is multiplied.
    text = read(source)
    pattern = re.compile(r"^(\s*set_load\s+)([0-9.eE+-]+)", re.M)
    if not pattern.search(text):
        stop("no set_load in %s" % source)
    text = pattern.sub(lambda match: "%s%g" % (match.group(1), float(match.group(2)) * factor), text)
    write(target, text)
    print("damaged SDC %s: every set_load multiplied by %g" % (target, factor))


def liberty_index(source, target, cell, pin, limit):
    # PAD INPUT TABLES CUT SHORT
    # Every index_1 of the cell's pin is scaled so that it ends at the limit. The values stay as they are.
    text = read(source)
    start = text.find("cell (%s)" % cell)
    if start < 0:
        stop("no cell %s in %s" % (cell, source))
    end = text.find("\n cell (", start + 1)
    end = len(text) if end < 0 else end
    pin_start = text.find("pin (%s)" % pin, start, end)
    if pin_start < 0:
        stop("no pin %s of %s in %s" % (pin, cell, source))
    pin_end = text.find("\n    pin (", pin_start + 1, end)
    pin_end = end if pin_end < 0 else pin_end
    pattern = re.compile(r'index_1 \("([^"]*)"\)')

    def scaled(match):
        values = [float(value) for value in match.group(1).split(",")]
        return 'index_1 ("%s")' % ", ".join("%g" % (value * limit / max(values)) for value in values)

    block, count = pattern.subn(scaled, text[pin_start:pin_end])
    if not count:
        stop("no index_1 in pin %s of %s in %s" % (pin, cell, source))
    write(target, text[:pin_start] + block + text[pin_end:])
    print("damaged Liberty %s: %d index_1 lists of %s pin %s end at %g" % (target, count, cell, pin, limit))


parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["spef-capacitance", "gds-topmetal2", "current", "current-shifted",
                                     "def-replica-moved", "def-replica-flipped", "def-rows", "sdc-clock-slew",
                                     "sdc-load", "liberty-index"])
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", default="u_isram\\.u_macro:A_DOUT[0]")
parser.add_argument("--factor", type=float, default=100.0)
parser.add_argument("--layer", default="Metal5")
parser.add_argument("--instance", default="u_replica_b")
parser.add_argument("--move", type=float, default=-15.0)
parser.add_argument("--rows", type=int, default=100)
parser.add_argument("--limit", type=float, default=0.02)
parser.add_argument("--shift", type=float, default=5000.0)
parser.add_argument("--cell", default="sg13g2_IOPadInOut16mA")
parser.add_argument("--cell-pin", default="p2c")
arguments = parser.parse_args()
if not os.path.exists(arguments.source):
    stop("cannot read %s" % arguments.source)

if arguments.kind == "spef-capacitance":
    spef_capacitance(arguments.source, arguments.target, arguments.pin, arguments.factor)
elif arguments.kind == "gds-topmetal2":
    gds_topmetal2(arguments.source, arguments.target)
elif arguments.kind == "current":
    current_files(arguments.source, arguments.target, arguments.layer, arguments.factor)
elif arguments.kind == "current-shifted":
    current_shifted(arguments.source, arguments.target, arguments.layer, arguments.shift)
elif arguments.kind == "def-replica-moved":
    def_replica_moved(arguments.source, arguments.target, arguments.instance, arguments.move)
elif arguments.kind == "def-replica-flipped":
    def_replica_flipped(arguments.source, arguments.target, arguments.instance)
elif arguments.kind == "def-rows":
    def_rows_added(arguments.source, arguments.target, arguments.rows)
elif arguments.kind == "sdc-clock-slew":
    sdc_clock_slew(arguments.source, arguments.target, arguments.limit)
elif arguments.kind == "sdc-load":
    sdc_load(arguments.source, arguments.target, arguments.factor)
else:
    liberty_index(arguments.source, arguments.target, arguments.cell, arguments.cell_pin, arguments.limit)
