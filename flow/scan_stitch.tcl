# SCAN CHAINS
# Flops are chained by where global placement put them: SCAN_CHAINS_CORE
# chains on clk_core and SCAN_CHAINS_FABRIC on clk_fabric, so that no chain
# crosses the clock domains. scan_in[n] and scan_out[n] belong to chain n,
# the clk_core chains first.

# Clock source of a net, through clock gates, buffers and inverters: the port
# name and whether the clock arrives inverted.
proc clock_source {net} {
    set inverted 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return {} }
        set cell [[[$driver getInst] getMaster] getName]
        if {[regexp {__s?dlclkp_} $cell]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?buf_} $cell]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[regexp {__(clk)?inv_} $cell]} {
            set net [[[$driver getInst] findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            return {}
        }
    }
    return {}
}

# The flop that drives a net directly, or "".
proc flop_driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm SCE] ne "NULL"} { return [$iterm getInst] }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FLOPS BY DOMAIN
set domains [dict create clk_core {} clk_fabric {}]
set domain_of [dict create]
set falling [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    set clock_pin [$inst findITerm CLK]
    set edge_inverted 0
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        set edge_inverted 1
    }
    set source [clock_source [$clock_pin getNet]]
    if {$source eq "" || ![dict exists $domains [lindex $source 0]]} {
        error "scan: no clock port found for [$inst getName]"
    }
    lassign $source clock inverted
    dict lappend domains $clock $inst
    dict set domain_of $inst $clock
    if {$inverted ^ $edge_inverted} { dict set falling $inst 1 }
}

# SYNCHRONIZERS
# A first stage is a flop whose D comes, through a little logic at most, from
# a flop of the other domain, or is constant (the reset synchronizer), and
# whose Q feeds one flop alone. That second stage follows it directly in the
# chain, so a chain never ends on a first stage and the first stage drives
# nothing but the next flop.
proc cone_sources {net depth} {
    global domain_of
    set found {}
    if {$net eq "NULL" || $depth == 0} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[dict exists $domain_of $inst]} {
            lappend found [dict get $domain_of $inst]
        } elseif {[regexp {__conb_} $cell]} {
            lappend found constant
        } elseif {![[$inst getMaster] isSequential]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend found {*}[cone_sources [$input getNet] [expr {$depth - 1}]] }
            }
        }
    }
    return $found
}

set second_stage [dict create]
foreach inst [dict keys $domain_of] {
    set sources [lsort -unique [cone_sources [[$inst findITerm D] getNet] 4]]
    set own [dict get $domain_of $inst]
    set foreign [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $sources $own] constant]
    if {[llength $foreign] == 0 && $sources ne "constant"} continue
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain_of [$iterm getInst]]} {
            lappend loads [$iterm getInst]
        } else {
            lappend loads other
        }
    }
    if {[llength $loads] == 1 && [lindex $loads 0] ne "other"} { dict set second_stage $inst [lindex $loads 0] }
}

# ORDER BY LOCATION
# The free core is cut into tiles at the macros' edges. Tiles are visited
# column by column, up one column and down the next, and the flops of a tile
# row by row in a serpentine, so a chain leaves a tile next to the tile it
# enters and crosses a macro only between tiles.
set core [$block getCoreArea]
set x_cuts [list [$core xMin] [$core xMax]]
set y_cuts [list [$core yMin] [$core yMax]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend x_cuts [$box xMin] [$box xMax]
    lappend y_cuts [$box yMin] [$box yMax]
}
set x_cuts [lsort -integer -unique $x_cuts]
set y_cuts [lsort -integer -unique $y_cuts]
set row_step [expr {20 * $dbu}]

proc interval {value cuts} {
    for {set i 1} {$i < [llength $cuts] - 1} {incr i} {
        if {$value < [lindex $cuts $i]} { return [expr {$i - 1}] }
    }
    return [expr {[llength $cuts] - 2}]
}

proc order_flops {flops} {
    global x_cuts y_cuts row_step
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set column [interval $x $x_cuts]
        set tile [interval $y $y_cuts]
        set up [expr {$column % 2 == 0}]
        set row [expr {($y - [lindex $y_cuts $tile]) / $row_step}]
        if {!$up} {
            set tile [expr {-$tile}]
            set row [expr {-$row}]
        }
        set along [expr {($row % 2 == 0) ? $x : -$x}]
        lappend keyed [list $column $tile $row $along [$inst getName] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 [lsort -index 4 $keyed]]]]] {
        lappend ordered [lindex $item end]
    }
    return $ordered
}

proc pair_stages {ordered} {
    global second_stage
    set seconds [dict values $second_stage]
    set result {}
    foreach inst $ordered {
        if {$inst in $seconds} continue
        lappend result $inst
        if {[dict exists $second_stage $inst]} { lappend result [dict get $second_stage $inst] }
    }
    return $result
}

# Cuts a sequence into n chains of nearly equal length, never after a first stage.
proc cut_chains {sequence count} {
    global second_stage
    set chains {}
    set start 0
    set total [llength $sequence]
    for {set n 1} {$n <= $count} {incr n} {
        set end [expr {$n == $count ? $total - 1 : ($total * $n) / $count - 1}]
        while {$end < $total - 1 && [dict exists $second_stage [lindex $sequence $end]]} { incr end }
        set chain [lrange $sequence $start $end]
        # falling-edge flops lead, so each shift moves data one flop on
        set leading {}
        set trailing {}
        foreach inst $chain {
            if {[dict exists $::falling $inst]} { lappend leading $inst } else { lappend trailing $inst }
        }
        lappend chains [concat $leading $trailing]
        set start [expr {$end + 1}]
    }
    return $chains
}

set chains [concat \
    [cut_chains [pair_stages [order_flops [dict get $domains clk_core]]] $::env(SCAN_CHAINS_CORE)] \
    [cut_chains [pair_stages [order_flops [dict get $domains clk_fabric]]] $::env(SCAN_CHAINS_FABRIC)]]

# STITCH
# remove_dead: a net that nothing reads goes, with drivers that serve nothing else.
proc remove_dead {net} {
    if {[llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} return }
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        set serves 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            if {[$iterm isOutputSignal]} { set serves 1 }
            if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
        }
        if {$serves} continue
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_dead $input }
    }
}

proc output_net {inst} {
    global block
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

set record [open $::env(STAGE_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $previous
    }
    foreach inst $chain {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} { $scd disconnect }
        $scd connect $previous
        set previous [output_net $inst]
    }

    # scan_out was tied low until now; its tie logic goes.
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} { remove_dead $old }
    $scan_out connect $previous

    set clock [dict get $domain_of [lindex $chain 0]]
    puts $record [format "chain %d %s %d flops %d falling first %s last %s" $index $clock [llength $chain] \
        [llength [lmap inst $chain { if {[dict exists $falling $inst]} { set inst } else continue }]] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
dict for {first second} $second_stage {
    puts $record "first stage [$first getName] then [$second getName]"
}
close $record
puts "scan: [llength $chains] chains stitched, [dict size $second_stage] synchronizer first stages kept before their second stage"
