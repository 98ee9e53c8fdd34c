import os
import subprocess
import sys

import pya

# INPUTS
# KLayout passes def_file and gds_file with -rd. The LEFs are those that the layout was made with and that sign-off
# reads: the flow platform's technology and cells, the run-time pad and bond pad copies beside the DEF, and the
# replica's abstract. The drawn cells are the kit's, the bond pad's and the replica's own GDS.
pdk_root = os.environ["PDK_ROOT"]
kit_root = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
results = os.path.dirname(os.path.abspath(def_file))
replica_views = os.environ.get("REPLICA_VIEWS", os.path.join(os.path.dirname(results), "replica", "views"))
replica_gds = os.path.join(os.path.dirname(os.path.abspath(replica_views)), "final.gds")
io_views = os.path.join(results, "io_views")

lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
             os.path.join(io_views, "sg13g2_io.lef"), os.path.join(io_views, "bondpad_70x70.lef"),
             os.path.abspath(os.path.join(replica_views, "replica.lef"))]
cell_gds_files = [os.path.join(kit_root, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
                  os.path.join(kit_root, "sg13g2_io", "gds", "sg13g2_io.gds"),
                  os.path.join(platform, "gds", "bondpad_70x70.gds"),
                  replica_gds]
map_file = os.path.join(platform, "sg13g2.map")

# CELL LAYOUTS
# The replica's GDS carries its own copies of the kit's cells and SRAMs. Where a name is already there from the
# kit, the kit's copy stays, so every cell is drawn once.
cells = pya.Layout()
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cell_gds_files:
    cells.read(path, cell_options)

# DEF
# The LEF files are named with absolute paths, because a reader that looks for them beside the DEF would stream the
# wires without their vias.
options = pya.LoadLayoutOptions()
options.create_other_layers = False
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layouts = [cells]
config.dbu = 0.001
layout = pya.Layout()
layout.read(def_file, options)

# CHECKS
top = layout.top_cell()
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
if empty:
    print("stream: cells without layout: " + " ".join(empty))
    sys.exit(1)
if top.name != "rosefinch":
    print("stream: top cell is %s, not rosefinch" % top.name)
    sys.exit(1)
die = top.dbbox()

# Cell outlines, the keep-out of the device layers' fill below. The routing's vias are instances too, but hold metal
# and cuts alone, so they are left out: the device fill then follows the cells only, and a metal-only change that
# moves vias streams the same Activ and GatPoly fill.
outlines = pya.Region()
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith("VIA_"):
        continue
    outlines.insert(instance.bbox())
outlines.merge()
merged_gds = os.path.join(results, "stream_merged.gds")
layout.write(merged_gds)
print("stream: merged %s, %d child cells, die %.2f x %.2f um" % (merged_gds, top.child_cells(), die.width(), die.height()))

# SEAL RING AND METAL FILL
# The kit's own scripts draw the seal ring along the die edge and fill Metal1 to TopMetal2 inside it. Their Activ and
# GatPoly fill, which runs flat over the whole die, is left out (no_activ); the fill below takes those layers.
kit_env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout"))
scripts = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "scripts")
sealed_gds = os.path.join(results, "stream_sealed.gds")
metal_gds = os.path.join(results, "stream_metal_fill.gds")
steps = [
    # The seal ring cell takes its x extent as height and its y extent as width.
    ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(scripts, "sealring.py"), "-rd", "width=%.3f" % die.height(),
     "-rd", "height=%.3f" % die.width(), "-rd", "input=" + merged_gds, "-rd", "output=" + sealed_gds],
    ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(scripts, "filler.py"), "-rd", "output_file=" + metal_gds,
     "-rd", "no_activ", sealed_gds],
]
for step in steps:
    print("stream: " + " ".join(step))
    finished = subprocess.run(step, env=kit_env)
    if finished.returncode != 0:
        print("stream: step failed with status %d" % finished.returncode)
        sys.exit(1)

# METAL DENSITY
# The kit's metal fill can leave a layer above its 60% global limit (Metal3 and Metal5 were). Fill instances of each such layer
# are taken out, evenly spread over the die, until the layer stands at 58%.
filled = pya.Layout()
filled.read(metal_gds)
top = filled.cell("rosefinch")
dbu = filled.dbu
die_area = die.width() * die.height()
metal_layers = [(8, "Met1"), (10, "Met2"), (30, "Met3"), (50, "Met4"), (67, "Met5"), (126, "TM1"), (134, "TM2")]
for number, prefix in metal_layers:
    drawn = pya.Region(top.begin_shapes_rec(filled.layer(number, 0)))
    drawn += pya.Region(top.begin_shapes_rec(filled.layer(number, 2)))
    drawn_area = drawn.merged().area() * dbu * dbu
    fill_layer = filled.layer(number, 22)
    fill_instances = []
    fill_area = 0.0
    for instance in top.each_inst():
        cell = filled.cell(instance.cell_index)
        if not cell.name.startswith(prefix + "_"):
            continue
        area = sum(shape.box.area() for shape in cell.shapes(fill_layer).each()) * dbu * dbu * instance.size()
        fill_instances.append((instance, area))
        fill_area += area
    density = (drawn_area + fill_area) / die_area
    removed = 0.0
    excess = drawn_area + fill_area - 0.58 * die_area
    if excess > 0 and fill_instances:
        step = max(1, int(fill_area / excess))
        taken_out = []
        for index, (instance, area) in enumerate(fill_instances):
            if index % step == 0 and removed < excess:
                taken_out.append(instance)
                removed += area
        for instance in taken_out:
            instance.delete()
    print("stream: layer %d drawn %.1f%%, fill %.1f%%, taken out %.1f%%" % (number, 100 * drawn_area / die_area,
          100 * fill_area / die_area, 100 * removed / die_area))
    if density - removed / die_area > 0.60:
        print("stream: layer %d still above its density limit" % number)
        sys.exit(1)

# METAL OVER THE CORE
# After the kit's fill, windows of 800 um over the replicas read Metal2 at 23% and Metal4 at 24.5%, against the 25%
# of MFil.h, and a window over the south strip and two replicas read Metal2 at 24.7% once the strip's clock tree
# grew. The metal left free over the whole core, 360 um inside the die edge, gets a second pass of the kit's small
# fill square (1 um on a 1.6 um pitch on one grid for the whole die), kept 0.42 um from drawn metal (MFil.c) and
# 0.6 um from other fill (MFil.b).
replica_count = sum(1 for instance in top.each_inst() if filled.cell(instance.cell_index).name == "replica")
if replica_count == 0:
    print("stream: no replica in the layout")
    sys.exit(1)
core_inset = round(360.0 / dbu)
core_box = top.bbox().enlarged(-core_inset, -core_inset)
core_region = pya.Region(core_box)
for number in (10, 50):
    box = core_box.enlarged(round(2.0 / dbu), round(2.0 / dbu))
    drawn = pya.Region(top.begin_shapes_rec_overlapping(filled.layer(number, 0), box))
    drawn += pya.Region(top.begin_shapes_rec_overlapping(filled.layer(number, 2), box))
    fill_shapes = pya.Region(top.begin_shapes_rec_overlapping(filled.layer(number, 22), box))
    free_metal = core_region - drawn.sized(round(0.42 / dbu)) - fill_shapes.sized(round(0.6 / dbu))
    shape_box = pya.Box(0, 0, round(1.0 / dbu), round(1.0 / dbu))
    fill_cell = filled.create_cell("replica_metal%d_fill" % number)
    fill_cell.shapes(filled.layer(number, 22)).insert(shape_box)
    before = top.child_instances()
    top.fill_region(free_metal, fill_cell.cell_index(), shape_box, pya.Vector(round(1.6 / dbu), 0),
                    pya.Vector(0, round(1.6 / dbu)), pya.Point(0, 0), None, pya.Vector(), None)
    print("stream: layer %d, %d more fill shapes over the core" % (number, top.child_instances() - before))

# ACTIV AND GATPOLY FILL
# The die outside every cell is tiled with squares near the densest pitch that the kit's fill rules allow (AFil.a and
# AFil.b, GFil.a and GFil.c), kept 1.1 um from every cell outline, which holds all of that cell's Activ, GatPoly and
# wells, and from the seal ring, since no device layer may lie over a cell.
activ_fill = filled.layer(1, 22)
gatpoly_fill = filled.layer(5, 22)

# The seal ring takes the outer 37 um of the die and reaches further in at the corners. Its drawn shapes, not its
# boundary, are the keep-out.
inside_seal = pya.Region(pya.Box(0, 0, round(die.width() / dbu), round(die.height() / dbu))).sized(-round(40.0 / dbu))
for instance in top.each_inst():
    seal = filled.cell(instance.cell_index)
    if seal.name == "sealring":
        for layer_index in filled.layer_indexes():
            if filled.get_info(layer_index).datatype != 0:
                continue
            seal_shapes = pya.Region(seal.begin_shapes_rec(layer_index)).transformed(instance.cplx_trans)
            inside_seal -= seal_shapes.sized(round(1.2 / dbu))


# Each fill cell is a GatPoly square of 4.2 um over an Activ square of 3.8 um, so that the GatPoly fill overlaps
# the Activ fill by 0.2 um all round (GFil.j), on a 5 um pitch.
free = inside_seal - outlines.sized(round(1.1 / dbu))
gatpoly_box = pya.Box(0, 0, round(4.2 / dbu), round(4.2 / dbu))
device_fill = filled.create_cell("device_fill")
device_fill.shapes(gatpoly_fill).insert(gatpoly_box)
device_fill.shapes(activ_fill).insert(gatpoly_box.enlarged(-round(0.2 / dbu), -round(0.2 / dbu)))
top.fill_region(free, device_fill.cell_index(), gatpoly_box, pya.Vector(round(5.0 / dbu), 0),
                pya.Vector(0, round(5.0 / dbu)), free.bbox().p1, None, pya.Vector(), None)
for cell in filled.top_cells():
    if cell.name != "rosefinch":
        print("stream: a second top cell, %s, is left" % cell.name)
        sys.exit(1)

filled.write(gds_file)
print("stream: wrote %s, top cell %s" % (gds_file, top.name))
