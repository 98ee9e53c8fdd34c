import argparse
import itertools
import math
import os
import sys

from openroad import Design, Tech

# LIMITS
# Replica regions keep 30 um apart, so that one particle track upsets one copy only.
SEPARATION_UM = 30.0
REPLICAS = ["u_replica_a", "u_replica_b", "u_replica_c"]
REPLICA_MASTER = "replica"

# Utilisation is standard-cell and SRAM area over the chip core, against a target of 52% held to half a point either
# way. Half a point is about 10 um of core height, so the floorplan's whole rows reach it with room to spare.
UTILISATION_TARGET = 0.52
UTILISATION_TOLERANCE = 0.005

# Fill, decap, antenna and tap cells hold no logic and are counted apart.
EXCLUDED_TYPES = {"CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP"}

faults = 0


def fault(text):
    global faults
    print("FAIL " + text)
    faults += 1


def verdict():
    if faults:
        print("SEPARATION AND UTILISATION FAIL: %d faults" % faults)
        sys.exit(1)
    print("SEPARATION AND UTILISATION PASS")
    sys.exit(0)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="the chip's placed or final DEF")
parser.add_argument("--replica-def", required=True, help="the replica's final DEF")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell, macro and block LEFs")
try:
    arguments = parser.parse_args()
except SystemExit:
    fault("missing input: the arguments could not be read")
    verdict()
for path in [arguments.def_file, arguments.replica_def] + arguments.lef:
    if not os.path.isfile(path):
        fault("missing input: %s" % path)
if faults:
    verdict()


# Each layout keeps its own technology object, which owns the database, for as long as its block is read.
layouts = []


def read_layout(def_file):
    tech = Tech()
    for lef in arguments.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_file)
    block = design.getBlock()
    if block is None:
        fault("%s could not be read" % def_file)
        verdict()
    layouts.append((tech, design))
    return block


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / float(dbu * dbu)


def count_cells(block):
    # Standard cells and SRAMs by area; blocks, pads and physical-only cells apart.
    dbu = block.getDbUnitsPerMicron()
    cells = sram = excluded = 0.0
    blocks = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isPad() or master.getType() in ("COVER", "COVER_BUMP") or master.getType().startswith("PAD"):
            continue
        if master.isBlock():
            if master.getName() == REPLICA_MASTER:
                blocks.append(inst)
            else:
                sram += area_um2(master, dbu)
        elif master.getType() in EXCLUDED_TYPES:
            excluded += area_um2(master, dbu)
        else:
            cells += area_um2(master, dbu)
    return cells, sram, excluded, blocks


# CHIP
chip = read_layout(arguments.def_file)
dbu = chip.getDbUnitsPerMicron()
core = chip.getCoreArea()
core_width = core.dx() / float(dbu)
core_height = core.dy() / float(dbu)
core_area = core_width * core_height
print("chip %s from %s: core %.2f x %.2f um at (%.2f %.2f)" % (
    chip.getName(), arguments.def_file, core_width, core_height, core.xMin() / float(dbu), core.yMin() / float(dbu)))
top_cells, top_sram, top_excluded, replicas = count_cells(chip)

# SEPARATION
found = sorted(inst.getName() for inst in replicas)
if found != REPLICAS:
    fault("replicas: expected %s, found %s" % (" ".join(REPLICAS), " ".join(found) or "none"))
placed = [inst for inst in replicas if inst.isPlaced()]
for inst in replicas:
    if not inst.isPlaced():
        fault("replica %s is not placed" % inst.getName())
orientations = sorted({inst.getOrient() for inst in placed})
if len(orientations) > 1:
    fault("replicas differ in orientation: %s" % ", ".join(
        "%s %s" % (inst.getName(), inst.getOrient()) for inst in sorted(placed, key=lambda inst: inst.getName())))
elif orientations:
    print("replicas all placed %s" % orientations[0])

closest = None
for first, second in itertools.combinations(sorted(placed, key=lambda inst: inst.getName()), 2):
    a = first.getBBox()
    b = second.getBBox()
    dx = max(0, b.xMin() - a.xMax(), a.xMin() - b.xMax()) / float(dbu)
    dy = max(0, b.yMin() - a.yMax(), a.yMin() - b.yMax()) / float(dbu)
    distance = math.hypot(dx, dy)
    text = "%s to %s: %.2f um edge to edge" % (first.getName(), second.getName(), distance)
    if distance < SEPARATION_UM:
        fault("separation %s, at least %.0f um required" % (text, SEPARATION_UM))
    else:
        print("separation %s" % text)
    if closest is None or distance < closest[0]:
        closest = (distance, text)
if closest is not None and closest[0] >= SEPARATION_UM:
    print("PASS separation: closest pair %s, limit %.0f um" % (closest[1], SEPARATION_UM))

# UTILISATION
replica = read_layout(arguments.replica_def)
replica_cells, replica_sram, replica_excluded, nested = count_cells(replica)
if replica.getName() != REPLICA_MASTER:
    fault("%s holds %s, not the replica" % (arguments.replica_def, replica.getName()))
if nested:
    fault("%s holds replicas of its own" % arguments.replica_def)
copies = len(replicas)
cell_area = top_cells + copies * replica_cells
sram_area = top_sram + copies * replica_sram
utilisation = (cell_area + sram_area) / core_area
print("cells: shared logic %.0f um2, replica %.0f um2 (from %s) x %d" % (
    top_cells, replica_cells, arguments.replica_def, copies))
print("SRAM: %.0f um2 x %d, at the top %.0f um2" % (replica_sram, copies, top_sram))
print("left out as fill, antenna and tap cells: %.0f um2 at the top, %.0f um2 per replica" % (
    top_excluded, replica_excluded))
figure = "%.2f%% (cells %.0f um2 and SRAM %.0f um2 over a core of %.0f um2), target %.0f%% +- %.1f points" % (
    100 * utilisation, cell_area, sram_area, core_area, 100 * UTILISATION_TARGET, 100 * UTILISATION_TOLERANCE)
if copies == 0 or abs(utilisation - UTILISATION_TARGET) > UTILISATION_TOLERANCE:
    fault("utilisation " + figure)
else:
    print("PASS utilisation " + figure)
verdict()
