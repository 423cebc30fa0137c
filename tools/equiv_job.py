import os
import sys

indir, top = sys.argv[1], sys.argv[2]
libs = sys.argv[3:]
name = os.path.basename(indir)
quote = lambda items: "[" + ", ".join("'%s'" % item for item in items) + "]"
print("input_paths:")
print("  - " + quote([name + "/ref.v", name + "/ref.v.boxes"]))
print("  - " + quote([name + "/net.v", name + "/ref.v.boxes"]))
print("verilog_design1_top: '%s'" % top)
print("verilog_design2_top: '%s'" % top)
print("liberty_files: " + quote(os.path.abspath(lib) for lib in libs))
print("mode: replace")
# An x of the RTL (an index past an array's end, say) may take any value
# in the netlist; the reference's findings name each such place.
findings = open(os.path.join(indir, "findings.txt")).read().split("\n")
loose = [line for line in findings if line.split(" ")[0] in ("x", "undriven", "full_case", "parallel_case")]
print("golden_x: %s" % ("dont_care" if loose else "free"))
print("coarse_cells: true")
print("clock: ['clk_core', 'clk_fabric']")
print("hints: ['%s/stages']" % name)
# two asynchronous clocks, and scan held off
print("control_rule: off")
print("constants: {scan_en: 0}")
print("threads: 8")
print("budget_wall_s: 3600")
