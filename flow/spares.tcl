# SPARE CELLS
# A group of spare gates sits at the middle of each unit that a later
# functional change is expected to touch. Their inputs are tied low and they
# are kept from repair, so a change can rewire them in metal.
set spare_mix {
    sky130_fd_sc_hd__nand2_2  4
    sky130_fd_sc_hd__nor2_2   4
    sky130_fd_sc_hd__inv_2    4
    sky130_fd_sc_hd__and2_2   2
    sky130_fd_sc_hd__or2_2    2
    sky130_fd_sc_hd__xor2_2   2
    sky130_fd_sc_hd__xnor2_2  2
    sky130_fd_sc_hd__mux2_2   2
    sky130_fd_sc_hd__a21oi_2  2
    sky130_fd_sc_hd__o21ai_2  2
    sky130_fd_sc_hd__a22oi_2  2
    sky130_fd_sc_hd__buf_2    2
}

set db [ord::get_db]
set spare_record [open $::env(STAGE_DIR)/spares.txt w]
set group 0
foreach unit $::env(SPARE_UNITS) {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach inst [$block getInsts] {
        if {[string first "$unit." [$inst getName]] != 0} continue
        lassign [centre $inst] x y
        incr count
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    if {$count == 0} { error "spares: no cells of $unit" }
    set x0 [expr {$sum_x / $count}]
    set y0 [expr {$sum_y / $count}]

    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] "spare_tie_$group"]
    set low [odb::dbNet_create $block "spare_low_$group"]
    [$tie findITerm LO] connect $low
    $tie setLocation $x0 $y0
    $tie setPlacementStatus PLACED
    set made [list $tie]

    set slot 0
    foreach {cell number} $spare_mix {
        set master [$db findMaster $cell]
        for {set n 0} {$n < $number} {incr n} {
            set inst [odb::dbInst_create $block $master "spare_${group}_$slot"]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $low }
            }
            # a loose block of four rows around the unit's middle
            set dx [expr {(($slot % 8) - 4) * 6 * $dbu}]
            set dy [expr {(($slot / 8) - 2) * 3 * $dbu}]
            $inst setLocation [expr {$x0 + $dx}] [expr {$y0 + $dy}]
            $inst setPlacementStatus PLACED
            lappend made $inst
            incr slot
        }
    }
    set_dont_touch [lmap inst $made { get_cells [$inst getName] }]
    puts $spare_record [format "%s %d cells at %.1f %.1f" $unit [llength $made] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
    incr group
}
close $spare_record
global_connect
