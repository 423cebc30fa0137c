# NPC ACROSS ABUTTING CELLS
# Some pairs of kit cells, each clean alone, bring their NPC shapes 0.16 um
# apart when they abut (and2_0 beside o21ai_0 in one orientation), which the
# kit's rule deck reports as npc.2. The legalizer knows no rule between two
# masters, so such pairs are found from the cells' layouts and the right-hand
# cell of each is padded by one site and legalized again.
proc npc_conflicts {name} {
    set block [ord::get_db_block]
    set cells $::env(STAGE_DIR)/$name.cells.tsv
    set pairs $::env(STAGE_DIR)/$name.npc_pairs.txt
    set table [open $cells w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        puts $table "[$inst getName] [$master getName] [$inst getOrient] [$box xMin] [$box yMin] [$master getWidth] [$master getHeight]"
    }
    close $table
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [exec klayout -zz -r flow/npc_pairs.py -rd cells=$cells -rd dbu=$units -rd gds=$::env(SC_GDS) -rd out=$pairs]
    set found {}
    set report [open $pairs]
    while {[gets $report line] >= 0} {
        lappend found [lrange $line 0 1]
    }
    close $report
    file delete $cells
    return $found
}

proc separate_npc_pairs {name} {
    set block [ord::get_db_block]
    set padded {}
    for {set round 1} {$round <= 3} {incr round} {
        set found [npc_conflicts $name.$round]
        if {[llength $found] == 0} { return $padded }
        foreach pair $found {
            lappend padded [lindex $pair 1]
        }
        set_placement_padding -instances [get_cells [lsort -unique $padded]] -left 1
        detailed_placement
        puts "npc pairs: round $round padded [llength [lsort -unique $padded]] cells"
    }
    set found [npc_conflicts $name.last]
    if {[llength $found] > 0} {
        error "npc pairs: [llength $found] abutting pairs still too close after three rounds: $found"
    }
    return $padded
}
