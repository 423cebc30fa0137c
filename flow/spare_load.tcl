# The patched DEF with the changed nets' wiring, as the stage's database
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(STAGE_DIR)/spliced.def

# A DEF holds no don't-touch, which keeps the spares from repair in the
# next stages and revisions.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "spare_*" [$inst getName]]} { $inst setDoNotTouch 1 }
}
write_db $::env(STAGE_DIR)/spliced.odb
