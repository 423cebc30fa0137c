source flow/setup.tcl
source flow/save.tcl
source flow/modes.tcl
source flow/database.tcl
set reports $::env(STAGE_DIR)
set spare_used [split [string trim [read [open $reports/spares_used.txt]]] \n]

# CELLS AGAINST THE START
set before {}
set start [open $reports/start_cells.txt]
while {[gets $start line] >= 0} {
    dict set before [lindex $line 0] [lrange $line 1 end]
}
close $start
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { error "spare eco: cell $name was added" }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $before $name] ne $now} { lappend moved $name }
}
if {[llength $moved] > 0 || [llength [$block getInsts]] != [dict size $before]} {
    error "spare eco: cells of the start moved, changed or went: [join $moved {, }]"
}
check_placement -verbose

# FINAL VIEWS
save_stage {def verilog}

# FINAL CHECKS
lassign [layout_checks $reports] antennas markers
set checks [open $reports/checks.txt w]
puts $checks "cells added 0"
puts $checks "antenna violations $antennas"
puts $checks "routing rule markers $markers"
close $checks
if {$antennas > 0 || $markers > 0} {
    error "spare eco: $markers routing rule markers and $antennas antenna violations; the stage adds no diode"
}

# TIMING
source flow/eco_extract.tcl
source flow/reports.tcl

# PATHS THROUGH THE SPARES
# The worst setup path at the slow corner and hold path at the fast corner
# through each used spare's output. A spare fed only from the held request
# fields has no hold path, since the SDC leaves their hold untimed.
set negative {}
set record [open $reports/new_paths.txt w]
foreach name $spare_used {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins $name/[[$iterm getMTerm] getName]]
        foreach {check scene} {max slow min fast} {
            set path [lindex [find_timing_paths -path_delay $check -scenes $scene -through $pin -sort_by_slack] 0]
            if {$path eq "" && $check eq "min"} {
                set starts [lsort -unique [lmap start [get_fanin -to $pin -startpoints_only -flat] { get_full_name $start }]]
                set others [lsearch -all -inline -not -glob $starts "u_cdc_bridge.hold_*"]
                if {[llength $starts] == 0 || [llength $others] > 0} {
                    error "spare eco: no hold path through $name, which is fed from [join $others {, }]"
                }
                puts $record [format "%-5s %-4s %-12s no timed path, fed from held request fields only" hold $scene $name]
                continue
            }
            if {$path eq ""} { error "spare eco: no setup path through $name" }
            if {[get_property $path slack] < 0} { lappend ::negative "$name $check [get_property $path slack]" }
            puts $record [format "%-5s %-4s %-12s slack %7.3f ns  from %s  to %s" \
                [expr {$check eq "max" ? "setup" : "hold"}] $scene $name [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $record
foreach {check scene} {max slow min fast} {
    report_checks -path_delay $check -scenes $scene -through [get_pins [lmap name $spare_used { string cat $name/* }]] \
        -group_path_count 3 -fields {slew cap fanout} > $reports/new_paths_$scene.txt
}
puts [read [open $reports/new_paths.txt]]
if {[llength $negative] > 0} { error "spare eco: paths through the spares fail: [join $negative {; }]" }

# The stage repairs nothing, so any slew, load or fanout above the SDC's
# limits stops it. Revision 0 has none.
set electrical [open $reports/electrical.txt]
set violations [regexp -all {VIOLATED} [read $electrical]]
close $electrical
if {$violations > 0} { error "spare eco: $violations pins above the SDC's slew, load or fanout limits (electrical.txt)" }
