read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(STAGE_INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLK_CORE NETWORK
# Walked from the port through every cell that drives a clock net, so flops
# and SRAMs end it. A net below an SRAM trunk cell stays on the trunk, while
# the delay line's cells mark their own output nets only. Register nets that
# drive no further tree cell are drawn dimmer as leaves.
set branch [dict create]
set queue [list [[$block findBTerm clk_core] getNet] register]
while {[llength $queue] > 0} {
    set queue [lassign $queue net kind]
    if {[dict exists $branch [$net getName]]} { continue }
    set loads_before [llength $queue]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        foreach output [$inst getITerms] {
            set next [$output getNet]
            if {![$output isOutputSignal] || $next eq "NULL" || [$next getSigType] ne "CLOCK"} { continue }
            if {[string match clk_core_sram_* [$inst getName]] || $kind eq "sram"} {
                lappend queue $next sram
            } elseif {[string match clk_core_delay_* [$inst getName]]} {
                lappend queue $next delay
            } else {
                lappend queue $next register
            }
        }
    }
    if {$kind eq "register" && [llength $queue] == $loads_before} { set kind leaf }
    dict set branch [$net getName] $kind
}

set counts [dict create register 0 leaf 0 sram 0 delay 0]
dict for {name kind} $branch { dict incr counts $kind }
puts "clk_core nets: [dict get $counts register] register tree, [dict get $counts leaf] register leaves, [dict get $counts sram] SRAM trunk, [dict get $counts delay] delay line"

# PICTURE
# Highlights need the layout viewer, so the drawing runs inside it.
gui::show {
    set group [dict create leaf 5 register 1 sram 3 delay 4]
    dict for {name kind} $branch {
        gui::highlight_net $name [dict get $group $kind]
    }

    # legend in a band below the die
    set die [$block getDieArea]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set band [expr {$width / 40.0}]
    set legend_y [expr {-$band / 2}]
    set legend {
        yellow "clk_core register tree"
        #008000 "register leaf nets"
        magenta "SRAM trunk"
        red "delay line"
    }
    set column 0
    foreach {color text} $legend {
        add_label -position [list [expr {$width * (0.03 + 0.24 * $column)}] $legend_y] -anchor "left center" -color $color -size 14 $text
        incr column
    }

    # SRAM names and the delay line's cells
    set delay_end {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {[$box yMax] / double($dbu) - $band}]
            add_label -position [list $x $y] -anchor "top center" -color #a0a0a0 -size 14 \
                [string map {\\ ""} [lindex [split [$inst getName] .] 0]]
        } elseif {[string match clk_core_delay_* [$inst getName]]} {
            gui::highlight_inst [$inst getName] 4
            if {$delay_end eq "" || [$box xMax] > [lindex $delay_end 0]} {
                set delay_end [list [$box xMax] [$box yMax]]
            }
        }
    }
    if {$delay_end ne ""} {
        lassign $delay_end x y
        add_label -position [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -anchor "bottom left" -color red -size 14 "delay line"
    }

    save_image -width $::env(IMAGE_WIDTH) -area [list 0 [expr {-$band}] $width $height] \
        -display_option {Layers/* false} \
        -display_option {Nets/* false} \
        -display_option {Instances/StdCells/* false} \
        -display_option {Instances/Physical/* false} \
        -display_option {Misc/Instances/Names false} \
        -display_option {Blockages/* false} \
        $::env(STAGE_DIR)/clock_tree.png
} false
