set out $::env(SYNTH_DIR)

read_liberty -dont_use [concat $::env(DONT_USE_CELLS) $::env(SYNTH_DONT_USE_CELLS)] $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
set_thread_count $::env(SYNTH_THREADS)

# REGISTERS AS WRITTEN
# Registers keep their names, their polarity and their constant or equal twins,
# so that sign-off can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The top's own parameters hold unless a build names another lane count.
set parameters {}
if {[info exists ::env(NUM_LANES)] && $::env(NUM_LANES) ne ""} { lappend parameters -parameter NUM_LANES=$::env(NUM_LANES) }
read_rtl -top $::env(DESIGN_NAME) {*}$parameters {*}$::env(VERILOG_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# The clock gates are instantiated through cg_cell and stay as they are.
synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 -group_path_count 5 > $out/synth_paths.txt
write_netlist $out/$::env(DESIGN_NAME).v
