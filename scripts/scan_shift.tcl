# check NETLIST WORK_DIR SIMULATOR [CHAIN_REPORT], or break NETLIST FAULTY_COPY
set arguments [lassign $argv mode netlist]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set core_chains $::env(SCAN_CHAINS_CORE)
set chain_count [expr {$core_chains + $::env(SCAN_CHAINS_FABRIC)}]

set passed 0
set failed 0
proc result {ok text} {
    if {$ok} {
        incr ::passed
        puts "PASS $text"
    } else {
        incr ::failed
        puts "FAIL $text"
    }
}

# READ NETLIST
# Only single-bit connections matter here; the macros' buses are skipped.
set handle [open $netlist]
set text [read $handle]
close $handle

set cell_of [dict create]
set pins_of [dict create]
set driver [dict create]
set statement_of [dict create]
set outputs {Q Q_N X Y HI LO SUM COUT GCLK}
set statements [split $text ";"]
set position -1
foreach statement $statements {
    incr position
    if {![regexp {^\s*(sky130_\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> cell name body]} continue
    dict set statement_of $name $position
    set pins [dict create]
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^(){}]*?)\s*\)} $body] {
        if {$net eq ""} continue
        dict set pins $pin $net
        if {$pin in $outputs} { dict set driver $net [list $name $pin] }
    }
    dict set cell_of $name $cell
    dict set pins_of $name $pins
}
set used_cells [lsort -unique [dict values $cell_of]]
puts "netlist: [dict size $cell_of] instances of [llength $used_cells] cells"

set scan_flops [lmap {name pins} $pins_of { if {[dict exists $pins SCD]} { set name } else continue }]
puts "netlist: [llength $scan_flops] scan flops"

# CLOCK OF A FLOP
# Followed back through buffers, inverters and clock gates to an input port.
proc clock_port {net} {
    global driver cell_of pins_of
    for {set step 0} {$step < 100} {incr step} {
        if {![dict exists $driver $net]} { return $net }
        set inst [lindex [dict get $driver $net] 0]
        set cell [dict get $cell_of $inst]
        set pins [dict get $pins_of $inst]
        if {[regexp {__s?dlclkp_} $cell]} {
            set net [dict get $pins CLK]
        } elseif {[dict exists $pins A] && [dict size $pins] == 2} {
            set net [dict get $pins A]
        } else {
            return "$inst ($cell)"
        }
    }
    return "a loop at $net"
}

# TRACE CHAINS
# Each chain is followed back from its scan_out through buffers and inverters,
# from flop to flop by the scan data input, until it meets its scan_in.
proc trace_chain {index} {
    global driver cell_of pins_of
    set net "scan_out\[$index\]"
    set flops {}
    set inverted 0
    set seen [dict create]
    while 1 {
        if {[regexp {^scan_in\[(\d+)\]$} $net -> port]} {
            if {$port != $index} { return [list $flops $inverted "reaches scan_in\[$port\]"] }
            return [list [lreverse $flops] $inverted ""]
        }
        if {[regexp {^\d+'b[01]$} $net]} { return [list $flops $inverted "ends on the constant $net"] }
        if {![dict exists $driver $net]} { return [list $flops $inverted "ends on the undriven net $net"] }
        lassign [dict get $driver $net] inst pin
        set cell [dict get $cell_of $inst]
        set pins [dict get $pins_of $inst]
        if {[dict exists $pins SCD] && $pin in {Q Q_N}} {
            if {[dict exists $seen $inst]} { return [list $flops $inverted "loops back to $inst"] }
            dict set seen $inst 1
            lappend flops $inst
            if {$pin eq "Q_N"} { set inverted [expr {!$inverted}] }
            set net [dict get $pins SCD]
        } elseif {[regexp {__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} $cell]} {
            set net [dict get $pins A]
        } elseif {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $cell]} {
            set inverted [expr {!$inverted}]
            set net [dict get $pins A]
        } else {
            return [list $flops $inverted "ends on $inst ($cell)"]
        }
    }
}

# FAULTS
# A faulty copy for the check to find: two neighbours on chain 2 swap their
# scan inputs, chain 5 is cut halfway, and one flop of chain 6 loses its scan
# enable, which leaves the chain intact for the trace but not for the shift.
proc reconnect {inst pin net} {
    global statements statement_of
    set position [dict get $statement_of $inst]
    set statement [lindex $statements $position]
    if {![regexp -indices "\\.$pin\\(\[^()\]*\\)" $statement range]} { error "no pin $pin on $inst" }
    lset statements $position [string replace $statement {*}$range ".$pin\($net \)"]
    puts "fault: $inst $pin now on $net"
}

proc chain_flops {index} {
    lassign [trace_chain $index] flops inverted fault
    if {$fault ne ""} { error "chain $index $fault" }
    return $flops
}

if {$mode eq "break"} {
    lassign $arguments copy
    set flops [chain_flops 2]
    set first [lindex $flops [expr {[llength $flops] / 3}]]
    set second [lindex $flops [expr {[llength $flops] / 3 + 1}]]
    set input [dict get $pins_of $first SCD]
    reconnect $first SCD [dict get $pins_of $second SCD]
    reconnect $second SCD $input
    set flops [chain_flops 5]
    reconnect [lindex $flops [expr {[llength $flops] / 2}]] SCD 1'b0
    set flops [chain_flops 6]
    reconnect [lindex $flops [expr {[llength $flops] / 4}]] SCE 1'b0
    file mkdir [file dirname $copy]
    set handle [open $copy w]
    puts -nonewline $handle [join $statements ";"]
    close $handle
    exit 0
}
# The simulator command compiles and runs the file list that is written below
# as files.f in the work folder.
lassign $arguments work simulator chain_report
set work [file normalize $work]
file mkdir $work

# Lengths that placement recorded when it stitched the chains.
set recorded [dict create]
if {$chain_report ne "" && [file exists $chain_report]} {
    set handle [open $chain_report]
    foreach line [split [read $handle] \n] {
        if {[regexp {^chain (\d+) (\S+) (\d+) flops} $line -> index clock length]} { dict set recorded $index $length }
    }
    close $handle
    puts "chain report: $chain_report"
} else {
    puts "chain report: none, lengths from the netlist alone"
}

set on_chain [dict create]
set lengths {}
set inversions {}
for {set index 0} {$index < $chain_count} {incr index} {
    lassign [trace_chain $index] flops inverted fault
    set expected_clock [expr {$index < $core_chains ? "clk_core" : "clk_fabric"}]
    set clocks [lsort -unique [lmap inst $flops { clock_port [dict get $pins_of $inst CLK] }]]
    foreach inst $flops { dict incr on_chain $inst }
    set length [llength $flops]
    set problems {}
    if {$fault ne ""} { lappend problems "$fault after [llength $flops] flops from scan_out" }
    if {$clocks ne [list $expected_clock]} { lappend problems "clocked by [join $clocks {, }], not $expected_clock alone" }
    if {[dict exists $recorded $index] && [dict get $recorded $index] != $length} {
        lappend problems "placement recorded [dict get $recorded $index] flops"
    }
    result [expr {[llength $problems] == 0}] \
        "chain $index traced: $length flops on $expected_clock[expr {$inverted ? ", inverted" : ""}][join [lmap p $problems { string cat "; " $p }] {}]"

    # The simulation expects the recorded length where there is one, so that a
    # chain cut short by a fault still fails there.
    lappend lengths [expr {[dict exists $recorded $index] ? [dict get $recorded $index] : $length}]
    lappend inversions $inverted
}

set missing [lmap inst $scan_flops { if {[dict exists $on_chain $inst]} continue; set inst }]
set doubled [dict keys [dict filter $on_chain script {inst count} { expr {$count > 1} }]]
result [expr {[llength $missing] == 0 && [llength $doubled] == 0}] \
    "every scan flop on one chain: [llength $scan_flops] flops, [llength $missing] on none, [llength $doubled] on several[expr {[llength $missing] ? " (first [lindex $missing 0])" : ""}]"

# SIMULATION INPUTS
# Only the cells that the netlist uses are compiled, each with its own section
# of the kit's model file.
set handle [open $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v]
set models [read $handle]
close $handle
set handle [open $work/cells.v w]
set wanted [lsearch -all -inline -regexp $used_cells {^sky130_\w+_sc_hd__}]
set written [dict create]
while {[llength $wanted] > 0} {
    set wanted [lassign $wanted cell]
    if {[dict exists $written $cell]} continue
    dict set written $cell 1
    set guard [string toupper $cell]_V
    set first [string first "`ifndef $guard\n" $models]
    set last [string first "`endif  // $guard\n" $models $first]
    if {$first < 0 || $last < 0} {
        result 0 "no model for $cell"
        continue
    }
    set section [string range $models $first [expr {$last + [string length "`endif  // $guard"]}]]
    puts $handle $section
    foreach {-> inner} [regexp -all -inline {\n\s*(sky130_\w+?_sc_hd__(?!udp_)\w+)\s} $section] {
        if {$inner ne $cell} { lappend wanted $inner }
    }
}
close $handle
unset models

# The SRAM model prints every access, and warns of the simultaneous reads and
# writes that shifting random values into its port registers makes. Its copy
# is silent.
set handle [open $kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v]
set sram [read $handle]
close $handle
regsub {parameter VERBOSE = 1} $sram {parameter VERBOSE = 0} sram
regsub {if \(!csb0 && !web0 && !csb1} $sram {if (VERBOSE \&\& !csb0 \&\& !web0 \&\& !csb1} sram
set handle [open $work/sram.v w]
puts -nonewline $handle $sram
close $handle

set handle [open $work/chains.svh w]
puts $handle "localparam int CHAINS = $chain_count;"
puts $handle "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $handle "localparam bit INVERTED \[CHAINS\] = '{[join $inversions {, }]};"
close $handle

set script_dir [file dirname [file normalize [info script]]]
set handle [open $work/files.f w]
puts $handle "+incdir+$work"
puts $handle "$kit/sky130_fd_sc_hd/verilog/primitives.v"
puts $handle "$work/cells.v"
puts $handle "$work/sram.v"
puts $handle [file normalize $netlist]
puts $handle [file join [file dirname $script_dir] tb/scan/scan_shift_tb.sv]
close $handle

# SHIFT
set start [clock seconds]
set status [catch {exec {*}$simulator > $work/sim.log 2>@1} message]
puts "simulation: [expr {[clock seconds] - $start}] s, log $work/sim.log"
if {$status} { result 0 "simulation ended with an error" }

set handle [open $work/sim.log]
set log [read $handle]
close $handle
set reported 0
foreach line [split $log \n] {
    if {[regexp {^SHIFT (PASS|FAIL) (.*)$} $line -> verdict detail]} {
        result [expr {$verdict eq "PASS"}] $detail
        incr reported
    } elseif {[regexp {^SHIFT MISMATCH } $line]} {
        puts "  [string range $line 6 end]"
    }
}
if {$reported != $chain_count} {
    result 0 "simulation reported $reported of $chain_count chains (log $work/sim.log)"
    puts [join [lrange [split [string trim $log] \n] end-15 end] \n]
}

puts "scan-shift: $passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
