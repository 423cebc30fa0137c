lassign $argv lib_file lef_file out_dir
file mkdir $out_dir

# The address and mask buses ask for 0.04 ns slew, which no cell of the kit
# drives. The copy drops that limit, and the SDC sets one on the pins instead.
set in [open $lib_file]
set out [open [file join $out_dir [file tail $lib_file]] w]
set dropped 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
        incr dropped
        continue
    }
    puts $out $line
}
close $in
close $out
if {$dropped != 3} { error "expected 3 pin slew limits in $lib_file, found $dropped" }

# The LEF states no antenna values, so each input pin gets a gate area and
# antenna repair then protects the nets into the macro.
set in [open $lef_file]
set out [open [file join $out_dir [file tail $lef_file]] w]
set added 0
while {[gets $in line] >= 0} {
    puts $out $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        puts $out "      ANTENNAGATEAREA 0.06 ;"
        incr added
    }
}
close $in
close $out
puts "kit views: $dropped slew limits dropped, $added input pins given a gate area"
