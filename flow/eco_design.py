#!/usr/bin/env python3
import json
import sys

# The design description of a revision: the frozen one with every source taken
# from the revision's patched copy, and the testbench reading the copy's cases.
source, out = sys.argv[1], sys.argv[2]
design = json.load(open(f"{source}/design.json"))
design["files"] = [f"{source}/{name}" for name in design["files"]]
bench = design["bench"]
bench["files"] = [f"{source}/{name}" for name in bench["files"]]
bench["data"] = [f"{source}/{name}" for name in bench["data"]]
bench["plusargs"] = [f"{entry} +cases={source}/tests/cases" for entry in bench["plusargs"]]
design["spec"] = f"{source}/{design['spec']}"
design["model"] = f"{source}/{design['model']}"
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
