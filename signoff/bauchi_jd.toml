include = ["signoff/bauchi_jd.limits.toml", "signoff/bauchi_jd.common.toml"]
design = "design.json"

[files]
synth = "build/bauchi_jd/synth/bauchi_jd.v"
def = "build/bauchi_jd/final/bauchi_jd.def"
gds = "build/bauchi_jd/final/bauchi_jd.gds"

# A second bench of the top for the coverage and mutants checks: core resets in
# the reciprocal phase of each hypothesis, then memory writes and read-backs.
[[extra_bench]]
top = "recip_reset_tb"
files = ["tb/recip_reset/recip_reset_tb.sv"]
plusargs = ["+hyp=0", "+hyp=1"]
