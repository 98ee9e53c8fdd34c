import argparse
import sys

import klayout.db as db

# RULE
# The kit's TM2.bR: TopMetal2 lines keep 5 um apart where at least one of them is wider than 5 um and they run side by
# side for more than 50 um. Power straps, rings and pad metal count like any other line. The kit leaves inductor
# regions out of the rule, and this design has none.
TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
# Neighbours up to this far apart are measured too, so that a passing layout shows its closest long run.
REPORT_UM = 20.0

faults = 0


def fault(text):
    global faults
    print("FAIL " + text)
    faults += 1


def verdict():
    if faults:
        print("TM2 SPACING FAIL: %d faults" % faults)
        sys.exit(1)
    print("TM2 SPACING PASS")
    sys.exit(0)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", help="top cell, if the GDS has more than one")
parser.add_argument("--allow-empty", action="store_true",
                    help="pass a layout without TopMetal2, for a level whose grid ends below it")
try:
    arguments = parser.parse_args()
except SystemExit:
    fault("missing input: the arguments could not be read")
    verdict()

# LAYOUT
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fault("missing input: %s could not be read: %s" % (arguments.gds, error))
    verdict()
if arguments.top:
    top = layout.cell(arguments.top)
    if top is None:
        fault("%s has no cell %s" % (arguments.gds, arguments.top))
        verdict()
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fault("%s has %d top cells, name one" % (arguments.gds, len(tops)))
        verdict()
    top = tops[0]
dbu = layout.dbu


def um(value):
    return value * dbu


def dbu_of(value):
    return int(round(value / dbu))


layer = layout.find_layer(*TOPMETAL2)
metal = db.Region()
if layer is not None:
    metal = db.Region(top.begin_shapes_rec(layer))
metal.merge()
print("%s, cell %s: %d TopMetal2 polygons (%d/%d) after merging" % (
    arguments.gds, top.name, metal.count(), TOPMETAL2[0], TOPMETAL2[1]))
if metal.is_empty():
    if arguments.allow_empty:
        print("PASS no TopMetal2 in this layout, so no line can break the rule")
        verdict()
    fault("no TopMetal2 in %s" % arguments.gds)
    verdict()

# WIDE LINES
# What survives shrinking by half the width and growing back is wider than 5 um. One database unit more than half
# leaves out lines of exactly 5 um.
half = dbu_of(WIDE_UM / 2) + 1
wide = metal.sized(-half).sized(half) & metal
print("%d parts wider than %.1f um" % (wide.count(), WIDE_UM))

# LONG PARALLEL RUNS
# Every pair of facing edges closer than REPORT_UM whose projections overlap by more than 50 um, within a polygon too.
# A pair counts when one of its two edges bounds a wide part.
pairs = metal.space_check(dbu_of(REPORT_UM), False, db.Metrics.Projection, None, dbu_of(RUN_UM) + 1, None)


def bounds_wide(edge):
    # A small square on the middle of the edge overlaps the metal that the edge bounds.
    x = (edge.p1.x + edge.p2.x) // 2
    y = (edge.p1.y + edge.p2.y) // 2
    probe = db.Region(db.Box(x - 1, y - 1, x + 1, y + 1))
    return not probe.interacting(wide).is_empty()


def parallel_run(first, second):
    if first.dy() == 0 and second.dy() == 0:
        low = max(min(first.p1.x, first.p2.x), min(second.p1.x, second.p2.x))
        high = min(max(first.p1.x, first.p2.x), max(second.p1.x, second.p2.x))
        return high - low
    if first.dx() == 0 and second.dx() == 0:
        low = max(min(first.p1.y, first.p2.y), min(second.p1.y, second.p2.y))
        high = min(max(first.p1.y, first.p2.y), max(second.p1.y, second.p2.y))
        return high - low
    return min(first.length(), second.length())


checked = []
for pair in pairs.each():
    if not (bounds_wide(pair.first) or bounds_wide(pair.second)):
        continue
    box = pair.bbox()
    checked.append((um(pair.distance()), um(parallel_run(pair.first, pair.second)), um(box.center().x),
                    um(box.center().y)))
checked.sort()
print("%d long runs of a wide line within %.0f um of another line" % (len(checked), REPORT_UM))

# VERDICT
violations = [entry for entry in checked if entry[0] < SPACE_UM - dbu / 2]
for distance, run, x, y in violations[:20]:
    fault("TM2.bR: %.3f um between TopMetal2 lines that run %.1f um side by side at (%.2f %.2f), a line over %.0f um "
          "wide needs %.0f um" % (distance, run, x, y, WIDE_UM, SPACE_UM))
if len(violations) > 20:
    fault("TM2.bR: %d more places" % (len(violations) - 20))
if not violations:
    if checked:
        distance, run, x, y = checked[0]
        print("PASS TM2.bR: closest long run %.3f um apart over %.1f um at (%.2f %.2f), limit %.0f um" % (
            distance, run, x, y, SPACE_UM))
    else:
        print("PASS TM2.bR: no line over %.0f um wide runs within %.0f um of another for over %.0f um" % (
            WIDE_UM, REPORT_UM, RUN_UM))
verdict()
