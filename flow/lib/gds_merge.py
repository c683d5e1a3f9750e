# ---------------------------------------------------------------
# gds_merge.py  Final DEF and cell layouts merged into one GDS
# ---------------------------------------------------------------
# Usage: klayout -zz -rd def_file=D -rd gds=OUT -rd lyt=T -rd lefs="L ..." -rd cells="G ..." -r gds_merge.py

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_layout_files = cells.split()
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)

# A cell that is still empty has no layout in the kit.
top = layout.top_cell()
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
for name in empty:
    print("gds_merge: no layout for", name)

layout.write(gds)
print("gds_merge: wrote", gds, "with", layout.cells(), "cells")
