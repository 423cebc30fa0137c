set out $::env(STAGE_DIR)
set corner $::env(CLOCK_BASELINE_CORNER)
set parasitics $::env(CLOCK_BASELINE_PARASITICS)
set spef $::env(CLOCK_BASELINE_SPEF)
set activity $::env(CLOCK_BASELINE_ACTIVITY)
set power [expr {$corner eq $::env(CLOCK_BASELINE_POWER_CORNER)}]
file mkdir $out

# INPUTS
if {$parasitics ni {spef placement global_routing}} {
    error "clock-baseline: parasitics '$parasitics' is none of spef, placement, global_routing"
}
set inputs [list $::env(STAGE_INPUT) $::env(CLOCK_BASELINE_LIB) $::env(SRAM_LIB) $activity]
if {$parasitics eq "spef"} { lappend inputs $spef }
foreach file $inputs {
    if {![file isfile $file]} { error "clock-baseline: no such file '$file'" }
}

# ONE CORNER
# Several corners in one session mix their clock latencies, so each corner
# has a session of its own.
read_liberty $::env(CLOCK_BASELINE_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(STAGE_INPUT)
set_thread_count $::env(PNR_THREADS)
set_cmd_units -time ns -capacitance pF -resistance kOhm

# WIRES
if {$parasitics eq "spef"} {
    source flow/spef_read.tcl
    lassign [read_checked_spef $spef clock-baseline] unannotated drivers
    set wires [list spef $spef $unannotated $drivers]
} else {
    source $::env(RC_FILE)
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met3 met4}
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The estimate after the SDC, so that clock nets take the clock layers' RC
if {$parasitics eq "global_routing"} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[llength [$net getGuides]] > 0} {
            set routed 1
            break
        }
    }
    if {!$routed} { error "clock-baseline: $::env(STAGE_INPUT) holds no global routes" }
}
if {$parasitics ne "spef"} {
    estimate_parasitics -$parasitics
    set wires [list $parasitics]
}

set record [open $out/$corner.txt w]
puts $record [list corner $corner]
puts $record [list database $::env(STAGE_INPUT)]
puts $record [list wires {*}$wires]
puts $record [list liberty $::env(CLOCK_BASELINE_LIB) $::env(SRAM_LIB)]

# TREE CELLS
# Each clock is followed from its port through buffers, inverters and clock
# gates. Whatever else a tree net reaches ends the tree there, as does a
# cell with an open output, such as a load that antenna repair hung on a
# tree net. Names lose the database's escapes, so that they match the
# timer's.
set block [ord::get_db_block]
set kinds [dict create]
proc kind {master} {
    if {![dict exists $::kinds $master]} {
        set cell [get_lib_cells -quiet */$master]
        if {[llength $cell] == 0} {
            set found load
        } elseif {[get_property $cell is_buffer]} {
            set found buffer
        } elseif {[get_property $cell is_inverter]} {
            set found inverter
        } elseif {[get_property $cell is_clock_gate]} {
            set found gate
        } else {
            set found load
        }
        dict set ::kinds $master $found
    }
    dict get $::kinds $master
}

set clocks {clk_core clk_fabric}
set tree [dict create]
set ends [dict create]
foreach clock $clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} { error "clock-baseline: no port $clock" }
    set stack [list [list [$port getNet] 0 ""]]
    while {[llength $stack]} {
        lassign [lindex $stack end] net level gate
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [string map {\\ ""} [$inst getName]]
            set pin "$name/[[$iterm getMTerm] getName]"
            set type [kind [[$inst getMaster] getName]]
            set outputs [lmap output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                $output getNet
            }]
            if {$type eq "load" || [llength $outputs] == 0} {
                dict set ends $clock $pin [list $level $gate]
                continue
            }
            if {[dict exists $tree $clock $name]} { error "clock-baseline: $name is reached twice from $clock" }
            dict set tree $clock $name [list $type $pin $gate]
            set next [expr {$type eq "gate" ? $name : $gate}]
            foreach net $outputs { lappend stack [list $net [expr {$level + 1}] $next] }
        }
    }
}

# REGISTERS
# Flops are the tree's sinks and set the mean. SRAM clock pins are shown
# apart, as scripts/clock_report.tcl does. Registers that the walk from
# the port did not reach are listed.
set flops [dict create]
set macros [dict create]
foreach clock $clocks {
    dict set flops $clock {}
    dict set macros $clock {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {[[$inst getMaster] isBlock]} {
            dict lappend macros $clock [get_full_name $pin]
        } else {
            dict lappend flops $clock [get_full_name $pin]
        }
    }
}

foreach clock $clocks {
    set counts [dict create buffer 0 inverter 0 gate 0]
    dict for {name cell} [dict get $tree $clock] { dict incr counts [lindex $cell 0] }
    set registers [dict create]
    foreach pin [dict get $flops $clock] { dict set registers $pin flop }
    foreach pin [dict get $macros $clock] { dict set registers $pin macro }
    set levels [dict create flop {} macro {}]
    set others {}
    dict for {pin end} [dict get $ends $clock] {
        if {[dict exists $registers $pin]} {
            dict lappend levels [dict get $registers $pin] [lindex $end 0]
            dict unset registers $pin
        } else {
            lappend others $pin
        }
    }
    set ranges {}
    foreach kind {flop macro} {
        set found [lsort -integer [dict get $levels $kind]]
        if {[llength $found]} {
            lappend ranges "[lindex $found 0]..[lindex $found end]"
        } else {
            lappend ranges -
        }
    }
    set missed [dict keys $registers]
    puts $record [list tree $clock [dict get $counts buffer] [dict get $counts inverter] [dict get $counts gate] \
        [llength [dict get $flops $clock]] [llength [dict get $macros $clock]] {*}$ranges [llength $others] [llength $missed]]
    foreach pin [lrange [lsort $others] 0 9] { puts $record [list other_load $clock $pin] }
    foreach pin [lrange [lsort $missed] 0 9] { puts $record [list register_off_tree $clock $pin] }
}

# ARRIVALS
# A clock pin's arrival is midway between its early and late latency at the
# rising clock edge, as report_arrival gives them with the derates.
proc arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    foreach line [split $text \n] {
        if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
            if {[string is double -strict $rise_early]} { return [expr {($rise_early + $rise_late) / 2}] }
            return [expr {($fall_early + $fall_late) / 2}]
        }
    }
    error "clock-baseline: no arrival of $clock at $pin"
}

set flop_arrival [dict create]
foreach clock $clocks {
    set times {}
    foreach name [dict get $flops $clock] {
        set time [arrival [get_pins $name] $clock]
        dict set flop_arrival $name $time
        lappend times $time
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set order [lsort -real -indices $times]
    set early [lindex [dict get $flops $clock] [lindex $order 0]]
    set late [lindex [dict get $flops $clock] [lindex $order end]]
    puts $record [list flops $clock [llength $times] [dict get $flop_arrival $early] $mean [dict get $flop_arrival $late] $early $late]

    foreach name [lsort -dictionary [dict get $macros $clock]] {
        set time [arrival [get_pins $name] $clock]
        puts $record [list macro $clock $name $time [expr {$time - $mean}]]
    }
}

# CLOCK GATES
# Each gate's clock pin, and the flops that it gates against those that no
# gate reaches.
foreach clock $clocks {
    set behind [dict create]
    dict for {pin end} [dict get $ends $clock] {
        if {[dict exists $flop_arrival $pin]} { dict lappend behind [lindex $end 1] [dict get $flop_arrival $pin] }
    }
    set ungated [expr {[dict exists $behind ""] ? [dict get $behind ""] : {}}]
    set mean [expr {[llength $ungated] ? [tcl::mathop::+ {*}$ungated] / [llength $ungated] : "-"}]
    puts $record [list ungated $clock [llength $ungated] $mean]
    foreach name [lsort -dictionary [dict keys [dict get $tree $clock]]] {
        lassign [dict get $tree $clock $name] type pin
        if {$type ne "gate"} continue
        set times [expr {[dict exists $behind $name] ? [dict get $behind $name] : {}}]
        set mean [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : "-"}]
        puts $record [list gate $clock $name $pin [arrival [get_pins $pin] $clock] [llength $times] $mean]
    }
}

# HOLD BUFFERS
# Hold repair names its buffers hold followed by a number. The RTL's own
# hold registers sit under their units' prefixes.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set hold [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    set master [$inst getMaster]
    dict lappend hold [$master getName] [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
dict for {master areas} $hold {
    puts $record [list hold $master [llength $areas] [tcl::mathop::+ {*}$areas]]
}

# POWER
# The activity file calls the timer's inner setters, which the router's
# shell does not have, so they are given here through the public command.
# It counts transitions per second, and the command takes them per ns.
# Before extraction the clock network's pins take no activity from the
# file, because a new tree's cells need not carry the released tree's
# names. Theirs then follows from the clock ports and the gates' enables.
if {$power} {
    set clock_ports [lmap clock $clocks { get_full_name [get_ports $clock] }]
    set skipped 0
    proc ::sta::set_power_pin_activity {pin density duty} {
        if {$::parasitics ne "spef" && [sta::is_clock $pin]} {
            incr ::skipped
            return
        }
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    }
    proc ::sta::set_power_input_port_activity {port density duty} {
        if {[get_full_name $port] in $::clock_ports} return
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
    namespace eval ::so {}
    source $activity

    with_output_to_variable text {report_power -digits 6}
    foreach group {Clock Total} {
        if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
            error "clock-baseline: no $group line in the power report"
        }
        puts $record [list power $group $internal $switching $leakage $total]
    }
    with_output_to_variable text report_activity_annotation
    set annotation {}
    foreach label {input user unannotated} {
        if {[regexp -line "^$label\\s+(\\d+)" $text -> count]} { lappend annotation $label $count }
    }
    puts $record [list activity $activity $skipped {*}$annotation]
}
close $record
