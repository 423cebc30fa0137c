# EXTRACTION AS SIGN-OFF EXTRACTS
# The router's own extractor gives the clock tree less capacitance than the
# open extractor that sign-off runs, which left the stage's worst setup slack
# 0.18 ns under sign-off's on the same database. The stage therefore writes
# its DEF and extracts it with the open extractor, each corner in a session
# of its own, both at once.
write_def $::env(STAGE_DIR)/extract.def
set extractions {}
foreach {rc rules} [list max $::env(RCX_RULES_slow) min $::env(RCX_RULES_fast)] {
    file delete -force $::env(STAGE_DIR)/$rc.spef
    set command [list env RCX_DEF=$::env(STAGE_DIR)/extract.def RCX_RULES=$rules RCX_SPEF=$::env(STAGE_DIR)/$rc.spef \
                     {*}$::env(EXTRACTOR) flow/rcx.tcl]
    lappend extractions $rc [open "|$command 2>@1" r]
}
foreach {rc channel} $extractions {
    set log [read $channel]
    if {[catch {close $channel}] || ![file exists $::env(STAGE_DIR)/$rc.spef]} {
        error "eco: extraction of the $rc corner failed: [string range $log end-1500 end]"
    }
}
foreach {scene rc} {slow max shift_slow max fast min shift_fast min} {
    read_spef -corner $scene $::env(STAGE_DIR)/$rc.spef
}

# A net whose name the SPEF spells otherwise keeps no wire, and one that
# keeps some of its pins only is timed wrongly without a warning.
with_output_to_variable annotation report_parasitic_annotation
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> bare partial]} {
    error "eco: no annotation count in: $annotation"
}
set drivers [expr {[llength [get_pins -hierarchical -filter "direction == output" *]] + [llength [all_inputs]]}]
if {$partial > 0 || $bare > 0.01 * $drivers} {
    error "eco: $bare of $drivers drivers without wires and $partial with some of them, after extraction"
}
