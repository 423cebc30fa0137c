source flow/setup.tcl
source flow/save.tcl

# OUTLINE
# The core holds the synthesized cells and the SRAMs at the starting
# utilization. Its height follows from the die's aspect ratio, with the
# margin to the die edge on all four sides.
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} { set site $found }
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]

# Die width = aspect x die height, and core = die less the margins:
# (W + 2m) = a (H + 2m) and W H = core area.
set aspect $::env(DIE_ASPECT_RATIO)
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set extra [expr {2.0 * ($aspect * $margin_y - $margin_x)}]
set core_height [expr {(-$extra + sqrt($extra * $extra + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
set rows [expr {round($core_height / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set sites [expr {round(($aspect * $die_height - 2 * $margin_x) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(TRACKS_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]

# SRAM COLUMNS AND ROWS
# Hypothesis 0's memories lie west of the centre and hypothesis 1's east of it,
# mirrored about the centre line. The memories that stream operand A (rsp, xc)
# form the inner columns. The top row is upright (R0) and the bottom row is
# flipped (MX), so port 0 of both rows opens onto the channel between them.
# Mirroring in x (MY) turns each macro's port 0 side pins towards its
# column gap, where the port 0 registers of all four memories of a group meet.
set sram_width  [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]

proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }

set column_x(west_outer) [snap_up [expr {$core_x0 + $::env(SRAM_EDGE_STRIP)}] $site_width]
set column_x(west_inner) [snap_up [expr {$column_x(west_outer) + $sram_width + $::env(SRAM_COLUMN_GAP)}] $site_width]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set column_x(east_inner) [snap [expr {2 * $centre_x - $column_x(west_inner) - $sram_width}] $site_width]
set column_x(east_outer) [snap [expr {2 * $centre_x - $column_x(west_outer) - $sram_width}] $site_width]

# Each top edge lies SRAM_GRID_OFFSET above a multiple of SRAM_GRID, where the
# router reaches the pins along the edges best, so the channel is rounded up to
# keep both rows on that grid.
set grid $::env(SRAM_GRID)
set row_pitch [expr {ceil(($sram_height + $::env(SRAM_CHANNEL)) / $grid) * $grid}]
set channel [expr {$row_pitch - $sram_height}]
set block_height [expr {$row_pitch + $sram_height}]
set band [expr {($core_height - $block_height) / 2.0}]
set top_edge [expr {round(($core_y1 - $band - $::env(SRAM_GRID_OFFSET)) / $grid) * $grid + $::env(SRAM_GRID_OFFSET)}]
set row_y(top)    [expr {$top_edge - $sram_height}]
set row_y(bottom) [expr {$top_edge - $row_pitch - $sram_height}]

#   memory  index column      row    orientation
set sram_places {
    smp0    0     west_outer  top    MY
    rsp0    2     west_inner  top    R0
    sym0    6     west_outer  bottom R180
    xc0     4     west_inner  bottom MX
    rsp1    3     east_inner  top    MY
    smp1    1     east_outer  top    R0
    xc1     5     east_inner  bottom R180
    sym1    7     east_outer  bottom MX
}
foreach {memory index column row orient} $sram_places {
    set inst ""
    foreach macro $macros {
        if {[regexp {^g_mem\\?\[(\d+)\\?\]\.} [$macro getName] -> found] && $found == $index} {
            set inst $macro
        }
    }
    if {$inst eq ""} { error "no SRAM found for $memory (g_mem\[$index\])" }
    place_macro -macro_name [$inst getName] -location [list $column_x($column) $row_y($row)] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "SRAM %-5s %-28s %-5s at %9.2f %9.2f" $memory [$inst getName] $orient $column_x($column) $row_y($row)]
}

cut_rows -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO)

# CHANNELS
# Port 0 of all four memories of a group leaves through its channel, which
# has no room for other logic. A partial blockage over the middle of the
# channel keeps the placer's density there low, and leaves the strips along
# the macros to their port registers.
set keep [expr {$::env(MACRO_ROW_HALO) + $::env(PORT_STRIP)}]
set channel_y0 [expr {$row_y(bottom) + $sram_height + $keep}]
set channel_y1 [expr {$row_y(top) - $keep}]
foreach {x0 x1} [list $column_x(west_outer) [expr {$column_x(west_inner) + $sram_width}] \
                      $column_x(east_inner) [expr {$column_x(east_outer) + $sram_width}]] {
    create_blockage -region [list $x0 $channel_y0 $x1 $channel_y1] -max_density $::env(CHANNEL_MAX_DENSITY)
}

# CHANNEL MOUTHS
# The port 0 buses of a group leave their channel at the centre's edge and
# spread there to their users. A partial blockage in front of each mouth
# keeps the logic there thin, so the buses find horizontal tracks.
set mouth_x0 [expr {$column_x(west_inner) + $sram_width}]
set mouth_x1 $column_x(east_inner)
set mouth_y0 [expr {$row_y(bottom) + $sram_height}]
set mouth_y1 $row_y(top)
foreach {x0 x1} [list $mouth_x0 [expr {$mouth_x0 + $::env(MOUTH_DEPTH)}] [expr {$mouth_x1 - $::env(MOUTH_DEPTH)}] $mouth_x1] {
    create_blockage -region [list $x0 $mouth_y0 $x1 $mouth_y1] -max_density $::env(MOUTH_MAX_DENSITY)
}

# PINS BY SIDE
# Samples come from the front end in the north, soft bits and the verdict
# meet the decoder in the south, both over the centre. Everything else (AHB,
# clocks, resets, test) enters from the west.
set centre_x0 [expr {$column_x(west_inner) + $sram_width}]
set centre_x1 $column_x(east_inner)
set north_pins [get_ports smp_*]
set south_pins [get_ports {sb_* vd_* kept_*}]
set west_pins {}
foreach port [get_ports *] {
    if {$port ni $north_pins && $port ni $south_pins} { lappend west_pins $port }
}
set_io_pin_constraint -pin_names $north_pins -region [format "top:%.2f-%.2f" $centre_x0 $centre_x1]
set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.2f-%.2f" $centre_x0 $centre_x1]
# The AHB port enters at the west end of the north band, so the slave and the
# fabric side of the bridge sit there and their buses reach the centre
# through the band rather than the west channel, which port 0 fills.
set ahb_pins [get_ports {ahb_* irq clk_fabric rst_fabric_n}]
set other_west_pins {}
foreach port $west_pins {
    if {$port ni $ahb_pins} { lappend other_west_pins $port }
}
set_io_pin_constraint -pin_names $ahb_pins -region [format "left:%.2f-%.2f" [expr {$row_y(top) + $sram_height / 2}] [expr {$core_y1 - 20}]]
set_io_pin_constraint -pin_names $other_west_pins -region left:*

# Scan pins are spread over the west edge, a pair for each chain, since the
# chains are stitched later by location and would else crowd one spot.
set chains [expr {$::env(SCAN_CHAINS_CORE) + $::env(SCAN_CHAINS_FABRIC)}]
set chain_pitch [expr {$core_height / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set y [snap [expr {$core_y0 + ($chain + 0.5) * $chain_pitch}] 0.68]
    place_pin -pin_name "scan_in\[$chain\]" -layer $::env(IO_PLACER_H) -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $::env(IO_PLACER_H) -location [list 0 [expr {$y + 4.08}]] -force_to_die_boundary
}
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 20 -min_distance 4 -min_distance_in_tracks

# SCAN FLOPS
source flow/scan_swap.tcl

# PORT REGISTERS
# The wrapper registers each SRAM input at its pin and captures each output
# next to it, because the address and mask pins ask for sharp edges and the
# read data has half a period. Global placement would leave such a register
# anywhere between its pin and its logic, so the nets between the registers
# and the pins weigh PORT_NET_WEIGHT times a plain net.
set weighted 0
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$iterm isClocked]} continue
        $net setWeight $::env(PORT_NET_WEIGHT)
        incr weighted
    }
}
puts "port registers: $weighted SRAM pin nets weighted"

# RECORD
set record [open $::env(STAGE_DIR)/floorplan.txt w]
puts $record [format "cell_area_um2 %.0f" $cell_area]
puts $record [format "macro_area_um2 %.0f" $macro_area]
puts $record [format "die_um %.2f %.2f" $die_width $die_height]
puts $record [format "core_um %.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $record [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $record [format "band_um %.2f %.2f" [expr {$row_y(bottom) - $core_y0}] [expr {$core_y1 - $top_edge}]]
puts $record [format "channel_um %.2f" $channel]
puts $record [format "column_gap_um %.2f" [expr {$column_x(west_inner) - $column_x(west_outer) - $sram_width}]]
puts $record [format "centre_um %.2f %.2f" $centre_x0 $centre_x1]
close $record

save_stage
