include = ["signoff/bauchi_jd.limits.toml", "signoff/bauchi_jd.common.toml"]
design = "build/bauchi_jd/eco3/design.json"

[files]
synth = "build/bauchi_jd/eco3/synth/bauchi_jd.v"
def = "build/bauchi_jd/eco3/final/bauchi_jd.def"
gds = "build/bauchi_jd/eco3/final/bauchi_jd.gds"

# FROZEN BASE
# Revision 3 is revision 0 changed in metal only. Its changed nets are routed
# on met1 to met4, so the masks from mcon to met4 change, and li1 where a new
# via lands on a cell pin. The supply grid's via4 and met5 stay.
[frozen]
start = "build/bauchi_jd/final/bauchi_jd.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]
reason = "a metal-only change on the spare gates of u_csr: no cell is added, removed, moved or resized, and the changed nets take wires from li1 to met4"
