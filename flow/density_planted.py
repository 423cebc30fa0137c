import pya

# A 100 um outline with met1 over 80% of it, above the kit's 60% limit
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(name)
top.shapes(layout.layer(235, 4)).insert(pya.Box(0, 0, 100000, 100000))
top.shapes(layout.layer(68, 20)).insert(pya.Box(0, 0, 100000, 80000))
layout.write(out)
