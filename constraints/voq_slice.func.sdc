# times in ps, capacitance in fF

# core clock
create_clock -name core_clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# macros with a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# functional mode holds scan_en low, so the scan multiplexers and clock gate
# test enables are constant here and the shift paths are timed in mode shift
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# the top owns 565 ps (60% of the cycle) on every port, counted from the mean
# clock arrival at this block's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# reset, synchronous here from the top's registered reset tree
set_input_delay {*}$outside -max 565 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# enqueue
set_input_delay {*}$outside -max 565 [get_ports {enq_valid enq_data*}]
set_input_delay {*}$outside -min 0 [get_ports {enq_valid enq_data*}]
set_output_delay {*}$outside -max 565 [get_ports enq_ready]
set_output_delay {*}$outside -min 0 [get_ports enq_ready]

# configuration and epoch
set_input_delay {*}$outside -max 565 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata* epoch*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata* epoch*}]
set_output_delay {*}$outside -max 565 [get_ports {cfg_rvalid cfg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_rvalid cfg_rdata*}]

# grants
set_input_delay {*}$outside -max 565 [get_ports {gnt_valid gnt_data*}]
set_input_delay {*}$outside -min 0 [get_ports {gnt_valid gnt_data*}]
set_output_delay {*}$outside -max 565 [get_ports gnt_ready]
set_output_delay {*}$outside -min 0 [get_ports gnt_ready]

# requests
set_input_delay {*}$outside -max 565 [get_ports req_ready]
set_input_delay {*}$outside -min 0 [get_ports req_ready]
set_output_delay {*}$outside -max 565 [get_ports {req_valid req_data*}]
set_output_delay {*}$outside -min 0 [get_ports {req_valid req_data*}]

# scan
set_input_delay {*}$outside -max 565 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 565 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
