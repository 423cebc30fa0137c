# The patched DEF with the changed nets' wiring, as the stage's database
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(STAGE_DIR)/spliced.def
write_db $::env(STAGE_DIR)/spliced.odb
