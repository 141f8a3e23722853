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

# budgets counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# reset
# rst_n is asynchronous to clk and reaches only the two stages of the four
# reset synchronisers, whose release is resynchronised, so it has no hold
# check and a bound in place of a budget; one cycle covers the wire from the
# west pin to the synchronisers at the east and south pins, about 880 um, and
# the gated outputs then still fall before the reset tree, at least two cycles
# after rst_n, clears the registers behind them
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# enqueue, west edge
set_input_delay {*}$outside -max 470 [get_ports {enq_valid* enq_data*}]
set_input_delay {*}$outside -min 0 [get_ports {enq_valid* enq_data*}]
set_output_delay {*}$outside -max 470 [get_ports enq_ready*]
set_output_delay {*}$outside -min 0 [get_ports enq_ready*]

# grants, south edge
set_input_delay {*}$outside -max 500 [get_ports {gnt_valid* gnt_data*}]
set_input_delay {*}$outside -min 0 [get_ports {gnt_valid* gnt_data*}]
set_output_delay {*}$outside -max 500 [get_ports gnt_ready*]
set_output_delay {*}$outside -min 0 [get_ports gnt_ready*]

# requests, east edge
set_input_delay {*}$outside -max 420 [get_ports req_ready*]
set_input_delay {*}$outside -min 0 [get_ports req_ready*]
set_output_delay {*}$outside -max 420 [get_ports {req_valid* req_data*}]
set_output_delay {*}$outside -min 0 [get_ports {req_valid* req_data*}]

# scan, west edge, with the budget of the enqueue ports beside them
set_input_delay {*}$outside -max 470 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 470 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan_out is don't-care in functional operation and is captured only in
# shift mode, whose cycle is 10 ns; it comes from the far slice of each
# chain, so its setup gets ten core cycles here rather than none
set_multicycle_path -setup 10 -to [get_ports scan_out*]
set_multicycle_path -hold 9 -to [get_ports scan_out*]

# the slices' scan inputs reach only the scan inputs of their flops, which
# scan_en, held low here, leaves unselected; like scan_out they are captured
# only in shift mode, and the chain from slice 3 to slice 4 crosses the die
set_multicycle_path -setup 10 -to [get_pins u_slice_*/scan_in*]
set_multicycle_path -hold 9 -to [get_pins u_slice_*/scan_in*]
