# MODES BEHIND THE TREE
# Both modes are timed once the tree stands: func at both corners from the
# setup's libraries, shift at two scenes of its own. Port budgets then count
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty [list $::env(SLOW_LIB) $::env(SRAM_LIB)]
define_scene shift_fast -mode shift -liberty [list $::env(FAST_LIB) $::env(SRAM_LIB)]
set_mode func

# Case analysis holds scan_en and test_mode constant in both modes, so the
# timer sees no slew or load on their trees. Sign-off checks those nets
# all the same, so slew and load are repaired and reported with them live.
proc with_control_nets_live {body} {
    set_mode func
    unset_case_analysis [get_ports {scan_en test_mode}]
    uplevel 1 $body
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
