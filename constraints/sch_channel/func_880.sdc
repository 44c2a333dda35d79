# the 880 MHz revision keeps every budget as a share of the period, so the functional constraints
# are read again at the revision's period
set ::sch_repair_clk_period 1136.36
source [file join [file dirname [info script]] func.sdc]
