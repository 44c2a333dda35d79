source /opt/signoff/sdc.tcl

proc port_budget {clock period share inputs outputs} {
  set outside [at_mean_arrival $clock]
  set delay [expr {$share * $period}]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

set clk_period 1176.47
# repair in the layout flow may set sch_repair_clk_period to 1136.36 to carry the 880 MHz revision's margin
if {[info exists ::sch_repair_clk_period]} {
  set clk_period $::sch_repair_clk_period
}

# clocks
create_clock -name clk -period $clk_period [get_ports clk]

# cfg_clk is clk divided by two in the clock generator outside the block, so it is defined on its own port
# as a clock generated from clk's port
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 2 [get_ports cfg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the Integration notes allow 30 ps of skew between the clk and cfg_clk ports, which paths between the
# two clocks take on top of the uncertainty
set_clock_uncertainty -setup 65 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 65 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 38 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 38 -from [get_clocks cfg_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the partitions' abstracts are timing models with no variation of their own, so their arcs take the
# 10% derate of a single-corner view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sch_channel */sch_ingress}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sch_channel */sch_ingress}]

# functional mode holds the scan muxes and the clock gates' test enables off
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# request link
port_budget clk $clk_period 0.50 [get_ports {req_valid req_addr[*] req_tag[*] req_write}] [get_ports req_credit]

# completion and allocation links
port_budget clk $clk_period 0.45 [get_ports cpl_ready] [get_ports {cpl_valid cpl_tag[*] cpl_write cpl_wbuf[*] cpl_channel[*] wba_*}]

# DFI command ports
port_budget clk $clk_period 0.40 {} [get_ports dfi*]

# AXI4-Lite
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
port_budget cfg_clk [expr {2 * $clk_period}] 0.40 $axi_inputs $axi_outputs

# scan ports, idle in this mode
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 22} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
port_budget clk $clk_period 0.50 [get_ports $clk_scan_in] [get_ports $clk_scan_out]
port_budget cfg_clk [expr {2 * $clk_period}] 0.50 [get_ports {scan_in[22] scan_in[23]}] [get_ports {scan_out[22] scan_out[23]}]

# rst_n and cfg_rst_n are asynchronous and enter two-flop synchronizers, so only their wire to the first
# stage is bounded, to half a clk period
set_max_delay 588.235 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# no hold requirement exists on an asynchronous input
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
