/^set_input_delay -clock clk_registers -min 0 \[get_ports rst_n\]/a\
set_input_delay -clock clk -reference_pin [get_pins {u_queue.entry_dep[105]$_DFF_P_/CLK}] -max 470.588 [get_ports rst_n] -add_delay
