source /opt/signoff/sdc.tcl

set clk_period 1176.47
# repair in the layout flow may set sch_repair_clk_period to 1136.36 to carry the 880 MHz revision's margin
if {[info exists ::sch_repair_clk_period]} {
  set clk_period $::sch_repair_clk_period
}

# clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram7_256x34 macro has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

# functional mode holds the scan muxes and the clock gates' test enables off
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# partition budget: inputs arrive at 65% of the period, outputs must leave by 25%
set outside [at_mean_arrival clk]
set input_delay [expr {0.65 * $clk_period}]
set output_delay [expr {0.75 * $clk_period}]

# synchronous reset from the top's reset pipeline, which reaches every register and so needs the time of a
# buffer tree at this end
set_input_delay {*}$outside -max [expr {0.40 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# request link
set_input_delay {*}$outside -max $input_delay [get_ports {req_valid req_addr[*] req_tag[*] req_write}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_addr[*] req_tag[*] req_write}]
set_output_delay {*}$outside -max $output_delay [get_ports req_credit]
set_output_delay {*}$outside -min 0 [get_ports req_credit]

# completion and allocation links
set_input_delay {*}$outside -max $input_delay [get_ports cpl_ready]
set_input_delay {*}$outside -min 0 [get_ports cpl_ready]
set_output_delay {*}$outside -max $output_delay [get_ports {cpl_valid cpl_tag[*] cpl_write cpl_wbuf[*] cpl_channel[*] wba_*}]
set_output_delay {*}$outside -min 0 [get_ports {cpl_valid cpl_tag[*] cpl_write cpl_wbuf[*] cpl_channel[*] wba_*}]

# requests to the channels and their returns
set_output_delay {*}$outside -max $output_delay [get_ports ch*_req_*]
set_output_delay {*}$outside -min 0 [get_ports ch*_req_*]
set_input_delay {*}$outside -max $input_delay [get_ports {ch*_slot_free ch*_done_* ch*_wfree_*}]
set_input_delay {*}$outside -min 0 [get_ports {ch*_slot_free ch*_done_* ch*_wfree_*}]

# event strobes to the counters
set_output_delay {*}$outside -max $output_delay [get_ports perf_*]
set_output_delay {*}$outside -min 0 [get_ports perf_*]

# scan ports, idle in this mode
set_input_delay {*}$outside -max $input_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $output_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
