# Clock schedule of clk_core: the SRAMs' clock pins on a trunk of their own,
# early against the registers, and a delay line ahead of the register tree
# that sets the offset.

proc schedule_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "clock schedule: no cell $name" }
    return $master
}

# new_clock_cell NAME CELL X Y INPUT: a clock cell placed near X Y (microns),
# driven by the net INPUT, with a new net on its output
proc new_clock_cell {name cell x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [schedule_master $cell] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    set out [$inst findITerm X]
    if {$out eq "NULL"} { set out [$inst findITerm Y] }
    $out connect $output
    return $inst
}

proc output_net {inst} {
    set out [$inst findITerm X]
    if {$out eq "NULL"} { set out [$inst findITerm Y] }
    $out getNet
}

# SRAM CLOCK PINS
proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::env(SRAM_NAME)} {
            foreach name {clk0 clk1} { lappend pins [$inst findITerm $name] }
        }
    }
    if {[llength $pins] != 16} { error "clock schedule: [llength $pins] SRAM clock pins, expected 16" }
    return $pins
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# SRAM CLOCK GATES
# A memory's clock gate drives its wrapper's flops and both clock pins of its
# macro. The pins hang on the trunk, far ahead of the flops, so each pin gets
# a copy of its gate there, with the same enable and test enable.
proc sram_pin_gates {pins} {
    set gates [dict create]
    foreach iterm $pins {
        set gate ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set gate [$other getInst] }
        }
        if {$gate eq "" || ![string match *dlclkp* [[$gate getMaster] getName]]} {
            error "clock schedule: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock gate of its own"
        }
        dict set gates $iterm $gate
    }
    return $gates
}

proc copy_pin_gate {iterm gate input} {
    set block [ord::get_db_block]
    set name [$gate getName]_[[$iterm getMTerm] getName]
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    lassign [pin_center $iterm] x y
    $copy setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $copy setPlacementStatus PLACED
    foreach term {GATE SCE} { [$copy findITerm $term] connect [[$gate findITerm $term] getNet] }
    [$copy findITerm CLK] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$copy findITerm GCLK] connect $output
    $iterm disconnect
    $iterm connect $output
}

# SRAM TRUNK
# From the clock port along the channel between the SRAM rows: inverters at
# most SRAM_TRUNK_SPAN apart, a group driver between the columns of each SRAM
# group, and a small tree of the tree builder's from each group driver to the
# gates of its eight pins. Inverters are twice as fast as buffers at the slow
# corner. The group driver is a buffer where the inverters before it are odd
# in number.
proc build_sram_trunk {port_net pins gates} {
    set block [ord::get_db_block]
    set ys {}
    foreach iterm $pins { lappend ys [lindex [pin_center $iterm] 1] }
    set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set die_x [expr {[[$block getDieArea] xMax] / double($::dbu)}]

    # pins by group, west and east of the die's middle, and each group's
    # centre between the clk0 pins that face each other across its gap
    set groups [dict create west {} east {}]
    foreach iterm $pins {
        dict lappend groups [expr {[lindex [pin_center $iterm] 0] < $die_x / 2 ? "west" : "east"}] $iterm
    }
    set centres [dict create]
    dict for {group members} $groups {
        set xs {}
        foreach iterm $members {
            if {[[$iterm getMTerm] getName] eq "clk0"} { lappend xs [lindex [pin_center $iterm] 0] }
        }
        dict set centres $group [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    }

    # stops of the trunk: up from the port to the channel, then east
    lassign [pin_center [lindex [$port_net getBTerms] 0]] port_x port_y
    set stops [list [list [expr {$port_x + 20}] $port_y]]
    set rise [expr {abs($middle_y - $port_y)}]
    set first_x [expr {$port_x + 20 + max(0.0, $::env(SRAM_TRUNK_SPAN) - $rise)}]
    set east_x [dict get $centres east]
    set hops [expr {int(ceil(($east_x - $first_x) / $::env(SRAM_TRUNK_SPAN)))}]
    for {set hop 0} {$hop < $hops} {incr hop} {
        lappend stops [list [expr {$first_x + ($east_x - $first_x) * $hop / double($hops)}] $middle_y]
    }

    set net $port_net
    set inverted 0
    set drivers [dict create]
    set index 0
    foreach stop $stops {
        lassign $stop x y
        set inst [new_clock_cell clk_core_sram_trunk_$index $::env(SRAM_TRUNK_CELL) $x $y $net]
        set net [output_net $inst]
        set inverted [expr {!$inverted}]
        incr index
        # the west group branches off at the stop nearest its centre
        if {![dict exists $drivers west] && $x + $::env(SRAM_TRUNK_SPAN) / 2 >= [dict get $centres west]} {
            dict set drivers west [list $net $inverted]
        }
    }
    dict set drivers east [list $net $inverted]

    set leaves {}
    dict for {group source} $drivers {
        lassign $source net inverted
        set cell [expr {$inverted ? "sky130_fd_sc_hd__clkinv_16" : "sky130_fd_sc_hd__clkbuf_16"}]
        set driver [new_clock_cell clk_core_sram_$group $cell [dict get $centres $group] $middle_y $net]
        set output [[$driver findITerm [expr {$inverted ? "Y" : "X"}]] getNet]
        foreach iterm [dict get $groups $group] {
            copy_pin_gate $iterm [dict get $gates $iterm] $output
        }
        lappend leaves [$output getName]
    }

    return $leaves
}

# READ TIME
# The time that each read path leaves the macro from the falling edge of its
# clock: the path's slack plus the macro's clock-to-dout part as timed. The
# shortest of them is the read time that the clock schedule gives.
proc shortest_read_time {scene} {
    set dout [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM_NAME)" *] -filter "direction == output"]
    set paths [find_timing_paths -path_delay max -through $dout -scenes $scene -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] != [llength $dout]} { error "clock schedule: [llength $paths] read paths for [llength $dout] read data pins" }
    set shortest ""
    foreach path $paths {
        set points [get_property $path points]
        set start [get_property [lindex $points 0] arrival]
        set clock_pin ""
        with_output_to_variable text [list report_arrival -scene $scene -digits 6 \
            [get_pins [regsub {/dout(\d)\[\d+\]$} [get_full_name [get_property $path startpoint]] {/clk\1}]]]
        regexp {\(clk_core v\) r \S+ f \S+:([-\d.]+)} $text -> clock_pin
        if {$clock_pin eq ""} { error "clock schedule: no falling arrival at the clock pin of [get_full_name [get_property $path startpoint]]" }
        set read [expr {[get_property $path slack] + $start - $clock_pin}]
        if {$shortest eq "" || $read < $shortest} { set shortest $read }
    }
    return $shortest
}

# DELAY LINE
# Cells between the clock port and the register tree's root until the
# shortest read time reaches the aim. Each cell delays every register alike,
# so only paths to and from the SRAMs and the ports see it.
proc delay_register_tree {port_net register_root coarse fine step aim scene} {
    set block [ord::get_db_block]
    lassign [pin_center [lindex [$port_net getBTerms] 0]] port_x port_y
    set cells {}
    set read [shortest_read_time $scene]
    puts [format "clock schedule: shortest read time %.3f ns before the delay line, aim %.3f ns" $read $aim]
    while {$read < $aim} {
        if {[llength $cells] >= 40} { error "clock schedule: 40 delay cells leave the read time at $read ns" }
        set index [llength $cells]
        set input [$register_root getNet]
        set cell [expr {$aim - $read > $step ? $coarse : $fine}]
        set inst [new_clock_cell clk_core_delay_$index $cell [expr {$port_x + 40 + 8 * $index}] [expr {$port_y + 20}] $input]
        $register_root disconnect
        $register_root connect [output_net $inst]
        lappend cells $inst
        estimate_parasitics -placement
        set read [shortest_read_time $scene]
        puts [format "clock schedule: %d delay cells, shortest read time %.3f ns" [llength $cells] $read]
    }
    return $cells
}

# TREE WALK
# Clock tree cells on a net: buffers, inverters and clock gates, not the
# registers and macros that end the tree.
proc tree_cells_on {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential] && ![string match *dlclkp* [$master getName]]} continue
        lappend cells [$iterm getInst]
    }
    return $cells
}

proc clock_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# SRAM CLOCK NET RULE
# Every net from the trunk's first inverter down to the SRAM pins takes the
# tree's rule of double spacing, the group trees' leaves too.
proc rule_sram_network {port_net rule_name} {
    set rule [[ord::get_db_block] findNonDefaultRule $rule_name]
    if {$rule eq "NULL"} { error "clock schedule: no non-default rule $rule_name" }
    set nets {}
    foreach inst [tree_cells_on $port_net] {
        if {[string match clk_core_sram_* [$inst getName]]} { lappend nets [clock_output_net $inst] }
    }
    set count 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        $net setNonDefaultRule $rule
        incr count
        foreach inst [tree_cells_on $net] { lappend nets [clock_output_net $inst] }
    }
    return $count
}
