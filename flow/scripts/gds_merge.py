import re
import sys

import pya

lef_files = lefs.split()
gds_files = gds.split()

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

macros = set()
for path in lef_files:
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macros.add(found.group(1))

library = pya.Layout()
for path in gds_files:
    library.read(path)

# each cell's drawn layout replaces the abstract that the LEF gave it
missing = []
kept = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    if library.has_cell(cell.name):
        cell.clear()
        cell.copy_tree(library.cell(cell.name))
        replaced += 1
    elif re.fullmatch(allow_empty, cell.name):
        kept.append(cell.name)
    else:
        missing.append(cell.name)

if missing:
    print("gds merge: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)
for name in sorted(kept):
    print("gds merge: %s has no layout and keeps its abstract" % name)

# no timestamps, so that the same layout gives the same file
layout.cleanup()
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print("gds merge: %d cells with their layout, %d kept as abstracts, written to %s" % (replaced, len(kept), out))
