# TOOL COMMANDS
SYNTH      = gatesyn
PNR        = laypnr
EQUIV      = eqcheck
VIEWER     = openroad

# The open extractor, which sign-off runs too, for the ECO stage
export EXTRACTOR = openroad -no_splash -no_init -threads 1 -exit
SIGNOFF    = signoff

SYNTH_SCRIPT = tools/synth.tcl

# Options of the router's own that the layout scripts take through procedures
export PNR_HOOKS = tools/pnr_hooks.tcl

# synth_run OUTDIR: synthesis of the RTL into OUTDIR
define synth_run
	$(SYNTH) --run-record $(1)/synth.run.json $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
endef

# pnr_run SCRIPT LOG: one layout stage in a fresh session
define pnr_run
	$(PNR) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# view_run SCRIPT LOG: pictures from a DEF with the open tool
define view_run
	QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_splash $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# EQUIVALENCE OF THE PLACED NETLIST
# The reference leaves out scan_out, and the netlist copy turns it into a wire,
# because the chains drive it only after layout.
define equiv_run
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH) ref --top $(DESIGN_NAME) --lib $(SLOW_LIB) --lib $(SRAM_LIB) $(if $(NUM_LANES),-G NUM_LANES=$(NUM_LANES)) \
	  --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(VERILOG_FILES) > $(1)/ref.log 2>&1
	python3 tools/drop_port.py scan_out $(2) $(1)/in/net.v
	cp -r $(3) $(1)/in/stages
	python3 tools/equiv_job.py $(1)/in $(DESIGN_NAME) $(SLOW_LIB) $(SRAM_LIB) > $(1)/job.yaml
	cd $(1) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status
endef

# SIMULATION
SIM = poppy

# sim_run TOP FILELIST: four states, with the kit's functional cell models and
# no timing
sim_run = $(SIM) sim --top $(1) -DFUNCTIONAL -DUNIT_DELAY= -nospecify --timescale 1ns/1ps -f $(2)

# sim_build TOP OBJDIR FILELIST: a two-state build of TOP and its C++ harness
# with SAIF tracing, on four build jobs
sim_build = $(SIM) verilate --cc --exe --build -j 4 --build-jobs 4 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --trace-saif --trace-underscore --top-module $(1) -Mdir $(2) -o $(1) -f $(3)

# sim_start BINARY: a run of such a build from a random start state with a fixed seed
sim_start = $(1) +verilator+seed+1 +verilator+rand+reset+2

# sim_run_threads TOP FILELIST THREADS: as sim_run, on at most THREADS threads
sim_run_threads = $(call sim_run,$(1),$(2)) --threads $(3) --build-threads $(3)

# The router's warning for pins that fixed wires leave no access to. The
# metal-only stage stops on it, since such a pin may stay unconnected.
PNR_WALLED_IN = DRT-9911

# shut_in LOG: the instances whose pins the router found no access to at all,
# which it reports as an error and stops on
shut_in = sed -n 's/.*\[ERROR DRT-0073\] No access point for \([^/]*\)\/.*/\1/p' $(1) | sort -u
