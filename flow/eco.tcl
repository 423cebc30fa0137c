source flow/setup.tcl
source flow/save.tcl
source flow/modes.tcl
source flow/npc_pairs.tcl
source flow/database.tcl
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

foreach item $eco_disconnect {
    lassign $item name pin
    set iterm [database_pin $name $pin]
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
    set iterm [database_pin $name $pin]
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
}
global_connect
puts "eco: [llength $eco_disconnect] pins rewired, [llength $eco_remove] cells removed, [llength $eco_cells] cells added"

# PLACEMENT OF THE NEW CELLS
# Every cell of the start is locked, so that legalization moves only the new
# ones, and each new cell next to a cell whose NPC it would break is padded.
proc lock_start {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}
proc legalize_new {} {
    set locked [lock_start]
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
    # The start is locked during the repairs too, because a buffer that
    # repair_design places beside a start cell can push that cell aside.
    set locked [lock_start]
    with_control_nets_live {
        repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    }
    repair_timing -setup -skip_remap -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach object $kept { $object setDoNotTouch 0 }
}

# route_changed: nets of the patch lose their wires and are routed again where
# their pins changed since they were last routed (a new or resized cell, a moved
# cell, a pin added or taken away) or they have no wire. A net that a repair left
# as it was keeps the wire that the repair was judged on.
set routed_state {}
proc net_state {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                          [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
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
    set count 0
    foreach name [dict keys $::touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL" && [dict exists $::routed_state $name]
            && [dict get $::routed_state $name] eq [net_state $net]} continue
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr count
    }
    puts "eco: $count of [dict size $::touched] nets of the patch routed again"
    global_route -end_incremental
    detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1
    set ::routed_state {}
    foreach name [dict keys $::touched] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set ::routed_state $name [net_state $net] }
    }
}

estimate_parasitics -placement
repair_new
route_changed

# REPAIR ON THE ROUTED WIRES
source flow/eco_extract.tcl
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_new
route_changed

# SLEW OF THE NEW DRIVERS ON THE ROUTED WIRES
# Routing the repaired nets again can leave a new driver at the slew limit,
# which repair_design then no longer mends. Each new cell whose net has a slew
# above the SDC's limit less SLEW_MARGIN takes the next drive strength of its
# function, its nets are routed again and the wires extracted, for at most
# three rounds; a new driver still above the limit itself stops the stage.
proc sdc_slew_limit {} {
    set file [open $::env(SDC_FILE)]
    set text [read $file]
    close $file
    if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} $text -> limit]} {
        error "eco: no set_max_transition on the design in $::env(SDC_FILE)"
    }
    return $limit
}
proc next_drive {master} {
    if {![regexp {^(.*_)([0-9]+)$} $master -> family size]} { return "" }
    set best ""
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {[regexp "^[string map {. \\.} $family](\[0-9\]+)\$" $name -> other] && $other > $size
                && ($best eq "" || $other < [lindex $best 0])} {
                set best [list $other $name]
            }
        }
    }
    return [lindex $best 1]
}
proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} { error "eco: no timing pin for [[$iterm getInst] getName]" }
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}
# new_drivers_over: each new cell that drives a net with a slew above the bound
proc new_drivers_over {bound} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::before [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set slew [net_slew $net]
            if {$slew > $bound} { lappend found [list $inst $slew] }
        }
    }
    return $found
}
set slew_limit [sdc_slew_limit]
set slew_bound [expr {$slew_limit * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
for {set round 1} {$round <= 3} {incr round} {
    source flow/eco_extract.tcl
    set changed {}
    foreach item [new_drivers_over $slew_bound] {
        lassign $item inst slew
        set bigger [next_drive [[$inst getMaster] getName]]
        if {$bigger eq ""} continue
        lappend changed "[$inst getName] [format %.3f $slew] ns [[$inst getMaster] getName] -> $bigger"
        $inst swapMaster [[ord::get_db] findMaster $bigger]
    }
    puts "eco: slew round $round, [llength $changed] new drivers above $slew_bound ns resized: [join $changed {; }]"
    if {[llength $changed] == 0} break
    global_route -start_incremental
    legalize_new
    route_changed
}
source flow/eco_extract.tcl
set over [lmap item [new_drivers_over $slew_limit] { format "%s %.3f ns" [[lindex $item 0] getName] [lindex $item 1] }]
if {[llength $over] > 0} { error "eco: new drivers above the slew limit of $slew_limit ns: [join $over {; }]" }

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
lassign [layout_checks $reports] antennas markers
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
source flow/eco_extract.tcl
source flow/reports.tcl
