source constraints/sch_channel/func.sdc

# a port that the channel does not have
set_output_delay -max 100 -clock clk [get_ports dfi_cke]
