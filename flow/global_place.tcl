source flow/setup.tcl
source flow/save.tcl

# FIRST PLACEMENT
# A placement by wire length alone gives the places by which the scan chains
# are stitched; the timed placement then sees the chains' nets too.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

source flow/scan_stitch.tcl

# PORT BUFFERS
# buffer_ports passes over inputs under case analysis, so the test inputs get
# theirs by hand.
buffer_ports
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_full_name [get_nets -of_objects [get_ports $port]]] \
        -buffer_name ${port}_port -net_name ${port}_buffered
}

# TIMED PLACEMENT
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

source flow/spares.tcl

# LEGAL PLACES
# The placement is legalized here already, so that the stage's database and
# DEF hold every cell on its row for the checks that follow.
detailed_placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
save_stage {def verilog}
