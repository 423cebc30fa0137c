source flow/setup.tcl
source flow/save.tcl

# TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO)

# SUPPLIES
# The cells' VPWR and VGND and the SRAMs' vccd1 and vssd1 share one net pair.
add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power vccd1 -ground vssd1

# CORE GRID
# Met1 rails under the rows and met4 straps between the SRAMs belong to the
# block. The met5 straps are the chip grid's: they run across the whole die,
# over the SRAMs, end on the west and east edges and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(PDN_MET4_WIDTH) -pitch $::env(PDN_MET4_PITCH) \
    -offset [expr {$::env(PDN_MET4_PITCH) / 4.0}]
add_pdn_stripe -grid core -layer met5 -width $::env(PDN_MET5_WIDTH) -pitch $::env(PDN_MET5_PITCH) \
    -offset [expr {$::env(PDN_MET5_PITCH) / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM SUPPLY
# The SRAM's own met3 and met4 obstructions close in its rings, so its vertical
# met4 rails are reached only by via4 from the met5 straps above them.
define_pdn_grid -name sram -macro -cells $::env(SRAM_NAME) -voltage_domains CORE \
    -halo [list $::env(MACRO_ROW_HALO) $::env(MACRO_ROW_HALO)] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# CHECK
foreach net {vccd1 vssd1} {
    check_power_grid -net $net -error_file $::env(STAGE_DIR)/grid_$net.rpt
}
# FEED POINTS
# The chip grid feeds the met5 straps at their west and east ends. Sign-off's
# drop analysis takes these points from a fragment of its configuration.
set fragment [open $::env(STAGE_DIR)/sources.toml w]
foreach net {vccd1 vssd1} {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set half [expr {([$box yMax] - [$box yMin]) / 2.0 / $dbu}]
            lappend points [format {["met5", %.2f, %.2f]} [expr {[$box xMin] / double($dbu) + $half}] $y]
            lappend points [format {["met5", %.2f, %.2f]} [expr {[$box xMax] / double($dbu) - $half}] $y]
        }
    }
    puts $fragment "sources.$net = \[\n    [join $points ",\n    "]\n\]"
}
close $fragment

save_stage
