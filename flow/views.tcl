set corner $::env(VIEW_CORNER)
set out $::env(STAGE_DIR)
set name $::env(DESIGN_NAME)
file mkdir $out

# LIBRARIES OF THE CORNER
# A timing view is written in a session that knows its own corner alone, so
# that no other corner's delays leak into it.
set libraries [dict create slow $::env(SLOW_LIB) typical $::env(TYPICAL_LIB) fast $::env(FAST_LIB)]
if {$corner eq "layout"} {
    define_corners slow
    read_liberty -corner slow $::env(SLOW_LIB)
} else {
    define_corners $corner
    read_liberty -corner $corner [dict get $libraries $corner]
}
read_liberty -corner [lindex [sta::scenes] 0 0] $::env(SRAM_LIB)
read_db $::env(STAGE_INPUT)
set_thread_count $::env(PNR_THREADS)

# LAYOUT VIEWS
# The abstract, the constraints of both modes, the netlist without fill
# and tap cells, and one with every cell and its supplies
if {$corner eq "layout"} {
    set ::clock_tree_built 1
    read_sdc -mode func $::env(SDC_FILE)
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    define_scene shift -mode shift -liberty [list $::env(SLOW_LIB) $::env(SRAM_LIB)]
    write_sdc -mode func $out/${name}_func.sdc
    write_sdc -mode shift $out/${name}_shift.sdc
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {__(fill|tapvpwrvgnd)_} [$master getName]]} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $out/$name.v
    write_verilog -include_pwr_gnd $out/${name}_pg.v
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
} else {

    # TIMING VIEW
    # The clock ports' driving cells of the functional SDC would be counted
    # into every arc of the model, so the model is written from a copy
    # without them.
    set sdc [open $::env(SDC_FILE)]
    set copy [open $out/${name}_model.sdc w]
    while {[gets $sdc line] >= 0} {
        if {[regexp {^\s*set_driving_cell .*clk_(core|fabric)} $line]} continue
        puts $copy $line
    }
    close $sdc
    close $copy
    set ::clock_tree_built 1
    read_sdc $out/${name}_model.sdc

    extract_parasitics -ext_model_file $::env(RCX_RULES_$corner)
    write_spef $out/${name}_$corner.spef
    read_spef $out/${name}_$corner.spef
    write_timing_model -scene $corner -library_name ${name}_$corner $out/${name}_$corner.lib
}
