lassign $argv folder power_corner
set corners [lrange $argv 2 end]

# RECORDS OF EACH CORNER
# Records that do not depend on the corner must agree between the sessions.
set shared {database tree other_load register_off_tree hold}
set records [dict create]
foreach corner $corners {
    set file $folder/$corner.txt
    if {![file isfile $file]} { error "clock-baseline: no record $file" }
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    dict set records $corner $lines
    set same [lmap line $lines { if {[lindex $line 0] ni $shared} continue; set line }]
    if {[info exists first] && $same ne $first} { error "clock-baseline: $corner disagrees with [lindex $corners 0] on the tree or the cells" }
    set first $same
}

proc lines {corner kind} {
    lmap line [dict get $::records $corner] {
        if {[lindex $line 0] ne $kind} continue
        lrange $line 1 end
    }
}

proc line {corner kind args} {
    foreach found [lines $corner $kind] {
        if {[lrange $found 0 [llength $args]-1] eq $args} { return [lrange $found [llength $args] end] }
    }
    error "clock-baseline: no $kind $args in the record of $corner"
}

set text {}
proc say {{line ""}} { lappend ::text $line }

set reference [lindex $corners 0]
set database [lindex [lines $reference database] 0 0]
set wires [lindex [lines $reference wires] 0 0]
set estimate [expr {$wires ne "spef"}]
set clocks [lmap tree [lines $reference tree] { lindex $tree 0 }]

# HEADING
say "Clock trees of $database"
say
if {$estimate} {
    set origin [dict get {placement "the placement" global_routing "the global routes"} $wires]
    say "Wires are estimated from $origin, with the same RC at every corner, so every figure is an estimate."
} else {
    foreach corner $corners {
        lassign [lindex [lines $corner wires] 0] kind spef unannotated drivers
        say "$corner wires from $spef, $unannotated of $drivers drivers unannotated"
    }
}
foreach corner $corners {
    say "$corner Liberty [lindex [lines $corner liberty] 0 0]"
}
say "The SRAM has its typical view at every corner. One corner is timed in each session."
say "An arrival is the mean of the early and late latency at the rising edge, with the SDC's derates, in ns."

# TREE CELLS
say
say "TREE CELLS"
say "Cells from the clock port to the register clock pins. Levels count the tree cells on the way."
say
say [format "%-10s %8s %9s %5s %6s %9s %12s %12s %11s %16s" clock buffers inverters gates flops "SRAM pins" "flop levels" "SRAM levels" "other loads" "registers missed"]
foreach tree [lines $reference tree] {
    say [format "%-10s %8d %9d %5d %6d %9d %12s %12s %11d %16d" {*}$tree]
}
foreach load [lines $reference other_load] { say "other load on the tree of [lindex $load 0]: [lindex $load 1]" }
foreach register [lines $reference register_off_tree] { say "register of [lindex $register 0] off its tree: [lindex $register 1]" }

# FLOPS
say
say "FLOP CLOCK PINS"
say "Flops alone, without the SRAMs and the clock gates."
say
say [format "%-10s %-13s %6s %7s %7s %7s %7s" clock corner flops min mean max skew]
set extremes {}
foreach clock $clocks {
    foreach corner $corners {
        lassign [line $corner flops $clock] count low mean high earliest latest
        say [format "%-10s %-13s %6d %7.3f %7.3f %7.3f %7.3f" $clock $corner $count $low $mean $high [expr {$high - $low}]]
        lappend extremes "$clock $corner: earliest $earliest, latest $latest"
    }
}
say
foreach line $extremes { say $line }

# SRAM CLOCK PINS
set macro_pins [lmap macro [lines $reference macro] { lrange $macro 0 1 }]
if {[llength $macro_pins]} {
    say
    say "SRAM CLOCK PINS"
    say "Arrival and its difference to the mean of the same clock's flops."
    say
    set heading [format "%-32s" pin]
    foreach corner $corners { append heading [format " %21s" $corner] }
    say $heading
    foreach pin $macro_pins {
        set row [format "%-32s" [lindex $pin 1]]
        foreach corner $corners {
            lassign [line $corner macro {*}$pin] time gap
            append row [format " %12.3f %+8.3f" $time $gap]
        }
        say $row
    }
}

# CLOCK GATES
say
say "CLOCK GATES"
say "Arrival at each gate's clock pin, and the mean arrival of the flops behind it against the flops on no gate."
say
say [format "%-36s %-13s %9s %6s %10s %10s" gate corner "clock pin" flops "flop mean" "to no gate"]
foreach clock $clocks {
    foreach gate [lines $reference gate] {
        if {[lindex $gate 0] ne $clock} continue
        set name [lindex $gate 1]
        foreach corner $corners {
            lassign [line $corner gate $clock $name] pin time count mean
            lassign [line $corner ungated $clock] - ungated
            set gap -
            if {"-" ni [list $mean $ungated]} {
                set gap [format %+.3f [expr {$mean - $ungated}]]
                set mean [format %.3f $mean]
            }
            say [format "%-36s %-13s %9.3f %6d %10s %10s" $name $corner $time $count $mean $gap]
        }
    }
    foreach corner $corners {
        lassign [line $corner ungated $clock] count mean
        if {$mean ne "-"} { set mean [format %.3f $mean] }
        say [format "%-36s %-13s %9s %6d %10s %10s" "no gate ($clock)" $corner - $count $mean -]
    }
}

# POWER
say
say [expr {$estimate ? "CLOCK POWER AT $power_corner (ESTIMATE)" : "CLOCK POWER AT $power_corner"}]
say "The power report's Clock group (the tree's buffers, inverters and gates) and its total, in mW."
say
say [format "%-6s %10s %10s %10s %10s" group internal switching leakage total]
foreach group {Clock Total} {
    set watts [line $power_corner power $group]
    say [format "%-6s %10.3f %10.3f %10.3f %10.3f" $group {*}[lmap value $watts { expr {$value * 1e3} }]]
}
set activity [lindex [lines $power_corner activity] 0]
lassign $activity file skipped
set counts [lrange $activity 2 end]
say
set words {user "pins set from it" input "input ports set from it" unannotated "pins without activity"}
say "Activity from $file: [join [lmap {label count} $counts { string cat $count " " [dict get $words $label] }] {, }]."
if {$estimate} {
    say "The file's activity was left off the $skipped pins of the clock network, which take theirs from the clock ports"
    say "and the gates' enables, since a new tree's cells need not match the released tree's names."
}

# HOLD BUFFERS
say
say "HOLD BUFFERS"
say "Cells named hold and a number, as hold repair names them."
say
say [format "%-34s %6s %11s" cell count "area (um2)"]
set total_count 0
set total_area 0.0
foreach hold [lsort -index 0 [lines $reference hold]] {
    lassign $hold master count area
    say [format "%-34s %6d %11.1f" $master $count $area]
    incr total_count $count
    set total_area [expr {$total_area + $area}]
}
say [format "%-34s %6d %11.1f" total $total_count $total_area]

# SRAM READ MARGIN
say
say "SRAM READ MARGIN"
if {$estimate} {
    say "Not measured: flow/sram_margin.tcl times extracted wires only."
} else {
    set summary $folder/sram_margin/summary.txt
    if {![file isfile $summary]} { error "clock-baseline: no SRAM margin summary $summary" }
    say "flow/sram_margin.tcl on the ss_100C_1v60 SPEF, SRAM figures from the typical view (estimates)."
    say
    set channel [open $summary]
    foreach line [split [string trimright [read $channel]] \n] { say $line }
    close $channel
}

puts [join $text \n]
