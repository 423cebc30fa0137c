set out $::env(STAGE_DIR)
set spef $::env(SRAM_MARGIN_SPEF)
file mkdir $out
foreach file [list $::env(STAGE_INPUT) $spef] {
    if {![file isfile $file]} { error "sram-margin: no such file $file" }
}

# SLOW CORNER ALONE
# One corner in the session, as sign-off times it
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(STAGE_INPUT)
set_thread_count $::env(PNR_THREADS)

source flow/spef_read.tcl
lassign [read_checked_spef $spef sram-margin] unannotated drivers

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# READ PATHS
# Every setup path through a read data pin of an SRAM instance
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_NAME)} { lappend macros [$inst getName] }
}
set dout [get_pins [lmap macro $macros { string cat $macro /dout* }]]
set read_pins [dict create]
foreach pin $dout { dict set read_pins [get_full_name $pin] 1 }
if {[llength $macros] == 0 || [dict size $read_pins] != 64 * [llength $macros]} {
    error "sram-margin: [dict size $read_pins] read data pins on [llength $macros] macros"
}
set inputs [get_pins [concat {*}[lmap macro $macros { list $macro/addr* $macro/din* $macro/csb* $macro/web* $macro/wmask* }]]]
set sram_cells [get_lib_cells */$::env(SRAM_NAME)]
set period [get_property [get_clocks clk_core] period]

proc worst {paths} {
    set found ""
    foreach path $paths {
        if {$found eq "" || [get_property $path slack] < [get_property $found slack]} { set found $path }
    }
    return $found
}

proc worst_read {} {
    worst [find_timing_paths -path_delay max -through $::dout -group_path_count 1 -endpoint_path_count 1]
}

# Read endpoints are 512 at most, so the worst other path is among the
# first thousand of each group.
proc worst_other {} {
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    worst [lmap path $paths {
        if {[dict exists $::read_pins [get_full_name [get_property $path startpoint]]]} continue
        set path
    }]
}

# The macro's part is its clock pin to dout arc as timed, and the launch
# edge is read from the arrivals at dout.
proc macro_part {path} {
    set start [get_property $path startpoint]
    set clock [get_full_name [get_property $path startpoint_clock]]
    if {![regexp {^(.*)/dout(\d)\[\d+\]$} [get_full_name $start] -> macro port]} {
        error "sram-margin: [get_full_name $start] is no read data pin"
    }
    with_output_to_variable text [list report_arrival -digits 6 $start]
    set edges [lsort -unique [regexp -all -inline "\\($clock \[v^\]\\)" $text]]
    if {$edges ne [list "($clock v)"]} { error "sram-margin: [get_full_name $start] is launched by $edges, not the falling edge" }
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $macro/clk$port]]
    if {![regexp "\\($clock v\\) r \\S+ f \\S+:(\[-\\d.\]+)" $text -> clock_pin]} {
        error "sram-margin: no late falling arrival at $macro/clk$port"
    }
    set dout_arrival [get_property [lindex [get_property $path points] 0] arrival]
    list $clock_pin $dout_arrival [expr {$dout_arrival - $clock_pin}]
}

proc row {path} {
    lassign [macro_part $path] clock_pin dout_arrival part
    format "%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [get_property $path slack] $clock_pin $dout_arrival $part
}

# BASE AT THE SDC'S DERATE
# The base is signed off, so every read path must meet setup here.
set sdc_derate 1.10
set base [worst_read]
if {$base eq ""} { error "sram-margin: no setup path through the read data pins" }
set base_slack [get_property $base slack]
if {$base_slack <= 0} { error "sram-margin: worst read path fails at the SDC's derate ($base_slack ns)" }
set base_part [lindex [macro_part $base] 2]
set_timing_derate -late $sdc_derate -cell_delay $sram_cells
if {abs([get_property [worst_read] slack] - $base_slack) > 1e-4} {
    error "sram-margin: the SDC's late derate on the SRAM is not $sdc_derate"
}

set worst_ten [lrange [find_timing_paths -path_delay max -through $dout -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9]
set table [open $out/read_paths.tsv w]
puts $table "start\tend\tslack\tclock pin arrival\tdout arrival\tmacro part"
foreach path $worst_ten { puts $table [row $path] }
close $table
report_checks -path_delay max -through $dout -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap} -digits 4 > $out/read_paths.rpt
set base_inputs [get_property [worst [find_timing_paths -path_delay max -to $inputs]] slack]
set base_other [get_property [worst_other] slack]

# SEARCH
# Whole steps from the SDC's derate until a read path fails, then halving to
# 0.001. The timer warns at every factor above 2, which is meant here.
set search [open $out/search.tsv w]
puts $search "derate\tworst read slack\tendpoint"
proc step {derate} {
    set_timing_derate -late $derate -cell_delay $::sram_cells
    set path [worst_read]
    set slack [get_property $path slack]
    puts $::search [format "%.4f\t%.4f\t%s" $derate $slack [get_full_name [get_property $path endpoint]]]
    return $slack
}

set pass $sdc_derate
set fail ""
set last $base_slack
for {set derate [expr {$sdc_derate + 1.0}]} {$derate <= 40.0} {set derate [expr {$derate + 1.0}]} {
    set slack [step $derate]
    if {$slack >= $last} { error "sram-margin: read slack does not fall with the derate ($slack ns at $derate)" }
    set last $slack
    if {$slack < 0} {
        set fail $derate
        break
    }
    set pass $derate
}
if {$fail eq ""} { error "sram-margin: every read path still meets setup at a derate of 40" }

set halvings 0
while {$fail - $pass > 0.001} {
    if {[incr halvings] > 30} { error "sram-margin: the search did not converge" }
    set derate [expr {($pass + $fail) / 2.0}]
    if {[step $derate] < 0} { set fail $derate } else { set pass $derate }
}

# FIRST FAILING STEP
# Only read paths may fail here, or something else limits the macro first.
step $fail
set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set failing_reads 0
set failing_others {}
foreach path $failing {
    if {[dict exists $read_pins [get_full_name [get_property $path startpoint]]]} {
        incr failing_reads
    } else {
        lappend failing_others [get_full_name [get_property $path endpoint]]
    }
}
if {$failing_reads == 0} { error "sram-margin: no read path fails at the first failing derate $fail" }

# LAST PASSING STEP
step $pass
set margin [worst_read]
lassign [macro_part $margin] clock_pin dout_arrival part
set other [worst_other]
set margin_inputs [get_property [worst [find_timing_paths -path_delay max -to $inputs]] slack]
report_checks -path_delay max -through [get_property $margin startpoint] -fields {slew cap} -digits 4 > $out/margin_path.rpt
set margin_ten [lrange [find_timing_paths -path_delay max -through $dout -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9]
set table [open $out/margin_paths.tsv w]
puts $table "start\tend\tslack\tclock pin arrival\tdout arrival\tmacro part"
foreach path $margin_ten { puts $table [row $path] }
close $table
close $search

# SUMMARY
set summary [open $out/summary.txt w]
puts $summary "database             $::env(STAGE_INPUT)"
puts $summary "parasitics           $spef ($unannotated of $drivers drivers unannotated)"
puts $summary "read data pins       [dict size $read_pins] on [llength $macros] macros, launched by the falling edge of clk_core"
puts $summary [format "derate %.2f          worst read slack %.4f ns, %s to %s, macro part %.4f ns" $sdc_derate $base_slack \
    [get_full_name [get_property $base startpoint]] [get_full_name [get_property $base endpoint]] $base_part]
puts $summary [format "margin derate        %.4f passes, %.4f fails" $pass $fail]
puts $summary [format "at the margin        worst read slack %.4f ns, %s to %s" [get_property $margin slack] \
    [get_full_name [get_property $margin startpoint]] [get_full_name [get_property $margin endpoint]]]
puts $summary [format "macro read time      %.4f ns from the falling edge, %.4f ns from the rising edge" $part [expr {$part + $period / 2}]]
puts $summary [format "into the macros      worst setup slack %.4f ns at %.2f, %.4f ns at the margin" $base_inputs $sdc_derate $margin_inputs]
puts $summary [format "other paths          worst setup slack %.4f ns at %.2f, %.4f ns at the margin, %s" $base_other $sdc_derate \
    [get_property $other slack] [get_full_name [get_property $other endpoint]]]
if {[get_property $other slack] < 0} { puts $summary "other paths fail first, at or below the margin derate" }
puts $summary [format "failing endpoints    %d read and %d other at %.4f" $failing_reads [llength $failing_others] $fail]
foreach endpoint [lrange $failing_others 0 9] { puts $summary "  other failing endpoint $endpoint" }
close $summary
puts [read [open $out/summary.txt]]
