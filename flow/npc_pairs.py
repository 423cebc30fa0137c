# Run as: klayout -zz -r flow/npc_pairs.py -rd cells=TSV -rd dbu=UNITS -rd gds=CELL_GDS -rd out=PAIRS
# TSV lines: instance, master, orientation, x, y, width, height (database units)
import pya

NPC = (95, 20)
SPACE = 0.27  # um, NPC to NPC

# CELL LAYOUTS
library = pya.Layout()
library.read(gds)
npc_layer = library.find_layer(*NPC)
if npc_layer is None:
    raise RuntimeError("npc pairs: no NPC layer in %s" % gds)
unit = library.dbu

shapes = {}


def npc_shapes(master):
    if master not in shapes:
        cell = library.cell(master)
        if cell is None:
            raise RuntimeError("npc pairs: no layout of %s in %s" % (master, gds))
        region = pya.Region(cell.begin_shapes_rec(npc_layer))
        shapes[master] = region.merged()
    return shapes[master]


# ORIENTATIONS
# DEF orientations of a cell placed with its lower-left corner at the origin
def placed(master, orient, width, height):
    region = npc_shapes(master)
    transforms = {
        "N": pya.Trans(0, False, 0, 0),
        "FS": pya.Trans(0, True, 0, height),
        "FN": pya.Trans(2, True, width, 0),
        "S": pya.Trans(2, False, width, height),
    }
    transforms.update(R0=transforms["N"], MX=transforms["FS"], MY=transforms["FN"], R180=transforms["S"])
    return region.transformed(transforms[orient])


# ROWS
rows = {}
with open(cells) as table:
    for line in table:
        name, master, orient, x, y, width, height = line.split()
        rows.setdefault(int(y), []).append((int(x), int(width), int(height), name, master, orient))

if round(1 / unit) != int(dbu):
    raise RuntimeError("npc pairs: the cells' layout unit %g um differs from the database's 1/%s um" % (unit, dbu))
distance = round(SPACE / unit)

# ABUTTING PAIRS
# Two cells that are clean alone can bring their NPC shapes closer than the
# spacing rule across the shared edge. Each pair of masters and orientations
# is checked once.
verdicts = {}
conflicts = []
pairs = 0
for y, cells_in_row in rows.items():
    cells_in_row.sort()
    for left, right in zip(cells_in_row, cells_in_row[1:]):
        if left[0] + left[1] != right[0]:
            continue
        pairs += 1
        key = (left[4], left[5], left[1], right[4], right[5], right[1], left[2])
        if key not in verdicts:
            first = placed(left[4], left[5], left[1], left[2])
            second = placed(right[4], right[5], right[1], right[2]).moved(left[1], 0)
            alone = first.space_check(distance).count() + second.space_check(distance).count()
            together = (first + second).merged().space_check(distance).count()
            verdicts[key] = together > alone
        if verdicts[key]:
            conflicts.append((left[3], right[3], left[4], right[4], left[0] + left[1], y))

with open(out, "w") as report:
    for conflict in conflicts:
        report.write("%s %s %s %s %d %d\n" % conflict)

print("npc pairs: %d abutting pairs, %d classes, %d too close" % (pairs, len(verdicts), len(conflicts)))
