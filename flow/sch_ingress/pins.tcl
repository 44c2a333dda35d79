lassign [die_box] die_left die_bottom die_right die_top
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$die_right / 2}] $die_top] -force_to_die_boundary

set sram_left $die_right
foreach sram [block_instances] {
  set sram_left [expr {min($sram_left, [lindex [instance_box $sram] 0])}]
}

set north_ports [port_names req_valid req_addr* req_tag* req_write req_credit]
set east_ports [port_names cpl_* wba_*]
set south_ports [port_names ch*]
set west_ports [port_names perf_* scan_* rst_n]

set_io_pin_constraint -pin_names $north_ports -region top:1.0-[expr {$sram_left - 1.0}]
set_io_pin_constraint -pin_names $east_ports -region right:*
set_io_pin_constraint -pin_names $south_ports -region bottom:*
set_io_pin_constraint -pin_names $west_ports -region left:*

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks
