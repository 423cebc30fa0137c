source flow/setup.tcl

set report [open $::env(STAGE_DIR)/clock_report.txt w]
proc say {{text ""}} {
    puts $text
    puts $::report $text
}

set clocks {clk_core clk_fabric}
set corners {slow fast}                  ;# as flow/setup.tcl defines them

proc instance_of {pin} {
    [ord::get_db_block] findInst [get_full_name [$pin instance]]
}

# REGISTERS OF EACH CLOCK
# Flops are the tree's sinks and set the mean. Macros' clock pins are shown
# apart, and their presence on a clock gives it the looser port limit.
set flop_pins [dict create]
set macro_pins [dict create]
set clock_of [dict create]
set clock_pin_of [dict create]
foreach clock $clocks {
    dict set flop_pins $clock {}
    dict set macro_pins $clock {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[[[instance_of $pin] getMaster] isBlock]} {
            dict lappend macro_pins $clock $pin
        } else {
            dict lappend flop_pins $clock $pin
            dict set clock_of [get_full_name $pin] $clock
            dict set clock_pin_of [get_full_name [$pin instance]] [get_full_name $pin]
        }
    }
}

# TREE OR IDEAL
# Without a tree, most flops hang on the clock port's net itself. The clocks
# then stay ideal, since a propagated delay through one unbuffered net of
# thousands of pins means nothing. A few flops left on the root of a built
# tree are propagated and judged like the rest.
set ideal 0
foreach clock $clocks {
    set direct 0
    foreach pin [get_pins -of_objects [get_nets $clock]] {
        if {[dict exists $clock_of [get_full_name $pin]]} { incr direct }
    }
    set total [llength [dict get $flop_pins $clock]]
    if {$direct > 0} { say "$clock: $direct of $total flops on the port's net" }
    if {2 * $direct > $total} { set ideal 1 }
}
if {$ideal} {
    say "clocks: IDEAL. This database has no clock tree, so the arrivals below are the ideal ones and no limit is judged."
} else {
    set_propagated_clock [all_clocks]
    if {[info exists ::env(CLOCK_SPEF_SLOW)] && $::env(CLOCK_SPEF_SLOW) ne ""} {
        read_spef -corner slow $::env(CLOCK_SPEF_SLOW)
        read_spef -corner fast $::env(CLOCK_SPEF_FAST)
        say "clocks: propagated through the tree, wires from $::env(CLOCK_SPEF_SLOW) and $::env(CLOCK_SPEF_FAST)"
    } elseif {[info exists ::env(CLOCK_SPEF_DIR)] && $::env(CLOCK_SPEF_DIR) ne ""} {
        read_spef -corner slow $::env(CLOCK_SPEF_DIR)/max.spef
        read_spef -corner fast $::env(CLOCK_SPEF_DIR)/min.spef
        say "clocks: propagated through the tree, wires from the extraction in $::env(CLOCK_SPEF_DIR)"
    } else {
        estimate_parasitics -placement
        say "clocks: propagated through the tree, wires from the placement estimate"
    }
}

# PORT REGISTERS
# The first register after each input and the last before each output, found
# along timing arcs in functional mode. scan_en and test_mode, held by case
# analysis, reach none, but scan_in keeps its chain's first flop. Clock ports
# and the asynchronous inputs, which have no port budget, are left out.
set left_out [concat $clocks $::env(ASYNC_INPUTS)]
set port_registers [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $left_out} continue
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set register [get_full_name [$pin instance]]
        if {[dict exists $clock_pin_of $register]} { dict set port_registers [dict get $clock_pin_of $register] $name }
    }
}

# ARRIVALS
# A register's arrival is midway between its early and late latency at the
# rising clock edge, as report_arrival gives them with the derates.
proc arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    foreach line [split $text \n] {
        if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
            if {[string is double -strict $rise_early]} { return [expr {($rise_early + $rise_late) / 2}] }
            return [expr {($fall_early + $fall_late) / 2}]
        }
    }
    error "no arrival of $clock at [get_full_name $pin]"
}

# TABLE
set passed 0
set failed 0
set skipped 0
set rows {}
set worst_lines {}
foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    set with_macros [expr {[llength [dict get $macro_pins $clock]] > 0}]
    set limit [expr {$with_macros ? max(0.03 * $period, 0.5) : max(0.02 * $period, 0.3)}]
    set ports [lmap pin [dict get $flop_pins $clock] {
        if {![dict exists $port_registers [get_full_name $pin]]} continue
        set pin
    }]
    foreach corner $corners {
        set times [lmap pin [dict get $flop_pins $clock] { arrival $pin $clock $corner }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]

        set spread 0.0
        set worst ""
        foreach pin $ports {
            set gap [expr {[arrival $pin $clock $corner] - $mean}]
            if {abs($gap) >= abs($spread)} {
                set spread $gap
                set worst $pin
            }
        }

        set macro_times [lmap pin [dict get $macro_pins $clock] { arrival $pin $clock $corner }]
        set macro_range [expr {[llength $macro_times] ? [format "%.3f..%.3f" [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]] : "-"}]

        if {$ideal} {
            set verdict ideal
            incr skipped
        } elseif {abs($spread) <= $limit} {
            set verdict PASS
            incr passed
        } else {
            set verdict FAIL
            incr failed
        }
        lappend rows [format "%-10s %-6s %6d %8.3f %8.3f %8.3f %8.3f %7d %+9.3f %7.3f  %-5s %s" \
            $clock $corner [llength $times] $low $mean $high [expr {$high - $low}] \
            [llength $ports] $spread $limit $verdict $macro_range]
        if {$worst ne ""} {
            lappend worst_lines "$clock $corner: furthest port register [get_full_name $worst] ([dict get $port_registers [get_full_name $worst]])"
        }
    }
}

say
say "Insertion delay at the flops' clock pins and the spread of port registers against its mean (ns)."
say "The port limit is the larger of 2% of the period and 0.3 ns, or of 3% and 0.5 ns on a clock with macros."
say
say [format "%-10s %-6s %6s %8s %8s %8s %8s %7s %9s %7s  %-5s %s" \
    clock corner flops min mean max skew ports spread limit check macros]
say [join $rows \n]
say
say [join $worst_lines \n]
say
say "clock-report: $passed passed, $failed failed, $skipped skipped"
close $report
exit [expr {$failed > 0}]
