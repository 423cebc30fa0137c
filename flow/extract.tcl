# EXTRACTION
# The kit's rules, max RC for the slow scenes and min RC for the fast ones, as
# sign-off extracts.
foreach {rc rules} [list max $::env(RCX_RULES_slow) min $::env(RCX_RULES_fast)] {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(STAGE_DIR)/$rc.spef
}
foreach {scene rc} {slow max shift_slow max fast min shift_fast min} {
    read_spef -corner $scene $::env(STAGE_DIR)/$rc.spef
}
