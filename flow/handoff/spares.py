import argparse
import math
import re
import sys


def stop(text):
    print("FAIL spares: " + text)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["replica", "rosefinch"])
parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
parser.add_argument("--lef", required=True, help="the standard-cell LEF, for the cells' sizes")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

try:
    with open(arguments.def_file) as source:
        layout = source.read()
    with open(arguments.lef) as source:
        library = source.read()
except OSError as error:
    stop(str(error))

# CELL SIZES
sizes = {}
for name, width, height in re.findall(r"^MACRO\s+(\S+)(?:(?!^END\s).)*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", library,
                                      re.M | re.S):
    sizes[name] = (float(width), float(height))

# PLACED COMPONENTS
units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)\s*;", layout, re.M)
components = re.search(r"^COMPONENTS\s+[0-9]+\s*;(.*?)^END\s+COMPONENTS", layout, re.M | re.S)
if not units or not components:
    stop("%s has no UNITS or COMPONENTS section" % arguments.def_file)
dbu = float(units.group(1))
entry = re.compile(r"-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)[^;]*;")
cells = {}
for name, master, status, x, y, orientation in entry.findall(components.group(1)):
    cells[name.replace("\\", "")] = (master, status, int(x) / dbu, int(y) / dbu, orientation)


def centre(name):
    master, status, x, y, orientation = cells[name]
    if master not in sizes:
        stop("no size for cell %s of %s in %s" % (master, name, arguments.lef))
    width, height = sizes[master]
    return x + width / 2, y + height / 2


# GROUPS
# A group is every spare_GG_* instance. A spare flop and its tie cell belong to the group whose centre is nearest.
rows = []
groups = {}
for name in cells:
    match = re.match(r"^spare_([0-9]+)_", name)
    if match:
        groups.setdefault(match.group(1), []).append(name)
        rows.append((name, match.group(1)))
if not groups:
    stop("no spare group in %s" % arguments.def_file)
centres = {}
for group, names in groups.items():
    points = [centre(name) for name in names]
    centres[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

flops = sorted(name for name in cells if re.search(r"u_spare_[^.]*\.u_flop$", name))
if not flops:
    stop("no spare flop in %s" % arguments.def_file)
for flop in flops:
    x, y = centre(flop)
    group = min(centres, key=lambda key: math.hypot(x - centres[key][0], y - centres[key][1]))
    tie = flop[: -len("u_flop")] + "u_tie"
    if tie not in cells:
        stop("spare flop %s has no tie cell %s" % (flop, tie))
    rows.append((flop, group))
    rows.append((tie, group))

# USED SPARES
# A metal-only change takes a spare by moving its pins off the tie nets. A spare gate is free while every input is on
# a net that a tie cell drives and its output on none, a diode while it is on a tie net, and a spare flop while its
# data input is on its own tie cell. Used spares leave the list, a used flop with its tie cell.
nets_section = re.search(r"^NETS\s+[0-9]+\s*;(.*?)^END\s+NETS", layout, re.M | re.S)
if not nets_section:
    stop("%s has no NETS section" % arguments.def_file)
pin_nets = {}
net_pins = {}
for net, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", nets_section.group(1), re.M | re.S):
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0]):
        instance = instance.replace("\\", "")
        if instance in cells:
            pin_nets[(instance, pin)] = net
            net_pins.setdefault(net, []).append((instance, pin))
tie_masters = {"sg13g2_tielo", "sg13g2_tiehi"}
tie_nets = {net for net, pins in net_pins.items() if any(cells[instance][0] in tie_masters for instance, pin in pins)}


def used(name):
    master = cells[name][0]
    if master in tie_masters:
        return False
    pins = [(pin, net) for (instance, pin), net in pin_nets.items() if instance == name]
    if re.search(r"u_spare_[^.]*\.u_flop$", name):
        data = [net for pin, net in pins if pin == "D"]
        return not data or data[0] not in tie_nets
    return any(net not in tie_nets for pin, net in pins)


taken = sorted(name for name, group in rows if used(name))
taken += [name[: -len("u_flop")] + "u_tie" for name in taken if name.endswith("u_flop")]
rows = [(name, group) for name, group in rows if name not in taken]
for name in taken:
    print("spare used by a metal-only change: %s (%s)" % (name, cells[name][0]))

if arguments.level == "rosefinch":
    revision = [name for name in cells if re.match(r"^u_metal_revision\.u_(high|low)_[0-9]+$", name)]
    if len(revision) != 16:
        stop("%d metal revision cells in %s, 16 expected" % (len(revision), arguments.def_file))
    rows += [(name, "metal_revision") for name in revision]

# LIST
unfixed = [name for name, group in rows if cells[name][1] != "FIXED"]
if unfixed:
    stop("%d spare cells are not fixed, such as %s" % (len(unfixed), unfixed[0]))
rows.sort(key=lambda row: (row[1], row[0]))
with open(arguments.output, "w") as target:
    target.write("instance\tcell\tx_um\ty_um\torientation\tgroup\n")
    for name, group in rows:
        master, status, x, y, orientation = cells[name]
        target.write("%s\t%s\t%.2f\t%.2f\t%s\t%s\n" % (name, master, x, y, orientation, group))
print("spares of %s: %d groups, %d spare flops, %d used, %d lines in %s" % (arguments.level, len(groups), len(flops),
                                                                              len(taken), len(rows), arguments.output))
