import math
import re
import sys
import xml.etree.ElementTree as tree

LAYERS = ["li1", "m1", "m2", "m3", "m4", "m5"]

# CLEAR AREA BY LAYER
# The kit's deck logs the fraction of the outline that each layer leaves
# free. A missing, unparsed or undefined value (an outline of zero area
# gives NaN) stops the check, since the deck would then flag nothing.
log_path, report_path = sys.argv[1], sys.argv[2]
clear = {}
with open(log_path) as log:
    for line in log:
        match = re.search(r"\b(\w+)_ca_density is (\S+)", line)
        if match:
            clear[match.group(1)] = float(match.group(2))
missing = [name for name in LAYERS if name not in clear or not math.isfinite(clear[name])]
if missing:
    print("density: no clear-area figure for " + ", ".join(missing))
    sys.exit(1)

# MARKERS
try:
    items = tree.parse(report_path).getroot().find("items")
except (OSError, tree.ParseError) as error:
    print("density: no marker database: %s" % error)
    sys.exit(1)
if items is None:
    print("density: the marker database has no item list")
    sys.exit(1)
markers = len(items.findall("item"))

print("layer  density  clear area")
for name in LAYERS:
    print("%-5s  %6.1f%%  %9.3f" % (name, 100 * (1 - clear[name]), clear[name]))
print("density: %d markers of the kit's density deck" % markers)
sys.exit(1 if markers else 0)
