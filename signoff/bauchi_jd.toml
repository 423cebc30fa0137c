include = ["signoff/bauchi_jd.limits.toml", "signoff/bauchi_jd.common.toml"]
design = "design.json"

[files]
synth = "build/bauchi_jd/synth/bauchi_jd.v"
def = "build/bauchi_jd/final/bauchi_jd.def"
gds = "build/bauchi_jd/final/bauchi_jd.gds"
