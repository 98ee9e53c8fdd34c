import argparse
import collections
import csv
import glob
import hashlib
import json
import math
import os
import re
import sys

from openroad import Design, Tech

# Positions in the current files are rounded to 0.1 nm, so a node is taken to lie on a shape within this margin.
MARGIN_UM = 0.002
BIN_UM = 20.0
# Farthest that a via segment's node may lie from the via array it is matched to through the crossing of its wires.
CROSSING_REACH_UM = 10.0

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--ir", required=True, help="ir folder of the level's last whole sign-off run")
parser.add_argument("--tech-lef", required=True, help="technology LEF that the layout was made with")
parser.add_argument("--kit-lef", required=True, help="the kit's own technology LEF, compared with it")
parser.add_argument("--lef", nargs="*", default=[], help="cell, macro and block LEFs of the layout")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"], help="supply nets that must have a current file")

faults = 0


def fault(text):
    global faults
    print("FAIL " + text)
    faults += 1


def verdict():
    if faults:
        print("ELECTROMIGRATION FAIL: %d faults" % faults)
        sys.exit(1)
    print("ELECTROMIGRATION PASS")
    sys.exit(0)


def read_limits(path):
    # DCCURRENTDENSITY AVERAGE of each layer, in mA per um of width on a routing layer and in mA per cut on a cut
    # layer. LEF would read a cut layer's value per square micron, but the kit's process specification (section
    # Maximum Current Densities) gives these same values per via, for 11 years at 105 C.
    limits = {}
    types = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            line = line.split("#", 1)[0].strip()
            start = re.match(r"LAYER\s+(\S+)", line)
            if start:
                layer = start.group(1)
                continue
            if layer is None:
                continue
            if re.match(r"END\s+" + re.escape(layer) + r"$", line):
                layer = None
                continue
            kind = re.match(r"TYPE\s+(\w+)", line)
            if kind:
                types[layer] = kind.group(1)
            if line.startswith("DCCURRENTDENSITY"):
                value = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;$", line)
                if not value:
                    raise ValueError("%s, layer %s: cannot read '%s'" % (path, layer, line))
                limits[layer] = float(value.group(1))
    return limits, types


# INPUTS
try:
    arguments = parser.parse_args()
except SystemExit:
    fault("missing input: the arguments could not be read")
    verdict()
required = [arguments.def_file, arguments.tech_lef, arguments.kit_lef] + arguments.lef
for path in required:
    if not os.path.isfile(path):
        fault("missing input: %s" % path)
current_files = {}
for net in arguments.nets:
    path = os.path.join(arguments.ir, net + ".current.csv")
    if not os.path.isfile(path):
        fault("missing input: %s" % path)
    current_files[net] = path
if faults:
    verdict()
# The currents must come from a run on this layout: its report records the hash of each file that it read.
report = os.path.join(os.path.dirname(os.path.normpath(arguments.ir)), "report.json")
try:
    with open(report) as source:
        run_inputs = json.load(source).get("inputs", {})
    with open(arguments.def_file, "rb") as source:
        layout_hash = hashlib.sha256(source.read()).hexdigest()
except (OSError, ValueError) as error:
    fault("missing input: cannot tell which layout %s read: %s" % (arguments.ir, error))
    verdict()
if layout_hash not in run_inputs.values():
    fault("%s read another layout than %s: its currents are stale" % (os.path.dirname(report), arguments.def_file))
    verdict()
print("currents of %s, which read %s" % (os.path.dirname(report), arguments.def_file))
others = sorted(set(os.path.basename(path)[: -len(".current.csv")]
                    for path in glob.glob(os.path.join(arguments.ir, "*.current.csv"))) - set(arguments.nets))
for net in others:
    current_files[net] = os.path.join(arguments.ir, net + ".current.csv")

# LIMITS
try:
    limits, layer_types = read_limits(arguments.tech_lef)
    kit_limits, _ = read_limits(arguments.kit_lef)
except (OSError, ValueError) as error:
    fault("the limits could not be read: %s" % error)
    verdict()
if not limits:
    fault("%s holds no DCCURRENTDENSITY" % arguments.tech_lef)
    verdict()
print("limits from %s: %s" % (arguments.tech_lef, ", ".join(
    "%s %g mA/%s" % (layer, value, "cut" if layer_types.get(layer) == "CUT" else "um")
    for layer, value in limits.items())))
if kit_limits == limits:
    print("the kit's %s gives the same limits" % arguments.kit_lef)
else:
    differing = sorted(set(limits) | set(kit_limits))
    print("the kit's %s differs: %s" % (arguments.kit_lef, ", ".join(
        "%s %s against %s" % (layer, kit_limits.get(layer, "none"), limits.get(layer, "none"))
        for layer in differing if kit_limits.get(layer) != limits.get(layer))))

# LAYOUT
tech = Tech()
for path in [arguments.tech_lef] + arguments.lef:
    tech.readLef(path)
design = Design(tech)
design.readDef(arguments.def_file)
block = design.getBlock()
if block is None:
    fault("%s could not be read" % arguments.def_file)
    verdict()
dbu = block.getDbUnitsPerMicron()
# Sign-off solves only some supplies. The others are named here, as they go unjudged.
unsolved = sorted(net.getName() for net in block.getNets()
                  if net.getSigType() in ("POWER", "GROUND") and net.getName() not in current_files)
if unsolved:
    print("supply nets of %s with no current file in %s, not judged: %s" % (arguments.def_file, arguments.ir,
                                                                           ", ".join(unsolved)))


def cut_count(sbox):
    via = sbox.getBlockVia()
    if via is not None:
        if via.hasParams():
            params = via.getViaParams()
            return params.getCutLayer().getName(), params.getNumCutRows() * params.getNumCutCols()
        boxes = via.getBoxes()
    else:
        via = sbox.getTechVia()
        boxes = via.getBoxes()
    cuts = [box for box in boxes if box.getTechLayer() is not None and box.getTechLayer().getType() == "CUT"]
    if not cuts:
        return None, 0
    return cuts[0].getTechLayer().getName(), len(cuts)


def bins_of(x0, y0, x1, y1):
    for bx in range(int(math.floor(x0 / BIN_UM)), int(math.floor(x1 / BIN_UM)) + 1):
        for by in range(int(math.floor(y0 / BIN_UM)), int(math.floor(y1 / BIN_UM)) + 1):
            yield bx, by


def collect(net_name):
    # Wires by layer and vias by the pair of metals they join, each in bins of BIN_UM for lookup by point.
    net = block.findNet(net_name)
    if net is None:
        return None, None
    wires = collections.defaultdict(lambda: collections.defaultdict(list))
    vias = collections.defaultdict(lambda: collections.defaultdict(list))

    def add_wire(layer, x0, y0, x1, y1):
        rect = (x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu)
        for key in bins_of(*rect):
            wires[layer][key].append(rect)

    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                cut_layer, cuts = cut_count(sbox)
                via = sbox.getBlockVia() or sbox.getTechVia()
                bottom = via.getBottomLayer().getName()
                top = via.getTopLayer().getName()
                rect = (sbox.xMin() / dbu, sbox.yMin() / dbu, sbox.xMax() / dbu, sbox.yMax() / dbu)
                for key in bins_of(*rect):
                    vias[(bottom, top)][key].append((rect, cut_layer, cuts))
            else:
                add_wire(sbox.getTechLayer().getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                add_wire(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    # The solver also runs current through the supply pins of cells, macros and blocks, along their own metal.
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            if layer is None or layer.getType() != "ROUTING":
                continue
            add_wire(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
    return wires, vias


def inside(rect, x, y):
    return rect[0] - MARGIN_UM <= x <= rect[2] + MARGIN_UM and rect[1] - MARGIN_UM <= y <= rect[3] + MARGIN_UM


def wire_width(wires, layer, x0, y0, x1, y1):
    # The widest shape that holds the whole segment, measured across it. A segment that no single shape holds takes
    # the narrowest of the shapes at its two ends. The solver also joins nodes diagonally inside the pin shapes of
    # cells, and such a segment takes the smaller side of its shape.
    candidates = wires.get(layer, {})
    key0 = (int(math.floor(x0 / BIN_UM)), int(math.floor(y0 / BIN_UM)))
    key1 = (int(math.floor(x1 / BIN_UM)), int(math.floor(y1 / BIN_UM)))

    def across(rect):
        if y0 == y1:
            return rect[3] - rect[1]
        if x0 == x1:
            return rect[2] - rect[0]
        return min(rect[2] - rect[0], rect[3] - rect[1])

    whole = [across(rect) for rect in candidates.get(key0, []) if inside(rect, x0, y0) and inside(rect, x1, y1)]
    if whole:
        return max(whole)
    ends = []
    for key, x, y in ((key0, x0, y0), (key1, x1, y1)):
        at_end = [across(rect) for rect in candidates.get(key, []) if inside(rect, x, y)]
        if not at_end:
            return None
        ends.append(max(at_end))
    return min(ends)


def distance(rect, x, y):
    return math.hypot(max(rect[0] - x, 0.0, x - rect[2]), max(rect[1] - y, 0.0, y - rect[3]))


def overlaps(first, second):
    return (first[0] <= second[2] + MARGIN_UM and second[0] <= first[2] + MARGIN_UM and
            first[1] <= second[3] + MARGIN_UM and second[1] <= first[3] + MARGIN_UM)


def find_via(vias, bottom, top, x0, y0, x1, y1):
    candidates = vias.get((bottom, top), {})
    found = []
    for x, y in ((x1, y1), (x0, y0)):
        key = (int(math.floor(x / BIN_UM)), int(math.floor(y / BIN_UM)))
        found = [entry for entry in candidates.get(key, []) if inside(entry[0], x, y)]
        if found:
            break
    if not found:
        return None
    # Where via arrays overlap at a node, the smallest one is taken.
    return min(found, key=lambda entry: entry[2])


def find_crossing_via(wires, vias, layer0, x0, y0, layer1, x1, y1):
    # The solver joins a via array to nodes of its own grid on the two metals, and these can both lie outside the
    # array, a few microns along the wires (TopVia2 of the chip's grid). Such a segment is matched to the array that
    # joins the shape holding its first node to the shape holding its second, nearest to the two nodes.
    def holding(layer, x, y):
        key = (int(math.floor(x / BIN_UM)), int(math.floor(y / BIN_UM)))
        return [rect for rect in wires.get(layer, {}).get(key, []) if inside(rect, x, y)]

    below = holding(layer0, x0, y0)
    above = holding(layer1, x1, y1)
    if not below or not above:
        return None, None
    window = (min(x0, x1) - CROSSING_REACH_UM, min(y0, y1) - CROSSING_REACH_UM,
              max(x0, x1) + CROSSING_REACH_UM, max(y0, y1) + CROSSING_REACH_UM)
    best = None
    for pair in ((layer0, layer1), (layer1, layer0)):
        candidates = vias.get(pair, {})
        seen = set()
        for key in bins_of(*window):
            for entry in candidates.get(key, []):
                rect = entry[0]
                if rect in seen:
                    continue
                seen.add(rect)
                if not any(overlaps(rect, shape) for shape in below):
                    continue
                if not any(overlaps(rect, shape) for shape in above):
                    continue
                reach = max(distance(rect, x0, y0), distance(rect, x1, y1))
                if reach <= CROSSING_REACH_UM and (best is None or (reach, entry[2]) < (best[1], best[0][2])):
                    best = (entry, reach)
    if best is None:
        return None, None
    return best


# CURRENTS
# A via array can join several nodes of the metal below it, and the solver then gives it one segment for each. Its
# current is the sum of those segments.
worst = {}
unmatched = collections.Counter()
unmatched_example = {}
over = []
segments = 0
via_currents = collections.defaultdict(float)
via_places = {}
crossings = 0
crossing_reach = 0.0


def judge(net_name, layer, density, milliamperes, where):
    if layer not in limits:
        unmatched["no limit for " + layer] += 1
        return
    ratio = density / limits[layer]
    if (net_name, layer) not in worst or ratio > worst[(net_name, layer)][0]:
        worst[(net_name, layer)] = (ratio, milliamperes, density, where)
    if ratio > 1.0:
        over.append((ratio, where, milliamperes))


for net_name, path in current_files.items():
    wires, vias = collect(net_name)
    if wires is None:
        fault("net %s of %s is not in %s" % (net_name, path, arguments.def_file))
        continue
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header is None or [field.strip() for field in header[:7]] != [
                "Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                "Node1 Y location", "Current"]:
            fault("%s: unexpected header %s" % (path, header))
            continue
        for line_number, row in enumerate(reader, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = (row[0], float(row[1]), float(row[2]), row[3],
                                                           float(row[4]), float(row[5]), float(row[6]))
            except (ValueError, IndexError):
                fault("%s:%d: cannot read %s" % (path, line_number, row))
                continue
            segments += 1
            milliamperes = abs(amperes) * 1e3
            if layer0 == layer1:
                if x0 == x1 and y0 == y1:
                    continue
                width = wire_width(wires, layer0, x0, y0, x1, y1)
                if width is None or width <= 0:
                    unmatched[layer0] += 1
                    unmatched_example.setdefault(layer0, (net_name, x0, y0, x1, y1))
                    continue
                density = milliamperes / width
                where = "%s %s (%.3f %.3f) to (%.3f %.3f), %.3f um wide" % (net_name, layer0, x0, y0, x1, y1, width)
                judge(net_name, layer0, density, milliamperes, where)
            else:
                via = find_via(vias, layer0, layer1, x0, y0, x1, y1)
                if via is None:
                    via = find_via(vias, layer1, layer0, x1, y1, x0, y0)
                if via is None:
                    via, reach = find_crossing_via(wires, vias, layer0, x0, y0, layer1, x1, y1)
                    if via is not None:
                        crossings += 1
                        crossing_reach = max(crossing_reach, reach)
                if via is None or not via[2]:
                    unmatched[layer0 + "-" + layer1] += 1
                    unmatched_example.setdefault(layer0 + "-" + layer1, (net_name, x0, y0, x1, y1))
                    continue
                rect, cut_layer, cuts = via
                key = (net_name, cut_layer, rect)
                via_currents[key] += milliamperes
                via_places[key] = cuts
for (net_name, cut_layer, rect), milliamperes in via_currents.items():
    cuts = via_places[(net_name, cut_layer, rect)]
    where = "%s %s at (%.3f %.3f), %d cuts" % (net_name, cut_layer, (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2,
                                               cuts)
    judge(net_name, cut_layer, milliamperes / cuts, milliamperes, where)

# FIGURES
print("%d segments and vias of %s from %s, %d vias" % (segments, ", ".join(current_files), arguments.ir,
                                                        len(via_currents)))
if crossings:
    print("%d via segments have neither node inside their via array and were matched to the array where their "
          "wires cross, at most %.3f um from a node" % (crossings, crossing_reach))
print("%-6s %-10s %10s %12s %12s %10s  %s" % ("rail", "layer", "limit", "worst", "current mA", "ratio", "where"))
for net_name in current_files:
    for layer in limits:
        if (net_name, layer) not in worst:
            continue
        ratio, milliamperes, density, where = worst[(net_name, layer)]
        unit = "mA/cut" if layer_types.get(layer) == "CUT" else "mA/um"
        print("%-6s %-10s %10s %12.4g %12.4g %9.2f%%  %s" % (net_name, layer, "%g %s" % (limits[layer], unit),
                                                             density, milliamperes, 100 * ratio, where))
for net_name in current_files:
    judged = [(value[0], layer) for (net, layer), value in worst.items() if net == net_name]
    if judged:
        ratio, layer = max(judged)
        print("%s worst: %.2f%% of the limit on %s" % (net_name, 100 * ratio, layer))
    else:
        fault("no segment of %s was judged" % net_name)

# VERDICT
for what, count in sorted(unmatched.items()):
    example = ""
    if what in unmatched_example:
        example = ", such as %s (%.3f %.3f) to (%.3f %.3f)" % unmatched_example[what]
    fault("%d segments on %s match no shape of %s%s" % (count, what, arguments.def_file, example))
over.sort(reverse=True)
for ratio, where, milliamperes in over[:10]:
    fault("over the limit: %.2f times, %.4g mA in %s" % (ratio, milliamperes, where))
if len(over) > 10:
    fault("%d more segments over the limit" % (len(over) - 10))
if segments == 0:
    fault("the current files hold no segments")
verdict()
