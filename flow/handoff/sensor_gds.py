import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef]
# LEF geometry in place of the FOREIGN reference, which would give an empty cell
options.lefdef_config.macro_resolution_mode = 1

abstract = pya.Layout()
abstract.read(lef, options)
if not abstract.has_cell(cell):
    print("sensor gds: %s has no macro %s" % (lef, cell))
    sys.exit(1)

layout = pya.Layout()
layout.read(gds)
if not layout.has_cell(cell):
    print("sensor gds: %s has no cell %s" % (gds, cell))
    sys.exit(1)
target = layout.cell(cell)
if not target.is_empty():
    print("sensor gds: %s already holds a layout for %s" % (gds, cell))
    sys.exit(1)

# outline, pins and labels; the obstructions stay in the LEF, since drawn they would be solid metal
target.copy_tree(abstract.cell(cell))
shapes = sum(target.shapes(index).size() for index in layout.layer_indexes())
layout.write(out)
print("sensor gds: %s abstract with %d shapes merged, written to %s" % (cell, shapes, out))
