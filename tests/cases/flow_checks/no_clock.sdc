source constraints/sch_channel/func.sdc

# every register and port delay of the channel is left without its clock
delete_clock [get_clocks clk]
