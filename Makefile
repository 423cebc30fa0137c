BUILD_DIR = build/bauchi_jd
B         = $(BUILD_DIR)

include flow/config.mk
include tools/tools.mk

NETLIST   = $(B)/synth/$(DESIGN_NAME).v
FLOW_LIB  = flow/setup.tcl flow/save.tcl
AFTER_TREE = flow/modes.tcl flow/reports.tcl flow/extract.tcl $(PNR_HOOKS) $(SHIFT_SDC_FILE)

.PHONY: all synth floorplan power gplace place cts route finish gds views signoff layout-image clock-image congestion ir sram-margin clock-baseline eco3-masks ndr-spacing ndr-spacing-bad density density-bad images \
        equiv early ci-checks check-floorplan check-floorplan-bad ci-flow clean FORCE
.DELETE_ON_ERROR:

all: place

# STAGE INPUTS BY CONTENT
# Each stage has a hash of everything it reads. The hash file changes only when
# that content changes, so a stage reruns on new content and never on a new date.
# A listed file that is missing or unreadable stops the build.
define hash
	@mkdir -p $(@D)
	@( set -e; $(1) ) > $@.list
	@sha256sum < $@.list > $@.new && rm -f $@.list
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

settings = printf '%s\n' $(foreach v,$(1),'$(v)=$($(v))')

# RUN-TIME KIT VIEWS
$(B)/kit/inputs.sha: FORCE
	$(call hash, sha256sum $(SRAM_KIT_LIB) $(SRAM_KIT_LEF) flow/kit_views.tcl)

$(SRAM_LIB) $(SRAM_LEF) &: $(B)/kit/inputs.sha
	tclsh flow/kit_views.tcl $(SRAM_KIT_LIB) $(SRAM_KIT_LEF) $(B)/kit

# SYNTHESIS
synth: $(NETLIST)

$(B)/synth/inputs.sha: $(SRAM_LIB) FORCE
	$(call hash, sha256sum $(VERILOG_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) $(SRAM_LIB); $(call settings,$(SYNTH_VARS)))

$(NETLIST): export SYNTH_DIR = $(B)/synth
$(NETLIST): $(B)/synth/inputs.sha
	rm -rf $(B)/synth/stages
	$(call synth_run,$(B)/synth)
	@grep -h "^cells\|^area\|^registers" $(B)/synth/synth_results.txt

# LAYOUT STAGES
# stage NAME, INPUT, SCRIPTS, SETTINGS: a stage that reads INPUT and saves build/NAME
define stage
$(B)/$(1)/inputs.sha: $(2) $(SRAM_LIB) $(SRAM_LEF) FORCE
	$$(call hash, sha256sum $(2) $(3) $(FLOW_LIB) $(SDC_FILE) $(SRAM_LIB) $(SRAM_LEF); $$(call settings,$(4)))

$(B)/$(1)/$(DESIGN_NAME).odb: export STAGE_INPUT = $(2)
$(B)/$(1)/$(DESIGN_NAME).odb: export STAGE_DIR = $(B)/$(1)
$(B)/$(1)/$(DESIGN_NAME).odb: $(B)/$(1)/inputs.sha
	$$(call pnr_run,$(firstword $(3)),$(B)/$(1)/$(1).log)
endef

$(eval $(call stage,floorplan,$(NETLIST),flow/floorplan.tcl flow/scan_swap.tcl,$(FLOORPLAN_VARS)))
$(eval $(call stage,power,$(B)/floorplan/$(DESIGN_NAME).odb,flow/power.tcl,$(POWER_VARS)))
$(eval $(call stage,gplace,$(B)/power/$(DESIGN_NAME).odb,flow/global_place.tcl flow/scan_stitch.tcl flow/spares.tcl,$(GPLACE_VARS)))
$(eval $(call stage,dplace,$(B)/gplace/$(DESIGN_NAME).odb,flow/detail_place.tcl $(PNR_HOOKS),$(DPLACE_VARS)))

$(eval $(call stage,cts,$(B)/dplace/$(DESIGN_NAME).odb,flow/cts.tcl flow/clock_schedule.tcl $(AFTER_TREE),$(CTS_VARS)))
$(eval $(call stage,route,$(B)/cts/$(DESIGN_NAME).odb,flow/route.tcl $(AFTER_TREE),$(ROUTE_VARS)))
$(eval $(call stage,final,$(B)/route/$(DESIGN_NAME).odb,flow/finish.tcl flow/npc_pairs.tcl flow/npc_pairs.py flow/database.tcl $(SC_GDS) $(AFTER_TREE),$(FINISH_VARS)))

floorplan: $(B)/floorplan/$(DESIGN_NAME).odb
power:     $(B)/power/$(DESIGN_NAME).odb
gplace:    $(B)/gplace/$(DESIGN_NAME).odb
place:     $(B)/dplace/$(DESIGN_NAME).odb
cts:       $(B)/cts/$(DESIGN_NAME).odb
route:     $(B)/route/$(DESIGN_NAME).odb
finish:    $(B)/final/$(DESIGN_NAME).odb

# GDS
# The layout streamed with the kit's cells and the SRAM's own layout
gds: $(B)/final/$(DESIGN_NAME).gds

$(B)/final/gds.sha: $(B)/final/$(DESIGN_NAME).odb FORCE
	$(call hash, sha256sum $(B)/final/$(DESIGN_NAME).def flow/gds.py flow/def_reader.py $(KLAYOUT_TECH) $(SC_GDS) $(SRAM_GDS) $(TECH_LEF) $(SC_LEF) $(SRAM_LEF))

$(B)/final/$(DESIGN_NAME).gds: $(B)/final/gds.sha
	$(GDS_MERGE) -rd def_file=$(B)/final/$(DESIGN_NAME).def -rd out=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" -rd gds="$(SC_GDS) $(SRAM_GDS)" > $(B)/final/gds.log 2>&1 \
	  || { tail -20 $(B)/final/gds.log; exit 1; }
	@tail -3 $(B)/final/gds.log

# ROUTED PICTURE
layout-image: export STAGE_INPUT = $(B)/final/$(DESIGN_NAME).def
layout-image: export STAGE_DIR = $(B)/final
layout-image: export IMAGE_WIDTH = 1000
layout-image: finish
	$(call view_run,flow/layout_image.tcl,$(B)/final/layout_image.log)

# CLOCK TREE PICTURE
# The clk_core tree over any routed DEF, written next to it
CLOCK_IMAGE_DEF ?= $(B)/final/$(DESIGN_NAME).def

clock-image: export STAGE_INPUT = $(CLOCK_IMAGE_DEF)
clock-image: export STAGE_DIR = $(patsubst %/,%,$(dir $(CLOCK_IMAGE_DEF)))
clock-image: export IMAGE_WIDTH = 1600
clock-image: $(CLOCK_IMAGE_DEF)
	$(call view_run,flow/clock_image.tcl,$(STAGE_DIR)/clock_image.log)

# HAND-OFF VIEWS
# Each corner's timing view is written in a session that has loaded that
# corner alone.
VIEWS = $(B)/views
views: $(VIEWS)/$(DESIGN_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(corner).lib)

$(VIEWS)/inputs.sha: $(B)/final/$(DESIGN_NAME).odb FORCE
	$(call hash, sha256sum $(B)/final/$(DESIGN_NAME).odb flow/views.tcl $(SDC_FILE) $(SHIFT_SDC_FILE); $(call settings,VIEW_CORNERS))

$(VIEWS)/$(DESIGN_NAME).lef: export STAGE_INPUT = $(B)/final/$(DESIGN_NAME).odb
$(VIEWS)/$(DESIGN_NAME).lef: export STAGE_DIR = $(VIEWS)
$(VIEWS)/$(DESIGN_NAME).lef: export VIEW_CORNER = layout
$(VIEWS)/$(DESIGN_NAME).lef: $(VIEWS)/inputs.sha
	$(call pnr_run,flow/views.tcl,$(VIEWS)/layout.log)

$(VIEWS)/$(DESIGN_NAME)_%.lib: export STAGE_INPUT = $(B)/final/$(DESIGN_NAME).odb
$(VIEWS)/$(DESIGN_NAME)_%.lib: export STAGE_DIR = $(VIEWS)
$(VIEWS)/$(DESIGN_NAME)_%.lib: export VIEW_CORNER = $*
$(VIEWS)/$(DESIGN_NAME)_%.lib: $(VIEWS)/inputs.sha
	$(call pnr_run,flow/views.tcl,$(VIEWS)/$*.log)

# FUNCTIONAL ECOS
# A revision is the frozen tree with its patches from eco/ applied in order to
# a copy, synthesized afresh, and laid out as a patch of the routed database
# of the revision before it. Revision 3 is laid out in metal only, on the
# spare cells of revision 0. The base database and its scripts stay as they are.
ECO_REVISIONS = eco1 eco2 eco3
ECO_SOURCES   = rtl tb model tests doc design.json
ECO_IGNORED   = scan_out.*
eco1_PATCHES  = eco/eco1.patch
eco1_START    = $(B)/final
eco1_CHAINS   = $(B)/gplace/scan_chains.txt
eco2_PATCHES  = eco/eco1.patch eco/eco2.patch
eco2_START    = $(B)/eco1/final
eco2_CHAINS   = $(B)/eco1/final/scan_chains.txt
eco3_PATCHES  = eco/eco3.patch
eco3_START    = $(B)/final
eco3_CHAINS   = $(B)/gplace/scan_chains.txt
eco3_LOGIC    = eco/eco3_spares.v
eco3_UNIT     = u_csr
# Spares that the change must not take. On release 1.1's base, held met1
# wires on both sides of spare_2_4's input pins left one track, which cannot
# take two nets. Held wires can also shut in a spare's pin on a new base, and
# each such spare is avoided by a further attempt.
eco3_AVOID    = spare_2_4
ECO_VARS      = ECO_SETUP_MARGIN GRT_HOLD_MARGIN SLEW_MARGIN CAP_MARGIN DIODE_CELL ANTENNA_RATIO_MARGIN FILL_CELLS ROUTE_SEED PNR_THREADS \
                RCX_RULES_slow RCX_RULES_fast VIA_RESISTANCE EXTRACTOR ECO_IGNORED

.PHONY: $(ECO_REVISIONS) $(addsuffix -gds,$(ECO_REVISIONS)) $(addsuffix -views,$(ECO_REVISIONS)) eco-except eco-checks eco-equiv

# sources NAME: the patched copy, its cases and its design description
define revision_sources
$(B)/$(1)/src.sha: FORCE
	$$(call hash, find $(ECO_SOURCES) -type f | LC_ALL=C sort | xargs sha256sum; sha256sum $($(1)_PATCHES) flow/eco_design.py)

# The cases come from the patched model, whose tests must pass.
$(B)/$(1)/src/design.json: $(B)/$(1)/src.sha
	rm -rf $(B)/$(1)/src && mkdir -p $(B)/$(1)/src
	cp -r $(ECO_SOURCES) $(B)/$(1)/src/
	for patch in $($(1)_PATCHES); do patch -s -d $(B)/$(1)/src -p1 --no-backup-if-mismatch < $$$$patch || exit 1; done
	cd $(B)/$(1)/src && python3 model/make_cases.py > ../cases.log && python3 -m pytest -q model > ../model_tests.log \
	  || { tail -20 ../model_tests.log; exit 1; }
	python3 flow/eco_design.py $(B)/$(1)/src $(B)/$(1)/design.json
endef

# revision_synth NAME: its sources and synthesis
define revision_synth
$(call revision_sources,$(1))

$(B)/$(1)/synth/inputs.sha: $(B)/$(1)/src/design.json $(SRAM_LIB) FORCE
	$$(call hash, cat $(B)/$(1)/src.sha; sha256sum $(SDC_FILE) $(SYNTH_SCRIPT) $(SRAM_LIB); $$(call settings,$(filter-out VERILOG_FILES,$(SYNTH_VARS))))

$(B)/$(1)/synth/$(DESIGN_NAME).v: export SYNTH_DIR = $(B)/$(1)/synth
$(B)/$(1)/synth/$(DESIGN_NAME).v: $(B)/$(1)/synth/inputs.sha
	rm -rf $(B)/$(1)/synth/stages
	export VERILOG_FILES="$$$$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(B)/$(1)/src)"; \
	$(call synth_run,$(B)/$(1)/synth)
	@grep -h "^cells\|^area\|^registers" $(B)/$(1)/synth/synth_results.txt
endef

# revision_patch NAME: its layout as a patch of the routed database before it
define revision_patch
$(B)/$(1)/final/inputs.sha: $($(1)_START)/$(DESIGN_NAME).odb $(B)/$(1)/synth/$(DESIGN_NAME).v FORCE
	$$(call hash, sha256sum $($(1)_START)/$(DESIGN_NAME).odb $($(1)_CHAINS) $(B)/$(1)/synth/$(DESIGN_NAME).v flow/eco.tcl flow/eco_patch.py $($(1)_START)/$(DESIGN_NAME).def $($(1)_START)/$(DESIGN_NAME).v \
	  flow/eco_extract.tcl flow/rcx.tcl flow/npc_pairs.tcl flow/npc_pairs.py flow/database.tcl $(SC_GDS) $(FLOW_LIB) $(AFTER_TREE) $(SDC_FILE) $(SRAM_LIB) $(SRAM_LEF); $$(call settings,$(ECO_VARS)))

$(B)/$(1)/final/$(DESIGN_NAME).odb: export STAGE_INPUT = $($(1)_START)/$(DESIGN_NAME).odb
$(B)/$(1)/final/$(DESIGN_NAME).odb: export STAGE_DIR = $(B)/$(1)/final
$(B)/$(1)/final/$(DESIGN_NAME).odb: export ECO_TAG = $(1)
$(B)/$(1)/final/$(DESIGN_NAME).odb: $(B)/$(1)/final/inputs.sha
	python3 flow/eco_patch.py --tag $(1) --database-netlist $($(1)_START)/$(DESIGN_NAME).v --database-def $($(1)_START)/$(DESIGN_NAME).def \
	  --new-netlist $(B)/$(1)/synth/$(DESIGN_NAME).v --liberty $(SLOW_LIB) $(SRAM_LIB) --ignore-port '$(ECO_IGNORED)' \
	  --chain-report $($(1)_CHAINS) --out $(B)/$(1)/final/patch.tcl --report $(B)/$(1)/final/patch.txt
	@head -6 $(B)/$(1)/final/patch.txt
	$$(call pnr_run,flow/eco.tcl,$(B)/$(1)/final/eco.log)
	@cat $(B)/$(1)/final/checks.txt
endef

# revision_outputs NAME: its GDS and hand-off views
define revision_outputs
$(B)/$(1)/final/gds.sha: $(B)/$(1)/final/$(DESIGN_NAME).odb FORCE
	$$(call hash, sha256sum $(B)/$(1)/final/$(DESIGN_NAME).def flow/gds.py flow/def_reader.py $(KLAYOUT_TECH) $(SC_GDS) $(SRAM_GDS) $(TECH_LEF) $(SC_LEF) $(SRAM_LEF))

$(B)/$(1)/final/$(DESIGN_NAME).gds: $(B)/$(1)/final/gds.sha
	$(GDS_MERGE) -rd def_file=$(B)/$(1)/final/$(DESIGN_NAME).def -rd out=$$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" -rd gds="$(SC_GDS) $(SRAM_GDS)" > $(B)/$(1)/final/gds.log 2>&1 \
	  || { tail -20 $(B)/$(1)/final/gds.log; exit 1; }

$(B)/$(1)/views/inputs.sha: $(B)/$(1)/final/$(DESIGN_NAME).odb FORCE
	$$(call hash, sha256sum $(B)/$(1)/final/$(DESIGN_NAME).odb flow/views.tcl $(SDC_FILE) $(SHIFT_SDC_FILE); $$(call settings,VIEW_CORNERS))

$(B)/$(1)/views/$(DESIGN_NAME).lef: export STAGE_INPUT = $(B)/$(1)/final/$(DESIGN_NAME).odb
$(B)/$(1)/views/$(DESIGN_NAME).lef: export STAGE_DIR = $(B)/$(1)/views
$(B)/$(1)/views/$(DESIGN_NAME).lef: export VIEW_CORNER = layout
$(B)/$(1)/views/$(DESIGN_NAME).lef: $(B)/$(1)/views/inputs.sha
	$$(call pnr_run,flow/views.tcl,$(B)/$(1)/views/layout.log)

$(B)/$(1)/views/$(DESIGN_NAME)_%.lib: export STAGE_INPUT = $(B)/$(1)/final/$(DESIGN_NAME).odb
$(B)/$(1)/views/$(DESIGN_NAME)_%.lib: export STAGE_DIR = $(B)/$(1)/views
$(B)/$(1)/views/$(DESIGN_NAME)_%.lib: export VIEW_CORNER = $$*
$(B)/$(1)/views/$(DESIGN_NAME)_%.lib: $(B)/$(1)/views/inputs.sha
	$$(call pnr_run,flow/views.tcl,$(B)/$(1)/views/$$*.log)

$(1): $(B)/$(1)/final/$(DESIGN_NAME).odb
$(1)-gds: $(B)/$(1)/final/$(DESIGN_NAME).gds
$(1)-views: $(B)/$(1)/views/$(DESIGN_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(B)/$(1)/views/$(DESIGN_NAME)_$(corner).lib)
endef

PATCHED_REVISIONS = eco1 eco2
$(foreach name,$(ECO_REVISIONS),$(eval $(call revision_synth,$(name))))
$(foreach name,$(PATCHED_REVISIONS),$(eval $(call revision_patch,$(name))))
$(foreach name,$(ECO_REVISIONS),$(eval $(call revision_outputs,$(name))))

# Revision 3: the change's gates bound to free spares of one group in revision
# 0's routed database. The changed nets are routed in a scratch session that
# holds every other wire, and their wiring is spliced into the patched DEF.
# Its synthesis is the reference of the equivalence proof.
SPARE_VARS = ROUTE_SEED PNR_THREADS RCX_RULES_slow RCX_RULES_fast VIA_RESISTANCE EXTRACTOR SPARE_ROUTING_LAYERS \
             MIN_ROUTING_LAYER MAX_ROUTING_LAYER
SPARE_DIR  = $(B)/eco3/final

$(SPARE_DIR)/inputs.sha: $(eco3_START)/$(DESIGN_NAME).odb FORCE
	$(call hash, sha256sum $(eco3_START)/$(DESIGN_NAME).odb $(eco3_START)/$(DESIGN_NAME).def $(eco3_START)/$(DESIGN_NAME).v \
	  $(B)/gplace/spares.txt $(eco3_CHAINS) $(eco3_LOGIC) flow/spare_eco.py flow/spare_eco.tcl flow/spare_hold.py flow/spare_route.tcl \
	  flow/spare_load.tcl flow/spare_checks.tcl flow/database.tcl flow/eco_patch.py flow/eco_extract.tcl flow/rcx.tcl $(FLOW_LIB) $(AFTER_TREE) \
	  $(SDC_FILE) $(SLOW_LIB) $(FAST_LIB) $(RC_FILE) $(SRAM_LIB) $(SRAM_LEF) $(TECH_LEF) $(SC_LEF); $(call settings,$(SPARE_VARS) eco3_UNIT eco3_AVOID))

$(SPARE_DIR)/$(DESIGN_NAME).odb: export STAGE_DIR = $(SPARE_DIR)
$(SPARE_DIR)/$(DESIGN_NAME).odb: $(SPARE_DIR)/inputs.sha
	cp $(eco3_CHAINS) $(SPARE_DIR)/scan_chains.txt
	@avoid="$(eco3_AVOID)"; routed=0; for attempt in 1 2 3 4 5 6; do \
	  python3 flow/spare_eco.py --logic $(eco3_LOGIC) --netlist $(eco3_START)/$(DESIGN_NAME).v --def $(eco3_START)/$(DESIGN_NAME).def \
	    --liberty $(SLOW_LIB) $(SRAM_LIB) --spare-record $(B)/gplace/spares.txt --unit $(eco3_UNIT) --avoid $$avoid --prefix eco3_ \
	    --out $(SPARE_DIR)/patch.tcl --report $(SPARE_DIR)/spare_map.txt || exit 1; \
	  head -2 $(SPARE_DIR)/spare_map.txt; \
	  STAGE_INPUT=$(eco3_START)/$(DESIGN_NAME).odb $(call pnr_run,flow/spare_eco.tcl,$(SPARE_DIR)/spare_eco.log); \
	  python3 flow/spare_hold.py hold --patched $(SPARE_DIR)/patched.def --changed $(SPARE_DIR)/nets_changed.txt \
	    --tech-lef $(TECH_LEF) --out $(SPARE_DIR)/held.def || exit 1; \
	  if $(PNR) -exit flow/spare_route.tcl > $(SPARE_DIR)/spare_route.log 2>&1; then routed=1; break; fi; \
	  shut="$$($(call shut_in,$(SPARE_DIR)/spare_route.log))"; \
	  test -n "$$shut" || { tail -40 $(SPARE_DIR)/spare_route.log; exit 1; }; \
	  echo "spare eco: held wires leave no access to $$shut, which the next attempt avoids"; \
	  avoid="$$avoid $$shut"; \
	done; \
	test $$routed = 1 || { echo "spare eco: no attempt routed"; exit 1; }
	@if grep -q "$(PNR_WALLED_IN)" $(SPARE_DIR)/spare_route.log; then \
	  grep "$(PNR_WALLED_IN)" $(SPARE_DIR)/spare_route.log; echo "spare eco: pins of changed nets are walled in"; exit 1; fi
	python3 flow/spare_hold.py splice --patched $(SPARE_DIR)/patched.def --changed $(SPARE_DIR)/nets_changed.txt \
	  --routed $(SPARE_DIR)/routed.def --out $(SPARE_DIR)/spliced.def
	$(call pnr_run,flow/spare_load.tcl,$(SPARE_DIR)/spare_load.log)
	STAGE_INPUT=$(SPARE_DIR)/spliced.odb $(call pnr_run,flow/spare_checks.tcl,$(SPARE_DIR)/spare_checks.log)
	@cat $(SPARE_DIR)/checks.txt $(SPARE_DIR)/new_paths.txt

eco3: $(B)/eco3/synth/$(DESIGN_NAME).v

# Proof of a revision's routed netlist against its patched RTL. It has no
# prerequisite, since the RTL list below would pass on to the base stages.
eco-equiv: VERILOG_FILES := $(addprefix $(B)/$(REVISION)/src/,$(VERILOG_FILES))
eco-equiv:
	@test -f $(B)/$(REVISION)/final/$(DESIGN_NAME).v || { echo "eco-equiv: build $(REVISION) first"; exit 1; }
	$(call equiv_run,$(realpath build)/bauchi_jd/$(REVISION)/equiv,$(B)/$(REVISION)/final/$(DESIGN_NAME).v,$(B)/$(REVISION)/synth/stages)

# The [frozen] exceptions of each revision against the base: every cell that
# its patches removed, and its new flops by name.
eco1_CHANGES = eco1
eco2_CHANGES = eco1 eco2

eco-except:
	@$(foreach revision,$(PATCHED_REVISIONS),echo "$(revision): except = [$$(for change in $($(revision)_CHANGES); do \
	  sed -n 's/^removed \([^ ]*\)$$/"\1"/p; s/^added \([^[]*\)\[.*/"\1*"/p' $(B)/$$change/final/patch.txt; done \
	  | sort -u | paste -sd, | sed 's/,/, /g')]";)

# SIGN-OFF
# Every stage, then the full sign-off run on what they wrote
# The sign-off command, then the project's own checks on the final views. All
# of them run, and the target fails if any of them failed.
SIGNOFF_ARGS ?=

SIGNOFF_CONFIGS = $(DESIGN_NAME) $(addprefix $(DESIGN_NAME)_,$(ECO_REVISIONS))

# The clock report reads the wires that sign-off extracted for each design.
signoff_spefs = CLOCK_SPEF_SLOW=build/signoff/$(1)/parasitics/ss_100C_1v60.spef CLOCK_SPEF_FAST=build/signoff/$(1)/parasitics/ff_n40C_1v95.spef

# The sign-off command runs on revision 0 and the revisions one after another.
# Two at once on this 47 GB machine lost the routing rules check of one of
# them to the memory limit.
signoff: gds views check-floorplan $(ECO_REVISIONS) $(addsuffix -gds,$(ECO_REVISIONS)) $(addsuffix -views,$(ECO_REVISIONS))
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) scan-shift SCAN_NETLIST=$(B)/final/$(DESIGN_NAME).v || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(B)/final/$(DESIGN_NAME).odb $(call signoff_spefs,$(DESIGN_NAME)) || status=1; \
	$(MAKE) ndr-spacing || status=1; \
	for revision in $(ECO_REVISIONS); do \
	  $(MAKE) eco-checks REVISION=$$revision || status=1; \
	done; \
	echo "signoff: own checks and sign-off command, exit $$status"; exit $$status

# The project's own checks on a revision: scan shift with its chain lengths,
# four states on its RTL, the clock report on its database and the clock
# trees' rule spacing on its DEF.
eco-checks:
	@status=0; \
	$(MAKE) scan-shift SCAN_NETLIST=$(B)/$(REVISION)/final/$(DESIGN_NAME).v \
	  SCAN_CHAIN_REPORT=$(B)/$(REVISION)/final/scan_chains.txt CHECKS=$(B)/$(REVISION)/checks || status=1; \
	$(MAKE) four-state FOUR_STATE_SOURCE=$(B)/$(REVISION)/src CHECKS=$(B)/$(REVISION)/checks || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(B)/$(REVISION)/final/$(DESIGN_NAME).odb $(call signoff_spefs,$(DESIGN_NAME)_$(REVISION)) \
	  CHECKS=$(B)/$(REVISION)/checks || status=1; \
	$(MAKE) ndr-spacing NDR_DEF=$(B)/$(REVISION)/final/$(DESIGN_NAME).def || status=1; \
	exit $$status

# CHECKS AND VIEWS
congestion: export STAGE_INPUT = $(B)/dplace/$(DESIGN_NAME).odb
congestion: export STAGE_DIR = $(B)/congestion
congestion: place
	@mkdir -p $(B)/congestion
	$(call pnr_run,flow/congestion.tcl,$(B)/congestion/congestion.log)
	@sed -n '/Final congestion report/,/^Total/p' $(B)/congestion/summary.txt

ir: export STAGE_INPUT = $(B)/dplace/$(DESIGN_NAME).odb
ir: export STAGE_DIR = $(B)/ir
ir: place
	@mkdir -p $(B)/ir
	$(call pnr_run,flow/ir_drop.tcl,$(B)/ir/ir.log)
	@cat $(B)/ir/summary.txt; grep -h "Net  \|Worstcase IR drop\|Percentage drop" $(B)/ir/vccd1.txt $(B)/ir/vssd1.txt

# Read margin of the SRAMs at the slow corner on the finished database. The
# late derate of the macros rises until a read path fails. It builds nothing.
SRAM_MARGIN_SPEF ?= $(B)/final/max.spef
SRAM_MARGIN_DIR   = $(B)/sram_margin/$(basename $(notdir $(SRAM_MARGIN_SPEF)))

sram-margin: export STAGE_INPUT = $(B)/final/$(DESIGN_NAME).odb
sram-margin: export STAGE_DIR = $(SRAM_MARGIN_DIR)
sram-margin: export SRAM_MARGIN_SPEF := $(SRAM_MARGIN_SPEF)
sram-margin:
	@mkdir -p $(SRAM_MARGIN_DIR)
	$(call pnr_run,flow/sram_margin.tcl,$(SRAM_MARGIN_DIR)/sram_margin.log)
	@cat $(SRAM_MARGIN_DIR)/summary.txt

# Figures of the clock trees of one layout, to set a new tree beside the
# released one: tree cells, arrivals at the flops, SRAMs and clock gates at
# each corner, the clock group's power with sign-off's activity, the hold
# buffers and the SRAM read margin. Each corner is timed in a session of its
# own, since corners loaded together mix their latencies. A stage database
# before extraction takes CLOCK_BASELINE_PARASITICS=placement or
# global_routing, and its figures are estimates. CLOCK_BASELINE_NAME keeps
# the reports of several layouts apart. It builds nothing.
CLOCK_BASELINE_NAME        ?= release
CLOCK_BASELINE_DB          ?= $(B)/final/$(DESIGN_NAME).odb
CLOCK_BASELINE_SIGNOFF     ?= build/signoff/$(DESIGN_NAME)
CLOCK_BASELINE_PARASITICS  ?= spef
CLOCK_BASELINE_SPEF_DIR    ?= $(CLOCK_BASELINE_SIGNOFF)/parasitics
CLOCK_BASELINE_ACTIVITY    ?= $(CLOCK_BASELINE_SIGNOFF)/activity/activity.tcl
CLOCK_BASELINE_CORNERS      = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_BASELINE_POWER_CORNER = tt_025C_1v80
CLOCK_BASELINE_DIR          = $(B)/clock_baseline/$(CLOCK_BASELINE_NAME)

clock-baseline: export STAGE_INPUT = $(CLOCK_BASELINE_DB)
clock-baseline: export STAGE_DIR = $(CLOCK_BASELINE_DIR)
clock-baseline: export CLOCK_BASELINE_PARASITICS := $(CLOCK_BASELINE_PARASITICS)
clock-baseline: export CLOCK_BASELINE_ACTIVITY := $(CLOCK_BASELINE_ACTIVITY)
clock-baseline: export CLOCK_BASELINE_POWER_CORNER := $(CLOCK_BASELINE_POWER_CORNER)
clock-baseline:
	@test -f $(CLOCK_BASELINE_DB) || { echo "clock-baseline: no database $(CLOCK_BASELINE_DB)"; exit 1; }
	@mkdir -p $(CLOCK_BASELINE_DIR)
	@rm -rf $(CLOCK_BASELINE_DIR)/*.txt $(CLOCK_BASELINE_DIR)/sram_margin
	@for corner in $(CLOCK_BASELINE_CORNERS); do \
	  echo "clock-baseline: $$corner"; \
	  CLOCK_BASELINE_CORNER=$$corner CLOCK_BASELINE_LIB=$(dir $(SLOW_LIB))sky130_fd_sc_hd__$$corner.lib \
	  CLOCK_BASELINE_SPEF=$(if $(filter spef,$(CLOCK_BASELINE_PARASITICS)),$(CLOCK_BASELINE_SPEF_DIR)/$$corner.spef) \
	  $(call pnr_run,flow/clock_baseline.tcl,$(CLOCK_BASELINE_DIR)/$$corner.log); \
	done
	@if [ "$(CLOCK_BASELINE_PARASITICS)" = spef ]; then \
	  echo "clock-baseline: SRAM read margin"; \
	  STAGE_DIR=$(CLOCK_BASELINE_DIR)/sram_margin SRAM_MARGIN_SPEF=$(CLOCK_BASELINE_SPEF_DIR)/ss_100C_1v60.spef \
	  $(call pnr_run,flow/sram_margin.tcl,$(CLOCK_BASELINE_DIR)/sram_margin.log); \
	fi
	@tclsh flow/clock_baseline_report.tcl $(CLOCK_BASELINE_DIR) $(CLOCK_BASELINE_POWER_CORNER) $(CLOCK_BASELINE_CORNERS) \
	  > $(CLOCK_BASELINE_DIR)/report.txt || { rm -f $(CLOCK_BASELINE_DIR)/report.txt; exit 1; }
	@cat $(CLOCK_BASELINE_DIR)/report.txt

# Masks that revision 3 shares with revision 0: the XOR of their GDS streams
# on each drawing layer. It takes about nine minutes on one core.
eco3-masks: $(B)/final/$(DESIGN_NAME).gds $(B)/eco3/final/$(DESIGN_NAME).gds
	klayout -zz -r flow/mask_diff.py -rd a=$(B)/final/$(DESIGN_NAME).gds -rd b=$(B)/eco3/final/$(DESIGN_NAME).gds \
	  -rd out=$(B)/eco3/final/mask_diff.txt

# Spacing of the clock trees' non-default rule on the routed DEF, which the
# sign-off command holds to the LEF's spacing only. It fails on another
# net nearer than the rule outside the segments that the router tapered at
# pins. ndr-spacing-bad runs it on a copy of the DEF without the taper marks.
NDR_DEF ?= $(B)/final/$(DESIGN_NAME).def

ndr-spacing: $(NDR_DEF)
	klayout -zz -r flow/ndr_spacing.py -rd def_file=$(NDR_DEF) -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" -rd out=$(basename $(NDR_DEF))_ndr_spacing.txt \
	  > $(basename $(NDR_DEF))_ndr_spacing.log 2>&1; status=$$?; grep -v "^Warning" $(basename $(NDR_DEF))_ndr_spacing.log; exit $$status

ndr-spacing-bad: $(B)/final/$(DESIGN_NAME).def
	@mkdir -p $(B)/ndr_bad
	sed 's/ TAPER / /' $(B)/final/$(DESIGN_NAME).def > $(B)/ndr_bad/$(DESIGN_NAME).def
	@if $(MAKE) --no-print-directory ndr-spacing NDR_DEF=$(B)/ndr_bad/$(DESIGN_NAME).def > $(B)/ndr_bad/check.log 2>&1; then \
	  cat $(B)/ndr_bad/check.log; echo "ndr-spacing-bad: the DEF without taper marks passed"; exit 1; fi
	@grep "^ndr spacing:" $(B)/ndr_bad/check.log
	@echo "ndr-spacing-bad: the DEF without taper marks failed"

# Metal density by the kit's own deck, which wants at least 40% of the
# outline clear on li1 to met4 and 24% on met5. The sign-off command does not
# check density. density-bad runs it on a planted square with 80% met1.
DENSITY_DECK = $(PDK_ROOT)/sky130A/libs.tech/klayout/drc/met_min_ca_density.lydrc
DENSITY_GDS ?= $(B)/final/$(DESIGN_NAME).gds
DENSITY_DIR  = $(abspath $(dir $(DENSITY_GDS))density)

# The deck reads a relative report path from the GDS's folder, and KLayout
# exits with 0 when it cannot write the report, so the report's absence
# stops the step after it.
density: $(DENSITY_GDS)
	@mkdir -p $(DENSITY_DIR)
	rm -f $(DENSITY_DIR)/density.lyrdb
	klayout -b -r $(DENSITY_DECK) -rd input=$(abspath $(DENSITY_GDS)) -rd top_cell=$(DESIGN_NAME) -rd report=$(DENSITY_DIR)/density.lyrdb \
	  > $(DENSITY_DIR)/density.log 2>&1 || { tail -20 $(DENSITY_DIR)/density.log; exit 1; }
	python3 flow/density_report.py $(DENSITY_DIR)/density.log $(DENSITY_DIR)/density.lyrdb > $(DENSITY_DIR)/summary.txt; \
	  status=$$?; cat $(DENSITY_DIR)/summary.txt; exit $$status

density-bad:
	@mkdir -p $(B)/density_bad
	klayout -zz -r flow/density_planted.py -rd name=$(DESIGN_NAME) -rd out=$(B)/density_bad/planted.gds
	@if $(MAKE) --no-print-directory density DENSITY_GDS=$(B)/density_bad/planted.gds > $(B)/density_bad/check.log 2>&1; then \
	  cat $(B)/density_bad/check.log; echo "density-bad: the planted square passed"; exit 1; fi
	@grep -q "^density: 1 markers" $(B)/density_bad/check.log || { cat $(B)/density_bad/check.log; echo "density-bad: no marker"; exit 1; }
	@grep "^m1 " $(B)/density_bad/check.log
	@echo "density-bad: the planted square failed with one marker"

images: export STAGE_INPUT = $(B)/dplace/$(DESIGN_NAME).def
images: export STAGE_DIR = $(B)/images
images: place
	@mkdir -p $(B)/images
	$(call view_run,flow/images.tcl,$(B)/images/images.log)

ci-checks: export STAGE_INPUT = $(B)/gplace/$(DESIGN_NAME).odb
ci-checks: export STAGE_DIR = $(B)/gplace
ci-checks: gplace
	@mkdir -p $(B)/gplace
	@$(PNR) -exit flow/ci_checks.tcl > $(B)/gplace/ci_checks.log 2>&1; status=$$?; \
	  cat $(B)/gplace/ci_checks.txt 2>/dev/null || tail -20 $(B)/gplace/ci_checks.log; exit $$status

equiv: gplace
	$(call equiv_run,$(realpath build)/bauchi_jd/equiv,$(B)/gplace/$(DESIGN_NAME).v,$(B)/synth/stages)

early: gplace
	$(SIGNOFF) run signoff/$(DESIGN_NAME).toml --early $(B)/gplace/$(DESIGN_NAME).def

check-floorplan: export STAGE_INPUT = $(B)/gplace/$(DESIGN_NAME).odb
check-floorplan: export SYNTH_NETLIST = $(NETLIST)
check-floorplan: gplace
	$(call pnr_run,scripts/check_floorplan.tcl,$(B)/gplace/check_floorplan.log)
	@cat $(B)/gplace/check_floorplan.log | grep -v "^generated-by"

# The faulty floorplan in tests/ must fail the check, with each fault named.
check-floorplan-bad: export STAGE_INPUT = tests/cases/floorplan_faults/$(DESIGN_NAME).def
check-floorplan-bad: export SYNTH_NETLIST = tests/cases/floorplan_faults/$(DESIGN_NAME).v
check-floorplan-bad: $(SRAM_LEF)
	@mkdir -p $(B)/tests
	@if $(PNR) -exit scripts/check_floorplan.tcl > $(B)/tests/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a faulty floorplan"; exit 1; fi
	@grep "^FAIL" $(B)/tests/check_floorplan_bad.log
	@while read -r fault; do \
	  grep -qF -- "$$fault" $(B)/tests/check_floorplan_bad.log || { echo "check_floorplan missed: $$fault"; exit 1; }; \
	done < tests/cases/floorplan_faults/expected.txt
	@echo "check_floorplan named all $$(wc -l < tests/cases/floorplan_faults/expected.txt) planted faults"

ci-flow:
	@start=$$(date +%s); \
	$(MAKE) gplace && $(MAKE) ci-checks && $(MAKE) equiv && $(MAKE) early && $(MAKE) check-floorplan; \
	status=$$?; echo "ci-flow: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

clean:
	rm -rf $(B)

FORCE:

# SCAN, RESET AND CLOCK CHECKS
# Each reads what the flow has built and builds nothing itself. SCAN_NETLIST and
# CLOCK_DB move to the routed views once routing exists.
CHECKS            = $(B)/checks
SCAN_NETLIST     ?= $(B)/dplace/$(DESIGN_NAME).v
SCAN_CHAIN_REPORT = $(B)/gplace/scan_chains.txt
CLOCK_DB         ?= $(B)/dplace/$(DESIGN_NAME).odb

.PHONY: scan-shift scan-shift-bad four-state four-state-bad clock-report

scan-shift:
	@test -f $(SCAN_NETLIST) || { echo "scan-shift: no netlist $(SCAN_NETLIST)"; exit 1; }
	@tclsh scripts/scan_shift.tcl check $(SCAN_NETLIST) $(CHECKS)/scan \
	  "$(call sim_run,scan_shift_tb,$(CHECKS)/scan/files.f)" $(SCAN_CHAIN_REPORT)

# Three planted faults, on chains 2, 5 and 6, must each be found.
SCAN_FAULTS = "^FAIL chain 2 traced: .*placement recorded" "^FAIL chain 2 shifted" \
              "^FAIL chain 5 traced: .*ends on the constant 1.b0" "^FAIL chain 5 shifted" \
              "^PASS chain 6 traced" "^FAIL chain 6 shifted" "^FAIL every scan flop on one chain" \
              "^PASS chain 7 shifted" "^scan-shift: [0-9]+ passed, [1-9][0-9]* failed$$"

scan-shift-bad:
	@test -f $(SCAN_NETLIST) || { echo "scan-shift-bad: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS)/scan_bad
	@tclsh scripts/scan_shift.tcl break $(SCAN_NETLIST) $(CHECKS)/scan_bad/$(DESIGN_NAME).v
	@if tclsh scripts/scan_shift.tcl check $(CHECKS)/scan_bad/$(DESIGN_NAME).v $(CHECKS)/scan_bad \
	    "$(call sim_run,scan_shift_tb,$(CHECKS)/scan_bad/files.f)" $(SCAN_CHAIN_REPORT) \
	    > $(CHECKS)/scan_bad/check.log 2>&1; then \
	  echo "scan-shift passed a netlist with broken chains"; exit 1; fi
	@grep -E "^FAIL|^  |^scan-shift:" $(CHECKS)/scan_bad/check.log
	@for fault in $(SCAN_FAULTS); do \
	  grep -qE -- "$$fault" $(CHECKS)/scan_bad/check.log || { echo "scan-shift-bad: missed $$fault"; exit 1; }; \
	done
	@echo "scan-shift-bad: 1 passed, 0 failed (all three planted faults found)"

FOUR_STATE_SOURCE ?= .

four-state:
	@tclsh scripts/four_state.tcl $(FOUR_STATE_SOURCE) $(CHECKS)/four_state "$(call sim_run,four_state_tb,$(CHECKS)/four_state/files.f)"

# A copy of the RTL loses the reset of sb_valid, which must then show as unknown.
FOUR_STATE_BAD = $(CHECKS)/four_state_bad

four-state-bad:
	@rm -rf $(FOUR_STATE_BAD) && mkdir -p $(FOUR_STATE_BAD) && cp -r rtl $(FOUR_STATE_BAD)/
	@sed -i '0,/sb_valid  <= 1.b0;/{//d}' $(FOUR_STATE_BAD)/rtl/sb_out.sv
	@if cmp -s rtl/sb_out.sv $(FOUR_STATE_BAD)/rtl/sb_out.sv; then echo "four-state-bad: the patch no longer applies"; exit 1; fi
	@diff rtl/sb_out.sv $(FOUR_STATE_BAD)/rtl/sb_out.sv || true
	@if tclsh scripts/four_state.tcl $(FOUR_STATE_BAD) $(FOUR_STATE_BAD) \
	    "$(call sim_run,four_state_tb,$(FOUR_STATE_BAD)/files.f)" > $(FOUR_STATE_BAD)/check.log 2>&1; then \
	  echo "four-state passed an RTL without the reset of sb_valid"; exit 1; fi
	@grep -E "^FAIL|^four-state:" $(FOUR_STATE_BAD)/check.log
	@grep -q "^FAIL sb_valid: unknown" $(FOUR_STATE_BAD)/check.log || { echo "four-state-bad: sb_valid was not found unknown"; exit 1; }
	@echo "four-state-bad: 1 passed, 0 failed (sb_valid without its reset found unknown)"

clock-report: export STAGE_INPUT = $(CLOCK_DB)
clock-report: export STAGE_DIR = $(CHECKS)/clock
clock-report: export CLOCK_SPEF_DIR ?=
clock-report: export CLOCK_SPEF_SLOW ?=
clock-report: export CLOCK_SPEF_FAST ?=
clock-report:
	@test -f $(CLOCK_DB) || { echo "clock-report: no database $(CLOCK_DB)"; exit 1; }
	@test -z "$(CLOCK_SPEF_DIR)" || test -f $(CLOCK_SPEF_DIR)/max.spef -a -f $(CLOCK_SPEF_DIR)/min.spef \
	  || { echo "clock-report: no max.spef and min.spef in $(CLOCK_SPEF_DIR)"; exit 1; }
	@test -z "$(CLOCK_SPEF_SLOW)$(CLOCK_SPEF_FAST)" || test -f "$(CLOCK_SPEF_SLOW)" -a -f "$(CLOCK_SPEF_FAST)" \
	  || { echo "clock-report: no SPEF $(CLOCK_SPEF_SLOW) and $(CLOCK_SPEF_FAST)"; exit 1; }
	@mkdir -p $(CHECKS)/clock
	@$(PNR) -exit scripts/clock_report.tcl > $(CHECKS)/clock/clock_report.log 2>&1; status=$$?; \
	  cat $(CHECKS)/clock/clock_report.txt 2>/dev/null || tail -20 $(CHECKS)/clock/clock_report.log; exit $$status

# GATING TESTBENCH
# The gates that stop the engine, code_alloc and the memories while the block
# waits, checked phase by phase beside a second block with those gates held
# open. gating-bench-bad plants four faults in copies of the RTL (the engine
# gate held open, the gate of rsp0 held shut, the engine's tail cut to 7 cycles
# and the memory gates without their capture cycle), and passes only when the
# bench fails on each with that gate's own messages.
GATING_BUILD   ?= /var/cache/bauchi_jd_gatingbench
GATING_THREADS  = 4
GATING_OPEN     = "^ERROR .*: u_jd_engine\.u_cg_engine: enable 1, expected 0$$" "^GATING FAIL$$"
GATING_SHUT     = "^ERROR .*: g_mem\[2\]\.u_cg: enable 0, expected 1$$" \
                  "^ERROR .*: write of 0x[0-9a-f]+: g_mem\[2\]\.u_cg passed 0 edges, expected 1$$" "^GATING FAIL$$"
GATING_TAIL     = "^ERROR .*: u_jd_engine\.u_cg_engine: enable 0, expected 1$$" \
                  "^ERROR .*: engine gate last open 7 cycles after done, expected 31$$" "^GATING FAIL$$"
GATING_CAPTURE  = "^ERROR .*: g_mem\[3\]\.u_cg: enable 0, expected 1$$" \
                  "^ERROR .*: write of 0x[0-9a-f]+: g_mem\[3\]\.u_cg passed 2 edges, expected 3$$" "^GATING FAIL$$"

.PHONY: gating-bench gating-bench-bad

gating_command = $(call sim_run_threads,gating_tb,$(1)/files.f,$(GATING_THREADS))

gating-bench:
	@tb/top_bench.sh tb/gating/gating_tb.sv . $(GATING_BUILD)/rtl "GATING PASS" "$(call gating_command,$(GATING_BUILD)/rtl)"

# gating_fault NAME MESSAGES: the bench on a copy of the RTL with fault NAME fails with every message
define gating_fault
	@tb/gating/plant.sh $(1) $(GATING_BUILD)/$(1)
	@if tb/top_bench.sh tb/gating/gating_tb.sv $(GATING_BUILD)/$(1) $(GATING_BUILD)/$(1) "GATING PASS" "$(call gating_command,$(GATING_BUILD)/$(1))" \
	    > $(GATING_BUILD)/$(1)/check.log 2>&1; then \
	  cat $(GATING_BUILD)/$(1)/check.log; echo "gating-bench-bad: the bench passed fault $(1)"; exit 1; fi
	@for message in $(2); do \
	  grep -qE -- "$$message" $(GATING_BUILD)/$(1)/check.log \
	    || { tail -20 $(GATING_BUILD)/$(1)/check.log; echo "gating-bench-bad: fault $(1) gave no line $$message"; exit 1; }; \
	done
	@grep -m 2 "^ERROR" $(GATING_BUILD)/$(1)/check.log
	@echo "gating-bench-bad: fault $(1) found"
endef

gating-bench-bad:
	$(call gating_fault,open,$(GATING_OPEN))
	$(call gating_fault,shut,$(GATING_SHUT))
	$(call gating_fault,tail,$(GATING_TAIL))
	$(call gating_fault,capture,$(GATING_CAPTURE))
	@echo "gating-bench-bad: 1 passed, 0 failed (all four planted faults found)"

# SLOT END TESTBENCH
# The first cycles after the last beat of a slot, on slots of full16a with one
# code in CODE_MASK: a symbol memory read, a symbol memory write and a CODE_MASK
# write that reach the core just after the last beat, the beats of the slots
# that follow, a smp_sof with the last beat, and no AHB access to a memory in
# the cycle of a unit's request on its port 0. SLOT_END_SOURCE names another
# folder whose rtl/ is tested instead of this one's.
SLOT_END_BUILD   ?= /var/cache/bauchi_jd_slotendbench
SLOT_END_SOURCE  ?= .
SLOT_END_THREADS  = 4

.PHONY: slot-end-bench slot-end-bench-bad

slot-end-bench:
	@tb/top_bench.sh tb/slot_end/slot_end_tb.sv $(SLOT_END_SOURCE) $(SLOT_END_BUILD)/rtl "SLOT END PASS" \
	  "$(call sim_run_threads,slot_end_tb,$(SLOT_END_BUILD)/rtl/files.f,$(SLOT_END_THREADS))"

# The bench must fail on a copy of the RTL whose drain serves the codes in
# ascending order again, with the port 0 collision and the lost write.
SLOT_END_PLANT    = $(SLOT_END_BUILD)/ascending
SLOT_END_MESSAGES = "^ERROR .*AHB request and unit request on port 0 in the same cycle$$" \
                    "^ERROR .*read 0x[0-9a-f]+, expected 0x[0-9a-f]+ under mask" "^SLOT END FAIL$$"

slot-end-bench-bad:
	@rm -rf $(SLOT_END_PLANT) && mkdir -p $(SLOT_END_PLANT) && cp -r rtl $(SLOT_END_PLANT)/
	@sed -i 's/^\(  assign silent_rem  = \).*;$$/\116'"'"'d0;/' $(SLOT_END_PLANT)/rtl/jd_seq.sv
	@grep -q "^  assign silent_rem  = 16'd0;$$" $(SLOT_END_PLANT)/rtl/jd_seq.sv \
	  || { echo "slot-end-bench-bad: the drain order was not found in jd_seq.sv"; exit 1; }
	@if tb/top_bench.sh tb/slot_end/slot_end_tb.sv $(SLOT_END_PLANT) $(SLOT_END_PLANT)/work "SLOT END PASS" \
	    "$(call sim_run_threads,slot_end_tb,$(SLOT_END_PLANT)/work/files.f,$(SLOT_END_THREADS))" \
	    > $(SLOT_END_PLANT)/check.log 2>&1; then \
	  tail -20 $(SLOT_END_PLANT)/check.log; echo "slot-end-bench-bad: the bench passed the ascending drain"; exit 1; fi
	@for message in $(SLOT_END_MESSAGES); do \
	  grep -qE -- "$$message" $(SLOT_END_PLANT)/check.log \
	    || { tail -20 $(SLOT_END_PLANT)/check.log; echo "slot-end-bench-bad: no line $$message"; exit 1; }; \
	done
	@grep -m 2 "^ERROR" $(SLOT_END_PLANT)/check.log
	@echo "slot-end-bench-bad: 1 passed, 0 failed (the ascending drain fails the bench)"

# RESETS IN THE RECIPROCAL PHASE
# recip_reset_tb resets the core at every cycle of one divider step in the
# reciprocals of hypothesis 0 (+hyp=0) and of hypothesis 1 (+hyp=1), and after
# each reset writes and reads back two words of every memory. The sign-off
# command runs it as an extra bench in its coverage and mutants checks;
# recip-reset-bench runs it here. It must fail on copies of the RTL in which
# the divider's write request to xc0 or xc1 has lost its reset: the request
# then stays on port 0 of that memory while the engine's clock is stopped and
# turns the AHB accesses into other writes. recip-reset-spans measures where
# the resets fall against the reciprocal writes (run record reciprocal_resets).
RECIP_RESET_BUILD ?= /var/cache/bauchi_jd_recipreset

.PHONY: recip-reset-bench recip-reset-bench-bad recip-reset-spans

recip-reset-bench:
	@tb/recip_reset/run.sh . $(RECIP_RESET_BUILD)/rtl

recip-reset-spans:
	@tb/recip_reset/run.sh . $(RECIP_RESET_BUILD)/spans tb/recip_reset/spans.sv
	@python3 tb/recip_reset/spans.py $(RECIP_RESET_BUILD)/spans

# recip_reset_fault PORT MEMORY HYPOTHESIS: on a copy of the RTL whose divider
# request PORT keeps no reset, run +hyp=HYPOTHESIS fails on a read-back of
# memory MEMORY and the other run passes
define recip_reset_fault
	@rm -rf $(RECIP_RESET_BUILD)/$(1) && mkdir -p $(RECIP_RESET_BUILD)/$(1) && cp -r rtl $(RECIP_RESET_BUILD)/$(1)/
	@sed -i 's/^      $(1)     <= MEM_IDLE;$$/      ;/' $(RECIP_RESET_BUILD)/$(1)/rtl/recip.sv
	@if grep -q "^      $(1)     <= MEM_IDLE;$$" $(RECIP_RESET_BUILD)/$(1)/rtl/recip.sv \
	    || [ "$$(diff rtl/recip.sv $(RECIP_RESET_BUILD)/$(1)/rtl/recip.sv | grep -c '^>')" != 1 ]; then \
	  echo "recip-reset-bench-bad: the reset of $(1) was not found in recip.sv"; exit 1; fi
	@if tb/recip_reset/run.sh $(RECIP_RESET_BUILD)/$(1) $(RECIP_RESET_BUILD)/$(1)/work > $(RECIP_RESET_BUILD)/$(1)/check.log 2>&1; then \
	  cat $(RECIP_RESET_BUILD)/$(1)/check.log; echo "recip-reset-bench-bad: the bench passed $(1) without its reset"; exit 1; fi
	@grep -qx "recip_reset_tb +hyp=$(3): BENCH FAIL, log .*" $(RECIP_RESET_BUILD)/$(1)/check.log \
	  && grep -qx "recip_reset_tb +hyp=$$((1 - $(3))): BENCH PASS, log .*" $(RECIP_RESET_BUILD)/$(1)/check.log \
	  && grep -qE "^ERROR .*: memory $(2) word [0-9]+: read 0x[0-9a-f]+, expected 0x[0-9a-f]+, after a core reset [0-9]+ cycles after smp_sof in the reciprocals of hypothesis $(3)$$" \
	       $(RECIP_RESET_BUILD)/$(1)/work/hyp$(3).log \
	  || { cat $(RECIP_RESET_BUILD)/$(1)/check.log; tail -5 $(RECIP_RESET_BUILD)/$(1)/work/hyp$(3).log; \
	       echo "recip-reset-bench-bad: $(1) without its reset did not fail +hyp=$(3) alone on a read-back of memory $(2)"; exit 1; }
	@grep -m 2 "^ERROR" $(RECIP_RESET_BUILD)/$(1)/work/hyp$(3).log
	@echo "recip-reset-bench-bad: $(1) without its reset found"
endef

recip-reset-bench-bad:
	$(call recip_reset_fault,xc0_p0,4,0)
	$(call recip_reset_fault,xc1_p0,5,1)
	@echo "recip-reset-bench-bad: 1 passed, 0 failed (both lost resets fail their run)"

# CONTINUOUS INTEGRATION
# The model's tests, the sign-off command's function checks, the flow through
# global placement with its checks, and the floorplan check's planted fault.
.PHONY: ci model-test eco-bench eco2-alone-bench eco3-bench
model-test:
	python3 -m pytest -q model

# Each revision's patches apply, its model tests pass and its testbench passes.
eco-bench: $(foreach revision,$(PATCHED_REVISIONS),$(B)/$(revision)/src/design.json)
	@for revision in $(PATCHED_REVISIONS); do \
	  $(SIGNOFF) run signoff/$(DESIGN_NAME)_$$revision.toml --only lock,design,bench --out $(B)/$$revision/function || exit 1; \
	done

# ECO 2 on revision 0 without ECO 1, for a stepping that takes ECO 2 alone.
# Its sources are built and benched here, but no layout of it is made.
eco2_alone_PATCHES = eco/eco2.patch
$(eval $(call revision_sources,eco2_alone))

eco2-alone-bench: $(B)/eco2_alone/src/design.json
	$(SIGNOFF) run signoff/$(DESIGN_NAME)_eco2_alone.toml --only lock,design,bench --out $(B)/eco2_alone/function

eco3-bench: $(B)/eco3/src/design.json
	$(SIGNOFF) run signoff/$(DESIGN_NAME)_eco3.toml --only lock,design,bench --out $(B)/eco3/function

ci: model-test
	$(SIGNOFF) run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants
	$(MAKE) eco-bench
	$(MAKE) eco2-alone-bench
	$(MAKE) eco3-bench
	$(MAKE) ci-flow
	$(MAKE) check-floorplan-bad
	$(MAKE) density-bad
	$(MAKE) gating-bench
	$(MAKE) gating-bench-bad
	$(MAKE) slot-end-bench
	$(MAKE) slot-end-bench-bad
	$(MAKE) recip-reset-bench-bad

# SUBFRAME POWER
# Power of one 5 ms subframe by phase (capture, processing, waiting) at the
# typical corner. The routed netlist runs the subframe testbench with the
# kit's cell models and no delays, which writes one activity file per phase,
# and the timer reads each with the extracted wires. The waiting phase is
# simulated for SUBFRAME_WAITING cycles and weighted by its full length.
# subframe-bench runs the same testbench on the RTL.
SUBFRAME_NAME     ?= release
SUBFRAME_NETLIST  ?= $(B)/final/$(DESIGN_NAME).v
SUBFRAME_SPEF     ?= build/signoff/$(DESIGN_NAME)/parasitics/tt_025C_1v80.spef
SUBFRAME_DIR      ?= $(B)/subframe_power/$(SUBFRAME_NAME)
SUBFRAME_WAITING  ?= 16384
SUBFRAME_ACTIVITY  = $(SUBFRAME_DIR)/activity
SUBFRAME_BENCH     = tb/subframe/subframe_tb.sv tb/subframe/subframe_main.cpp
SUBFRAME_CELLS     = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SUBFRAME_STA       = openroad -no_splash -no_init -threads 4 -exit

.PHONY: subframe-bench subframe-activity subframe-power subframe-power-bad

# subframe_files DIR, DESIGN FILES: the SRAM model without its access log and the file list
define subframe_files
	@mkdir -p $(1)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $(SRAM_KIT_DIR)/verilog/$(SRAM_NAME).v > $(1)/$(SRAM_NAME).v
	@grep -q "parameter VERBOSE = 0" $(1)/$(SRAM_NAME).v || { echo "subframe: the SRAM model has no VERBOSE parameter"; exit 1; }
	printf '%s\n' $(2) $(1)/$(SRAM_NAME).v $(SUBFRAME_CELLS)/primitives.v $(SUBFRAME_CELLS)/sky130_fd_sc_hd.v $(SUBFRAME_BENCH) > $(1)/files.f
endef

subframe-bench:
	$(call subframe_files,$(SUBFRAME_DIR)/rtl,-Irtl $(VERILOG_FILES))
	$(call sim_build,subframe_tb,$(SUBFRAME_DIR)/rtl/obj,$(SUBFRAME_DIR)/rtl/files.f) > $(SUBFRAME_DIR)/rtl/build.log 2>&1 \
	  || { grep -m10 '%Error' $(SUBFRAME_DIR)/rtl/build.log; exit 1; }
	$(call sim_start,$(SUBFRAME_DIR)/rtl/obj/subframe_tb) +waiting_cycles=$(SUBFRAME_WAITING) > $(SUBFRAME_DIR)/rtl/bench.log 2>&1; \
	  grep "^PHASE\|^FIGURE\|^ERROR\|^BENCH" $(SUBFRAME_DIR)/rtl/bench.log; grep -qx "BENCH PASS" $(SUBFRAME_DIR)/rtl/bench.log

subframe-activity:
	@test -f $(SUBFRAME_NETLIST) || { echo "subframe-activity: no netlist $(SUBFRAME_NETLIST)"; exit 1; }
	$(call subframe_files,$(SUBFRAME_DIR)/sim,$(SUBFRAME_NETLIST))
	$(call sim_build,subframe_tb,$(SUBFRAME_DIR)/sim/obj,$(SUBFRAME_DIR)/sim/files.f) > $(SUBFRAME_DIR)/sim/build.log 2>&1 \
	  || { grep -m10 '%Error' $(SUBFRAME_DIR)/sim/build.log; exit 1; }
	rm -rf $(SUBFRAME_ACTIVITY) && mkdir -p $(SUBFRAME_ACTIVITY)
	$(call sim_start,$(SUBFRAME_DIR)/sim/obj/subframe_tb) +activity_dir=$(SUBFRAME_ACTIVITY) +waiting_cycles=$(SUBFRAME_WAITING) \
	  > $(SUBFRAME_ACTIVITY)/bench.log 2>&1; \
	  grep "^PHASE\|^FIGURE\|^ERROR\|^BENCH" $(SUBFRAME_ACTIVITY)/bench.log; grep -qx "BENCH PASS" $(SUBFRAME_ACTIVITY)/bench.log

# subframe_power ACTIVITY OUT LOG: the power of each phase from the activity folder
subframe_power = SUBFRAME_ACTIVITY=$(1) SUBFRAME_DIR=$(2) SUBFRAME_NAME=$(SUBFRAME_NAME) SUBFRAME_NETLIST=$(SUBFRAME_NETLIST) \
  SUBFRAME_SPEF=$(SUBFRAME_SPEF) SUBFRAME_SRAM_LIB=$(SRAM_KIT_LIB) SUBFRAME_SRAM_LEF=$(SRAM_KIT_LEF) \
  SUBFRAME_LIMITS=signoff/$(DESIGN_NAME).limits.toml $(SUBFRAME_STA) scripts/subframe_power.tcl > $(3) 2>&1

subframe-power: subframe-activity
	@test -f $(SUBFRAME_SPEF) || { echo "subframe-power: no SPEF $(SUBFRAME_SPEF)"; exit 1; }
	@$(call subframe_power,$(SUBFRAME_ACTIVITY),$(SUBFRAME_DIR),$(SUBFRAME_DIR)/power.log) \
	  || { grep "^subframe-power:\|^Error" $(SUBFRAME_DIR)/power.log || tail -20 $(SUBFRAME_DIR)/power.log; exit 1; }
	@cat $(SUBFRAME_DIR)/summary.txt

# Two faulty activity folders made from the last run's: one without the
# processing phase's file, one whose capture file lacks one net of the
# engine's broadcast bus. Each must stop the script with its own message.
SUBFRAME_BAD = $(SUBFRAME_DIR)/bad
SUBFRAME_BAD_NET = u_jd_engine.a0_bcast[0]

subframe-power-bad:
	@test -f $(SUBFRAME_ACTIVITY)/capture.saif || { echo "subframe-power-bad: no activity in $(SUBFRAME_ACTIVITY), run subframe-power first"; exit 1; }
	@rm -rf $(SUBFRAME_BAD) && mkdir -p $(SUBFRAME_BAD)/no_phase $(SUBFRAME_BAD)/no_net
	cp $(SUBFRAME_ACTIVITY)/bench.log $(SUBFRAME_ACTIVITY)/*.saif $(SUBFRAME_BAD)/no_phase/
	rm $(SUBFRAME_BAD)/no_phase/processing.saif
	@if $(call subframe_power,$(SUBFRAME_BAD)/no_phase,$(SUBFRAME_BAD)/no_phase,$(SUBFRAME_BAD)/no_phase.log); then \
	  echo "subframe-power-bad: the folder without processing.saif passed"; exit 1; fi
	@grep "^subframe-power:" $(SUBFRAME_BAD)/no_phase.log
	@grep -q "^subframe-power: processing: no activity file" $(SUBFRAME_BAD)/no_phase.log \
	  || { echo "subframe-power-bad: the missing phase was not named"; exit 1; }
	cp $(SUBFRAME_ACTIVITY)/bench.log $(SUBFRAME_ACTIVITY)/*.saif $(SUBFRAME_BAD)/no_net/
	grep -vF '($(SUBFRAME_BAD_NET) ' $(SUBFRAME_ACTIVITY)/capture.saif > $(SUBFRAME_BAD)/no_net/capture.saif
	@if cmp -s $(SUBFRAME_ACTIVITY)/capture.saif $(SUBFRAME_BAD)/no_net/capture.saif; then \
	  echo "subframe-power-bad: $(SUBFRAME_BAD_NET) is not in capture.saif"; exit 1; fi
	@if $(call subframe_power,$(SUBFRAME_BAD)/no_net,$(SUBFRAME_BAD)/no_net,$(SUBFRAME_BAD)/no_net.log); then \
	  echo "subframe-power-bad: the capture file without $(SUBFRAME_BAD_NET) passed"; exit 1; fi
	@grep "^subframe-power:" $(SUBFRAME_BAD)/no_net.log
	@grep -qF "subframe-power: capture: 1 nets with no activity, first $(SUBFRAME_BAD_NET)" $(SUBFRAME_BAD)/no_net.log \
	  || { echo "subframe-power-bad: the removed net was not named"; exit 1; }
	@echo "subframe-power-bad: both faulty folders failed with their messages"
