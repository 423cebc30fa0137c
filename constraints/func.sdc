set core_period   12.207
set fabric_period 19.23

# CLK_CORE
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.367 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk_core]

# CLK_FABRIC
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 0.577 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk_fabric]

# MODE
# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DERATES
# 5% early and late on every cell and wire. The SRAM has a typical view alone
# and takes 10% instead.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# DRIVERS AND LOADS
set data_inputs [get_ports {smp_* vd_* sb_ready ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready
                            rst_core_n rst_fabric_n scan_en test_mode scan_in*}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $data_inputs
set_load 0.010 [get_ports {sb_valid sb_hyp sb_code* sb_sym* sb_soft_i* sb_soft_q* sb_last kept_* scan_out*}]
set_load 0.020 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]

# SLEW
# The SRAM's address and mask pins ask for 0.04 ns in its view, which no cell
# of the kit drives. The whole block is held to 0.75 ns instead, and those
# pins' registers stand next to them.
set_max_transition 0.75 [current_design]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# samples from the front end
set_input_delay {*}$core -max 4.9 [get_ports smp_*]
set_input_delay {*}$core -min 0.0 [get_ports smp_*]

# soft bits to the decoder and its verdict back
set_input_delay {*}$core -max 6.1 [get_ports {vd_* sb_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {vd_* sb_ready}]
set_output_delay {*}$core -max 5.5 [get_ports {sb_valid sb_hyp sb_code* sb_sym* sb_soft_i* sb_soft_q* sb_last kept_*}]
set_output_delay {*}$core -min 0.0 [get_ports {sb_valid sb_hyp sb_code* sb_sym* sb_soft_i* sb_soft_q* sb_last kept_*}]

# AHB-Lite, with the bus reset that the master releases on clk_fabric
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready rst_fabric_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set_input_delay {*}$fabric -max 10.6 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 10.6 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# test pins, which carry nothing in this mode
set_input_delay {*}$core -max 6.1 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$fabric -max 6.1 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core -max 6.1 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$fabric -max 6.1 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

# ASYNCHRONOUS CORE RESET
# rst_core_n is asserted at any time and released through reset_sync, so it has
# no input delay. Its wire to the synchronizer is bounded by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n] ;# released through reset_sync

# CROSSINGS BETWEEN CLK_FABRIC AND CLK_CORE
# The clocks are asynchronous. Every crossing goes through cdc_bridge, and each
# is bounded by one core period, which keeps the synchronizers' first stages
# clear of long wires and lands bundled data well before the request or
# acknowledge that qualifies it, two destination cycles later.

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
