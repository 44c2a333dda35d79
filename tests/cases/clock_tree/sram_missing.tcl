# the channel without its SRAM, so that its group of SRAM clock pins is empty
delete_instance [get_cells u_payload.u_macro]
puts "edit: u_payload.u_macro deleted"
