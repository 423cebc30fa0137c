# Streams the final DEF to GDS with KLayout, taking the cells' and the SRAM's
# layouts from their GDS files and the layer map from the kit's .lyt.
# Run as: klayout -zz -r flow/gds.py -rd def_file=D -rd out=O -rd tech=T -rd lefs="..." -rd gds="..."
import os
import sys
import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import read_def

# READ
# The SRAM's LEF has no FOREIGN statement, so every macro is taken from the
# GDS files by its own name, never drawn from its LEF abstract.
layout = read_def(def_file, tech, lefs, macro_layouts=gds.split(), macro_mode=2)
top = layout.top_cell()

# MISSING LAYOUTS
# A cell that is placed but drawn nowhere would stream as an empty box.
used = set()
for instance in top.each_inst():
    used.add(instance.cell_index)
empty = sorted(layout.cell(index).name for index in used
               if layout.cell(index).is_empty() or layout.cell(index).bbox().empty())
if empty:
    print("cells without a layout: " + " ".join(empty))
    sys.exit(1)

# PINS
# The DEF's pins land on datatype 16 alone. A copy on the drawing datatype
# makes them metal, so that wires of the level above meet them.
copied = 0
for layer_number in (68, 69, 70, 71, 72):
    pin = layout.find_layer(layer_number, 16)
    if pin is None:
        continue
    drawing = layout.layer(layer_number, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape)
        copied += 1

layout.write(out)
print("wrote %s: top %s, %d cell types placed, %d pin shapes copied to datatype 20"
      % (out, top.name, len(used), copied))
