source $::env(PNR_HOOKS)
set reports $::env(STAGE_DIR)
report_design_area > $reports/area.txt
with_control_nets_live {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
}
report_clock_skew -digits 3 > $reports/skew.txt

# PATHS BY CLOCK AND SCENE
foreach scene {slow shift_slow} {
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -scenes $scene -sort_by_slack \
        -fields {slew cap fanout} > $reports/setup_$scene.txt
}
foreach scene {fast shift_fast} {
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -scenes $scene -sort_by_slack \
        -fields {slew cap fanout} > $reports/hold_$scene.txt
}
failing_paths_report $reports/failing_paths.tsv

# SRAM CLOCK PINS
# Each macro's clock pins against the mean arrival at the registers
set record [open $reports/sram_clock.txt w]
foreach scene {slow fast} {
    set mean [mean_clock_arrival clk_core $scene]
    foreach pin [get_pins {g_mem*/clk0 g_mem*/clk1}] {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        if {[regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            puts $record [format "%-5s %-34s early %6.3f late %6.3f ns, mean of the registers %6.3f ns" \
                $scene [get_full_name $pin] $early $late $mean]
        }
    }
}
close $record

# SUMMARY
# Worst and total negative slack of each clock in each scene. Each mode has
# clocks of its own, so the mode of commands follows the scene.
set summary [open $reports/timing.txt w]
foreach {mode check scene} {func max slow shift max shift_slow func min fast shift min shift_fast} {
    set_mode $mode
    foreach clock {clk_core clk_fabric} {
        set paths [find_timing_paths -path_delay $check -scenes $scene -to [get_clocks $clock] \
                       -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach path $paths { set tns [expr {$tns + [get_property $path slack]}] }
        set worst [get_property [lindex [find_timing_paths -path_delay $check -scenes $scene -to [get_clocks $clock] -sort_by_slack] 0] slack]
        puts $summary [format "%-5s %-10s %-10s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" \
            [expr {$check eq "max" ? "setup" : "hold"}] $scene $clock $worst $tns [llength $paths]]
    }
}
set_mode func
close $summary
puts [read [open $reports/timing.txt]]
