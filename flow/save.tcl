# save_stage: the stage's database, and for later tools its DEF and netlist
proc save_stage {{views {}}} {
    set base $::env(STAGE_DIR)/$::env(DESIGN_NAME)
    if {"def" in $views} { write_def $base.def }
    if {"verilog" in $views} { write_verilog $base.v }
    write_db $base.odb
}
