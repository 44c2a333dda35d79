source /opt/signoff/sdc.tcl

set clk_period 10000

# clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram7_64x28 macro has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# shift mode selects the scan input of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# every port at half the period
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n req_* cfg_* scan_in*}]
set outputs [get_ports {slot_free done_* wfree_* dfi_* perf_* scan_out*}]
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.5 * $clk_period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
