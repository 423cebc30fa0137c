source flow/setup.tcl
source flow/save.tcl
source flow/modes.tcl
source flow/npc_pairs.tcl
source flow/database.tcl
set reports $::env(STAGE_DIR)

# REPAIR ON THE ROUTED WIRES
# Slew and load are checked again on the route stage's extraction, which the
# estimates before routing can miss on a long net. Cells that repair adds,
# resizes or moves lose their wires, and the router rebuilds just those.
set routed [file dirname $::env(STAGE_INPUT)]
foreach {scene rc} {slow max shift_slow max fast min shift_fast min} {
    read_spef -corner $scene $routed/$rc.spef
}
with_control_nets_live {
    tee -file $reports/before_repair.txt [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
}

set before {}
foreach inst [$block getInsts] {
    dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
with_control_nets_live {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
separate_npc_pairs repair
set touched {}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $inst] || [dict get $before $inst] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched $net 1 }
        }
    }
}
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "repair on the routed wires: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1

# ANTENNAS ON THE DETAILED WIRES
# Nets that the router built again can end right at an allowed ratio, which
# sign-off counts as a fault, so diodes go in once more with the route
# stage's margin and the router joins them.
set cells_before [llength [$block getInsts]]
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
set diodes [expr {[llength [$block getInsts]] - $cells_before}]
puts "antenna diodes on the detailed wires: $diodes"
if {$diodes > 0} {
    detailed_route -output_drc $reports/route_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set npc_pairs [llength [npc_conflicts filled]]

# FINAL VIEWS
save_stage {def verilog}

# FINAL CHECKS
# The rule check keeps its markers in this session's database alone, after
# the stage's database is written.
lassign [layout_checks $reports] antennas markers
set checks [open $reports/checks.txt w]
puts $checks "antenna violations $antennas"
puts $checks "routing rule markers $markers"
puts $checks "abutting pairs with NPC too close $npc_pairs"
close $checks

# TIMING
# Extraction drops the router's patches, so it comes after the database and
# the DEF are written.
source flow/extract.tcl
source flow/reports.tcl
