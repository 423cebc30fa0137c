
# TARGETS
set target_utilization 46.0       ;# synthesized cells and SRAMs over the core, percent
set target_aspect      4.0        ;# die width over height
set top_signal_layer   met4
set core_chains        7
set fabric_chains      1
set sram_cell          sky130_sram_2kbyte_1rw1r_32x512_8
#   index memory column row    orientations
set sram_slots {
    0  smp0  west_outer top    {R0 MY}
    1  smp1  east_outer top    {R0 MY}
    2  rsp0  west_inner top    {R0 MY}
    3  rsp1  east_inner top    {R0 MY}
    4  xc0   west_inner bottom {MX R180}
    5  xc1   east_inner bottom {MX R180}
    6  sym0  west_outer bottom {MX R180}
    7  sym1  east_outer bottom {MX R180}
}

set faults 0
proc fail {text} { incr ::faults; puts "FAIL $text" }
proc pass {text} { puts "ok   $text" }
proc um {value} { expr {$value / double($::dbu)} }

# DESIGN
if {[file extension $::env(STAGE_INPUT)] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_lef $::env(SRAM_LEF)
    read_def $::env(STAGE_INPUT)
} else {
    read_db $::env(STAGE_INPUT)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# FLOW SETTINGS
foreach {name expected} [list CORE_UTILIZATION $target_utilization DIE_ASPECT_RATIO $target_aspect \
                             MAX_ROUTING_LAYER $top_signal_layer SCAN_CHAINS_CORE $core_chains \
                             SCAN_CHAINS_FABRIC $fabric_chains] {
    if {![info exists ::env($name)]} {
        fail "setting $name is not given"
    } elseif {[string is double -strict $expected] ? $::env($name) != $expected : $::env($name) ne $expected} {
        fail "setting $name is $::env($name), the target is $expected"
    }
}

# OUTLINE AND UTILIZATION
set aspect [expr {[$die dx] / double([$die dy])}]
if {abs($aspect - $target_aspect) > 0.02 * $target_aspect} {
    fail [format "die aspect %.3f, target %.1f" $aspect $target_aspect]
} else {
    pass [format "die %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
}

set macros {}
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        set placed_area [expr {$placed_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# The starting utilization counts the synthesized netlist's cells.
set synth_area 0.0
if {![info exists ::env(SYNTH_NETLIST)] || ![file readable $::env(SYNTH_NETLIST)]} {
    fail "no synthesized netlist to count the starting utilization"
} else {
    set netlist [open $::env(SYNTH_NETLIST)]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(sky130_fd_sc_hd__\w+)\s} $line -> cell]} {
            set master [[ord::get_db] findMaster $cell]
            if {$master eq "NULL"} { fail "synthesized cell $cell has no LEF"; continue }
            set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    close $netlist
    set utilization [expr {100.0 * ($synth_area + $macro_area) / $core_area}]
    if {abs($utilization - $target_utilization) > 0.5} {
        fail [format "starting utilization %.2f%%, target %.0f%%" $utilization $target_utilization]
    } else {
        pass [format "starting utilization %.2f%% (%.0f um2 of cells, %.0f um2 of SRAM)" $utilization $synth_area $macro_area]
    }
}
pass [format "placed utilization %.2f%% without taps" [expr {100.0 * ($placed_area + $macro_area) / $core_area}]]

# MACROS
# Hypothesis 0's memories west of the centre, hypothesis 1's east, operand A
# memories inner, and port 0 of both rows on the channel.
set found_srams 0
foreach {index memory column row orients} $sram_slots {
    set inst ""
    foreach macro $macros {
        if {[regexp {^g_mem\\?\[(\d+)\\?\]\.} [$macro getName] -> found] && $found == $index} { set inst $macro }
    }
    if {$inst eq ""} { fail "no SRAM g_mem\[$index\] ($memory)"; continue }
    incr found_srams
    set box($memory) [$inst getBBox]
    if {[[$inst getMaster] getName] ne $sram_cell} { fail "$memory is a [[$inst getMaster] getName]" }
    if {[$inst getOrient] ni $orients} { fail "$memory is [$inst getOrient], allowed $orients" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "$memory is not fixed" }
    set b [$inst getBBox]
    if {[$b xMin] < [$core xMin] || [$b yMin] < [$core yMin] || [$b xMax] > [$core xMax] || [$b yMax] > [$core yMax]} {
        fail "$memory lies outside the core"
    }
}
if {$found_srams != 8 || [llength $macros] != 8} {
    fail "[llength $macros] macros, $found_srams of the 8 SRAMs found"
} else {
    set x_centre [expr {([$core xMin] + [$core xMax]) / 2}]
    foreach {memory west} {smp0 1 rsp0 1 xc0 1 sym0 1 smp1 0 rsp1 0 xc1 0 sym1 0} {
        if {([$box($memory) xMax] < $x_centre) != $west} { fail "$memory lies on the wrong side of the centre" }
    }
    foreach {top bottom} {smp0 sym0 rsp0 xc0 smp1 sym1 rsp1 xc1} {
        if {[$box($top) xMin] != [$box($bottom) xMin]} { fail "$top and $bottom do not share a column" }
        set channel [um [expr {[$box($top) yMin] - [$box($bottom) yMax]}]]
        if {$channel < $::env(SRAM_CHANNEL)} { fail [format "channel under %s is %.2f um, less than %s" $top $channel $::env(SRAM_CHANNEL)] }
    }
    foreach {outer inner} {smp0 rsp0 rsp1 smp1} {
        set gap [um [expr {[$box($inner) xMin] - [$box($outer) xMax]}]]
        if {$gap < $::env(SRAM_COLUMN_GAP)} { fail [format "column gap between %s and %s is %.2f um" $outer $inner $gap] }
    }
    if {[$box(rsp0) xMin] < [$box(smp0) xMax] || [$box(rsp1) xMax] > [$box(smp1) xMin]} {
        fail "the operand A memories are not the inner columns"
    }
    set bottom_band [um [expr {[$box(sym0) yMin] - [$core yMin]}]]
    set top_band [um [expr {[$core yMax] - [$box(smp0) yMax]}]]
    set strip [um [expr {[$box(smp0) xMin] - [$core xMin]}]]
    foreach memory [array names box] {
        set top_edge [um [$box($memory) yMax]]
        set off [expr {$top_edge - floor($top_edge / $::env(SRAM_GRID)) * $::env(SRAM_GRID)}]
        if {abs($off - $::env(SRAM_GRID_OFFSET)) > 0.01} { fail [format "%s top edge %.3f is %.3f above the %s um grid" $memory $top_edge $off $::env(SRAM_GRID)] }
    }
    pass [format "SRAM columns and rows: bands %.1f and %.1f um, west strip %.1f um" $bottom_band $top_band $strip]
}

# KEEP-OUTS
# No cell outside the core or within the row halo of a macro. Before
# legalization cells may lean over a macro's edge, so there only a cell that
# lies wholly on a macro counts.
set legal 1
set rows_y {}
foreach row [$block getRows] { lappend rows_y [lindex [$row getOrigin] 1] }
set first_row [lindex [$block getRows] 0]
set row_x [lindex [$first_row getOrigin] 0]
set site_width [[$first_row getSite] getWidth]
set rows_y [lsort -integer -unique $rows_y]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    if {[lsearch -sorted -integer $rows_y $y] < 0 || ($x - $row_x) % $site_width != 0} { set legal 0; break }
}
set halo [expr {round($::env(MACRO_ROW_HALO) * $dbu)}]
set outside 0
set in_halo 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set b [$inst getBBox]
    if {[$b xMin] < [$core xMin] || [$b yMin] < [$core yMin] || [$b xMax] > [$core xMax] || [$b yMax] > [$core yMax]} {
        incr outside
        if {$outside <= 5} { fail "cell [$inst getName] lies outside the core" }
    }
    foreach macro $macros {
        set m [$macro getBBox]
        if {$legal} {
            set hit [expr {[$b xMin] < [$m xMax] + $halo && [$b xMax] > [$m xMin] - $halo && [$b yMin] < [$m yMax] + $halo && [$b yMax] > [$m yMin] - $halo}]
        } else {
            set hit [expr {[$b xMin] >= [$m xMin] && [$b xMax] <= [$m xMax] && [$b yMin] >= [$m yMin] && [$b yMax] <= [$m yMax]}]
        }
        if {$hit} {
            incr in_halo
            if {$in_halo <= 5} { fail "cell [$inst getName] lies in the halo of [$macro getName]" }
        }
    }
}
if {$outside + $in_halo == 0} { pass "no cell outside the core or [expr {$legal ? {in a macro halo} : {on a macro (global placement)}}]" }

# Only supply straps cross the SRAMs, and only on met5.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer eq "met5"} continue
            foreach macro $macros {
                set m [$macro getBBox]
                if {[$wire xMin] < [$m xMax] && [$wire xMax] > [$m xMin] && [$wire yMin] < [$m yMax] && [$wire yMax] > [$m yMin]} {
                    fail "[$net getName] has a $layer strap over [$macro getName]"
                    break
                }
            }
        }
    }
}

# PINS BY SIDE
# Samples on the north and soft bits and verdict on the south, both over the
# centre between the inner columns; everything else on the west.
if {[info exists box(rsp0)] && [info exists box(rsp1)]} {
    set centre_x0 [$box(rsp0) xMax]
    set centre_x1 [$box(rsp1) xMin]
} else {
    set centre_x0 [$core xMin]
    set centre_x1 [$core xMax]
}
set wrong_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} { fail "port $name has no pin"; incr wrong_pins; continue }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {[$shape yMax] >= [$die yMax]} {
        set side north
    } elseif {[$shape yMin] <= [$die yMin]} {
        set side south
    } elseif {[$shape xMin] <= [$die xMin]} {
        set side west
    } else {
        set side east
    }
    if {[string match smp_* $name]} {
        set wanted north
    } elseif {[regexp {^(sb_|vd_|kept_)} $name]} {
        set wanted south
    } else {
        set wanted west
    }
    if {$side ne $wanted || ($side in {north south} && ($x < $centre_x0 || $x > $centre_x1))} {
        incr wrong_pins
        if {$wrong_pins <= 10} { fail "port $name lies on the $side side at [format %.1f [um $x]], wanted $wanted" }
    }
    if {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
        incr wrong_pins
        fail "port $name has its pin on $layer, above $top_signal_layer"
    }
}
if {$wrong_pins == 0} { pass "[llength [$block getBTerms]] ports on their sides and layers" }

# ROUTING LAYERS
# Signal wires, where there are any, stay on met1 to met4; met5 carries the
# supply alone.
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high_wires 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            incr high_wires
            if {$high_wires <= 5} { fail "net [$net getName] has wire on [[$shape getTechLayer] getName]" }
            break
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr high_wires
                if {$high_wires <= 5} { fail "net [$net getName] has a special wire on [[$box getTechLayer] getName]" }
            }
        }
    }
}
if {[$block getMaxRoutingLayer] > $top_level} { fail "the block allows routing up to layer [$block getMaxRoutingLayer]" }
if {$high_wires == 0} { pass "no signal wire above $top_signal_layer" }

# SCAN CHAINS
# Each chain runs from scan_in[n] through scan data and Q pins to scan_out[n],
# in one clock domain, and does not end on a synchronizer's first stage.
proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] } }
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] } }
    return ""
}

# clock_domain: clock port reaching a register's clock pin, through gates and buffers
proc clock_domain {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} { set pin [$inst findITerm CLK_N] }
    if {$pin eq "NULL"} { return "" }
    set net [$pin getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_of $net] kind what
        if {$kind eq "port"} { return $what }
        if {$kind ne "inst"} { return "" }
        set input ""
        foreach name {CLK A} {
            if {[$what findITerm $name] ne "NULL"} { set input [$what findITerm $name]; break }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

# one-input cells: buffers and inverters that repair put on a net
proc single_input {inst} {
    set inputs 0
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$inputs == 1 && $output ne "" && ![[$inst getMaster] isSequential]} { return $output }
    return ""
}

# the scan data pins and scan outputs that a net reaches through such cells
proc scan_loads {net} {
    set found {}
    if {$net eq "NULL"} { return $found }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {[set output [single_input $inst]] ne ""} {
            lappend found {*}[scan_loads [$output getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    return $found
}

# the net behind the buffers and inverters that drive a net
proc through_buffers {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_of $net] kind what
        if {$kind ne "inst" || [single_input $what] eq ""} { return $net }
        foreach iterm [$what getITerms] { if {[$iterm isInputSignal]} { set net [$iterm getNet] } }
    }
    return $net
}

proc first_stage {inst} {
    set own [clock_domain $inst]
    set net [through_buffers [[$inst findITerm D] getNet]]
    lassign [driver_of $net] kind what
    if {$kind ne "inst"} { return 0 }
    if {[regexp {__conb_} [[$what getMaster] getName]]} { return 1 }
    if {[$what findITerm SCD] ne "NULL" && [clock_domain $what] ne $own} { return 1 }
    return 0
}

set scan_flops {}
foreach inst [$block getInsts] { if {[$inst findITerm SCD] ne "NULL"} { lappend scan_flops $inst } }
set chained [dict create]
set domains_seen {}
set chain_count 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set loads [scan_loads [$bterm getNet]]
    if {[llength $loads] != 1 || [lindex $loads 0 0] ne "flop"} { fail "scan_in\[$index\] feeds no single chain"; continue }
    set inst [lindex $loads 0 1]
    set chain {}
    set end ""
    while {1} {
        if {[dict exists $chained $inst]} { fail "chain $index meets [$inst getName] a second time"; break }
        dict set chained $inst $index
        lappend chain $inst
        set next [scan_loads [[$inst findITerm Q] getNet]]
        if {[llength $next] != 1} { fail "chain $index forks or stops after [$inst getName]"; break }
        lassign [lindex $next 0] kind what
        if {$kind eq "port"} { set end $what; break }
        set inst $what
    }
    if {$end ne "scan_out\[$index\]"} { fail "chain $index ends at '$end', not scan_out\[$index\]" }
    set domains [lsort -unique [lmap inst $chain { clock_domain $inst }]]
    if {[llength $domains] != 1} { fail "chain $index crosses domains: $domains" }
    if {[first_stage [lindex $chain end]]} { fail "chain $index ends on the synchronizer stage [[lindex $chain end] getName]" }
    lappend domains_seen [lindex $domains 0]
    incr chain_count
    puts [format "     chain %d: %d flops on %s" $index [llength $chain] [lindex $domains 0]]
}
set counts [dict create]
foreach domain $domains_seen { dict incr counts $domain }
set core_seen [expr {[dict exists $counts clk_core] ? [dict get $counts clk_core] : 0}]
set fabric_seen [expr {[dict exists $counts clk_fabric] ? [dict get $counts clk_fabric] : 0}]
if {$chain_count != $core_chains + $fabric_chains || $core_seen != $core_chains || $fabric_seen != $fabric_chains} {
    fail "chains by domain: $counts, wanted clk_core $core_chains and clk_fabric $fabric_chains"
}
set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
if {$unchained > 0} { fail "$unchained scan flops are in no chain" }
set off_enable 0
foreach inst $scan_flops {
    lassign [driver_of [through_buffers [[$inst findITerm SCE] getNet]]] kind what
    if {$kind ne "port" || $what ne "scan_en"} { incr off_enable }
}
if {$off_enable > 0} { fail "$off_enable scan flops have their scan enable off scan_en" }
if {$unchained == 0 && $off_enable == 0} { pass "[llength $scan_flops] scan flops in $chain_count chains" }

puts [format "%s: %d faults" [file tail $::env(STAGE_INPUT)] $faults]
if {$faults > 0} { exit 1 }
