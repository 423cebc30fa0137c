# find_inst, find_net, database_pin: a database object by name, or an error
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}
proc database_pin {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on $name" }
    return $iterm
}

# layout_checks: the antenna check, the router's rule check and the supply
# grid check of the stage's database, as {antenna_violations markers}
proc layout_checks {reports} {
    set antennas [check_antennas -report_file $reports/antenna.rpt]
    drt::check_drc -output_file $reports/drc.rpt
    set markers 0
    set report [open $reports/drc.rpt]
    while {[gets $report line] >= 0} {
        if {[string match "violation type*" $line]} { incr markers }
    }
    close $report
    foreach net {vccd1 vssd1} {
        check_power_grid -net $net -error_file $reports/grid_$net.rpt
    }
    return [list $antennas $markers]
}
