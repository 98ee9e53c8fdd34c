import argparse
import csv
import os
import re
import sys

# TABLE
SECTION = "Pad list"
HEADER = ["Edge", "Position (um)", "Pad cell", "Signal", "Direction", "Drive", "Supply domain", "Board budget"]
EDGES = ["south", "west", "north", "east"]
TOLERANCE_UM = 1.0

# PAD RING
# Each edge runs from its first corner: south and north from west to east, west and east from south to north. A
# position is measured from the inner side of that corner cell to the near side of the pad cell.
FIRST_CORNER = {"south": "south-west", "west": "south-west", "north": "north-west", "east": "south-east"}
ALONG = {"south": 0, "north": 0, "west": 1, "east": 1}
CORNER_MASTER = "sg13g2_Corner"
PAD_DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "POWER": "supply"}
TERMINAL_DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
ROTATED = {"E", "W", "FE", "FW"}

# A supply pad cell brings one of its ring pins out to its pad, which its LEF does not mark.
SUPPLY_PINS = {"sg13g2_IOPadVdd": "vdd", "sg13g2_IOPadVss": "vss", "sg13g2_IOPadIOVdd": "iovdd",
               "sg13g2_IOPadIOVss": "iovss"}

faults = 0


def fault(text):
    global faults
    print("FAIL " + text)
    faults += 1


def verdict(count=0):
    if faults:
        print("PAD LIST FAIL: %d faults" % faults)
        sys.exit(1)
    print("PAD LIST PASS: %d pads in their places" % count)
    sys.exit(0)


def read(path):
    with open(path) as source:
        return source.read()


def write(path, text):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as target:
        target.write(text)


def ordinal(key):
    signal, number = key
    return signal if number == 1 else "%s no. %d" % (signal, number)


def number_pads(pads):
    # Supply names repeat, so each pad is known by its signal and how many of that signal came before it.
    seen = {}
    keyed = {}
    for pad in pads:
        seen[pad["signal"]] = seen.get(pad["signal"], 0) + 1
        keyed[(pad["signal"], seen[pad["signal"]])] = pad
    return keyed


# PAD TABLE
def is_underline(line, title):
    text = line.rstrip()
    return len(text) >= max(len(title.strip()), 1) and len(set(text)) == 1 and text[0] in "=-~^\"'`#*+<>:."


def read_table(path):
    lines = read(path).splitlines()
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == SECTION and is_underline(lines[index + 1], lines[index]):
            start = index + 2
            break
    if start is None:
        fault("table: %s has no section %s" % (path, SECTION))
        return []
    end = len(lines)
    for index in range(start, len(lines) - 1):
        if lines[index].strip() and not lines[index].startswith(" ") and is_underline(lines[index + 1], lines[index]):
            end = index
            break
    section = lines[start:end]

    directives = [index for index, line in enumerate(section) if line.startswith(".. csv-table::")]
    if len(directives) != 1:
        fault("table: section %s holds %d csv tables, expected one" % (SECTION, len(directives)))
        return []
    index = directives[0] + 1
    header = None
    while index < len(section) and section[index].strip().startswith(":"):
        option = section[index].strip()
        if option.startswith(":header:"):
            header = next(csv.reader([option[len(":header:"):].strip()], skipinitialspace=True))
        index += 1
    if header != HEADER:
        fault("table: header %s, expected %s" % (header, HEADER))
        return []

    rows = []
    for number, line in enumerate(section[index:], start + index + 1):
        if not line.strip():
            continue
        if not line.startswith(" "):
            break
        fields = next(csv.reader([line.strip()], skipinitialspace=True))
        if len(fields) != len(HEADER):
            fault("table: line %d has %d fields, expected %d: %s" % (number, len(fields), len(HEADER), line.strip()))
            continue
        edge, position, cell, signal, direction, drive, domain, budget = [field.strip() for field in fields]
        if edge not in EDGES:
            fault("table: line %d names no edge: %s" % (number, edge))
            continue
        try:
            position = float(position)
        except ValueError:
            fault("table: line %d has no position: %s" % (number, position))
            continue
        rows.append({"edge": edge, "position": position, "cell": cell, "signal": signal.strip("`"),
                     "direction": direction, "drive": drive, "line": number})

    # Rows stand by edge and along each edge, as the ring is read.
    for edge in EDGES:
        on_edge = [row for row in rows if row["edge"] == edge]
        for order, row in enumerate(on_edge, 1):
            row["order"] = order
        for before, after in zip(on_edge, on_edge[1:]):
            if after["position"] <= before["position"]:
                fault("table: %s at %.2f um follows %s at %.2f um on the %s edge" % (
                    after["signal"], after["position"], before["signal"], before["position"], edge))
    edge_rank = dict((edge, rank) for rank, edge in enumerate(EDGES))
    if [row["edge"] for row in rows] != sorted((row["edge"] for row in rows), key=edge_rank.get):
        fault("table: edges are not listed in the order %s" % ", ".join(EDGES))
    return rows


# FLOORPLAN SCRIPT
def compare_pinout(rows, path):
    text = read(path)
    block = re.search(r"^set pinout \{\n(.*?)^\}", text, re.M | re.S)
    edges = dict(re.findall(r"(south|west|north|east)\s+\{([^}]*)\}", block.group(1))) if block else {}
    if sorted(edges) != sorted(EDGES):
        fault("floorplan: no pinout of four edges in %s" % path)
        return
    for edge in EDGES:
        script = edges[edge].split()
        table = [row["signal"] for row in rows if row["edge"] == edge]
        if script != table:
            first = next((index for index, pair in enumerate(zip(script, table)) if pair[0] != pair[1]),
                         min(len(script), len(table)))
            fault("floorplan: the %s edge differs from pad %d on, %s in the script, %s in the table" % (
                edge, first + 1, " ".join(script[first:first + 3]) or "nothing",
                " ".join(table[first:first + 3]) or "nothing"))
    print("floorplan: pinout of %s read" % path)


# LAYOUT
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in read(path).splitlines():
            fields = line.split()
            if fields[:1] == ["MACRO"] and len(fields) > 1:
                name = fields[1]
                masters[name] = {"class": [], "size": None}
            elif name and fields[:1] == ["CLASS"]:
                masters[name]["class"] = [field for field in fields[1:] if field != ";"]
            elif name and fields[:1] == ["SIZE"] and len(fields) >= 4:
                masters[name]["size"] = (float(fields[1]), float(fields[3]))
            elif name and fields[:2] == ["END", name]:
                name = None
    return masters


def def_section(text, name):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not match:
        fault("layout: no %s section" % name)
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def connections(statement):
    # The pin list stands before the first option of a net.
    head = statement.split(" + ", 1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def read_layout(path, masters):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fault("layout: %s gives no units or no rectangular die area" % path)
        return None
    dbu = float(units.group(1))
    die = [int(value) / dbu for value in die.groups()]

    cells = []
    for statement in def_section(text, "COMPONENTS"):
        fields = statement.split()
        name, master = fields[1], fields[2]
        if master not in masters:
            continue
        placement = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        cell = {"name": name, "master": master, "class": masters[master]["class"], "box": None}
        if placement and masters[master]["size"]:
            x, y = int(placement.group(1)) / dbu, int(placement.group(2)) / dbu
            width, height = masters[master]["size"]
            if placement.group(3) in ROTATED:
                width, height = height, width
            cell["box"] = (x, y, x + width, y + height)
        cells.append(cell)

    nets = {}
    rings = {}
    terminals = {}
    for section in ("SPECIALNETS", "NETS"):
        for statement in def_section(text, section):
            name = statement.split()[1]
            for component, pin in connections(statement):
                if component == "PIN":
                    terminals.setdefault(name, set()).add(pin)
                elif component == "*":
                    rings[pin] = name
                else:
                    nets[(component, pin)] = name
    directions = {}
    for statement in def_section(text, "PINS"):
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        if direction:
            directions[statement.split()[1]] = direction.group(1)
    return {"die": die, "cells": cells, "nets": nets, "rings": rings, "terminals": terminals,
            "directions": directions}


def overlap(low, high, other_low, other_high):
    return min(high, other_high) - max(low, other_low)


def layout_pads(layout):
    x0, y0, x1, y1 = layout["die"]
    centre = ((x0 + x1) / 2, (y0 + y1) / 2)
    corners = {}
    pads = []
    bonds = []
    for cell in layout["cells"]:
        kind = cell["class"]
        if kind[:1] == ["PAD"] and cell["master"] == CORNER_MASTER:
            if cell["box"] is None:
                fault("layout: corner %s is not placed" % cell["name"])
                continue
            box = cell["box"]
            name = "%s-%s" % ("south" if box[1] + box[3] < 2 * centre[1] else "north",
                              "west" if box[0] + box[2] < 2 * centre[0] else "east")
            if name in corners:
                fault("layout: two corner cells in the %s corner" % name)
            corners[name] = box
        elif kind[:1] == ["PAD"] and kind[1:2] and kind[1] in PAD_DIRECTIONS:
            if cell["box"] is None:
                fault("layout: pad cell %s is not placed" % cell["name"])
                continue
            pads.append(cell)
        elif kind[:1] == ["COVER"] and cell["box"] is not None:
            bonds.append(cell)
    missing = [name for name in ("south-west", "north-west", "south-east") if name not in corners]
    if missing:
        fault("layout: no corner cell in the %s corner" % " or ".join(missing))
        return []
    print("die %.2f x %.2f um, %d pad cells, %d bond pads, corner cells %s" % (
        x1 - x0, y1 - y0, len(pads), len(bonds),
        ", ".join("%s at (%.2f %.2f)" % (name, box[0], box[1]) for name, box in sorted(corners.items()))))

    # Box side that faces the die edge, and where the corner cells put it
    outer = {"south": (1, corners["south-west"][1]), "west": (0, corners["south-west"][0]),
             "north": (3, corners["north-west"][3]), "east": (2, corners["south-east"][2])}

    placed = []
    for cell in pads:
        box = cell["box"]
        gaps = {"south": box[1] - y0, "north": y1 - box[3], "west": box[0] - x0, "east": x1 - box[2]}
        edge = min(EDGES, key=lambda side: gaps[side])
        side, ring = outer[edge]
        if abs(box[side] - ring) > TOLERANCE_UM:
            fault("layout: pad cell %s at (%.2f %.2f) stands off the %s pad row" % (
                cell["name"], box[0], box[1], edge))
        along = ALONG[edge]
        corner = corners[FIRST_CORNER[edge]]
        position = box[along] - corner[along + 2]

        # The signal is the terminal on the net of the cell's pad.
        pin = SUPPLY_PINS.get(cell["master"], "pad") if cell["class"][1] == "POWER" else "pad"
        net = layout["nets"].get((cell["name"], pin), layout["rings"].get(pin))
        found = sorted(layout["terminals"].get(net, ()))
        signal = None
        if net is None or len(found) != 1:
            fault("layout: pad cell %s has its pad on %s, which leaves the chip through %d terminals" % (
                cell["name"], net or "no net", len(found)))
        else:
            signal = found[0]

        # The bond pad lies outside the cell's outer side, across the cell's span, and carries the same net.
        facing = []
        for bond in bonds:
            span = overlap(bond["box"][along], bond["box"][along + 2], box[along], box[along + 2])
            outside = (bond["box"][3] <= box[1] + TOLERANCE_UM if edge == "south" else
                       bond["box"][1] >= box[3] - TOLERANCE_UM if edge == "north" else
                       bond["box"][2] <= box[0] + TOLERANCE_UM if edge == "west" else
                       bond["box"][0] >= box[2] - TOLERANCE_UM)
            if span > 0 and outside:
                facing.append((abs(bond["box"][side] - box[side]), bond))
        if not facing:
            fault("layout: pad cell %s has no bond pad outside it" % cell["name"])
        else:
            bond = min(facing, key=lambda item: item[0])[1]
            offset = (bond["box"][along] + bond["box"][along + 2] - box[along] - box[along + 2]) / 2
            if abs(offset) > TOLERANCE_UM:
                fault("layout: the bond pad of %s is %.2f um off the cell's centre" % (cell["name"], offset))
            bond_net = layout["nets"].get((bond["name"], "pad"))
            if bond_net != net:
                fault("layout: pad cell %s has its pad on %s but its bond pad on %s" % (cell["name"], net, bond_net))
        placed.append({"edge": edge, "position": position, "cell": cell["master"], "signal": signal,
                       "name": cell["name"], "direction": PAD_DIRECTIONS[cell["class"][1]]})

    ordered = []
    for edge in EDGES:
        on_edge = sorted((pad for pad in placed if pad["edge"] == edge), key=lambda pad: pad["position"])
        for order, pad in enumerate(on_edge, 1):
            pad["order"] = order
        ordered += on_edge
        if on_edge:
            print("%s edge: %d pads from %.2f to %.2f um, first corner %s" % (
                edge, len(on_edge), on_edge[0]["position"], on_edge[-1]["position"], FIRST_CORNER[edge]))
    return [pad for pad in ordered if pad["signal"] is not None]


# COMPARISON
def compare(rows, pads, layout):
    table = number_pads(rows)
    placed = number_pads(pads)
    counts = dict((edge, sum(1 for row in rows if row["edge"] == edge)) for edge in EDGES)
    for key, row in table.items():
        label = ordinal(key)
        pad = placed.get(key)
        if pad is None:
            fault("%s: %s edge at %.2f um in the table (line %d), no such pad in the layout" % (
                label, row["edge"], row["position"], row["line"]))
            continue
        if pad["edge"] != row["edge"]:
            fault("%s: %s edge in the table, %s edge in the layout (%s)" % (
                label, row["edge"], pad["edge"], pad["name"]))
            continue
        if pad["order"] != row["order"]:
            fault("%s: order, pad %d of %d on the %s edge in the table, pad %d in the layout" % (
                label, row["order"], counts[row["edge"]], row["edge"], pad["order"]))
        if pad["cell"] != row["cell"]:
            fault("%s: cell %s in the table, %s in the layout (%s)" % (label, row["cell"], pad["cell"], pad["name"]))
        if abs(pad["position"] - row["position"]) > TOLERANCE_UM:
            fault("%s: position %.2f um from the %s corner in the table, %.2f um in the layout" % (
                label, row["position"], FIRST_CORNER[row["edge"]], pad["position"]))
        if row["direction"] != pad["direction"]:
            fault("%s: direction %s in the table, %s cell in the layout" % (label, row["direction"], pad["direction"]))
        terminal = layout["directions"].get(pad["signal"])
        if pad["direction"] != "supply" and TERMINAL_DIRECTIONS.get(terminal) != row["direction"]:
            fault("%s: direction %s in the table, terminal %s in the layout" % (label, row["direction"], terminal))
        # The kit names an output's drive in the cell, as in sg13g2_IOPadOut16mA.
        strength = re.search(r"(\d+)mA$", pad["cell"])
        drive = "%s mA" % strength.group(1) if strength else ""
        if row["drive"] != drive:
            fault("%s: drive '%s' in the table, '%s' for cell %s" % (label, row["drive"], drive, pad["cell"]))
    for key, pad in placed.items():
        if key not in table:
            fault("%s: pad cell %s on the %s edge at %.2f um, not in the table" % (
                ordinal(key), pad["name"], pad["edge"], pad["position"]))
    for edge in EDGES:
        on_edge = [pad for pad in pads if pad["edge"] == edge]
        print("%s edge: %d pads in the table, %d in the layout" % (edge, counts[edge], len(on_edge)))


def check(arguments):
    for path in [arguments.table, arguments.floorplan, arguments.def_file] + arguments.lef:
        if not os.path.isfile(path):
            fault("missing input: %s" % path)
    if faults:
        verdict()
    rows = read_table(arguments.table)
    print("table: %d pads in section %s of %s" % (len(rows), SECTION, arguments.table))
    compare_pinout(rows, arguments.floorplan)
    masters = read_lef(arguments.lef)
    if CORNER_MASTER not in masters:
        fault("layout: the LEFs hold no %s" % CORNER_MASTER)
        verdict()
    layout = read_layout(arguments.def_file, masters)
    if layout is None:
        verdict()
    pads = layout_pads(layout)
    print("layout: %d pads with a signal in %s" % (len(pads), arguments.def_file))
    if not rows or not pads:
        fault("nothing to compare: %d pads in the table, %d in the layout" % (len(rows), len(pads)))
        verdict()
    compare(rows, pads, layout)
    # The pad list of the hand-off is written only from a layout that matches the table.
    if arguments.write and not faults:
        with open(arguments.write, "w") as target:
            target.write("edge\torder\tposition_um\tcell\tsignal\tdirection\tdrive\tinstance\n")
            for pad in pads:
                strength = re.search(r"(\d+)mA$", pad["cell"])
                target.write("%s\t%d\t%.2f\t%s\t%s\t%s\t%s\t%s\n" % (
                    pad["edge"], pad["order"], pad["position"], pad["cell"], pad["signal"], pad["direction"],
                    "%s mA" % strength.group(1) if strength else "", pad["name"]))
        print("pad list: %d pads written to %s" % (len(pads), arguments.write))
    verdict(len(rows))


# DAMAGED LAYOUTS
def placement(text, instance):
    pattern = re.compile(r"^(\s*- %s \S+\s+\+ (?:PLACED|FIXED) )\( (-?\d+) (-?\d+) \) (\S+)" % re.escape(instance),
                         re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        print("pad_list: %d placed components named %s" % (len(found), instance))
        sys.exit(2)
    return found[0]


def swap(arguments):
    text = read(arguments.source)
    first = placement(text, arguments.first)
    second = placement(text, arguments.second)
    edits = sorted([(first, second), (second, first)], key=lambda pair: pair[0].start(), reverse=True)
    for target, source in edits:
        text = text[:target.start()] + "%s( %s %s ) %s" % (target.group(1), *source.groups()[1:]) + text[target.end():]
    write(arguments.target, text)
    print("damaged DEF %s: %s and %s trade places" % (arguments.target, arguments.first, arguments.second))


def move(arguments):
    text = read(arguments.source)
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    found = placement(text, arguments.instance)
    x = int(found.group(2)) + int(round(arguments.dx * dbu))
    y = int(found.group(3)) + int(round(arguments.dy * dbu))
    text = text[:found.start()] + "%s( %d %d ) %s" % (found.group(1), x, y, found.group(4)) + text[found.end():]
    write(arguments.target, text)
    print("damaged DEF %s: %s moved by (%g %g) um" % (arguments.target, arguments.instance, arguments.dx, arguments.dy))


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
checking = commands.add_parser("check", help="compare the placed pads with the pad table")
checking.add_argument("--table", required=True, help="the document that holds the pad table")
checking.add_argument("--floorplan", required=True, help="the chip's floorplan script, which holds the pinout")
checking.add_argument("--def", dest="def_file", required=True, help="the chip's DEF")
checking.add_argument("--lef", nargs="+", required=True, help="LEFs of the pad, corner and bond pad cells")
checking.add_argument("--write", help="write the placed pads, edge by edge from the first corner, to this TSV")
swapping = commands.add_parser("swap", help="copy a DEF with two components trading places")
swapping.add_argument("source")
swapping.add_argument("target")
swapping.add_argument("first")
swapping.add_argument("second")
moving = commands.add_parser("move", help="copy a DEF with one component moved")
moving.add_argument("source")
moving.add_argument("target")
moving.add_argument("instance")
moving.add_argument("--dx", type=float, default=0.0, help="um")
moving.add_argument("--dy", type=float, default=0.0, help="um")

if __name__ == "__main__":
    try:
        arguments = parser.parse_args()
    except SystemExit as error:
        if error.code and sys.argv[1:2] == ["check"]:
            fault("missing input: the arguments could not be read")
            verdict()
        raise
    {"check": check, "swap": swap, "move": move}[arguments.command](arguments)
