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
export IO_PLACER_H         = met3
export IO_PLACER_V         = met2
export MIN_ROUTING_LAYER   = met1
export MAX_ROUTING_LAYER   = met4
export SCAN_CHAINS_CORE    = 7
export SCAN_CHAINS_FABRIC  = 1
FLOORPLAN_VARS = CORE_UTILIZATION DIE_ASPECT_RATIO CORE_MARGIN PLACE_SITE SRAM_EDGE_STRIP SRAM_COLUMN_GAP \
                 SRAM_CHANNEL SRAM_GRID SRAM_GRID_OFFSET MACRO_ROW_HALO CHANNEL_MAX_DENSITY PORT_STRIP \
                 PORT_NET_WEIGHT IO_PLACER_H IO_PLACER_V MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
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

# ROUTING
# Capacity kept back on the lower layers for pin access and the router's own
# detours. The congestion estimate after placement uses it too.
export GRT_LAYER_ADJUSTMENTS = met1 0.45 met2 0.35 met3 0.1 met4 0.1
