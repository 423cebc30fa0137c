# SCAN FLOPS
# Each flop becomes its scan twin under the same name, with its scan enable on
# scan_en. The scan data inputs stay open until the chains are stitched after
# global placement. The twins have more pins than the plain flops, so each is
# made anew rather than swapped in place.
set scan_twin {
    sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
    sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
    sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
    sky130_fd_sc_hd__dfxbp_1 sky130_fd_sc_hd__sdfxbp_1
    sky130_fd_sc_hd__dfxbp_2 sky130_fd_sc_hd__sdfxbp_2
    sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
    sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
    sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
    sky130_fd_sc_hd__dfrbp_1 sky130_fd_sc_hd__sdfrbp_1
    sky130_fd_sc_hd__dfrbp_2 sky130_fd_sc_hd__sdfrbp_2
    sky130_fd_sc_hd__dfrtn_1 sky130_fd_sc_hd__sdfrtn_1
    sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
    sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
    sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
    sky130_fd_sc_hd__dfsbp_1 sky130_fd_sc_hd__sdfsbp_1
    sky130_fd_sc_hd__dfsbp_2 sky130_fd_sc_hd__sdfsbp_2
    sky130_fd_sc_hd__dfbbp_1 sky130_fd_sc_hd__sdfbbp_1
    sky130_fd_sc_hd__dfbbn_1 sky130_fd_sc_hd__sdfbbn_1
    sky130_fd_sc_hd__dfbbn_2 sky130_fd_sc_hd__sdfbbn_2
    sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__sedfxtp_1
    sky130_fd_sc_hd__edfxbp_1 sky130_fd_sc_hd__sedfxbp_1
}

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            lappend left "[$inst getName] ($master)"
        }
        continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "scan: $swapped flops swapped to their scan twins"

# Clock gates and latches have no twin; anything else sequential is an error.
foreach item $left {
    if {![regexp {sdlclkp|dlclkp|dlx|dlr} $item]} { error "scan: no scan twin for $item" }
}
