source flow/setup.tcl
source flow/save.tcl
source flow/modes.tcl
source flow/database.tcl
set reports $::env(STAGE_DIR)
set db [ord::get_db]

set start [open $reports/start_cells.txt w]
foreach inst [$block getInsts] {
    puts $start [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $start

# REWIRING OF THE SPARES
# The patch names the spares that take the change, the pins that leave their
# nets (the spares' tied inputs and the register inputs that move), and the
# new connections. No cell is added, removed or moved.
source $reports/patch.tcl
set touched {}
# Only signal nets are routed again. A clock or scan enable net would keep
# its old wires, so the stage stops on one.
proc touch {net} {
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} return
    if {[$net getSigType] ne "SIGNAL"} { error "spare eco: the change touches [$net getName], a [$net getSigType] net" }
    dict set ::touched [$net getName] 1
}

# Spares are kept from repair, which also refuses them a new net.
foreach name $spare_release { [find_inst $name] setDoNotTouch 0 }
foreach item $spare_disconnect {
    lassign $item name pin
    set iterm [database_pin $name $pin]
    touch [$iterm getNet]
    $iterm disconnect
}
foreach name $spare_nets {
    if {[$block findNet $name] ne "NULL"} { error "spare eco: net $name exists already" }
    odb::dbNet_create $block $name
}
foreach item $spare_connect {
    lassign $item name pin net_name
    set iterm [database_pin $name $pin]
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
}
foreach name $spare_release { [find_inst $name] setDoNotTouch 1 }
set used [open $reports/spares_used.txt w]
puts $used [join $spare_used \n]
close $used
puts "spare eco: [llength $spare_used] spares used, [llength $spare_disconnect] pins moved, [dict size $touched] nets changed"

# HELD WIRES
# The changed nets lose their wires and are routed in a session of their own,
# in which every other net is held as a special net, so that the router moves
# no other wire. The patched DEF keeps every other wire as it was.
foreach name [dict keys $touched] {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set changed [open $reports/nets_changed.txt w]
puts $changed [join [lsort [dict keys $touched]] \n]
close $changed
write_def $reports/patched.def
