import argparse
import collections
import sys

import klayout.db as db

from gds_layers import METAL_LAYERS

FILL_DATATYPE = 22

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--trial")
parser.add_argument("--top", required=True)
parser.add_argument("--move-cell-to", help="write a copy of the base with one standard cell 0.48 um east, and stop")
arguments = parser.parse_args()


def read(path):
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(arguments.top):
        print("FAIL %s has no cell %s" % (path, arguments.top))
        sys.exit(1)
    return layout


base = read(arguments.base)

if arguments.move_cell_to:
    top = base.cell(arguments.top)
    for instance in top.each_inst():
        if base.cell(instance.cell_index).name.startswith("sg13g2_") and "fill" not in base.cell(instance.cell_index).name:
            instance.transform(db.Trans(db.Vector(round(0.48 / base.dbu), 0)))
            print("moved %s 0.48 um east" % base.cell(instance.cell_index).name)
            break
    base.write(arguments.move_cell_to)
    sys.exit(0)

if not arguments.trial:
    print("FAIL no trial GDS given")
    sys.exit(1)
trial = read(arguments.trial)
faults = 0


def fault(text):
    global faults
    faults += 1
    if faults <= 40:
        print("FAIL " + text)


# METAL-ONLY CELLS
# A cell whose shapes, its children's included, all lie on metal and via layers is fill or wiring. Its instances may
# come and go; every other instance must stand where it stood.
def metal_only_cells(layout):
    metal_indices = {index for index in layout.layer_indexes() if layout.get_info(index).layer in METAL_LAYERS}
    result = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        only = all(cell.shapes(index).is_empty() for index in layout.layer_indexes() if index not in metal_indices)
        only = only and all(result[child] for child in cell.each_child_cell())
        result[cell.cell_index()] = only
    return {layout.cell(index).name for index, only in result.items() if only}


base_metal_only = metal_only_cells(base)
trial_metal_only = metal_only_cells(trial)


def instances(layout, cell, metal_only):
    placed = collections.Counter()
    fill = collections.Counter()
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        key = (name, str(instance.dcplx_trans), instance.na, instance.nb, str(instance.da), str(instance.db))
        (fill if name in metal_only else placed)[key] += 1
    return placed, fill


def layer_key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


def own_shapes(layout, cell):
    regions = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if not shapes.is_empty():
            regions[layer_key(layout, index)] = db.Region(shapes)
    return regions


# COMPARISON
# Cell by cell, on each cell's own shapes and instances, so that the chip is compared without flattening it.
trial_names = {cell.name for cell in trial.each_cell()}
base_names = {cell.name for cell in base.each_cell()}
for name in sorted(trial_names - base_names):
    if name not in trial_metal_only:
        fault("cell %s is only in the trial" % name)
for name in sorted(base_names - trial_names):
    if name not in base_metal_only:
        fault("cell %s is only in the base" % name)

metal_changed = collections.Counter()
fill_changed = collections.Counter()
fill_placed = collections.Counter()
for name in sorted(base_names & trial_names):
    base_cell = base.cell(name)
    trial_cell = trial.cell(name)
    base_placed, base_fill = instances(base, base_cell, base_metal_only)
    trial_placed, trial_fill = instances(trial, trial_cell, trial_metal_only)
    for key in sorted((base_placed - trial_placed).keys()):
        fault("cell %s: instance of %s at %s is only in the base" % (name, key[0], key[1]))
    for key in sorted((trial_placed - base_placed).keys()):
        fault("cell %s: instance of %s at %s is only in the trial" % (name, key[0], key[1]))
    changed_fill = (base_fill - trial_fill) + (trial_fill - base_fill)
    for key, count in changed_fill.items():
        fill_changed[key[0]] += count
    for key, count in trial_fill.items():
        fill_placed[key[0]] += count
    if name in base_metal_only and name in trial_metal_only:
        continue
    base_shapes = own_shapes(base, base_cell)
    trial_shapes = own_shapes(trial, trial_cell)
    for key in sorted(set(base_shapes) | set(trial_shapes)):
        difference = base_shapes.get(key, db.Region()) ^ trial_shapes.get(key, db.Region())
        if difference.is_empty():
            continue
        if key[0] in METAL_LAYERS:
            metal_changed[(METAL_LAYERS[key[0]], key[1])] += difference.area() * base.dbu * base.dbu
        else:
            fault("cell %s: layer %d/%d differs over %.3f um2" % (name, key[0], key[1],
                                                                  difference.area() * base.dbu * base.dbu))

# FIGURES
for (layer, datatype), area in sorted(metal_changed.items()):
    kind = "fill" if datatype == FILL_DATATYPE else "datatype %d" % datatype
    print("metal %s %s: %.2f um2 differ" % (layer, kind, area))
if not metal_changed:
    print("metal: no shape differs")
for name, count in sorted(fill_changed.items()):
    print("metal-only cell %s (via or fill): %d of %d instances differ" % (name, count, fill_placed[name]))
if not fill_changed:
    print("metal-only cells (vias and fill): the same instances in both")
print("cells: %d in the base, %d in the trial; %d faults" % (len(base_names), len(trial_names), faults))
if faults:
    print("FAIL %d differences off metal" % faults)
    sys.exit(1)
print("METAL ONLY PASS")
