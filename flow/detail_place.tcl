source flow/setup.tcl
source flow/save.tcl
source $::env(PNR_HOOKS)

# REPAIR
# Slew, load and fanout first, the test inputs' nets too, then setup on the
# placed wires. Spare cells are dont_touch and stay as they are.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -skip_remap -setup_margin $::env(SETUP_SLACK_MARGIN)

# LEGAL PLACES
# The channel blockages steered global placement only. The legalizer and the
# placement check take any blockage as a keep-out, taps included, so they go.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set reports $::env(STAGE_DIR)
report_design_area > $reports/area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
foreach clock {clk_core clk_fabric} {
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -scenes slow -sort_by_slack \
        -to [get_clocks $clock] -fields {slew cap fanout} > $reports/setup_$clock.txt
}
report_checks -path_delay min -group_path_count 10 -scenes fast > $reports/hold.txt
failing_paths_report $reports/failing_paths.tsv

# SRAM port registers: how far each pin's register stands from the pin
set record [open $reports/sram_pins.txt w]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set direct 0
    set total 0.0
    set worst 0.0
    set pins 0
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$iterm isClocked]} continue
        lassign [$iterm getAvgXY] found x y
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro} continue
            if {[$iterm isInputSignal] ? ![$other isOutputSignal] : [$other isOutputSignal]} continue
            if {[$inst findITerm SCD] ne "NULL"} { incr direct }
            set box [$inst getBBox]
            set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
            set total [expr {$total + $distance}]
            set worst [expr {max($worst, $distance)}]
            incr pins
        }
    }
    puts $record [format "%-28s %-4s %3d pins, %3d on a register directly, mean %5.1f um, worst %6.1f um" \
        [$macro getName] [$macro getOrient] $pins $direct [expr {$total / $pins}] $worst]
}
close $record

set summary [open $reports/timing.txt w]
foreach clock {clk_core clk_fabric} {
    set paths [find_timing_paths -path_delay max -scenes slow -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $paths { set tns [expr {$tns + [get_property $path slack]}] }
    set worst [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to [get_clocks $clock] -sort_by_slack] 0] slack]
    puts $summary [format "%-10s setup WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" $clock $worst $tns [llength $paths]]
}
puts $summary [format "hold WNS at the fast corner (ideal clocks) %8.3f ns" [sta::worst_slack_cmd min]]
close $summary
puts [read [open $reports/timing.txt]]

save_stage {def verilog}
