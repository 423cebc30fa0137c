# LIBRARIES
# Setup is timed at the slow corner and hold at the fast one. The SRAM has a
# typical view only, which serves both corners under its own derate.
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(SRAM_LIB)

# DESIGN
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
    read_db $::env(STAGE_INPUT)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_lef $::env(SRAM_LEF)
    read_verilog $::env(STAGE_INPUT)
    link_design $::env(DESIGN_NAME)
}

read_sdc $::env(SDC_FILE)
set_thread_count $::env(PNR_THREADS)

# WIRES AND CELLS
source $::env(RC_FILE)
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
set_dont_use $::env(DONT_USE_CELLS)

# Repairs size and buffer but keep the synthesized logic and every port's
# buffer, so that the layout stays easy to prove against the RTL and each
# port is driven or received by a cell of its own.
set_opt_config -keep_logic 1 -keep_port_buffers 1

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
if {[llength [$block getTrackGrids]] > 0} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
}
file mkdir $::env(STAGE_DIR)
