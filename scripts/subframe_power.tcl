set out_dir $::env(SUBFRAME_DIR)
set activity_dir $::env(SUBFRAME_ACTIVITY)
set name $::env(SUBFRAME_NAME)
set windows {setup capture processing waiting}
set phases {capture processing waiting}
set subframe_cycles 409600
set core_period 12.207

proc stop {message} {
    puts "subframe-power: $message"
    exit 1
}

# INPUTS
foreach file [list $::env(SUBFRAME_NETLIST) $::env(SUBFRAME_SPEF) $::env(TYPICAL_LIB) $::env(SUBFRAME_SRAM_LIB) \
                  $::env(TECH_LEF) $::env(SC_LEF) $::env(SUBFRAME_SRAM_LEF) $::env(SDC_FILE) $::env(SUBFRAME_LIMITS) $activity_dir/bench.log] {
    if {![file readable $file]} { stop "no input file $file" }
}
foreach window $windows {
    if {![file readable $activity_dir/$window.saif]} { stop "$window: no activity file $activity_dir/$window.saif" }
}
file mkdir $out_dir

# PHASE CYCLES FROM THE BENCH
# Lines: PHASE capture START END, PHASE processing START END,
# PHASE waiting START END simulated CYCLES
set log [open $activity_dir/bench.log]
set bench [read $log]
close $log
if {![regexp -line {^BENCH PASS$} $bench]} { stop "the bench did not pass in $activity_dir/bench.log" }
foreach phase $phases {
    if {![regexp -line "^PHASE $phase (\\d+) (\\d+)(?: simulated (\\d+))?\$" $bench -> first last sampled]} {
        stop "$phase: no phase line in $activity_dir/bench.log"
    }
    dict set cycles $phase [expr {$last - $first}]
    dict set simulated $phase [expr {$sampled eq "" ? $last - $first : $sampled}]
    dict set bounds $phase [list $first $last]
}
if {[lindex [dict get $bounds waiting] 1] != $subframe_cycles} { stop "the waiting phase does not end at $subframe_cycles" }
if {[tcl::mathop::+ {*}[dict values $cycles]] != $subframe_cycles} { stop "the phases do not add up to $subframe_cycles cycles" }

# DESIGN
# The timer takes no activity on the nets of the SRAMs' read data while
# their arcs from the clock are of the falling_edge type, so the power is
# computed with a copy in which they are combinational. Power does not
# depend on the type of a timing arc.
set sram_cell sky130_sram_2kbyte_1rw1r_32x512_8
set file [open $::env(SUBFRAME_SRAM_LIB)]
set text [read $file]
close $file
set arcs [regsub -all {timing_type\s*:\s*falling_edge\s*;} $text {timing_type : combinational;} text]
if {$arcs == 0} { stop "no falling_edge arc in $::env(SUBFRAME_SRAM_LIB)" }
set file [open $out_dir/$sram_cell.lib w]
puts -nonewline $file $text
close $file

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SUBFRAME_SRAM_LEF)
read_liberty $::env(TYPICAL_LIB)
read_liberty $out_dir/$sram_cell.lib
read_verilog $::env(SUBFRAME_NETLIST)
link_design $::env(DESIGN_NAME)

source flow/spef_read.tcl
if {[catch {read_checked_spef $::env(SUBFRAME_SPEF) subframe-power} message]} { stop $message }

source $::env(SDC_FILE)

# NETS BY THEIR SIMULATED NAME
# The simulator writes a flat name such as u_jd_engine.a0_bcast[0] bare and
# a bus bit with escaped brackets, and the timer escapes the brackets of the
# flat name instead, so both sides are compared without backslashes.
set net_of [dict create]
foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    if {![llength $pins]} continue
    set key [string map {\\ {}} [get_full_name $net]]
    if {[dict exists $net_of $key]} { stop "two nets read as $key" }
    dict set net_of $key $pins
}

set leaf_pins {}
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        lappend leaf_pins $pin
    }
}
puts "subframe-power: [dict size $net_of] nets, [llength $leaf_pins] cell pins"

# ACTIVITY FROM SIMULATION ALONE
# With the clocks defined, the timer would give every pin of a clock net the
# clock's own rate, also behind the lanes' clock gates, and constants from the
# mode would override the simulation. Both are taken away before any query
# of the clock network, which the timer would keep after the clocks are gone.
delete_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]

# CLOCK NETS
# Traced from the clock ports through every cell but registers. The kit's
# clock gates are registers that pass the clock on, and are followed.
set registers [dict create]
foreach inst [all_registers -cells] { dict set registers [get_full_name $inst] 1 }
set clock_nets [dict create]
set queue [get_nets {clk_core clk_fabric}]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $clock_nets [get_full_name $net]]} continue
    dict set clock_nets [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [$pin instance]
        set cell [get_property $inst ref_name]
        if {$cell eq $sram_cell} continue
        if {[dict exists $registers [get_full_name $inst]] && ![string match sky130_fd_sc_hd__*dlclkp_* $cell]} continue
        foreach out [get_pins -of_objects $inst -filter "direction == output"] {
            if {[$out net] ne "NULL"} { lappend queue [$out net] }
        }
    }
}

# UNITS AND GROUPS
# Registers carry their unit in their names. The engine is split into its
# lanes and the rest, and every other unit is the first part of the name.
# Cells at the top level that touch a clock net are the clock tree. A cell that drives a clock net is in the clock group, as
# is a cell without registers that only loads one (antenna diodes and the
# tree's dummy loads).
set unit_of [dict create]
set group_of [dict create]
set liberty_cells {}
set sram_count 0
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} continue
    lappend liberty_cells $inst
    set inst_name [string map {\\ {}} [get_full_name $inst]]
    set drives_clock 0
    set loads_clock 0
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || ![dict exists $clock_nets [get_full_name [$pin net]]]} continue
        if {[get_property $pin direction] eq "output"} { set drives_clock 1 } else { set loads_clock 1 }
    }
    set register [dict exists $registers [get_full_name $inst]]
    if {[get_property $inst ref_name] eq $sram_cell} {
        set group macro
        incr sram_count
    } elseif {$drives_clock || ($loads_clock && !$register)} {
        set group clock
    } elseif {$register} {
        set group sequential
    } else {
        set group combinational
    }
    dict set group_of $inst_name $group

    set parts [split $inst_name .]
    if {[llength $parts] == 1} {
        set unit [expr {$drives_clock || $loads_clock ? "clock tree" : "top level"}]
    } elseif {[lindex $parts 0] eq "u_jd_engine" && [string match {g_lane\[*\]} [lindex $parts 1]]} {
        set unit "u_jd_engine.[lindex $parts 1]"
    } elseif {[lindex $parts 0] eq "u_jd_engine"} {
        set unit "u_jd_engine (other)"
    } else {
        set unit [lindex $parts 0]
    }
    dict set unit_of $inst_name $unit
}

# GATES BY THE REGISTERS THEY FEED
# Synthesis gives the gates and the layout's buffers names at the top level,
# so each is put in the unit of the registers and SRAMs whose inputs it
# feeds, or in the shared logic when it feeds several units.
set reached [dict create]
foreach inst $liberty_cells {
    set inst_name [string map {\\ {}} [get_full_name $inst]]
    set unit [dict get $unit_of $inst_name]
    if {$unit in {"top level" "clock tree"}} continue
    if {[dict get $group_of $inst_name] ni {sequential macro}} continue
    set queue [lmap pin [get_pins -of_objects $inst -filter "direction == input"] { $pin net }]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set gate [$driver instance]
            set gate_name [string map {\\ {}} [get_full_name $gate]]
            if {![dict exists $unit_of $gate_name] || [dict get $unit_of $gate_name] ne "top level"} continue
            if {[dict exists $reached $gate_name] && $unit in [dict get $reached $gate_name]} continue
            dict lappend reached $gate_name $unit
            lappend queue {*}[lmap pin [get_pins -of_objects $gate -filter "direction == input"] { $pin net }]
        }
    }
}
dict for {gate_name owners} $reached {
    dict set unit_of $gate_name [expr {[llength $owners] == 1 ? [lindex $owners 0] : "shared logic"}]
}

set units [lsort -dictionary [lsort -unique [dict values $unit_of]]]
if {$sram_count != 8} { stop "found $sram_count instances of $sram_cell, not 8" }
puts "subframe-power: [dict size $clock_nets] clock nets, [llength [lsearch -all [dict values $group_of] clock]] cells in the clock group"

# ACTIVITY OF ONE WINDOW
# The simulator counts a net that is high when a window opens as one
# transition, since it starts each file from zero. The level at the end of
# the window before, the parity of its count, is taken off again. A window
# that starts low on a net where the window before ended high shows that the
# files do not follow each other.
set parity [dict create]

proc read_window {window} {
    global activity_dir parity
    set file [open $activity_dir/$window.saif]
    set duration ""
    set timescale ""
    set scope {}
    set counts [dict create]
    set line_number 0
    set done 0
    while {!$done && [gets $file line] >= 0} {
        incr line_number
        set line [string trim $line]
        if {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} continue
        if {[regexp {^\(TIMESCALE (\S+)\)$} $line -> timescale]} continue
        if {[regexp {^\(INSTANCE (\S+)$} $line -> instance]} {
            lappend scope $instance
            continue
        }
        if {$line eq "(NET"} {
            lappend scope NET
            continue
        }
        if {$line eq ")"} {
            # The block's own nets come before its cells, which are not read.
            if {$scope eq {TOP subframe_tb dut NET}} { set done 1 }
            set scope [lrange $scope 0 end-1]
            continue
        }
        if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)\)$} $line \
                -> net t0 t1 tz tx tc]} {
            if {$scope ne {TOP subframe_tb dut NET}} continue
            if {$tz + $tx > 0} { stop "$window: net $net is unknown or floating for part of the window" }
            set key [string map {\\ {}} $net]
            set count $tc
            if {[dict exists $parity $key] && [dict get $parity $key]} {
                if {$tc == 0} { stop "$window: net $net has no first transition, so the window does not follow the one before" }
                incr count -1
            }
            dict set parity $key [expr {$tc % 2}]
            dict set counts $key [list $count [expr {double($t1) / $duration}]]
            continue
        }
        if {[regexp {^(//.*|\(SAIFILE|\(SAIFVERSION .*\)|\(DIRECTION .*\)|\(PROGRAM_NAME .*\)|\(DIVIDER .*\))?$} $line]} continue
        stop "$window: cannot read line $line_number of $activity_dir/$window.saif: $line"
    }
    close $file
    if {!$done} { stop "$window: the block's nets in $activity_dir/$window.saif do not end" }
    if {$timescale ne "1ps" || $duration eq "" || $duration == 0} { stop "$window: no time scale of 1 ps or no duration" }
    return [list [expr {$duration / 1000.0}] $counts]
}

# POWER REPORT OF ONE PHASE
# Groups and units are sums over the instance report. The group report's
# total is read as a check of the sums. It also holds the switching power of
# the nets that the input ports drive, a few microwatts.
proc phase_power {window} {
    global unit_of group_of liberty_cells out_dir
    report_power -digits 9 > $out_dir/power_$window.txt
    set file [open $out_dir/power_$window.txt]
    set text [read $file]
    close $file
    if {![regexp -line {^\s*Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage report_total]
        || ![string is double -strict $report_total]} {
        stop "$window: cannot read the Total line of report_power"
    }

    report_power -digits 9 -instances $liberty_cells > $out_dir/instances_$window.txt
    set file [open $out_dir/instances_$window.txt]
    set groups [dict create]
    foreach group {clock sequential combinational macro total} { dict set groups $group {0.0 0.0 0.0 0.0} }
    set units [dict create]
    set count 0
    while {[gets $file line] >= 0} {
        if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total inst_name]} continue
        if {![string is double -strict $total]} continue
        set inst_name [string map {\\ {}} $inst_name]
        if {![dict exists $unit_of $inst_name]} { stop "$window: instance $inst_name of report_power has no unit" }
        set values [lmap value [list $internal $switching $leakage $total] { expr {$value * 1e3} }]
        foreach group [list [dict get $group_of $inst_name] total] {
            dict set groups $group [lmap sum [dict get $groups $group] value $values { expr {$sum + $value} }]
        }
        set unit [dict get $unit_of $inst_name]
        if {![dict exists $units $unit]} { dict set units $unit 0.0 }
        dict set units $unit [expr {[dict get $units $unit] + [lindex $values 3]}]
        incr count
    }
    close $file
    if {$count != [dict size $unit_of]} { stop "$window: report_power gave $count instances of [dict size $unit_of]" }
    set gap [expr {abs([lindex [dict get $groups total] 3] - $report_total * 1e3)}]
    if {$gap > 0.01} { stop "$window: the instances add up to [lindex [dict get $groups total] 3] mW, report_power to [expr {$report_total * 1e3}]" }
    return [list $groups $units]
}

# PHASES
set limits [open $::env(SUBFRAME_LIMITS)]
set text [read $limits]
close $limits
if {![regexp -line "^macro_mw\\s*=.*\"$sram_cell\"\\s*=\\s*(\[0-9.\]+)" $text -> macro_mw]} {
    stop "no macro_mw for $sram_cell in $::env(SUBFRAME_LIMITS)"
}
set allowance [expr {$sram_count * $macro_mw}]

foreach window $windows {
    lassign [read_window $window] duration counts
    if {$window eq "setup"} continue
    set expected [expr {[dict get $simulated $window] * $core_period}]
    if {abs($duration - $expected) > $core_period} {
        stop "$window: the activity file covers [format %.1f $duration] ns, the bench's phase [format %.1f $expected] ns"
    }

    set missing {}
    dict for {key pins} $net_of {
        if {![dict exists $counts $key]} {
            lappend missing $key
            continue
        }
        lassign [dict get $counts $key] count duty
        set_power_activity -pins $pins -density [expr {$count / $duration}] -duty $duty
    }
    if {[llength $missing]} {
        stop "$window: [llength $missing] nets with no activity, first [join [lrange $missing 0 4] {, }]"
    }
    set unannotated {}
    foreach pin $leaf_pins {
        if {[lindex [get_property $pin activity] 2] ne "user"} { lappend unannotated [get_full_name $pin] }
    }
    if {[llength $unannotated]} {
        stop "$window: [llength $unannotated] cell pins with no activity from simulation, first [join [lrange $unannotated 0 4] {, }]"
    }

    lassign [phase_power $window] groups units_power
    dict set phase_groups $window $groups
    dict set phase_units $window $units_power
    puts "subframe-power: $window read, [dict size $counts] nets over [format %.0f $duration] ns"
}

# SUMMARY
# Each phase is weighted by its share of the subframe's clk_core cycles.
set summary [open $out_dir/summary.txt w]
proc say {{text ""}} {
    puts $text
    puts $::summary $text
}

proc weighted {values_of} {
    global cycles subframe_cycles phases
    set sum 0.0
    foreach phase $phases { set sum [expr {$sum + [dict get $values_of $phase] * [dict get $cycles $phase] / double($subframe_cycles)}] }
    return $sum
}

say "Subframe power of $name at tt_025C_1v80, $subframe_cycles clk_core cycles (5 ms)"
say "netlist $::env(SUBFRAME_NETLIST)"
say "SPEF    $::env(SUBFRAME_SPEF)"
say
say [format "%-12s %8s %8s %10s %8s" phase from to cycles share]
foreach phase $phases {
    lassign [dict get $bounds $phase] first last
    say [format "%-12s %8d %8d %10d %7.2f%%" $phase $first $last [dict get $cycles $phase] \
             [expr {100.0 * [dict get $cycles $phase] / $subframe_cycles}]]
}
set waiting_simulated [dict get $simulated waiting]
say "The waiting phase was simulated for $waiting_simulated of its [dict get $cycles waiting] cycles and is weighted"
say "by its full length, so its verdict and two AHB reads count [format %.1f [expr {double([dict get $cycles waiting]) / $waiting_simulated}]] times."

set columns [concat $phases subframe]
set header [format "%-28s" "mW"]
foreach column $columns { append header [format " %11s" $column] }

say
say "GROUPS (internal, switching, leakage, total)"
say $header
foreach group {clock sequential combinational macro total} {
    foreach part {0 1 2 3} label {internal switching leakage total} {
        if {$group eq "total" && $part < 3} continue
        set line [format "%-28s" "$group $label"]
        set values [dict create]
        foreach phase $phases {
            dict set values $phase [lindex [dict get $phase_groups $phase $group] $part]
            append line [format " %11.4f" [dict get $values $phase]]
        }
        say [append line [format " %11.4f" [weighted $values]]]
    }
}
set line [format "%-28s" "leakage, all groups"]
set values [dict create]
foreach phase $phases {
    dict set values $phase [lindex [dict get $phase_groups $phase total] 2]
    append line [format " %11.4f" [dict get $values $phase]]
}
say [append line [format " %11.4f" [weighted $values]]]

say
say "TOTALS"
say $header
foreach label {"total without allowance" "SRAM allowance" "total with allowance"} {
    set line [format "%-28s" $label]
    set values [dict create]
    foreach phase $phases {
        set total [lindex [dict get $phase_groups $phase total] 3]
        dict set values $phase [switch $label {
            "total without allowance" { expr {$total} }
            "SRAM allowance" { expr {$allowance} }
            default { expr {$total + $allowance} }
        }]
        append line [format " %11.4f" [dict get $values $phase]]
    }
    say [append line [format " %11.4f" [weighted $values]]]
}
say "The allowance is $sram_count SRAMs at $macro_mw mW each, from the limits' macro_mw, added whatever the SRAMs do."

say
say "UNITS (total, without allowance)"
say $header
foreach unit $units {
    set line [format "%-28s" $unit]
    set values [dict create]
    foreach phase $phases {
        set unit_power [dict get $phase_units $phase]
        dict set values $phase [expr {[dict exists $unit_power $unit] ? [dict get $unit_power $unit] : 0.0}]
        append line [format " %11.4f" [dict get $values $phase]]
    }
    say [append line [format " %11.4f" [weighted $values]]]
}
set line [format "%-28s" "sum of units"]
set values [dict create]
foreach phase $phases {
    dict set values $phase [tcl::mathop::+ {*}[dict values [dict get $phase_units $phase]]]
    append line [format " %11.4f" [dict get $values $phase]]
    set gap [expr {abs([dict get $values $phase] - [lindex [dict get $phase_groups $phase total] 3])}]
    if {$gap > 0.01} { stop "$phase: the units add up to [dict get $values $phase] mW, the groups to [lindex [dict get $phase_groups $phase total] 3]" }
}
say [append line [format " %11.4f" [weighted $values]]]
close $summary
