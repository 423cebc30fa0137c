source flow/setup.tcl
source flow/save.tcl
source flow/modes.tcl
set reports $::env(STAGE_DIR)

# GLOBAL ROUTE
# Without -allow_congestion the route stops here on any overflow, so detailed
# routing never starts on a congested die.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
tee -file $reports/global_route.txt [list global_route -congestion_report_file $reports/congestion.rpt -verbose]

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
tee -file $reports/before_repair.txt [list report_worst_slack -max]
tee -file $reports/before_repair.txt -append [list report_worst_slack -min]
global_route -start_incremental
with_control_nets_live {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}
repair_timing -setup -skip_remap -setup_margin $::env(GRT_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# ANTENNAS
# Diodes go in on the global routes with a margin under the allowed ratios,
# and the router cures what the detailed wires still break.
global_route -start_incremental
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose
write_db $reports/global_route.odb

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1
tee -file $reports/antenna.txt [list check_antennas -report_file $reports/antenna.rpt]
save_stage {def verilog}

# TIMING ON THE ROUTED WIRES
# The database and DEF are written first, since extraction drops the
# router's patches.
source flow/extract.tcl
source flow/reports.tcl
