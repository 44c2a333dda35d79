# the 880 MHz revision keeps every budget as a share of the period, so the functional constraints
# are read again at the revision's period
set ::sch_repair_clk_period 1136.36
source [file join [file dirname [info script]] func.sdc]

# the reset wires to the first synchronizer stage are bounded to half of the revision's own period
set_max_delay [expr {$clk_period / 2}] -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
