source flow/setup.tcl
source flow/save.tcl
source flow/modes.tcl
source flow/npc_pairs.tcl
set reports $::env(STAGE_DIR)
set db [ord::get_db]

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

# FUNCTIONAL PATCH
# The patch names the register pins that take a new fan-in, the cells that
# lose every load through it, and the new cells with their places.
source $reports/patch.tcl
set touched {}
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set ::touched [$net getName] 1 }
}
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

foreach item $eco_disconnect {
    lassign $item name pin
    set iterm [[find_inst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
}
foreach name $eco_remove {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    odb::dbInst_destroy $inst
}
foreach name $eco_remove_nets {
    odb::dbNet_destroy [find_net $name]
    dict unset touched $name
}
foreach name $eco_nets {
    odb::dbNet_create $block $name
}

foreach item $eco_cells {
    lassign $item name master x y
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
foreach item $eco_connect {
    lassign $item name pin net_name
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $pin on $name" }
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
}
global_connect
puts "eco: [llength $eco_disconnect] pins rewired, [llength $eco_remove] cells removed, [llength $eco_cells] cells added"

# PLACEMENT OF THE NEW CELLS
# Every cell of the start is locked, so that legalization moves only the new
# ones, and each new cell next to a cell whose NPC it would break is padded.
proc legalize_new {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalize_new
set padded {}
for {set round 1} {$round <= 3} {incr round} {
    set found [npc_conflicts eco.$round]
    if {[llength $found] == 0} break
    foreach pair $found {
        set new [lmap name $pair { if {[dict exists $before $name]} continue; set name }]
        if {[llength $new] == 0} { error "eco: NPC pair of two start cells: $pair" }
        lappend padded {*}$new
    }
    set_placement_padding -instances [get_cells [lsort -unique $padded]] -left 1 -right 1
    legalize_new
    puts "eco: npc round $round padded [llength [lsort -unique $padded]] cells"
}

# TIMING OF THE NEW LOGIC
# Repair may change only new cells and the nets that the patch touched, so
# every other cell and net of the start is kept from it. The copied logic
# comes at the smallest drive that synthesis chose, so it is repaired on
# placement estimates and again once its wires are routed and extracted.
proc repair_new {} {
    set block [ord::get_db_block]
    set kept {}
    foreach inst [$block getInsts] {
        if {[dict exists $::before [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend kept $inst
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $::touched [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend kept $net
        }
    }
    with_control_nets_live {
        repair_design
    }
    repair_timing -setup -skip_remap -setup_margin $::env(GRT_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
    legalize_new
    foreach object $kept { $object setDoNotTouch 0 }
}

# route_changed: new and changed cells lose their wires and are routed again
proc route_changed {} {
    set block [ord::get_db_block]
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {![dict exists $::before $name]} {
            foreach iterm [$inst getITerms] { touch [$iterm getNet] }
        } elseif {[dict get $::before $name] ne $now} {
            lappend moved "$name [dict get $::before $name] -> $now"
        }
    }
    if {[llength $moved] > 0} { error "eco: [llength $moved] cells of the start moved or changed: [join $moved {; }]" }
    foreach name [dict keys $::touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: [dict size $::touched] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1
}

estimate_parasitics -placement
repair_new
route_changed

# REPAIR ON THE ROUTED WIRES
source flow/extract.tcl
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_new
route_changed

# ANTENNAS
set cells_before [llength [$block getInsts]]
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
set diodes [expr {[llength [$block getInsts]] - $cells_before}]
puts "eco: antenna diodes $diodes"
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
set antennas [check_antennas -report_file $reports/antenna.rpt]
drt::check_drc -output_file $reports/drc.rpt
set markers 0
set report [open $reports/drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type*" $line]} { incr markers }
}
close $report
foreach net {vccd1 vssd1} {
    check_power_grid -net $net -error_file $reports/grid_$net.rpt
}
set new_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && ![string match "*fill*" [[$inst getMaster] getName]]} { incr new_cells }
}
set checks [open $reports/checks.txt w]
puts $checks "cells added $new_cells"
puts $checks "antenna violations $antennas"
puts $checks "routing rule markers $markers"
puts $checks "abutting pairs with NPC too close $npc_pairs"
close $checks

# TIMING
source flow/extract.tcl
source flow/reports.tcl
