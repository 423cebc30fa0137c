source flow/setup.tcl

# GLOBAL ROUTE
# The adjustments are those planned for routing. Nothing is saved.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set out $::env(STAGE_DIR)
tee -file $out/summary.txt [list global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose]
tee -file $out/summary.txt -append [list report_wire_length -summary -global_route]
