import os
import re
import sys
import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import read_def

# READ
layout = read_def(def_file, tech, lefs, net_property="net")
top = layout.top_cell()

# RULE AND ITS NETS
# The spacing of each layer and the nets that carry the rule come from the
# DEF itself. A DEF without them would make the report empty, so the script
# stops instead.
with open(def_file) as stream:
    text = stream.read()
section = re.search(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", text, re.S | re.M)
spacing = {}
if section:
    for layer, width, space in re.findall(r"\+ LAYER (\w+) WIDTH (\d+) SPACING (\d+)", section.group(0)):
        spacing[layer] = int(space)
rule_nets = set(name.replace("\\", "") for name in
                re.findall(r"^\s+- (\S+) [^;]*?\+ NONDEFAULTRULE \S+", text, re.M))
if not spacing or not rule_nets:
    print("ndr spacing: no non-default rule or no net that carries one in " + def_file)
    sys.exit(1)


# TAPERED SEGMENTS
# The router tapers a rule net to the default width and spacing where it
# meets a pin, and marks those segments TAPER. A place on such a segment
# is counted apart, since the rule does not hold there.
ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]
tapers = {}
for block in re.findall(r"^\s+- (\S+) [^;]*?\+ NONDEFAULTRULE \S+(.*?);", text, re.M | re.S):
    for line in block[1].splitlines():
        tokens = line.replace("+ ROUTED", "NEW").split()
        if len(tokens) < 2 or tokens[0] != "NEW" or "TAPER" not in tokens:
            continue
        layer = tokens[1]
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", line):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        boxes = [pya.Box(min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])).enlarged(200, 200)
                 for a, b in zip(points, points[1:])]
        layers = [layer]
        if not line.rstrip().endswith(")"):
            boxes.append(pya.Box(points[-1][0] - 300, points[-1][1] - 300, points[-1][0] + 300, points[-1][1] + 300))
            if layer in ORDER[:-1]:
                layers.append(ORDER[ORDER.index(layer) + 1])
        for name in layers:
            tapers.setdefault(name, pya.Region()).insert(boxes)


def net_of(prop_id):
    if prop_id:
        for key, value in layout.properties(prop_id):
            if key == "net":
                return value
    return None


# NEIGHBOUR
# The net of the wire, pin or via that a place's far edge belongs to
def neighbour(indexes, box):
    names = set()
    for index in indexes:
        for shape in top.shapes(index).each_touching(box):
            names.add(net_of(shape.prop_id) or "unnamed shape")
    for instance in top.each_touching_inst(box):
        for index in indexes:
            if not pya.Region(instance.cell.begin_shapes_rec(index)).transformed(instance.cplx_trans).interacting(
                    pya.Region(box)).is_empty():
                names.add(net_of(instance.prop_id) or instance.cell.name)
    return ", ".join(sorted(names)) or "nothing found"


# SHAPES BY NET
# Wires and pins are shapes of the top cell, vias are instances, and both
# carry their net as a property. Cells' own shapes are left out.
LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71}
lines = ["layer  spacing_um  rule_nets  places  closest_um  places_on_tapers"]
places_total = 0
tapers_total = 0
details = []
for name, number in LAYERS.items():
    indexes = [index for index in (layout.find_layer(number, 20), layout.find_layer(number, 16)) if index is not None]
    by_net = {}
    others = pya.Region()
    for index in indexes:
        for shape in top.shapes(index).each():
            net = net_of(shape.prop_id)
            if net in rule_nets:
                by_net.setdefault(net, pya.Region()).insert(shape.polygon)
            else:
                others.insert(shape.polygon)
    for instance in top.each_inst():
        net = net_of(instance.prop_id)
        if net is None:
            continue
        for index in indexes:
            region = pya.Region(instance.cell.begin_shapes_rec(index)).transformed(instance.cplx_trans)
            if region.is_empty():
                continue
            if net in rule_nets:
                by_net.setdefault(net, pya.Region()).insert(region)
            else:
                others.insert(region)

    # SPACING
    # Edge pairs within 1 um of each other are one place, so that a place
    # where two rule nets meet, or a wire passes a via, counts once.
    space = spacing[name]
    every_rule_net = pya.Region()
    for region in by_net.values():
        every_rule_net.insert(region)
    places = []
    for net, region in sorted(by_net.items()):
        region.merge()
        near = others.interacting(region.sized(space)) + (every_rule_net - region).interacting(region.sized(space))
        for pair in region.separation_check(near, space).each():
            centre = pair.bbox().center()
            distance = pair.distance()
            for place in places:
                if abs(place[2].x - centre.x) <= 1000 and abs(place[2].y - centre.y) <= 1000:
                    if distance < place[0]:
                        place[0:2] = [distance, net]
                        place[3] = pair.second
                    break
            else:
                places.append([distance, net, centre, pair.second, pair.first])
    taper = tapers.get(name, pya.Region())
    for place in places:
        place.append(not taper.interacting(pya.Region(place[4].bbox().enlarged(1, 1))).is_empty())
    tapered = [place for place in places if place[5]]
    places = [place for place in places if not place[5]]
    closest = min((place[0] for place in places), default=None)
    lines.append("%-5s  %10.3f  %9d  %6d  %10s  %16d" % (
        name, space * layout.dbu, len(by_net), len(places),
        "-" if closest is None else "%.3f" % (closest * layout.dbu), len(tapered)))
    places_total += len(places)
    tapers_total += len(tapered)
    for distance, net, centre, edge, own, on_taper in sorted(places + tapered, key=lambda place: (place[5], place[0])):
        details.append("%-5s  %.3f um  %s at (%.2f, %.2f) to %s%s" % (
            name, distance * layout.dbu, net, centre.x * layout.dbu, centre.y * layout.dbu,
            neighbour(indexes, edge.bbox().enlarged(1, 1)), ", on a taper" if on_taper else ""))

lines.append("ndr spacing: %d places nearer than the rule on %d rule nets, and %d on tapered segments" % (
    places_total, len(rule_nets), tapers_total))
with open(out, "w") as report:
    report.write("\n".join(lines + [""] + details) + "\n")
print("\n".join(lines))
sys.exit(1 if places_total else 0)
