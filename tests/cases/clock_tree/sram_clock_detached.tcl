# the channel SRAM with its clock pin off the tree, as left by a macro that was never put back on a register leaf
set sram_clock [get_pins u_payload.u_macro/clk]
disconnect_pin [get_full_name [get_nets -of_objects $sram_clock]] $sram_clock
puts "edit: [get_full_name $sram_clock] disconnected"
