import os
import sys

import pya

# INPUTS
# KLayout passes def_file and gds_file with -rd. The LEFs are those that the layout was made with and that sign-off
# reads, and the drawn cells are the kit's.
kit_root = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_cells = ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]
lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lef_files += [os.path.join(kit_root, "sg13g2_sram", "lef", sram + ".lef") for sram in sram_cells]
cell_gds_files = [os.path.join(kit_root, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
cell_gds_files += [os.path.join(kit_root, "sg13g2_sram", "gds", sram + ".gds") for sram in sram_cells]
map_file = os.path.join(platform, "sg13g2.map")

# CELL LAYOUTS
# Standard cells and SRAMs come from the kit's own GDS, and the DEF's instances are resolved against them.
cells = pya.Layout()
for path in cell_gds_files:
    cells.read(path)

# DEF
# The LEF files are named with absolute paths, because a reader that looks for them beside the DEF would stream the
# wires without their vias. Pins keep their drawing and pin datatypes and their labels as the kit's map gives them.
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
# Every cell that the DEF places must have come with drawn shapes; an empty one means a cell without its GDS.
top = layout.top_cell()
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
if empty:
    print("stream: cells without layout: " + " ".join(empty))
    sys.exit(1)
if top.name != "replica":
    print("stream: top cell is %s, not replica" % top.name)
    sys.exit(1)

layout.write(gds_file)
print("stream: wrote %s, top cell %s, %d child cells" % (gds_file, top.name, top.child_cells()))
