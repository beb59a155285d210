# GDS of the layout: the final DEF with the cells' and SRAMs' own GDS in place of their LEF views.
# Run as: klayout -zz -r scripts/merge_gds.py -rd layout_def=... -rd out=... -rd lyt=... -rd lefs="a b" -rd gds="c d"
import os
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths in the technology file count from the DEF's folder, so name them in full
lef_files = [os.path.abspath(path) for path in lefs.split()]
gds_files = [os.path.abspath(path) for path in gds.split()]
absent = [path for path in lef_files + gds_files if not os.path.isfile(path)]
if absent:
    print("merge: missing " + " ".join(absent))
    sys.exit(1)
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = gds_files
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# Cells without a drawn view would leave holes in the GDS
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or cell.bbox().empty()]
if missing:
    print("merge: cells without a drawn view: " + " ".join(sorted(set(missing))))
    sys.exit(1)

# Port shapes come on the pin datatype (16) only; draw them on 20 as well, or the wires of
# the level above can stop short of them
copied = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != 16 or not 67 <= info.layer <= 72:
        continue
    target = layout.layer(info.layer, 20)
    for shape in top.shapes(layer_index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(target).insert(shape)
            copied += 1
print(f"merge: {copied} port shapes copied to datatype 20")

layout.write(out)
print(f"merge: wrote {out}, top cell {top.name}")
