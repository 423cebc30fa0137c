# ROUTING OF THE CHANGED NETS
# A scratch session from the DEF in which every net but the changed ones is
# special, with its wires as fixed shapes. The router can then move no other
# wire, and only the changed nets' wiring is taken back into the patched DEF.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(STAGE_DIR)/held.def
set_thread_count $::env(PNR_THREADS)

set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$::env(SPARE_ROUTING_LAYERS) ne ""} { set layers $::env(SPARE_ROUTING_LAYERS) }
set_routing_layers -signal $layers
lassign [split $layers -] bottom top
global_route -congestion_report_file $::env(STAGE_DIR)/spare_congestion.rpt
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1 \
    -bottom_routing_layer $bottom -top_routing_layer $top
write_def $::env(STAGE_DIR)/routed.def
