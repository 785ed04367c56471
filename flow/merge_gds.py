import os
import sys

import pya

# Variables from the command line (klayout -rd NAME=VALUE).
def_file = def_path
out_file = gds_path
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
lefdef = options.lefdef_config
# The reader takes a relative LEF path from the DEF's folder, and places a macro whose LEF
# it lacks without its outline, so every path is made absolute and must exist.
lefs = [os.path.abspath(path) for path in lef_files.split()]
missing = [path for path in lefs if not os.path.isfile(path)]
if missing:
    sys.exit("missing LEF: " + " ".join(missing))
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False

# MACROS AS GHOSTS
# Each LEF macro stays an empty cell of its own name, which the cell libraries then fill.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

top_name = top.name
for gds in gds_files.split():
    layout.read(gds)

# The libraries bring every cell they hold. Those that the design does not use go again.
top = layout.cell(top_name)
for cell_index in [cell.cell_index() for cell in layout.top_cells()]:
    if cell_index != top.cell_index():
        layout.prune_cell(cell_index, -1)

empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA")]
if empty:
    sys.exit("cells without layout: " + " ".join(sorted(empty)[:20]))

# PIN SHAPES
# The DEF reader puts the block's pins on datatype 16 alone. The same shapes go on the
# drawing datatype too, so that wires of the chip that end on a pin meet metal.
pin_layers = {68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
copied = 0
for number in pin_layers:
    source = layout.find_layer(number, 16)
    if source is None:
        continue
    target = layout.layer(number, 20)
    for shape in top.shapes(source).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(target).insert(shape)
            copied += 1

layout.write(out_file)
print(f"{out_file}: {copied} pin shapes copied to drawing")
