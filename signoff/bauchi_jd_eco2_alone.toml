include = ["signoff/bauchi_jd.limits.toml", "signoff/bauchi_jd.common.toml"]
design = "build/bauchi_jd/eco2_alone/design.json"
