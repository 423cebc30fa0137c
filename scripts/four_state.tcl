package require json

# The source folder holds the RTL at the paths that design.json gives. The
# simulator command compiles and runs the file list written below as files.f
# in the work folder.
lassign $argv source work simulator
set source [file normalize $source]
set work [file normalize $work]
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
file mkdir $work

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

# FILES
# The RTL instantiates the kit's clock gate and the SRAM macro, so their models
# come along. The SRAM model's copy prints no accesses.
set handle [open $root/design.json]
set design [json::json2dict [read $handle]]
close $handle

set handle [open $kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v]
set sram [read $handle]
close $handle
regsub {parameter VERBOSE = 1} $sram {parameter VERBOSE = 0} sram
set handle [open $work/sram.v w]
puts -nonewline $handle $sram
close $handle

set handle [open $work/files.f w]
puts $handle $kit/sky130_fd_sc_hd/verilog/primitives.v
puts $handle $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
puts $handle $work/sram.v
foreach file [dict get $design files] {
    puts $handle $source/$file
}
puts $handle $root/tb/four_state/four_state_tb.sv
close $handle

# RUN
set start [clock seconds]
set status [catch {exec {*}$simulator > $work/sim.log 2>@1} message]
puts "simulation: [expr {[clock seconds] - $start}] s, log $work/sim.log"
if {$status} { result 0 "simulation ended with an error" }

set handle [open $work/sim.log]
set log [read $handle]
close $handle
set reported 0
foreach line [split $log \n] {
    if {[regexp {^FOURSTATE (PASS|FAIL) (.*)$} $line -> verdict detail]} {
        result [expr {$verdict eq "PASS"}] $detail
        incr reported
    }
}

# Eight outputs and the register read.
if {$reported != 9} {
    result 0 "simulation reported $reported of 9 results"
    puts [join [lrange [split [string trim $log] \n] end-15 end] \n]
}

puts "four-state: $passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
