# DESIGN
define_corners slow
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set faults {}
proc fault {text} { lappend ::faults $text }

# CONSTRAINTS
# The timer warns of every name that matches nothing and of every exception
# whose list came out empty.
tee -variable sdc_log [list read_sdc $::env(SDC_FILE)]
foreach line [split $sdc_log "\n"] {
    if {[regexp {STA-03(49|63|66|67)|does nothing|not found} $line]} { fault "constraint: [string trim $line]" }
}

tee -variable setup_log [list check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]
foreach line [split $setup_log "\n"] {
    if {[regexp {^Warning} $line]} { fault "timing: [string trim $line]" }
}
tee -variable setup_log [list check_setup -verbose -no_input_delay -no_output_delay]
foreach line [split $setup_log "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Warning} $line]} continue
    if {$name ni $::env(ASYNC_INPUTS)} { fault "timing: port $name has no delay and is not asynchronous" }
}

# MACROS
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fault "macro $name is not fixed ([$inst getPlacementStatus])" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { fault "macro $name is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MX MY R180}} { fault "macro $name is turned ([$inst getOrient])" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} { fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
        }
    }
}
if {$open_supplies > 10} { fault "[expr {$open_supplies - 10}] more supply pins are not connected" }
# Cells are not yet on their rows after global placement, so the grid is
# checked as a grid, and the cells by their pins above.
foreach net {vccd1 vssd1} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { fault "supply $net: $message" }
}

set report [open $::env(STAGE_DIR)/ci_checks.txt w]
foreach item $faults { puts $report "FAIL $item" }
puts $report [format "ci checks: %d faults (constraints, endpoints, %d macros, supplies)" [llength $faults] [llength $macros]]
close $report
if {[llength $faults] > 0} { exit 1 }
