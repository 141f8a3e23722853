# times in ps, capacitance in fF

# scan clock, selected upstream onto the functional clock port
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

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

# shift mode holds scan_en high, which selects every flop's scan input and
# opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# the chip's scan controller launches scan_in and captures scan_out on
# scan_clk; half of the 10 ns shift cycle is left to its wiring outside,
# and the other half covers the west pins' wiring to the first and from the
# last flop of each chain, which can lie in the far slice
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# reset
# rst_n is asynchronous to clk and reaches only the two stages of the four
# reset synchronisers, whose release is resynchronised, so it has no hold
# check and a bound in place of a budget, the same as in mode func
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional inputs and outputs, which shift along with the chip's chains
set functional_inputs [get_ports {enq_valid* enq_data* gnt_valid* gnt_data* req_ready*}]
set functional_outputs [get_ports {enq_ready* gnt_ready* req_valid* req_data*}]
set_input_delay {*}$outside -max 5000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 5000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
