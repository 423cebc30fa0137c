import sys
import pya

# MASK LAYERS
LAYERS = [
    ("nwell", 64, 20), ("diff", 65, 20), ("tap", 65, 44), ("poly", 66, 20),
    ("nsdm", 93, 44), ("psdm", 94, 20), ("hvtp", 78, 44), ("npc", 95, 20),
    ("licon1", 66, 44), ("li1", 67, 20), ("mcon", 67, 44), ("met1", 68, 20),
    ("via", 68, 44), ("met2", 69, 20), ("via2", 69, 44), ("met3", 70, 20),
    ("via3", 70, 44), ("met4", 71, 20), ("via4", 71, 44), ("met5", 72, 20),
]


# STREAMS
# Streams without one top cell each, or with other outlines or database
# units, cannot be compared layer by layer, so the script stops on them.
def load(path):
    layout = pya.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        print("mask diff: %d top cells in %s, not one" % (len(layout.top_cells()), path))
        sys.exit(1)
    return layout


first = load(a)
second = load(b)
top_a = first.top_cell()
top_b = second.top_cell()
if first.dbu != second.dbu or top_a.bbox() != top_b.bbox():
    print("mask diff: outlines or units differ: %s against %s" % (top_a.dbbox(), top_b.dbbox()))
    sys.exit(1)

# XOR BY LAYER
lines = ["layer     gds      xor_area_um2  xor_shapes"]
for name, number, datatype in LAYERS:
    index_a = first.find_layer(number, datatype)
    index_b = second.find_layer(number, datatype)
    region_a = pya.Region() if index_a is None else pya.Region(top_a.begin_shapes_rec(index_a))
    region_b = pya.Region() if index_b is None else pya.Region(top_b.begin_shapes_rec(index_b))
    region_a.merged_semantics = True
    region_b.merged_semantics = True
    difference = region_a ^ region_b
    area = difference.area() * first.dbu * first.dbu
    shapes = difference.merged().count()
    lines.append("%-8s  %2d/%-2d  %14.4f  %10d" % (name, number, datatype, area, shapes))
    print(lines[-1])
    sys.stdout.flush()

with open(out, "w") as report:
    report.write("mask differences of %s against %s\n" % (b, a))
    report.write("\n".join(lines) + "\n")
