set shift_period 50.0
set core_period  12.207

# CLOCKS
# Both clocks shift at 20 MHz. Chains 0 to 6 run on clk_core and chain 7 on
# clk_fabric, so no chain crosses the clocks.
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_fabric -period $shift_period [get_ports clk_fabric]
set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core clk_fabric}]

# MODE
# Shift selects the scan data of every flop, opens every clock gate and takes
# the core reset straight from its pin.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# DRIVERS, LOADS AND SLEW
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set_max_transition 0.75 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# scan chains
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 20.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 20.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$fabric -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

# functional ports, which the tester holds or ignores while shifting
set core_inputs [get_ports {smp_* vd_* sb_ready scan_en test_mode}]
set core_outputs [get_ports {sb_valid sb_hyp sb_code* sb_sym* sb_soft_i* sb_soft_q* sb_last kept_*}]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready rst_fabric_n}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$fabric -max 20.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 20.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# ASYNCHRONOUS CORE RESET
# In shift the core reset reaches every core flop from its pin, held inactive
# by the tester. The bound is the functional one.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n] ;# held while shifting

# CROSSINGS BETWEEN CLK_FABRIC AND CLK_CORE
# The functional crossings stay timed as in func: the scan flops' data pins
# keep their checks whatever scan_en selects.

# request into the core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_pins -hierarchical u_cdc_bridge.u_sync_req.meta*/D]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_pins -hierarchical u_cdc_bridge.u_sync_req.meta*/D] ;# asynchronous

# acknowledge, core ready and interrupt into the fabric
set fabric_syncs [get_pins -hierarchical {u_cdc_bridge.u_sync_ack.meta*/D u_cdc_bridge.u_sync_ready.meta*/D u_cdc_bridge.u_sync_irq.meta*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $fabric_syncs
set_false_path -hold -from [get_clocks clk_core] -to $fabric_syncs ;# asynchronous

# request fields, held by the fabric from before the request until the acknowledge
set_max_delay $core_period -ignore_clock_latency -from [get_cells -hierarchical u_cdc_bridge.hold_*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells -hierarchical u_cdc_bridge.hold_*] -to [get_clocks clk_core] ;# stable while read

# response fields, held by the core from a cycle before the acknowledge
set_max_delay $core_period -ignore_clock_latency -from [get_cells -hierarchical u_cdc_bridge.answer_*] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_cells -hierarchical u_cdc_bridge.answer_*] -to [get_clocks clk_fabric] ;# stable while read
