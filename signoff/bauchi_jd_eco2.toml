include = ["signoff/bauchi_jd.limits.toml", "signoff/bauchi_jd.common.toml"]
design = "build/bauchi_jd/eco2/design.json"

[files]
synth = "build/bauchi_jd/eco2/synth/bauchi_jd.v"
def = "build/bauchi_jd/eco2/final/bauchi_jd.def"
gds = "build/bauchi_jd/eco2/final/bauchi_jd.gds"

# FROZEN BASE
# Both patches are judged against the base layout. The list is what 'make
# eco-except' prints from the patch reports of both revisions.
[frozen]
start = "build/bauchi_jd/final/bauchi_jd.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
    "_036159_",
    "_036164_",
    "_036171_",
    "_036174_",
    "_036175_",
    "_036176_",
    "_036177_",
    "_036181_",
    "_036182_",
    "_036185_",
    "_036186_",
    "_036188_",
    "_036189_",
    "_036202_",
    "_036205_",
    "_036206_",
    "_036207_",
    "_036208_",
    "_036209_",
    "_036210_",
    "_036211_",
    "_036212_",
    "_036214_",
    "_036215_",
    "_036216_",
    "_066488_",
    "_066489_",
    "rebuffer14092",
    "rebuffer14516",
    "rebuffer14517",
    "u_csr.cfg_peak_range*",
]
reason = "ECO 1 replaces the soft-bit quantizers and ECO 2 the active-shift decision, whose old gates lost every load, and ECO 2 adds the three PEAK_RANGE flops"

# PATCH SIZE
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 400
