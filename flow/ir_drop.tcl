# POWER AT THE TYPICAL CORNER
define_corners typical
read_liberty -corner typical $::env(TYPICAL_LIB)
read_liberty -corner typical $::env(SRAM_LIB)
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set out $::env(STAGE_DIR)
file mkdir $out

# The SRAMs' views give no dynamic power, and each is taken to draw PDN_SRAM_MW.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_NAME)} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(PDN_SRAM_MW) / 1000.0}]
    }
}

tee -file $out/power.txt [list report_power]

set summary [open $out/summary.txt w]
foreach net {vccd1 vssd1} {
    # The chip grid feeds the met5 straps at their west and east ends only.
    set sources [open $out/$net.vsrc w]
    set straps 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set width [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
            foreach x [list [expr {[$box xMin] / double($dbu) + $width / 2}] [expr {[$box xMax] / double($dbu) - $width / 2}]] {
                puts $sources [format "%.3f, %.3f, %.3f, 1.8" $x $y $width]
            }
            incr straps
        }
    }
    close $sources
    tee -file $out/$net.txt [list analyze_power_grid -net $net -corner typical -vsrc $out/$net.vsrc \
        -voltage_file $out/$net.voltage.csv -enable_em]
    puts $summary "$net: $straps met5 straps fed at both ends"
}
close $summary
