include = "signoff/bauchi_jd.limits.toml"
design = "design.json"

[files]
synth = "build/bauchi_jd/synth/bauchi_jd.v"
def = "build/bauchi_jd/final/bauchi_jd.def"
gds = "build/bauchi_jd/final/bauchi_jd.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
