# the power connection leaves out the payload SRAM
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern {^(?!u_payload).*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

partition_grid
