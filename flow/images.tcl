read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(STAGE_INPUT)

set out $::env(STAGE_DIR)
set width 2400
set plain [list -display_option {Nets/* false} -display_option {Instances/Physical/* false}]

# cells and macros
save_image -width $width {*}$plain $out/placement.png

# supply grid at the crossing of the west column gap and the channel
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_box [[[ord::get_db_block] findInst {g_mem\[2\].u_sram.u_macro}] getBBox]
set x [expr {[$sram_box xMin] / double($dbu)}]
set y [expr {[$sram_box yMin] / double($dbu)}]
save_image -width 1600 -area [list [expr {$x - 150}] [expr {$y - 150}] [expr {$x + 150}] [expr {$y + 100}]] \
    -display_option {Nets/* true} -display_option {Instances/StdCells/* false} -display_option {Instances/Physical/* false} \
    $out/grid.png
