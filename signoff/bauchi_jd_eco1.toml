include = ["signoff/bauchi_jd.limits.toml", "signoff/bauchi_jd.common.toml"]
design = "build/bauchi_jd/eco1/design.json"

[files]
synth = "build/bauchi_jd/eco1/synth/bauchi_jd.v"
def = "build/bauchi_jd/eco1/final/bauchi_jd.def"
gds = "build/bauchi_jd/eco1/final/bauchi_jd.gds"

# FROZEN BASE
# The list is what 'make eco-except' prints from the patch report.
[frozen]
start = "build/bauchi_jd/final/bauchi_jd.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
    "_036110_",
    "_036113_",
    "_036114_",
    "_036116_",
    "_036117_",
    "_036119_",
    "_036120_",
    "_036121_",
    "_036122_",
    "_036123_",
    "_036124_",
    "_036128_",
    "_036129_",
    "_036132_",
    "_036134_",
    "_036135_",
    "_036144_",
    "_036145_",
    "_036146_",
    "_036147_",
    "_036148_",
    "_036149_",
    "_036150_",
    "_036151_",
    "_036152_",
    "_036153_",
    "_036154_",
    "_036155_",
    "_036156_",
    "_036157_",
    "_036159_",
    "_036161_",
    "rebuffer14276",
    "rebuffer14515",
    "rebuffer14519",
    "rebuffer17309",
    "rebuffer21478",
    "rebuffer24111",
    "rebuffer24130",
    "rebuffer24131",
]
reason = "ECO 1 replaces the soft-bit quantizers, whose old gates lost every load"

# PATCH SIZE
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 400
