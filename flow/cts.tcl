source flow/setup.tcl
source flow/save.tcl
source $::env(PNR_HOOKS)

# Root net of a distributed control signal, the buffers and inverters that
# placement repair strung on it, and its load pins, traced back from those
# pins. A port's own buffer stays and drives the root.
proc fanout_tree {pins} {
    set roots {}
    set cells {}
    foreach iterm $pins {
        set net [$iterm getNet]
        set inverted 0
        while 1 {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver $other }
            }
            if {$driver eq ""} break
            set cell [[[$driver getInst] getMaster] getName]
            if {![regexp {__(clk)?(buf|inv)_} $cell]} break
            set input [[[$driver getInst] findITerm A] getNet]
            if {[llength [$input getBTerms]]} break
            dict set cells [$driver getInst] 1
            if {[string match *inv* $cell]} { set inverted [expr {!$inverted}] }
            set net $input
        }
        if {$inverted} { error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] sees its control inverted" }
        dict lappend roots $net $iterm
    }
    return $roots
}

# Takes the buffers and inverters off a control net and hangs every load pin
# on the root again, ready for a new tree.
proc strip_tree {root pins} {
    set cells {}
    foreach iterm $pins {
        set net [$iterm getNet]
        while {$net ne $root} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            dict set cells $driver 1
            set net [[$driver findITerm A] getNet]
        }
        $iterm disconnect
        $iterm connect $root
    }
    foreach inst [dict keys $cells] {
        set output [$inst findITerm X]
        if {$output eq "NULL"} { set output [$inst findITerm Y] }
        set output [$output getNet]
        odb::dbInst_destroy $inst
        if {![llength [$output getITerms]]} { odb::dbNet_destroy $output }
    }
    return [dict size $cells]
}

# Load pins of a kind, on every cell that has one
proc pins_named {names} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach name $names {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend found $iterm }
        }
    }
    return $found
}

# CONTROL TREES
# The core reset leaves reset_sync for about 1,900 flops across the die and
# scan_en reaches every flop and clock gate. Placement repair strung both as
# long chains of buffers, so these are removed and each net gets a balanced
# tree from the clock tree builder. The fabric reset and the synchronizer's
# own reset come from their ports to a few flops and keep their buffering.
set reset_trees [fanout_tree [pins_named {RESET_B SET_B}]]
set reset_root ""
dict for {root pins} $reset_trees {
    if {$reset_root eq "" || [llength $pins] > [llength [dict get $reset_trees $reset_root]]} { set reset_root $root }
}
set scan_trees [fanout_tree [pins_named SCE]]
if {[dict size $scan_trees] != 1} { error "scan_en: expected one root, found [llength [dict keys $scan_trees]]" }
set scan_root [lindex $scan_trees 0]

foreach {name root pins} [list reset $reset_root [dict get $reset_trees $reset_root] scan_en $scan_root [dict get $scan_trees $scan_root]] {
    set removed [strip_tree $root $pins]
    puts "$name: [llength $pins] pins on net [$root getName], $removed placement buffers and inverters removed"
}

# SRAM CLOCK PINS
# The macros' clock pins leave clk_core while the register tree is built,
# and get a trunk of their own that clocks them well ahead of the flops.
source flow/clock_schedule.tcl
set sram_pins [sram_clock_pins]
set sram_gates [sram_pin_gates $sram_pins]
foreach iterm $sram_pins { $iterm disconnect }

# CLOCK TREES
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    {*}[tree_slew_option $::env(CTS_LEAF_SLEW)] {*}[tree_skew_option $::env(CTS_MAX_SKEW)]

# SRAM TRUNK
set port_net [[$block findBTerm clk_core] getNet]
set register_root [lindex [$port_net getITerms] 0]
set sram_leaves [build_sram_trunk $port_net $sram_pins $sram_gates]
global_connect
clock_tree_synthesis -clk_nets $sram_leaves
puts "clock schedule: [rule_sram_network $port_net CTS_NDR_0] nets from the trunk to the SRAM pins on the tree's rule"

# RESET AND SCAN ENABLE TREES
# Both nets settle over a whole cycle, so their leaves aim at a slower edge
# than a clock's. At the clock's aim the scan enable alone took about 5,000
# buffers.
clock_tree_synthesis -clk_nets [list [$reset_root getName] [$scan_root getName]] -apply_ndr none \
    {*}[tree_slew_option $::env(CONTROL_TREE_SLEW)]

# The control nets are live until the SDC is read again, so this repair
# sees their trees and the wire from the port's buffer to each root.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# TIMING BEHIND THE TREE
source flow/modes.tcl
estimate_parasitics -placement

# CLOCK SCHEDULE
# The register tree waits behind a delay line until every read path leaves
# the SRAM its read time.
delay_register_tree $port_net $register_root {*}$::env(DELAY_CELLS) $::env(READ_TIME_AIM) slow
global_connect
estimate_parasitics -placement
tee -file $::env(STAGE_DIR)/before_repair.txt [list report_worst_slack -max]
tee -file $::env(STAGE_DIR)/before_repair.txt -append [list report_worst_slack -min]

# REPAIR
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -skip_remap -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)

# LEGAL PLACES
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/reports.tcl
save_stage {def verilog}
