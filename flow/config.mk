# DESIGN
export DESIGN_NAME    = bauchi_jd
export PLATFORM       = sky130hd
export NUM_LANES     ?=
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE       = constraints/func.sdc
export SHIFT_SDC_FILE = constraints/shift.sdc

# KIT
export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF     = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF       = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export SLOW_LIB     = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export TYPICAL_LIB  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
export FAST_LIB     = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export SRAM_NAME    = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT_DIR        = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_KIT_LIB        = $(SRAM_KIT_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
SRAM_KIT_LEF        = $(SRAM_KIT_DIR)/lef/$(SRAM_NAME).lef

# Run-time copies of the SRAM views, made by the Makefile: the Liberty without
# the 0.04 ns slew limit of the address and mask pins, the LEF with a gate area
# on every input pin so that antenna repair sees the macro's inputs.
export SRAM_LIB = $(BUILD_DIR)/kit/$(SRAM_NAME)_TT_1p8V_25C.lib
export SRAM_LEF = $(BUILD_DIR)/kit/$(SRAM_NAME).lef

# Extraction rules of the kit, as sign-off extracts: max RC at the slow
# corner and min RC at the fast one.
RCX_DIR                  = $(PDK_ROOT)/sky130A/libs.tech/openlane
export RCX_RULES_slow    = $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
export RCX_RULES_typical = $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
export RCX_RULES_fast    = $(RCX_DIR)/rules.openrcx.sky130A.min.calibre

export SIGNOFF_SDC_DIR = /opt/signoff
export RC_FILE         = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_FILE     = $(PLATFORM_DIR)/make_tracks.tcl
export PNR_THREADS     = 8

# Inputs that the specification calls asynchronous, which have no input delay.
export ASYNC_INPUTS = rst_core_n

# Cells that no step may use: probe and low-power cells of the kit.
export DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# SYNTHESIS
# Scan flops come in after the floorplan, and delay cells are left to hold repair.
export SYNTH_THREADS        = 8
export SYNTH_DONT_USE_CELLS = sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlygate* \
                              sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
SYNTH_VARS = DESIGN_NAME NUM_LANES VERILOG_FILES SLOW_LIB SYNTH_THREADS DONT_USE_CELLS SYNTH_DONT_USE_CELLS

# FLOORPLAN
export CORE_UTILIZATION    = 46
export DIE_ASPECT_RATIO    = 4
export CORE_MARGIN         = 10
export PLACE_SITE          = unithd
export SRAM_EDGE_STRIP     = 75
export SRAM_COLUMN_GAP     = 60
export SRAM_CHANNEL        = 195
export SRAM_GRID           = 6.9
export SRAM_GRID_OFFSET    = 0.8
export MACRO_ROW_HALO      = 2
export CHANNEL_MAX_DENSITY = 15
export PORT_STRIP          = 20
export PORT_NET_WEIGHT     = 20
export MOUTH_DEPTH         = 150
export MOUTH_MAX_DENSITY   = 25
export IO_PLACER_H         = met3
export IO_PLACER_V         = met2
export MIN_ROUTING_LAYER   = met1
export MAX_ROUTING_LAYER   = met4
export SCAN_CHAINS_CORE    = 7
export SCAN_CHAINS_FABRIC  = 1
FLOORPLAN_VARS = CORE_UTILIZATION DIE_ASPECT_RATIO CORE_MARGIN PLACE_SITE SRAM_EDGE_STRIP SRAM_COLUMN_GAP \
                 SRAM_CHANNEL SRAM_GRID SRAM_GRID_OFFSET MACRO_ROW_HALO CHANNEL_MAX_DENSITY PORT_STRIP \
                 PORT_NET_WEIGHT MOUTH_DEPTH MOUTH_MAX_DENSITY IO_PLACER_H IO_PLACER_V MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                 SCAN_CHAINS_CORE SCAN_CHAINS_FABRIC DONT_USE_CELLS

# POWER GRID
export TAP_CELL_NAME  = sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE   = 14
export PDN_RAIL_WIDTH = 0.48
export PDN_MET4_WIDTH = 1.6
export PDN_MET4_PITCH = 40.48
export PDN_MET5_WIDTH = 3.2
export PDN_MET5_PITCH = 54.4
export PDN_SRAM_MW    = 3.0
POWER_VARS = TAP_CELL_NAME TAP_DISTANCE PDN_RAIL_WIDTH PDN_MET4_WIDTH PDN_MET4_PITCH PDN_MET5_WIDTH \
             PDN_MET5_PITCH PDN_SRAM_MW

# GLOBAL PLACEMENT
export PLACE_DENSITY = 0.45
export PLACE_SEED    = 1
export SPARE_UNITS   = u_jd_engine.u_sb_out u_shift_test u_csr
GPLACE_VARS = PLACE_DENSITY PLACE_SEED SCAN_CHAINS_CORE SCAN_CHAINS_FABRIC SPARE_UNITS

# DETAILED PLACEMENT
export SETUP_SLACK_MARGIN = 0
DPLACE_VARS = SETUP_SLACK_MARGIN

# CLOCK TREE AND REPAIR
# Hold is repaired with a margin at the fast corner, since the placement's
# wire estimate runs ahead of extraction on short scan hops.
# Setup is repaired to 0.8 ns, so that the lanes' multiplier paths keep
# release 1.2's slack at sign-off. With 0.6 ns, the placement of the gated
# design left one of them at +0.71 ns on sign-off's extraction.
export CTS_SETUP_MARGIN = 0.8
export CTS_HOLD_MARGIN  = 0.1
# Slew and load are repaired with a margin, which extraction after routing
# spends: with 10% a net of 1.3 mm still came out at 0.77 ns against the
# 0.75 ns limit.
export SLEW_MARGIN      = 20
export CAP_MARGIN       = 20
export CONTROL_TREE_SLEW = 0.45
# Register tree leaves aim at the slew that the 0.150 ns clock-pin limit at
# the typical corner allows (about 0.135 ns there), and take up to 40 sinks.
export CTS_LEAF_SLEW        = 0.21
export CTS_CLUSTER_SIZE     = 40
export CTS_CLUSTER_DIAMETER = 200
# Without a bound the tree builder spends skew on timing. Behind the memory
# gates it left the wrapper flops 0.18 ns early, and flop skew at ss came to
# 0.37 ns against the 0.30 ns target.
export CTS_MAX_SKEW         = 0.2
# SRAM trunk stages and the delay line ahead of the register tree: coarse
# cell, fine cell, and the shortfall above which the coarse one is used.
export SRAM_TRUNK_SPAN = 700
export SRAM_TRUNK_CELL = sky130_fd_sc_hd__clkinv_16
export DELAY_CELLS     = sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkbuf_4 0.9
export READ_TIME_AIM   = 8.4
CTS_VARS = CTS_SETUP_MARGIN CTS_HOLD_MARGIN SLEW_MARGIN CAP_MARGIN CONTROL_TREE_SLEW CTS_LEAF_SLEW CTS_CLUSTER_SIZE \
           CTS_CLUSTER_DIAMETER CTS_MAX_SKEW SRAM_TRUNK_SPAN SRAM_TRUNK_CELL DELAY_CELLS READ_TIME_AIM

# ROUTING
# Capacity kept back on the lower layers for pin access and the router's own
# detours. The congestion estimate after placement uses it too. Met3 carries
# the channel buses and has no supply wires, so none of it is kept back, and
# met1 keeps a fifth for the cells' pins (rows are about half full).
export GRT_LAYER_ADJUSTMENTS = met1 0.2 met2 0.3 met3 0 met4 0.05
# Repair after global routing keeps nearly the tree stage's setup margin,
# and a hold margin that leaves sign-off's fast corner above 0.10 ns: with
# 0.05 ns the AHB inputs came to +0.097 ns.
export GRT_SETUP_MARGIN      = 0.75
export GRT_HOLD_MARGIN       = 0.12
export DIODE_CELL            = sky130_fd_sc_hd__diode_2
export ANTENNA_RATIO_MARGIN  = 30
export ROUTE_SEED            = 1
ROUTE_VARS = GRT_LAYER_ADJUSTMENTS GRT_SETUP_MARGIN GRT_HOLD_MARGIN SLEW_MARGIN CAP_MARGIN DIODE_CELL ANTENNA_RATIO_MARGIN ROUTE_SEED \
             PNR_THREADS RCX_RULES_slow RCX_RULES_fast

# FINISH
# Fill cells only: decap cells added after routing can break spacing to wires.
export FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
FINISH_VARS = FILL_CELLS RCX_RULES_slow RCX_RULES_fast SLEW_MARGIN CAP_MARGIN GRT_HOLD_MARGIN ROUTE_SEED PNR_THREADS

# FUNCTIONAL ECOS
# The kit's via resistances in ohm per cut, from its Magic technology file,
# for the ECO stage's extraction. The technology LEF has none.
export VIA_RESISTANCE = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
# Only the new cells can be sized, and the kept cells of a patched path are
# frozen, so the new logic is repaired to a wider setup margin than the base.
export ECO_SETUP_MARGIN = 0.25
# Layers of a change in metal only, empty for every routing layer. Kept to
# met1 to met3 (so that via3 and met4 kept their masks), revision 3 walled in
# two pins and broke an antenna rule, so it takes met4 as well.
export SPARE_ROUTING_LAYERS =

# GDS
export KLAYOUT_TECH = $(PLATFORM_DIR)/sky130hd.lyt
export SC_GDS       = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
export SRAM_GDS     = $(SRAM_KIT_DIR)/gds/$(SRAM_NAME).gds
GDS_MERGE           = klayout -zz -r flow/gds.py

# VIEWS
export VIEW_CORNERS = slow typical fast
