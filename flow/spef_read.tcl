# read_checked_spef SPEF NAME: reads an extracted SPEF and returns the count
# of unannotated drivers and of all drivers. The timer has no divider
# setting, and a SPEF with another one would match no net and leave the
# wires unannotated without an error, so both are checked.
proc read_checked_spef {spef name} {
    set header [open $spef]
    set divider ""
    while {[gets $header line] >= 0 && $divider eq ""} {
        regexp {^\*DIVIDER\s+(\S+)} $line -> divider
    }
    close $header
    if {$divider ne "/"} { error "$name: $spef has divider '$divider', not '/'" }
    read_spef $spef

    with_output_to_variable text report_parasitic_annotation
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} { error "$name: no annotation count" }
    set drivers [expr {[llength [get_pins -hierarchical -filter "direction == output" *]] + [llength [all_inputs]]}]
    if {$unannotated > 0.01 * $drivers} { error "$name: $unannotated of $drivers drivers have no wires from $spef" }
    return [list $unannotated $drivers]
}
